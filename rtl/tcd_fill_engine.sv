// Cache fill engine
module tcd_fill_engine
  import tcd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  // low while both the core and the AXI reset are asserted
  input  logic                                both_rst_n,

  // misses in lookup order
  input  logic                                miss_valid,
  input  logic [SLOT_BITS-1:0]                miss_slot,
  input  logic [SLOTS-1:0][CLUSTER_WIDTH-1:0] tags,

  // L1 request
  output logic                                l1_req_valid,
  input  logic                                l1_req_ready,
  output logic [L1_ADDR_WIDTH-1:0]            l1_req_addr,

  // L1 response
  input  logic                                l1_rsp_valid,
  output logic                                l1_rsp_ready,
  input  logic [L1_ADDR_WIDTH-1:0]            l1_rsp_addr,
  input  logic [LINE_WIDTH-1:0]               l1_rsp_data,
  input  logic                                l1_rsp_error,

  // macro write port
  output logic                                write_request,
  output logic [SLOT_BITS+3:0]                write_address,
  input  logic                                write_grant,
  output logic [LINE_WIDTH-1:0]               write_data,

  // fill progress
  output logic                                fill_valid,
  output logic [SLOT_BITS-1:0]                fill_slot,
  output logic [3:0]                          fill_line,
  output logic                                fill_error,

  // events
  output logic                                l1_error,
  output logic                                l1_dropped,
  output logic                                old_owed
);

  localparam int INDEX_BITS = SLOT_BITS + 1;
  localparam int SKID_DEPTH = 2;
  localparam int POSITION_BITS = INDEX_BITS + 4;
  localparam int OLD_WAIT_BITS = 10;

  // Miss list
  logic [SLOTS-1:0][SLOT_BITS-1:0] miss_list_q;
  logic [INDEX_BITS-1:0]           miss_write_q;

  always_ff @(posedge clk) begin
    if (miss_valid) begin
      miss_list_q[miss_write_q[SLOT_BITS-1:0]] <= miss_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_write_q <= '0;
    end else if (miss_valid) begin
      miss_write_q <= miss_write_q + INDEX_BITS'(1);
    end
  end

  // Request side
  logic                     request_valid_q;
  logic [CLUSTER_WIDTH-1:0] request_cluster_q;
  logic [3:0]               request_line_q;
  logic [INDEX_BITS-1:0]    request_index_q;
  logic [INDEX_BITS-1:0]    request_next_index;
  logic                     request_next_ready;
  logic                     request_send;
  logic                     request_fire;
  logic                     request_load;
  logic                     old_owed_q;

  assign request_send = request_valid_q;
  assign request_fire = request_send && l1_req_ready;
  assign request_next_index = request_valid_q ? request_index_q + INDEX_BITS'(1) : request_index_q;
  assign request_next_ready = request_next_index != miss_write_q;
  assign request_load = !request_valid_q || (request_fire && request_line_q == 4'd15);

  // Read the next miss a cycle ahead to keep the list select off the load
  // path. The index moves at most once in sixteen cycles, so the early read
  // is of the index in use. A miss pushed in the same cycle is taken one
  // cycle later. The tag is selected by the registered slot at the load,
  // which gives the same cluster because a slot keeps its tag until its
  // fill is complete.
  logic [SLOT_BITS-1:0]     request_ahead_slot_q;
  logic                     request_ahead_ready_q;
  logic                     request_ahead;

  always_ff @(posedge clk) begin
    request_ahead_slot_q <= miss_list_q[request_next_index[SLOT_BITS-1:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_ahead_ready_q <= 1'b0;
    end else begin
      request_ahead_ready_q <= request_next_ready;
    end
  end

  // Load no miss while lines from before a core reset are owed, so that the
  // old lines and the new ones are never owed together.
  assign request_ahead = request_ahead_ready_q && !old_owed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_index_q <= '0;
      request_line_q <= '0;
    end else if (request_load) begin
      request_valid_q <= request_ahead;
      if (request_ahead || request_valid_q) begin
        request_index_q <= request_next_index;
      end
      request_line_q <= '0;
    end else if (request_fire) begin
      request_line_q <= request_line_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load && request_ahead) begin
      request_cluster_q <= tags[request_ahead_slot_q];
    end
  end

  assign l1_req_valid = request_send && rst_n;
  assign l1_req_addr = {request_cluster_q, request_line_q};

  // Skid buffer. Every accepted beat is stored, and the beat at the head is
  // compared with the expected line, so the L1 inputs reach no compare.
  logic [SKID_DEPTH-1:0]                    skid_valid_q;
  logic [SKID_DEPTH-1:0][LINE_WIDTH-1:0]    skid_data_q;
  logic [SKID_DEPTH-1:0][L1_ADDR_WIDTH-1:0] skid_addr_q;
  logic [SKID_DEPTH-1:0]                    skid_error_q;
  logic                                     skid_write_q;
  logic                                     skid_read_q;
  logic                                     written_entry_q;
  logic                                     l1_rsp_ready_q;
  logic                                     response_accept;
  logic                                     head_valid;
  logic                                     head_error;
  logic                                     head_match;
  logic                                     skid_pop;
  logic [1:0]                               skid_count_next;
  logic                                     skid_drain;
  logic                                     skid_clear;

  assign response_accept = l1_rsp_valid && l1_rsp_ready_q && rst_n;

  // Load the free entry at the write pointer in every cycle in which the
  // port is ready, so that l1_rsp_valid, which arrives late, drives no data
  // enable. The entry counts only once its valid bit is set by an accepted
  // beat.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      if (l1_rsp_ready_q && skid_write_q == entry[0]) begin
        skid_data_q[entry] <= l1_rsp_data;
        skid_addr_q[entry] <= l1_rsp_addr;
        skid_error_q[entry] <= l1_rsp_error;
      end
    end
  end

  // Lines requested and not yet returned. The late request handshake
  // selects between the two counts, as for the owed count.
  logic [8:0] outstanding_q;
  logic [8:0] outstanding_held;
  logic [8:0] outstanding_up;
  logic [8:0] outstanding_next;

  assign outstanding_held = outstanding_q - 9'(fill_valid);
  assign outstanding_up = outstanding_held + 9'd1;

  tcd_late_select #(
    .WIDTH   (9),
    .SELECTS (1)
  ) u_outstanding_select (
    .select   (request_fire),
    .values   ({outstanding_up, outstanding_held}),
    .selected (outstanding_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_next;
    end
  end

  // Expected line
  logic                     expect_valid_q;
  logic [SLOT_BITS-1:0]     expect_slot_q;
  logic [CLUSTER_WIDTH-1:0] expect_cluster_q;
  logic [3:0]               expect_line_q;
  logic [INDEX_BITS-1:0]    expect_index_q;
  logic [INDEX_BITS-1:0]    expect_next_index;
  logic                     expect_next_ready;
  logic                     expect_load;

  assign head_valid = skid_valid_q[skid_read_q];
  assign head_error = skid_error_q[skid_read_q];
  assign head_match = expect_valid_q && outstanding_q != '0
                      && skid_addr_q[skid_read_q] == {expect_cluster_q, expect_line_q};

  assign expect_next_index = expect_valid_q ? expect_index_q + INDEX_BITS'(1) : expect_index_q;
  assign expect_next_ready = expect_next_index != miss_write_q;
  assign expect_load = !expect_valid_q || (fill_valid && expect_line_q == 4'd15);

  // Read the next expected miss a cycle ahead, as on the request side
  logic [SLOT_BITS-1:0]     expect_ahead_slot_q;
  logic                     expect_ahead_ready_q;
  logic                     expect_ahead;

  always_ff @(posedge clk) begin
    expect_ahead_slot_q <= miss_list_q[expect_next_index[SLOT_BITS-1:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_ahead_ready_q <= 1'b0;
    end else begin
      expect_ahead_ready_q <= expect_next_ready;
    end
  end

  assign expect_ahead = expect_ahead_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_valid_q <= 1'b0;
      expect_index_q <= '0;
      expect_line_q <= '0;
    end else if (expect_load) begin
      expect_valid_q <= expect_ahead;
      if (expect_ahead || expect_valid_q) begin
        expect_index_q <= expect_next_index;
      end
      expect_line_q <= '0;
    end else if (fill_valid) begin
      expect_line_q <= expect_line_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (expect_load && expect_ahead) begin
      expect_slot_q <= expect_ahead_slot_q;
      expect_cluster_q <= tags[expect_ahead_slot_q];
    end
  end

  // Retire the head: a stray beat and an error beat need no macro port
  assign write_request = head_valid && head_match && !head_error;
  assign write_address = {expect_slot_q, expect_line_q};
  assign write_data = skid_data_q[written_entry_q];
  assign skid_pop = rst_n ? head_valid && (!head_match || head_error || write_grant)
                          : skid_drain && head_valid;
  assign skid_count_next = 2'(skid_valid_q[0]) + 2'(skid_valid_q[1])
                           + 2'(response_accept) - 2'(skid_pop);

  assign fill_valid = head_valid && head_match && (head_error || write_grant);
  assign fill_slot = expect_slot_q;
  assign fill_line = expect_line_q;
  assign fill_error = head_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_entry_q <= 1'b0;
    end else if (write_grant) begin
      written_entry_q <= skid_read_q;
    end
  end

  // Keep the beats that a core reset finds in the skid buffer, drop them at
  // its second and third edges and clear the buffer from the fourth, so that
  // an answer to an owed line taken before the reset still moves the record
  // of owed lines.
  always_ff @(posedge clk) begin
    l1_rsp_ready_q <= skid_count_next < 2'd2;
    if (skid_clear) begin
      skid_valid_q <= '0;
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
    end else begin
      if (skid_pop) begin
        skid_valid_q[skid_read_q] <= 1'b0;
        skid_read_q <= !skid_read_q;
      end
      if (response_accept) begin
        skid_valid_q[skid_write_q] <= 1'b1;
        skid_write_q <= !skid_write_q;
      end
    end
  end

  assign l1_rsp_ready = l1_rsp_ready_q && rst_n;

  // Lines owed from before the last core reset, as positions {list index,
  // line} from old_head_q up to old_tail_q. The first edge of a core reset
  // takes the positions of the lines owed then, unless older ones are still
  // owed. The cache accepts no request while any are, so the list entries
  // and the slot tags that name them stay in place. The L1 answers in
  // request order, so a beat answers the oldest line only if it carries that
  // line's address.
  logic [POSITION_BITS-1:0] expect_position;
  logic [POSITION_BITS-1:0] request_position;
  logic [POSITION_BITS-1:0] old_head_q;
  logic [POSITION_BITS-1:0] old_tail_q;
  logic [POSITION_BITS-1:0] old_head_next;
  logic [OLD_WAIT_BITS-1:0] old_wait_q;
  logic [2:0]               reset_edges_q;
  logic                     old_answer;
  logic                     old_pop;

  assign expect_position = {expect_index_q, expect_line_q};
  assign request_position = {request_index_q, request_line_q};
  assign old_head_next = old_head_q + POSITION_BITS'(1);
  assign old_answer = old_owed_q && skid_addr_q[skid_read_q]
                      == {tags[miss_list_q[old_head_q[SLOT_BITS+3:4]]], old_head_q[3:0]};
  assign old_owed = old_owed_q;
  assign old_pop = old_answer && skid_pop;
  assign skid_drain = !rst_n && reset_edges_q[0] && !reset_edges_q[2];
  assign skid_clear = !rst_n && reset_edges_q[2];

  // count the first reset edges
  always_ff @(posedge clk) begin
    reset_edges_q <= {reset_edges_q[1:0], 1'b1} & {3{!rst_n}};
  end

  // Forget the old lines after 1,024 cycles without an answer, because a
  // record from a random start can name lines that the L1 never owed. A
  // reset of both domains together clears the record at once.
  always_ff @(posedge clk) begin
    if (!both_rst_n) begin
      old_head_q <= '0;
      old_tail_q <= '0;
      old_owed_q <= 1'b0;
      old_wait_q <= '0;
    end else if (!rst_n && !reset_edges_q[0]) begin
      if (!old_owed_q) begin
        old_head_q <= expect_position;
        old_tail_q <= request_position;
        old_owed_q <= expect_position != request_position;
      end
      old_wait_q <= '0;
    end else if (old_pop) begin
      old_head_q <= old_head_next;
      old_owed_q <= old_head_next != old_tail_q;
      old_wait_q <= '0;
    end else if (!rst_n || !old_owed_q) begin
      old_wait_q <= '0;
    end else if (old_wait_q == '1) begin
      old_head_q <= old_tail_q;
      old_owed_q <= 1'b0;
      old_wait_q <= '0;
    end else begin
      old_wait_q <= old_wait_q + OLD_WAIT_BITS'(1);
    end
  end

  // Response events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_error <= 1'b0;
      l1_dropped <= 1'b0;
    end else begin
      l1_error <= fill_valid && head_error;
      l1_dropped <= head_valid && !head_match;
    end
  end

  // Check list and skid bounds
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
      assert (!miss_valid || (miss_write_q - expect_index_q) != INDEX_BITS'(SLOTS));
      assert (!response_accept || skid_valid_q != '1);
      assert (!write_grant || write_request);
      assert (!old_owed_q || (outstanding_q == '0 && !request_valid_q));
      assert (!old_owed_q || !miss_valid);
      assert (outstanding_q <= 9'd256);
    end
  end

endmodule
