// Select among values computed ahead, by selects that arrive late in the
// cycle. Synthesis maps this module on its own before it flattens the
// design (flow/synth.tcl), so that it cannot merge the selects back into
// the logic that computes the values.
module tcd_late_select #(
  parameter int WIDTH   = 1,
  parameter int SELECTS = 1
) (
  input  logic [SELECTS-1:0]                  select,
  input  logic [(1 << SELECTS)-1:0][WIDTH-1:0] values,
  output logic [WIDTH-1:0]                    selected
);

  assign selected = values[select];

endmodule
