// Cache port arbiter and read tags
module tcd_cache_arbiter
  import tcd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // lane reads
  input  logic [2*LANES-1:0]                read_valid,
  input  logic [2*LANES-1:0][SLOT_BITS-1:0] read_slot,
  input  logic [2*LANES-1:0][3:0]           read_line,
  output logic [2*LANES-1:0]                read_grant,

  // slot state
  input  logic [SLOTS-1:0][4:0]             fill_pointer,
  input  logic [SLOTS-1:0]                  slot_error,

  // fill write
  input  logic                              write_request,
  input  logic [SLOT_BITS+3:0]              write_address,
  output logic                              write_grant,

  // macro control
  output logic                              ram_chip_enable,
  output logic                              ram_write_enable,
  output logic [SLOT_BITS+3:0]              ram_address,
  output logic                              port_access,
  output logic                              read_pending,

  // line broadcast
  output logic                              capture,
  output logic [LANES-1:0]                  line_due,
  output logic                              line_valid,
  output logic [1:0]                        line_lane,
  output logic                              line_unit,
  output logic                              line_error
);

  localparam int UNITS = 2 * LANES;
  localparam int STAGES = READ_LATENCY;

  // Check a read against the fill pointer one cycle ahead. A unit holds its
  // read until the grant, so a read is granted from the cycle after it first
  // appears, when it still matches the checked one. The pointer of a pinned
  // slot only grows, so the check stays true.
  logic [UNITS-1:0]                written_q;
  logic [UNITS-1:0][SLOT_BITS+3:0] checked_q;
  logic [UNITS-1:0]                eligible;
  logic [UNITS-1:0]                unit_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= '0;
    end else begin
      for (int unit = 0; unit < UNITS; unit++) begin
        written_q[unit] <= read_valid[unit]
                           && {1'b0, read_line[unit]} < fill_pointer[read_slot[unit]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      checked_q[unit] <= {read_slot[unit], read_line[unit]};
    end
  end

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      eligible[unit] = read_valid[unit] && written_q[unit]
                       && checked_q[unit] == {read_slot[unit], read_line[unit]};
      unit_error[unit] = slot_error[read_slot[unit]];
    end
  end

  // Round robin from the unit after the last grant
  logic [UNITS-1:0] priority_q;
  logic [UNITS-1:0] eligible_above;
  logic             read_any;

  always_comb begin
    eligible_above = eligible & priority_q;
    if (eligible_above != '0) begin
      read_grant = eligible_above & (~eligible_above + UNITS'(1));
    end else begin
      read_grant = eligible & (~eligible + UNITS'(1));
    end
    read_any = eligible != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= '1;
    end else if (read_any) begin
      priority_q <= ~(read_grant | (read_grant - UNITS'(1)));
    end
  end

  // Granted unit
  logic [SLOT_BITS+3:0] read_address;
  logic [1:0]           grant_lane;
  logic                 grant_unit;
  logic                 grant_error;

  always_comb begin
    read_address = '0;
    grant_lane = '0;
    grant_unit = 1'b0;
    grant_error = 1'b0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (read_grant[unit]) begin
        read_address = read_address | {read_slot[unit], read_line[unit]};
        grant_lane = grant_lane | 2'(unit / 2);
        grant_unit = grant_unit | 1'(unit % 2);
        grant_error = grant_error | unit_error[unit];
      end
    end
  end

  // Register the macro access. Lane reads win over the fill write.
  assign write_grant = write_request && !read_any;
  assign port_access = read_any || write_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_chip_enable <= 1'b0;
      ram_write_enable <= 1'b0;
    end else begin
      ram_chip_enable <= port_access;
      ram_write_enable <= write_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (port_access) begin
      ram_address <= read_any ? read_address : write_address;
    end
  end

  // Carry the destination beside the read
  logic [STAGES-1:0]      stage_valid_q;
  logic [STAGES-1:0][1:0] stage_lane_q;
  logic [STAGES-1:0]      stage_unit_q;
  logic [STAGES-1:0]      stage_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[STAGES-2:0], read_any};
    end
  end

  always_ff @(posedge clk) begin
    stage_lane_q <= {stage_lane_q[STAGES-2:0], grant_lane};
    stage_unit_q <= {stage_unit_q[STAGES-2:0], grant_unit};
    stage_error_q <= {stage_error_q[STAGES-2:0], grant_error};
  end

  assign read_pending = stage_valid_q[0];
  assign capture = stage_valid_q[STAGES-2];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_due
    assign line_due[lane] = stage_valid_q[STAGES-2] && stage_lane_q[STAGES-2] == 2'(lane);
  end

  assign line_valid = stage_valid_q[STAGES-1];
  assign line_lane = stage_lane_q[STAGES-1];
  assign line_unit = stage_unit_q[STAGES-1];
  assign line_error = stage_error_q[STAGES-1];

  // Check grants
  // Arm the invariant checks after a reset of the minimum length, because a
  // random start state or a shorter reset pulse leaves them unmet. The check
  // counters take their start values from the declaration, because they must
  // count the first reset.
  /* verilator lint_off PROCASSINIT */
  logic [4:0] reset_cycles = '0;
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles < 5'd15) begin
      reset_cycles <= reset_cycles + 5'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        assert (!read_grant[unit] || {1'b0, read_line[unit]} < fill_pointer[read_slot[unit]]);
      end
      assert (!(write_grant && read_any));
    end
  end

endmodule
