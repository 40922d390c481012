// Event counters and status
module tcd_event_counters #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // commands
  input  logic [1:0]           command,
  output logic                 invalidate,

  // events
  input  logic [LANES-1:0]     header_error,
  input  logic [LANES-1:0]     topology_error,
  input  logic                 l1_error,
  input  logic [LANES-1:0]     range_error,
  input  logic                 l1_dropped,
  input  logic [LANES-1:0]     cluster_done,
  input  logic                 hit,
  input  logic                 miss,

  // status sources
  input  logic [3:0]           queue_count,
  input  logic [LANES-1:0]     lane_busy,
  input  logic [4:0]           valid_slots,
  input  logic                 busy,

  // register values
  output logic [7:0][31:0]     counters,
  output logic [31:0]          status
);

  localparam int COUNTERS = 8;

  logic [1:0]                        command_q;
  logic [1:0]                        command_pulse;
  logic                              clear;
  logic [COUNTERS-1:0][LANES-1:0]    event_d;
  logic [COUNTERS-1:0][LANES-1:0]    event_q;
  logic [3:0]                        queue_count_q;
  logic [LANES-1:0]                  lane_busy_q;
  logic [4:0]                        valid_slots_q;
  logic                              busy_q;

  function automatic logic [1:0] count_ones(input logic [LANES-1:0] bits);
    logic [1:0] sum;
    sum = 2'd0;
    for (int i = 0; i < LANES; i++) begin
      sum = sum + 2'(bits[i]);
    end
    return sum;
  endfunction

  // Sample the command register on every edge. It is left out of the core
  // reset, so a command written while the reset was asserted is not replayed
  // when the reset ends.
  always_ff @(posedge clk) begin
    command_q <= command;
  end

  // Detect command edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_pulse <= 2'b00;
    end else begin
      command_pulse <= command & ~command_q;
    end
  end

  assign invalidate = command_pulse[0];
  assign clear = command_pulse[1];

  // Gather events in register order
  always_comb begin
    event_d = '0;
    event_d[0] = header_error;
    event_d[1] = topology_error;
    event_d[2][0] = l1_error;
    event_d[3] = range_error;
    event_d[4][0] = l1_dropped;
    event_d[5] = cluster_done;
    event_d[6][0] = hit;
    event_d[7][0] = miss;
  end

  // Register events beside the counters. The clear pulse is registered to
  // the same stage, so a clear and an event of one cycle meet at one edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= event_d;
    end
  end

  // Count in two 16-bit halves. The carry into the upper half comes from
  // registered flags, near_wrap[k] set when the lower half is at least
  // 2^16 - k, so no carry runs through 32 bits and the value stays exact at
  // every edge.
  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0][15:0] count_high;
  logic [COUNTERS-1:0][3:1]  near_wrap;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic [1:0]  increment;
    logic        carry;
    logic        low_top;
    logic [3:0]  low_end;
    logic [3:1]  near_wrap_next;

    assign increment = count_ones(event_q[c]);
    assign carry = ((increment == 2'd1) & near_wrap[c][1])
                 | ((increment == 2'd2) & near_wrap[c][2])
                 | ((increment == 2'd3) & near_wrap[c][3]);

    // Flag the lower halves that the next value leaves within 3 of wrapping
    assign low_top = &count_low[c][15:3];
    assign low_end = {1'b0, count_low[c][2:0]} + {2'b0, increment};

    for (genvar k = 1; k <= 3; k++) begin : g_near
      assign near_wrap_next[k] = low_top & ~low_end[3] & (low_end[2:0] >= 3'(8 - k));
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        count_low[c] <= '0;
        count_high[c] <= '0;
        near_wrap[c] <= '0;
      end else begin
        count_low[c] <= count_low[c] + 16'(increment);
        count_high[c] <= count_high[c] + 16'(carry);
        near_wrap[c] <= near_wrap_next;
      end
    end

    assign counters[c] = {count_high[c], count_low[c]};
  end

  // Capture status
  always_ff @(posedge clk) begin
    queue_count_q <= queue_count;
    lane_busy_q <= lane_busy;
    valid_slots_q <= valid_slots;
    busy_q <= busy;
  end

  always_comb begin
    status = 32'd0;
    status[3:0] = queue_count_q;
    status[8 +: LANES] = lane_busy_q;
    status[20:16] = valid_slots_q;
    status[31] = busy_q;
  end

endmodule
