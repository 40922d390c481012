// Cache slot tags and state
module tcd_slot_table
  import tcd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // lookup, compared in this cycle and taken in the next
  input  logic                                lookup_valid,
  input  logic [CLUSTER_WIDTH-1:0]            lookup_cluster,
  output logic                                take_valid,
  output logic                                take_hit,
  output logic [SLOT_BITS-1:0]                take_slot,
  output logic [CLUSTER_WIDTH-1:0]            take_cluster,

  // reservations and pins
  input  logic                                dispatch_valid,
  input  logic [SLOT_BITS-1:0]                dispatch_slot,
  input  logic [2*LANES-1:0]                  release_valid,
  input  logic [2*LANES-1:0][SLOT_BITS-1:0]   release_slot,

  // fill progress
  input  logic                                fill_valid,
  input  logic [SLOT_BITS-1:0]                fill_slot,
  input  logic [3:0]                          fill_line,
  input  logic                                fill_error,

  input  logic                                invalidate,

  // slot state
  output logic [SLOTS-1:0][CLUSTER_WIDTH-1:0] tags,
  output logic [SLOTS-1:0][4:0]               fill_pointer,
  output logic [SLOTS-1:0]                    slot_error,
  output logic [2:0]                          free_slots,
  output logic [4:0]                          valid_count,
  output logic                                filling
);

  localparam int UNITS = 2 * LANES;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;
  localparam int HOLD_LIMIT = QUEUE_DEPTH + UNITS;

  // Bit of the age matrix for slots first < second
  function automatic int pair_index(int first, int second);
    return first * (2 * SLOTS - first - 1) / 2 + second - first - 1;
  endfunction

  logic [SLOTS-1:0][CLUSTER_WIDTH-1:0] tag_q;
  logic [SLOTS-1:0]                    valid_q;
  logic [SLOTS-1:0][4:0]               holds_q;
  logic [SLOTS-1:0][4:0]               pointer_q;
  logic [SLOTS-1:0]                    error_q;
  logic [PAIRS-1:0]                    older_q;

  logic [SLOTS-1:0]                    complete;
  logic [SLOTS-1:0]                    unheld;
  logic [SLOTS-1:0]                    empty;
  logic [SLOTS-1:0]                    reusable;
  logic [SLOTS-1:0][SLOTS-1:0]         older;
  logic [SLOTS-1:0]                    empty_left;
  logic [SLOTS-1:0]                    reusable_left;
  logic [SLOTS-1:0]                    least_recent;
  logic [SLOTS-1:0]                    lowest_empty;
  logic [SLOTS-1:0]                    victim;
  logic [SLOTS-1:0]                    hit;
  logic                                forward;

  logic                                stage_valid_q;
  logic [CLUSTER_WIDTH-1:0]            stage_cluster_q;
  logic [SLOTS-1:0]                    stage_hit_q;
  logic [SLOTS-1:0]                    stage_victim_q;
  logic                                stage_forward_q;
  logic [SLOT_BITS-1:0]                last_slot_q;
  logic [SLOTS-1:0]                    found;
  logic [SLOTS-1:0]                    last_taken;
  logic [SLOTS-1:0]                    taken;
  logic [SLOTS-1:0]                    take;
  logic [SLOTS-1:0]                    allocate;
  logic [SLOTS-1:0]                    clear;
  logic [SLOTS-1:0]                    dispatch_here;
  logic [SLOTS-1:0]                    fill_here;
  logic [SLOTS-1:0][2:0]               release_count;
  logic [SLOTS-1:0][4:0]               holds_kept;
  logic [SLOTS-1:0][4:0]               holds_taken;
  logic [4:0]                          free_count;

  // Classify slots
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_class
    assign complete[slot] = pointer_q[slot][4];
    assign unheld[slot] = holds_q[slot] == '0;
    assign empty[slot] = unheld[slot] && complete[slot] && !valid_q[slot];
    assign reusable[slot] = unheld[slot] && complete[slot] && valid_q[slot];
  end

  // Expand the age matrix
  for (genvar row = 0; row < SLOTS; row++) begin : g_row
    for (genvar column = 0; column < SLOTS; column++) begin : g_column
      if (row < column) begin : g_upper
        assign older[row][column] = older_q[pair_index(row, column)];
      end else if (row > column) begin : g_lower
        assign older[row][column] = !older_q[pair_index(column, row)];
      end else begin : g_diagonal
        assign older[row][column] = 1'b1;
      end
    end
  end

  // Pick the victim among slots that the taking stage leaves free
  assign empty_left = empty & ~take;
  assign reusable_left = reusable & ~take;
  assign lowest_empty = empty_left & (~empty_left + SLOTS'(1));

  for (genvar row = 0; row < SLOTS; row++) begin : g_least_recent
    assign least_recent[row] = reusable_left[row] && (&(older[row] | ~reusable_left));
  end

  assign victim = (empty_left != '0) ? lowest_empty : least_recent;

  // Compare tags. A slot that the taking stage allocates now no longer holds
  // its old cluster, and a request for the cluster being taken follows it.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      hit[slot] = valid_q[slot] && tag_q[slot] == lookup_cluster && !allocate[slot];
    end
    forward = stage_valid_q && stage_cluster_q == lookup_cluster && !(invalidate && take_hit);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      stage_cluster_q <= lookup_cluster;
      stage_hit_q <= hit;
      stage_victim_q <= victim;
      stage_forward_q <= forward;
    end
    if (stage_valid_q) begin
      last_slot_q <= take_slot;
    end
  end

  // Take the slot. A hit slot invalidated since the compare counts as a miss.
  // The slot is chosen one-hot, so that the victim of the next lookup does
  // not wait for an encode and a decode.
  always_comb begin
    found = stage_hit_q & valid_q;
    take_hit = stage_forward_q || found != '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      last_taken[slot] = last_slot_q == SLOT_BITS'(slot);
    end
    if (stage_forward_q) begin
      taken = last_taken;
    end else if (found != '0) begin
      taken = found;
    end else begin
      taken = stage_victim_q;
    end
    take_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (taken[slot]) begin
        take_slot = take_slot | SLOT_BITS'(slot);
      end
      allocate[slot] = stage_valid_q && !take_hit && stage_victim_q[slot];
      take[slot] = stage_valid_q && taken[slot];
    end
  end

  assign take_valid = stage_valid_q;
  assign take_cluster = stage_cluster_q;

  // Decode the events of this cycle
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      dispatch_here[slot] = dispatch_valid && dispatch_slot == SLOT_BITS'(slot);
      fill_here[slot] = fill_valid && fill_slot == SLOT_BITS'(slot);
      release_count[slot] = '0;
      for (int unit = 0; unit < UNITS; unit++) begin
        if (release_valid[unit] && release_slot[unit] == SLOT_BITS'(slot)) begin
          release_count[slot] = release_count[slot] + 3'd1;
        end
      end
      holds_kept[slot] = holds_q[slot] + 5'(dispatch_here[slot]) - 5'(release_count[slot]);
      holds_taken[slot] = holds_q[slot] + 5'(dispatch_here[slot]) + 5'd1
                          - 5'(release_count[slot]);
    end
  end

  // An error slot leaves the table once nothing holds it, and the taking
  // stage goes first. An invalidate ends every later hit at once, on held and
  // filling slots too. Such a slot keeps its holds and fill pointer, so it is
  // no victim until the last of them ends. A slot allocated in the same cycle
  // is filled after the invalidate and stays valid.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      clear[slot] = valid_q[slot]
                    && (invalidate || (error_q[slot] && unheld[slot] && !take[slot]));
    end
  end

  // Update slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      error_q <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        holds_q[slot] <= '0;
        pointer_q[slot] <= 5'd16;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        holds_q[slot] <= take[slot] ? holds_taken[slot] : holds_kept[slot];
        if (allocate[slot]) begin
          valid_q[slot] <= 1'b1;
          error_q[slot] <= 1'b0;
          pointer_q[slot] <= '0;
        end else begin
          if (clear[slot]) begin
            valid_q[slot] <= 1'b0;
          end
          if (fill_here[slot]) begin
            pointer_q[slot] <= pointer_q[slot] + 5'd1;
            if (fill_error) begin
              error_q[slot] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Write tags
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (allocate[slot]) begin
        tag_q[slot] <= stage_cluster_q;
      end
    end
  end

  // Move the looked-up slot to most recent
  logic [PAIRS-1:0] older_next;

  for (genvar first = 0; first < SLOTS; first++) begin : g_first
    for (genvar second = first + 1; second < SLOTS; second++) begin : g_second
      assign older_next[pair_index(first, second)] = !take[first]
                                                     && (take[second] || older_q[pair_index(first, second)]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_q <= '1;
    end else begin
      older_q <= older_next;
    end
  end

  // Count slots
  always_comb begin
    free_count = '0;
    valid_count = '0;
    filling = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      free_count = free_count + 5'(empty[slot] || reusable[slot]);
      valid_count = valid_count + 5'(valid_q[slot]);
      filling = filling || !complete[slot];
    end
    free_slots = (free_count > 5'd4) ? 3'd4 : 3'(free_count);
  end

  assign tags = tag_q;
  assign fill_pointer = pointer_q;
  assign slot_error = error_q;

  // Check holds and fill order
  logic [4:0] held_count;
  logic [4:0] fill_target;

  assign fill_target = pointer_q[fill_slot];

  always_comb begin
    held_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      held_count = held_count + 5'(!unheld[slot]);
    end
  end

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
      assert (held_count <= 5'(HOLD_LIMIT));
      assert (!lookup_valid || victim != '0);
      assert ((allocate & ~(empty | reusable)) == '0);
      assert (!fill_valid || fill_target == {1'b0, fill_line});
      for (int slot = 0; slot < SLOTS; slot++) begin
        assert (6'(holds_q[slot]) + 6'(take[slot]) + 6'(dispatch_here[slot])
                >= 6'(release_count[slot]));
        assert (!dispatch_here[slot] || !unheld[slot]);
      end
    end
  end

endmodule
