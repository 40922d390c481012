// Cluster request queue and dispatch
module tcd_request_queue
  import tcd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // looked-up requests
  input  logic                     enqueue_valid,
  input  logic [CLUSTER_WIDTH-1:0] enqueue_cluster,
  input  logic [SLOT_BITS-1:0]     enqueue_slot,

  // dispatch
  input  logic [LANES-1:0]         lane_enable,
  input  logic [LANES-1:0]         disp_ready,
  output logic [LANES-1:0]         disp_valid,
  output logic [SLOT_BITS-1:0]     disp_slot,
  output logic [CLUSTER_WIDTH-1:0] disp_cluster,
  output logic [LANES-1:0]         dispatch,
  output logic [LANES-1:0]         offer_next,

  output logic [3:0]               entries
);

  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);

  logic [QUEUE_DEPTH-1:0][CLUSTER_WIDTH-1:0] cluster_q;
  logic [QUEUE_DEPTH-1:0][SLOT_BITS-1:0]     slot_q;
  logic [INDEX_BITS-1:0]                     write_q;
  logic [INDEX_BITS-1:0]                     read_q;
  logic [3:0]                                entries_q;
  logic [LANES-1:0]                          offer_q;
  logic                                      dispatched;
  logic [INDEX_BITS-1:0]                     read_next;
  logic                                      head_next;
  logic [LANES-1:0]                          free_lanes;

  // Store requests
  always_ff @(posedge clk) begin
    if (enqueue_valid) begin
      cluster_q[write_q] <= enqueue_cluster;
      slot_q[write_q] <= enqueue_slot;
    end
  end

  // Hand the head to the lowest free lane
  assign dispatch = offer_q & lane_enable & disp_ready;
  assign disp_valid = offer_q & lane_enable & {LANES{rst_n}};
  assign dispatched = dispatch != '0;
  assign read_next = read_q + INDEX_BITS'(dispatched);
  assign head_next = entries_q > 4'(dispatched);
  assign free_lanes = lane_enable & disp_ready & ~dispatch;
  assign offer_next = head_next ? free_lanes & (~free_lanes + LANES'(1)) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      entries_q <= '0;
      offer_q <= '0;
    end else begin
      write_q <= write_q + INDEX_BITS'(enqueue_valid);
      read_q <= read_next;
      entries_q <= entries_q + 4'(enqueue_valid) - 4'(dispatched);
      offer_q <= offer_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_next) begin
      disp_slot <= slot_q[read_next];
      disp_cluster <= cluster_q[read_next];
    end
  end

  assign entries = entries_q;

  // Check queue bounds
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
      assert (!enqueue_valid || entries_q < 4'(QUEUE_DEPTH) || dispatched);
      assert ((dispatch & (dispatch - LANES'(1))) == '0);
    end
  end

endmodule
