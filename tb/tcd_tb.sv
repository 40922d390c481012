// Hendaye-TCD testbench
`timescale 1ns/1ps

module tcd_tb;

  localparam int MAX_LANES = 2;
  localparam int MAX_CLUSTERS = 256;
  localparam int MAX_REQUESTS = 98304;
  localparam int SLOTS = 16;
  localparam int QUEUE_DEPTH = 8;
  localparam int MAX_TAINT = 64;
  localparam int TAINT_QUIET = 48;
  localparam int PEAK_CYCLES = 150;
  localparam int CLASSES = 16;
  localparam int L1_OWED_LIMIT = 256;
  localparam int OLD_LINE_TIMEOUT = 1024;

  // Cycles allowed past the old-line timeout for req_ready to rise, and for
  // a miss offered meanwhile to reach the L1 port
  localparam int READY_SLACK = 4;
  localparam int TIMEOUT_SLACK = 16;

  // The L1 model must hold more lines than the block can be owed
  localparam int L1_DEPTH = 2048;

  // request states
  localparam byte QUEUED = 0;
  localparam byte STARTED = 1;
  localparam byte DONE = 2;
  localparam byte CANCELLED = 3;

  // register map
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] PARAMS_ADDR = 12'h004;
  localparam logic [11:0] CONTROL_ADDR = 12'h008;
  localparam logic [11:0] COMMAND_ADDR = 12'h00c;
  localparam logic [11:0] STATUS_ADDR = 12'h010;
  localparam logic [11:0] COUNTER_BASE = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5443_4431;

  // counter order, as at 0x020 to 0x03c
  localparam int HEADER_ERRORS = 0;
  localparam int TOPOLOGY_ERRORS = 1;
  localparam int L1_ERRORS = 2;
  localparam int RANGE_ERRORS = 3;
  localparam int L1_DROPPED = 4;
  localparam int CLUSTERS_DONE = 5;
  localparam int CACHE_HITS = 6;
  localparam int CACHE_MISSES = 7;
  string counter_name [0:7] = '{"HEADER_ERRORS", "TOPOLOGY_ERRORS", "L1_ERRORS", "RANGE_ERRORS",
                                "L1_DROPPED", "CLUSTERS_DONE", "CACHE_HITS", "CACHE_MISSES"};

  // Clocks, resets and fixed inputs

  logic   clk = 1'b0;
  logic   aclk = 1'b0;
  logic   scan_clk = 1'b0;
  real    period_ns = 0.909;
  real    delta_ns = 0.1;
  longint cycle = 0;

  logic        rst_n = 1'b1;
  logic        s_axi_aresetn = 1'b1;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  // Ports of the design

  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [24:0]  req_cluster = '0;

  logic         l1_req_valid;
  logic         l1_req_ready;
  logic [28:0]  l1_req_addr;
  logic         l1_rsp_valid;
  logic         l1_rsp_ready;
  logic [28:0]  l1_rsp_addr;
  logic [511:0] l1_rsp_data;
  logic         l1_rsp_error;

  logic [575:0] pass_in = '0;
  logic [575:0] pass_out;

  logic         tst0_valid;
  logic         tst0_ready;
  logic [95:0]  tst0_vertex0;
  logic [95:0]  tst0_vertex1;
  logic [95:0]  tst0_vertex2;
  logic [24:0]  tst0_cluster;
  logic [6:0]   tst0_triangle;
  logic         tst0_last;
  logic         tst0_error;
  logic         tst1_valid;
  logic         tst1_ready;
  logic [95:0]  tst1_vertex0;
  logic [95:0]  tst1_vertex1;
  logic [95:0]  tst1_vertex2;
  logic [24:0]  tst1_cluster;
  logic [6:0]   tst1_triangle;
  logic         tst1_last;
  logic         tst1_error;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  bit core_checking = 1'b0;

  // Lane count, taken from PARAMS after the first reset
  int          lanes = MAX_LANES;
  logic [31:0] lane_mask = 32'h3;
  logic [31:0] control_reset = 32'h3;
  logic [31:0] params_value = 32'h0008_1002;
  bit axi_checking = 1'b0;

  hendaye_tcd dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_cluster(req_cluster),
    .l1_req_valid(l1_req_valid),
    .l1_req_ready(l1_req_ready),
    .l1_req_addr(l1_req_addr),
    .l1_rsp_valid(l1_rsp_valid),
    .l1_rsp_ready(l1_rsp_ready),
    .l1_rsp_addr(l1_rsp_addr),
    .l1_rsp_data(l1_rsp_data),
    .l1_rsp_error(l1_rsp_error),
    .pass_in(pass_in),
    .pass_out(pass_out),
    .tst0_valid(tst0_valid),
    .tst0_ready(tst0_ready),
    .tst0_vertex0(tst0_vertex0),
    .tst0_vertex1(tst0_vertex1),
    .tst0_vertex2(tst0_vertex2),
    .tst0_cluster(tst0_cluster),
    .tst0_triangle(tst0_triangle),
    .tst0_last(tst0_last),
    .tst0_error(tst0_error),
    .tst1_valid(tst1_valid),
    .tst1_ready(tst1_ready),
    .tst1_vertex0(tst1_vertex0),
    .tst1_vertex1(tst1_vertex1),
    .tst1_vertex2(tst1_vertex2),
    .tst1_cluster(tst1_cluster),
    .tst1_triangle(tst1_triangle),
    .tst1_last(tst1_last),
    .tst1_error(tst1_error),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  tcd_tb_l1 #(.MAX_CLUSTERS(MAX_CLUSTERS), .DEPTH(L1_DEPTH)) l1 (
    .clk(clk),
    .rst_n(rst_n),
    .check_enable(core_checking),
    .l1_req_valid(l1_req_valid),
    .l1_req_ready(l1_req_ready),
    .l1_req_addr(l1_req_addr),
    .l1_rsp_valid(l1_rsp_valid),
    .l1_rsp_ready(l1_rsp_ready),
    .l1_rsp_addr(l1_rsp_addr),
    .l1_rsp_data(l1_rsp_data),
    .l1_rsp_error(l1_rsp_error)
  );

  tcd_tb_tester #(.LANE(0)) tester0 (
    .clk(clk),
    .rst_n(rst_n),
    .check_enable(core_checking),
    .valid(tst0_valid),
    .ready(tst0_ready),
    .vertex0(tst0_vertex0),
    .vertex1(tst0_vertex1),
    .vertex2(tst0_vertex2),
    .cluster(tst0_cluster),
    .triangle(tst0_triangle),
    .last(tst0_last),
    .error(tst0_error)
  );

  tcd_tb_tester #(.LANE(1)) tester1 (
    .clk(clk),
    .rst_n(rst_n),
    .check_enable(core_checking),
    .valid(tst1_valid),
    .ready(tst1_ready),
    .vertex0(tst1_vertex0),
    .vertex1(tst1_vertex1),
    .vertex2(tst1_vertex2),
    .cluster(tst1_cluster),
    .triangle(tst1_triangle),
    .last(tst1_last),
    .error(tst1_error)
  );

  tcd_tb_axi axi (
    .clk(clk),
    .aclk(aclk),
    .aresetn(s_axi_aresetn),
    .check_enable(axi_checking),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .awaddr(s_axi_awaddr),
    .awprot(s_axi_awprot),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .bresp(s_axi_bresp),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .araddr(s_axi_araddr),
    .arprot(s_axi_arprot),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp)
  );

  // Tester ports as arrays
  logic        lane_valid [0:MAX_LANES-1];
  logic        lane_ready [0:MAX_LANES-1];
  logic [95:0] lane_vertex [0:MAX_LANES-1][0:2];
  logic [24:0] lane_cluster [0:MAX_LANES-1];
  logic [6:0]  lane_triangle [0:MAX_LANES-1];
  logic        lane_last_bit [0:MAX_LANES-1];
  logic        lane_error [0:MAX_LANES-1];

  assign lane_valid[0] = tst0_valid;
  assign lane_ready[0] = tst0_ready;
  assign lane_vertex[0][0] = tst0_vertex0;
  assign lane_vertex[0][1] = tst0_vertex1;
  assign lane_vertex[0][2] = tst0_vertex2;
  assign lane_cluster[0] = tst0_cluster;
  assign lane_triangle[0] = tst0_triangle;
  assign lane_last_bit[0] = tst0_last;
  assign lane_error[0] = tst0_error;
  assign lane_valid[1] = tst1_valid;
  assign lane_ready[1] = tst1_ready;
  assign lane_vertex[1][0] = tst1_vertex0;
  assign lane_vertex[1][1] = tst1_vertex1;
  assign lane_vertex[1][2] = tst1_vertex2;
  assign lane_cluster[1] = tst1_cluster;
  assign lane_triangle[1] = tst1_triangle;
  assign lane_last_bit[1] = tst1_last;
  assign lane_error[1] = tst1_error;

  // Run options, random numbers and messages

  string       test_name = "workload";
  bit          verbose = 1'b0;
  int          slot_check_every = 0;
  int          seed = 1;
  longint      watchdog_cycles = 0;
  logic [31:0] rng_state = 32'h6a09_e667;

  function automatic logic [31:0] next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(next_random() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  task automatic fail(input string text);
    $display("BENCH FAIL: cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
    $finish;
    #1;
  endtask

  task automatic say(input string text);
    $display("tcd_tb: cycle %0d (%0.1f ns): %s", cycle, $realtime, text);
  endtask

  // Case files

  logic [31:0] count_mem [0:0];
  logic [96:0] vertex_mem [0:MAX_CLUSTERS*64-1];
  logic [17:0] triangle_mem [0:MAX_CLUSTERS*128-1];
  logic [63:0] summary_mem [0:MAX_CLUSTERS-1];
  int          clusters = 0;
  int          pool [0:CLASSES-1][0:MAX_CLUSTERS-1];
  int          pool_size [0:CLASSES-1];
  int          next_copy [0:MAX_CLUSTERS-1];
  int          remap [logic [24:0]];

  // Image that the memory holds for a cluster ID now
  function automatic int image_of(input logic [24:0] id);
    return remap.exists(id) ? remap[id] : int'(id % clusters);
  endfunction

  function automatic int good_beats(input int image);
    return int'(summary_mem[image][7:0]);
  endfunction

  function automatic bit error_end(input int image);
    return summary_mem[image][8];
  endfunction

  function automatic int error_kind(input int image);
    return int'(summary_mem[image][11:9]);
  endfunction

  function automatic int class_of(input int image);
    return int'(summary_mem[image][15:12]);
  endfunction

  function automatic logic [15:0] must_lines(input int image);
    return summary_mem[image][31:16];
  endfunction

  function automatic int range_beats(input int image);
    return int'(summary_mem[image][39:32]);
  endfunction

  // Clean clusters can take L1 errors without making a counter ambiguous
  function automatic bit clean_image(input int image);
    return !error_end(image) && range_beats(image) == 0;
  endfunction

  function automatic logic [24:0] fresh_id(input int image);
    next_copy[image]++;
    return 25'(image + clusters * next_copy[image]);
  endfunction

  function automatic int pick_image(input int class_index);
    if (pool_size[class_index] == 0) begin
      $display("BENCH FAIL: no cluster of class %0d in tests/cases", class_index);
      $finish;
    end
    return pool[class_index][random_below(pool_size[class_index])];
  endfunction

  task automatic load_cases();
    count_mem[0] = 32'd0;
    $readmemh("tests/cases/count.hex", count_mem);
    clusters = int'(count_mem[0]);
    if (clusters < 1 || clusters > MAX_CLUSTERS)
      fail($sformatf("tests/cases/count.hex gives %0d clusters", clusters));
    for (int c = 0; c < MAX_CLUSTERS; c++) begin
      summary_mem[c] = '1;
      next_copy[c] = 0;
    end
    for (int i = 0; i < MAX_CLUSTERS*64; i++)
      vertex_mem[i] = '0;
    for (int i = 0; i < MAX_CLUSTERS*128; i++)
      triangle_mem[i] = '0;
    $readmemh("tests/cases/vertices.hex", vertex_mem, 0, clusters*64-1);
    $readmemh("tests/cases/triangles.hex", triangle_mem, 0, clusters*128-1);
    $readmemh("tests/cases/summary.hex", summary_mem, 0, clusters-1);
    for (int k = 0; k < CLASSES; k++)
      pool_size[k] = 0;
    for (int c = 0; c < clusters; c++) begin
      int k;
      if (summary_mem[c][63:54] != 0)
        fail($sformatf("tests/cases/summary.hex row %0d is missing or malformed", c));
      k = class_of(c);
      if (k >= CLASSES)
        fail($sformatf("cluster %0d has class %0d", c, k));
      pool[k][pool_size[k]] = c;
      pool_size[k]++;
    end
    say($sformatf("loaded %0d clusters; per class %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", clusters,
                  pool_size[0], pool_size[1], pool_size[2], pool_size[3], pool_size[4], pool_size[5],
                  pool_size[6], pool_size[7], pool_size[8], pool_size[9], pool_size[10], pool_size[11],
                  pool_size[12], pool_size[13], pool_size[14], pool_size[15]));
  endtask

  // Clock generation

  initial begin : clocks
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    delta_ns = period_ps / 8 / 1000.0;
    #(period_ps / 1000.0);
    forever begin
      clk = 1'b1;
      aclk = ~aclk;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  initial begin : scan_clock
    forever begin
      #2.5;
      scan_clk = ~scan_clk;
    end
  end

  // Stimulus drivers: request port and passing bus

  logic [24:0] send_id [$];
  bit          send_expect_error [$];
  int          req_gap_percent = 0;
  bit          req_garbage = 1'b0;
  bit          req_taken = 1'b0;
  bit          offered_expect_error = 1'b0;
  bit          req_pause = 1'b0;
  int          in_flight [logic [24:0]];
  logic [24:0] last_sent = '1;

  task automatic send(input logic [24:0] id, input bit expect_error = 1'b0);
    send_id.push_back(id);
    send_expect_error.push_back(expect_error);
    if (in_flight.exists(id))
      in_flight[id]++;
    else
      in_flight[id] = 1;
    last_sent = id;
  endtask

  function automatic int flight(input logic [24:0] id);
    return in_flight.exists(id) ? in_flight[id] : 0;
  endfunction

  function automatic void land(input logic [24:0] id);
    if (in_flight.exists(id)) begin
      in_flight[id]--;
      if (in_flight[id] <= 0)
        in_flight.delete(id);
    end
  endfunction

  always @(negedge clk) begin
    if (req_garbage) begin
      logic [31:0] bits;
      bits = next_random();
      req_valid = bits[31];
      req_cluster = bits[24:0];
    end
    else begin
      if (req_taken) begin
        req_valid = 1'b0;
        req_taken = 1'b0;
      end
      if (!req_valid && !req_pause && send_id.size() > 0 && !chance(req_gap_percent)) begin
        req_valid = 1'b1;
        req_cluster = send_id.pop_front();
        offered_expect_error = send_expect_error.pop_front();
      end
      if (!req_valid)
        req_cluster = 25'(next_random());
    end
    for (int w = 0; w < 18; w++)
      pass_in[w*32 +: 32] = next_random();
  end

  // Scoreboard state

  logic [24:0] req_id [0:MAX_REQUESTS-1];
  byte         req_state [0:MAX_REQUESTS-1];
  bit          req_tolerant [0:MAX_REQUESTS-1];
  bit          req_expect_error [0:MAX_REQUESTS-1];
  bit          req_must_miss [0:MAX_REQUESTS-1];
  bit          req_filled [0:MAX_REQUESTS-1];
  bit          req_must_hit [0:MAX_REQUESTS-1];
  int          req_lane [0:MAX_REQUESTS-1];
  int          req_image [0:MAX_REQUESTS-1];
  longint      req_cycle [0:MAX_REQUESTS-1];
  int          req_count = 0;
  int          req_low = 0;
  longint      last_accept_cycle = -1;

  int          outstanding [logic [24:0]];
  bit          seen [logic [24:0]];
  bit          fetched [logic [24:0]];
  int          l1_pending [logic [24:0]];

  int          lane_req [0:MAX_LANES-1];
  int          lane_beat [0:MAX_LANES-1];
  int          lane_last [0:MAX_LANES-1];
  int          lane_clusters [0:MAX_LANES-1];
  longint      lane_done_cycle [0:MAX_LANES-1];
  int          lane_armed_done [0:MAX_LANES-1];
  int          lane_handshakes [0:MAX_LANES-1];

  // expected counters since the last core reset or clear
  int          expected [0:7];
  int          accepted_count = 0;
  int          fills = 0;
  int          valid_slots = 0;
  bit          slots_known = 1'b1;
  bit          evicted_possible = 1'b0;

  // fill order
  int          fill_line = 0;
  logic [24:0] fill_cluster = '0;
  int          fill_ptr = 0;

  // L1 lines in flight as seen at the ports
  int          l1_outstanding = 0;
  int          l1_request_count = 0;
  int          stale_left = 0;
  bit          stall_armed = 1'b0;
  logic [28:0] stall_addr = '0;
  int          stale_at_release = 0;
  longint      reset_end_cycle = -1;
  bit          hold_armed = 1'b0;
  logic [28:0] hold_addr = '0;
  longint      stray_edge = -1;
  int          stray_responses = 0;
  int          l1_error_events = 0;
  logic [24:0] errored_ids [$];

  // req_ready after the last core reset. The block's record of owed lines is
  // unknown from power-up until both resets together or until req_ready has
  // risen after a core reset.
  longint      release_edge = -1;
  bit          record_known = 1'b0;
  bit          ready_pending = 1'b0;
  longint      ready_rise = -1;

  // L1 error taint per cluster
  logic [24:0] taint_id [0:MAX_TAINT-1];
  int          taint_quiet [0:MAX_TAINT-1];
  bit          taint_used [0:MAX_TAINT-1];
  bit          taint_refill [0:MAX_TAINT-1];

  // reset edges and handshakes seen at them
  logic        rst_before = 1'b1;
  logic        rst_before2 = 1'b1;
  int          reset_edge_requests = 0;
  int          reset_edge_responses = 0;
  int          reset_edge_beats = 0;
  bit          reset_edge_all = 1'b0;

  // passing bus history
  logic [575:0] pass_d1 = '0;
  logic [575:0] pass_d2 = '0;
  int           pass_edges = 0;

  // AXI handshakes by clk cycle
  longint      axi_write_cycle = -1;
  longint      axi_read_cycle = -1;

  // throughput figure
  bit          interval_armed = 1'b0;
  longint      max_interval = 0;
  int          intervals = 0;

  // latency probes of one cluster
  bit          probe_armed = 1'b0;
  logic [24:0] probe_id = '0;
  longint      probe_first_beat = -1;
  longint      probe_first_l1 = -1;
  longint      probe_line_edge [0:15];
  longint      probe_previous_beat = -1;
  int          probe_gaps = 0;
  longint      probe_end_edges [$];

  // peak-load window
  bit          peak_armed = 1'b0;
  bit          peak_found = 1'b0;
  int          run_length = 0;
  real         run_start_ns = 0.0;
  real         run_end_ns = 0.0;
  int          best_run = 0;
  real         peak_start_ns = 0.0;
  real         peak_end_ns = 0.0;
  int          peak_cycles = 0;
  string       best_break = "";

  initial begin
    for (int l = 0; l < MAX_LANES; l++) begin
      lane_req[l] = -1;
      lane_beat[l] = 0;
      lane_last[l] = -1;
      lane_clusters[l] = 0;
      lane_done_cycle[l] = 0;
      lane_armed_done[l] = 0;
      lane_handshakes[l] = 0;
    end
    for (int i = 0; i < 8; i++)
      expected[i] = 0;
    for (int t = 0; t < MAX_TAINT; t++) begin
      taint_used[t] = 1'b0;
      taint_quiet[t] = 0;
      taint_refill[t] = 1'b0;
      taint_id[t] = '0;
    end
  end

  function automatic int open_requests();
    int total;
    total = 0;
    for (int k = req_low; k < req_count; k++)
      if (req_state[k] == QUEUED || req_state[k] == STARTED)
        total++;
    return total;
  endfunction

  function automatic int taint_find(input logic [24:0] id);
    for (int t = 0; t < MAX_TAINT; t++)
      if (taint_used[t] && taint_id[t] == id)
        return t;
    return -1;
  endfunction

  function automatic int outstanding_of(input logic [24:0] id);
    return outstanding.exists(id) ? outstanding[id] : 0;
  endfunction

  function automatic int pending_of(input logic [24:0] id);
    return l1_pending.exists(id) ? l1_pending[id] : 0;
  endfunction

  // Monitor tasks, called at every rising clk edge

  task automatic accept_request(input logic [24:0] id, input bit expect_error);
    int r;
    if (req_count >= MAX_REQUESTS)
      fail("request table overflow");
    r = req_count;
    req_count++;
    req_id[r] = id;
    req_state[r] = QUEUED;
    req_tolerant[r] = taint_find(id) >= 0;
    req_expect_error[r] = expect_error;
    req_must_miss[r] = !seen.exists(id);
    req_filled[r] = 1'b0;
    req_must_hit[r] = 1'b0;
    req_lane[r] = -1;
    req_image[r] = image_of(id);
    req_cycle[r] = cycle;
    if (verbose)
      say($sformatf("accept %0d: cluster %0d%s%s%s", r, id, req_must_miss[r] ? " must miss" : "",
                    req_tolerant[r] ? " tolerant" : "", expect_error ? " expects an error" : ""));
    seen[id] = 1'b1;
    outstanding[id] = outstanding_of(id) + 1;
    accepted_count++;
    last_accept_cycle = cycle;
  endtask

  task automatic match_fill(input logic [24:0] id);
    int found;
    found = -1;
    for (int k = fill_ptr; k < req_count; k++) begin
      if (req_state[k] != CANCELLED && !req_filled[k]) begin
        // a request that has sent a beat without a fill was a hit
        if (req_id[k] == id && req_state[k] == QUEUED && !req_must_hit[k]) begin
          found = k;
          break;
        end
        if (req_must_miss[k])
          fail($sformatf("the fill of cluster %0d comes before that of cluster %0d, accepted at cycle %0d, which had to miss",
                         id, req_id[k], req_cycle[k]));
      end
    end
    if (found < 0)
      fail($sformatf("fill of cluster %0d matches no accepted request in miss order", id));
    if (verbose)
      say($sformatf("fill of cluster %0d for request %0d, %0d valid slots before", id, found, valid_slots));
    req_filled[found] = 1'b1;
    fill_ptr = found + 1;
    fills++;
    if (taint_find(id) >= 0) begin
      taint_refill[taint_find(id)] = 1'b1;
      slots_known = 1'b0;
      evicted_possible = 1'b1;
    end
    else if (fetched.exists(id) && !evicted_possible)
      fail($sformatf("cluster %0d is fetched again although no slot has been evicted since its fill", id));
    // A slot freed by an L1 error may be taken before the taint clears, so the count is lost
    if (valid_slots == SLOTS && !taint_clear())
      slots_known = 1'b0;
    if (valid_slots < SLOTS)
      valid_slots++;
    else
      evicted_possible = 1'b1;
    fetched[id] = 1'b1;
  endtask

  task automatic check_fill_request(input logic [28:0] addr);
    logic [24:0] id;
    int line;
    id = addr[28:4];
    line = int'(addr[3:0]);
    if (fill_line == 0) begin
      if (line != 0)
        fail($sformatf("fill of cluster %0d starts at line %0d", id, line));
      match_fill(id);
      fill_cluster = id;
      fill_line = 1;
    end
    else begin
      if (id != fill_cluster || line != fill_line)
        fail($sformatf("L1 request for cluster %0d line %0d, expected cluster %0d line %0d",
                       id, line, fill_cluster, fill_line));
      fill_line = (fill_line + 1) % 16;
    end
  endtask

  task automatic taint(input logic [24:0] id);
    int t;
    t = taint_find(id);
    if (t < 0) begin
      for (int u = 0; u < MAX_TAINT; u++)
        if (!taint_used[u]) begin
          t = u;
          break;
        end
      if (t < 0)
        fail("taint table overflow");
      taint_used[t] = 1'b1;
      taint_id[t] = id;
      taint_refill[t] = 1'b0;
    end
    taint_quiet[t] = 0;
    errored_ids.push_back(id);
    if (verbose)
      say($sformatf("L1 error on cluster %0d line %0d with %0d open requests for it", id, l1_rsp_addr[3:0], outstanding_of(id)));
    for (int k = req_low; k < req_count; k++)
      if (req_id[k] == id && (req_state[k] == QUEUED || req_state[k] == STARTED))
        req_tolerant[k] = 1'b1;
    l1_error_events++;
  endtask

  task automatic update_taint();
    for (int t = 0; t < MAX_TAINT; t++) begin
      if (taint_used[t]) begin
        if (outstanding_of(taint_id[t]) == 0 && pending_of(taint_id[t]) == 0)
          taint_quiet[t]++;
        else
          taint_quiet[t] = 0;
        if (taint_quiet[t] >= TAINT_QUIET) begin
          if (verbose)
            say($sformatf("cluster %0d clear of its L1 error%s", taint_id[t], taint_refill[t] ? ", refilled" : ""));
          taint_used[t] = 1'b0;
          seen.delete(taint_id[t]);
          if (taint_refill[t])
            slots_known = 1'b0;
          else begin
            if (fetched.exists(taint_id[t]))
              fetched.delete(taint_id[t]);
            if (valid_slots > 0)
              valid_slots--;
          end
        end
      end
    end
  endtask

  function automatic bit taint_clear();
    for (int t = 0; t < MAX_TAINT; t++)
      if (taint_used[t])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic finish_cluster(input int l, input int r);
    logic [24:0] id;
    id = req_id[r];
    if (verbose)
      say($sformatf("lane %0d ends request %0d, cluster %0d", l, r, id));
    req_state[r] = DONE;
    if (outstanding.exists(id)) begin
      outstanding[id]--;
      if (outstanding[id] <= 0)
        outstanding.delete(id);
    end
    land(id);
    expected[CLUSTERS_DONE]++;
    lane_req[l] = -1;
    lane_beat[l] = 0;
    if (interval_armed) begin
      bit all_busy;
      all_busy = 1'b1;
      for (int m = 0; m < lanes; m++)
        if (lane_armed_done[m] == 0)
          all_busy = 1'b0;
      if (all_busy) begin
        if (cycle - lane_done_cycle[l] > max_interval)
          max_interval = cycle - lane_done_cycle[l];
        intervals++;
      end
      lane_armed_done[l]++;
    end
    lane_done_cycle[l] = cycle;
    while (req_low < req_count && (req_state[req_low] == DONE || req_state[req_low] == CANCELLED))
      req_low++;
  endtask

  task automatic start_cluster(input int l);
    logic [24:0] id;
    int found;
    int from;
    id = lane_cluster[l];
    found = -1;
    for (int k = req_low; k < req_count; k++)
      if (req_state[k] == QUEUED && req_id[k] == id && k > lane_last[l]) begin
        found = k;
        break;
      end
    if (found < 0)
      fail($sformatf("lane %0d starts cluster %0d, which has no open request after its last one", l, id));
    // Requests that this lane passed belong to another lane, which must not have passed them too
    from = (lane_last[l] + 1 > req_low) ? lane_last[l] + 1 : req_low;
    for (int k = from; k < found; k++)
      if (req_state[k] == QUEUED)
        for (int m = 0; m < lanes; m++)
          if (m != l && k < lane_last[m])
            fail($sformatf("request %0d (cluster %0d) was passed by lane %0d and lane %0d", k, req_id[k], l, m));
    if (verbose)
      say($sformatf("lane %0d starts request %0d, cluster %0d", l, found, id));
    req_state[found] = STARTED;
    req_lane[found] = l;
    lane_req[l] = found;
    lane_beat[l] = 0;
    lane_last[l] = found;
    lane_clusters[l]++;
  endtask

  task automatic observe_lane(input int l);
    int r;
    int image;
    int j;
    int beats;
    bit ends_in_error;
    logic [24:0] id;
    if (l >= lanes && lane_valid[l])
      fail($sformatf("tester port %0d of an absent lane is valid", l));
    if (!(lane_valid[l] && lane_ready[l]))
      return;
    if (!rst_n)
      reset_edge_beats++;
    lane_handshakes[l]++;
    if (lane_req[l] < 0)
      start_cluster(l);
    r = lane_req[l];
    id = req_id[r];
    image = req_image[r];
    j = lane_beat[l];
    beats = good_beats(image);
    ends_in_error = error_end(image);
    if (lane_cluster[l] != id)
      fail($sformatf("lane %0d beat %0d of cluster %0d carries cluster %0d", l, j, id, lane_cluster[l]));
    if (lane_error[l]) begin
      if (!lane_last_bit[l])
        fail($sformatf("lane %0d cluster %0d: error beat without last", l, id));
      if (lane_vertex[l][0] != 0 || lane_vertex[l][1] != 0 || lane_vertex[l][2] != 0)
        fail($sformatf("lane %0d cluster %0d: error beat with nonzero vertices", l, id));
      if (int'(lane_triangle[l]) != j)
        fail($sformatf("lane %0d cluster %0d: error beat carries triangle %0d after %0d triangles",
                       l, id, lane_triangle[l], j));
      if (j > beats)
        fail($sformatf("lane %0d cluster %0d: error beat after %0d triangles, more than the %0d good ones",
                       l, id, j, beats));
      if (ends_in_error && j == beats && !req_tolerant[r] && !req_expect_error[r]) begin
        if (error_kind(image) == 1)
          expected[HEADER_ERRORS]++;
        else
          expected[TOPOLOGY_ERRORS]++;
      end
      else if (!(ends_in_error && j == beats) && !req_tolerant[r] && !req_expect_error[r])
        fail($sformatf("lane %0d cluster %0d (image %0d, class %0d): error beat after %0d triangles; expected %0d triangles%s",
                       l, id, image, class_of(image), j, beats, ends_in_error ? " and an error beat" : ""));
      finish_cluster(l, r);
    end
    else begin
      logic [17:0] corners;
      logic [95:0] want;
      bit          out_of_range;
      if (j >= beats)
        fail($sformatf("lane %0d cluster %0d (image %0d): triangle beat %0d, expected %s after %0d triangles",
                       l, id, image, j, ends_in_error ? "the error beat" : "the end", beats));
      if (int'(lane_triangle[l]) != j)
        fail($sformatf("lane %0d cluster %0d: beat %0d carries triangle %0d", l, id, j, lane_triangle[l]));
      corners = triangle_mem[image*128 + j];
      out_of_range = 1'b0;
      for (int corner = 0; corner < 3; corner++) begin
        int index;
        index = int'(corners[corner*6 +: 6]);
        want = vertex_mem[image*64 + index][95:0];
        out_of_range |= vertex_mem[image*64 + index][96];
        if (lane_vertex[l][corner] != want)
          fail($sformatf("lane %0d cluster %0d (image %0d) triangle %0d corner %0d (vertex %0d): expected %h, got %h",
                         l, id, image, j, corner, index, want, lane_vertex[l][corner]));
      end
      if (out_of_range)
        expected[RANGE_ERRORS]++;
      if (lane_last_bit[l] != (j == beats - 1 && !ends_in_error))
        fail($sformatf("lane %0d cluster %0d triangle %0d: last is %0d", l, id, j, lane_last_bit[l]));
      if (lane_last_bit[l]) begin
        if (req_expect_error[r])
          fail($sformatf("lane %0d cluster %0d ended without the error beat that its L1 error requires", l, id));
        finish_cluster(l, r);
      end
      else
        lane_beat[l]++;
    end
  endtask

  task automatic flush_for_reset();
    for (int k = req_low; k < req_count; k++)
      if (req_state[k] == QUEUED || req_state[k] == STARTED) begin
        req_state[k] = CANCELLED;
        land(req_id[k]);
      end
    req_low = req_count;
    fill_ptr = req_count;
    fill_line = 0;
    outstanding.delete();
    seen.delete();
    fetched.delete();
    for (int l = 0; l < MAX_LANES; l++) begin
      lane_req[l] = -1;
      lane_beat[l] = 0;
      lane_last[l] = req_count - 1;
    end
    for (int i = 0; i < 8; i++)
      expected[i] = 0;
    accepted_count = 0;
    fills = 0;
    valid_slots = 0;
    slots_known = 1'b1;
    evicted_possible = 1'b0;
    for (int t = 0; t < MAX_TAINT; t++)
      taint_used[t] = 1'b0;
    stale_left = l1_outstanding;
  endtask

  task automatic observe_peak();
    bit   both;
    bit   line;
    if (!peak_armed || peak_found)
      return;
    both = 1'b1;
    for (int l = 0; l < lanes; l++)
      if (!(lane_valid[l] && lane_ready[l]))
        both = 1'b0;
    line = l1_rsp_valid;
    if (both && line) begin
      if (run_length == 0)
        run_start_ns = $realtime;
      run_length++;
      run_end_ns = $realtime;
      if (run_length > best_run)
        best_run = run_length;
    end
    else begin
      if (run_length >= PEAK_CYCLES) begin
        peak_found = 1'b1;
        peak_start_ns = run_start_ns;
        peak_end_ns = run_end_ns;
        peak_cycles = run_length;
      end
      else if (run_length > 0 && run_length == best_run)
        best_break = $sformatf("%0d cycles from %0.3f ns, ended at %0.3f ns by %s", run_length, run_start_ns,
                               $realtime, !both ? "a tester port without a transfer" : "l1_rsp_valid at 0");
      run_length = 0;
    end
  endtask

  // Close the window when the run ends inside it
  task automatic close_peak();
    if (!peak_found && run_length >= PEAK_CYCLES) begin
      peak_found = 1'b1;
      peak_start_ns = run_start_ns;
      peak_end_ns = run_end_ns;
      peak_cycles = run_length;
    end
    peak_armed = 1'b0;
  endtask

  // Record the edges of one cluster's L1 traffic and of every beat
  task automatic observe_probe();
    if (!probe_armed)
      return;
    for (int l = 0; l < lanes; l++)
      if (lane_valid[l] && lane_ready[l]) begin
        if (probe_first_beat < 0 && lane_cluster[l] == probe_id)
          probe_first_beat = cycle;
        if (probe_previous_beat >= 0 && cycle != probe_previous_beat + 1)
          probe_gaps++;
        probe_previous_beat = cycle;
        if (lane_last_bit[l] || lane_error[l])
          probe_end_edges.push_back(cycle);
      end
    if (l1_req_valid && l1_req_ready && probe_first_l1 < 0 && l1_req_addr[28:4] == probe_id)
      probe_first_l1 = cycle;
    if (l1_rsp_valid && l1_rsp_ready && l1_rsp_addr[28:4] == probe_id && probe_line_edge[l1_rsp_addr[3:0]] < 0)
      probe_line_edge[l1_rsp_addr[3:0]] = cycle;
  endtask

  task automatic probe_start(input logic [24:0] id);
    probe_id = id;
    probe_first_beat = -1;
    probe_first_l1 = -1;
    for (int k = 0; k < 16; k++)
      probe_line_edge[k] = -1;
    probe_previous_beat = -1;
    probe_gaps = 0;
    probe_end_edges.delete();
    probe_armed = 1'b1;
  endtask

  always @(posedge clk) begin
    cycle++;

    // passing bus, two cycles in every cycle
    if (pass_edges >= 2 && pass_out != pass_d2)
      fail($sformatf("pass_out differs from pass_in of two cycles before in bits %h",
                     pass_out ^ pass_d2));
    pass_d2 = pass_d1;
    pass_d1 = pass_in;
    if (pass_edges < 2)
      pass_edges++;

    if (aclk) begin
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)
        axi_write_cycle = cycle;
      if (s_axi_arvalid && s_axi_arready)
        axi_read_cycle = cycle;
    end

    if (req_valid && req_ready && !req_garbage)
      req_taken = 1'b1;

    if (core_checking) begin
      // ports quiet in reset, live right after it
      if (!rst_before && req_ready)
        fail("req_ready is 1 in the cycle after an edge with rst_n low");
      if (!rst_before2 && rst_before && !l1_rsp_ready)
        fail("l1_rsp_ready is 0 in the first cycle after the reset");
      if (rst_n && !rst_before) begin
        release_edge = cycle;
        ready_pending = 1'b1;
      end

      if (req_valid && req_ready && !req_garbage) begin
        if (rst_n)
          accept_request(req_cluster, offered_expect_error);
        else
          reset_edge_requests++;
      end
    end

    if (l1.enable) begin
      if (l1_req_valid && l1_req_ready) begin
        logic [24:0] id;
        id = l1_req_addr[28:4];
        l1_outstanding++;
        l1_request_count++;
        l1_pending[id] = pending_of(id) + 1;
        if (core_checking && rst_n)
          check_fill_request(l1_req_addr);
        if (hold_armed && l1_req_addr == hold_addr) begin
          l1.req_ready_percent = 0;
          hold_armed = 1'b0;
        end
      end

      // a response that answers no request is dropped and counted
      if (l1_rsp_valid && l1_rsp_ready && l1.stray_presenting) begin
        stray_edge = cycle;
        stray_responses++;
        if (rst_n)
          expected[L1_DROPPED]++;
        if (verbose)
          say($sformatf("unrequested L1 response for cluster %0d line %0d", l1_rsp_addr[28:4], l1_rsp_addr[3:0]));
      end
      else if (l1_rsp_valid && l1_rsp_ready) begin
        logic [24:0] id;
        id = l1_rsp_addr[28:4];
        l1_outstanding--;
        if (l1_pending.exists(id)) begin
          l1_pending[id]--;
          if (l1_pending[id] <= 0)
            l1_pending.delete(id);
        end
        if (!rst_n)
          reset_edge_responses++;
        else if (stale_left > 0) begin
          stale_left--;
          expected[L1_DROPPED]++;
          if (verbose)
            say($sformatf("old L1 response for cluster %0d line %0d, %0d more to drop", id, l1_rsp_addr[3:0], stale_left));
        end
        else if (l1_rsp_error) begin
          expected[L1_ERRORS]++;
          taint(id);
        end
        if (stall_armed && l1_rsp_addr == stall_addr) begin
          l1.rsp_stall_percent = 100;
          stall_armed = 1'b0;
        end
      end
    end

    if (core_checking) begin
      for (int l = 0; l < MAX_LANES; l++)
        observe_lane(l);
      observe_probe();
      update_taint();
      observe_peak();
      if (!rst_n && rst_before) begin
        if (reset_edge_requests > 0 && reset_edge_responses > 0 && reset_edge_beats > 0)
          reset_edge_all = 1'b1;
        say($sformatf("core reset edge with %0d request, %0d L1 response and %0d tester handshakes",
                      reset_edge_requests, reset_edge_responses, reset_edge_beats));
      end
      if (!rst_n)
        flush_for_reset();
    end
    if (!rst_n) begin
      reset_edge_requests = 0;
      reset_edge_responses = 0;
      reset_edge_beats = 0;
    end

    rst_before2 = rst_before;
    rst_before = rst_n;
  end

  // req_ready after a core reset

  function automatic string old_lines_text();
    string lines;
    if (!record_known)
      return "the record from a random start";
    if (l1.old_at_reset == 0)
      return "no old lines at the core reset";
    lines = $sformatf("%0d old line%s at the core reset", l1.old_at_reset, l1.old_at_reset == 1 ? "" : "s");
    if (l1.old_answer_cycle < release_edge)
      return {lines, ", none answered since edge m"};
    return {lines, $sformatf(", the last answer at edge m+%0d", l1.old_answer_cycle - release_edge)};
  endfunction

  task automatic ready_seen();
    if (cycle > release_edge)
      say($sformatf("req_ready 1 from edge m+%0d, %s", cycle - release_edge, old_lines_text()));
    ready_pending = 1'b0;
    ready_rise = cycle;
    record_known = 1'b1;
  endtask

  // Check each cycle at the falling edge, after the L1 model has counted the
  // answers of the last rising edge
  always @(negedge clk) begin
    if (core_checking && ready_pending && rst_before && rst_n) begin
      longint restart;
      longint ready_edge;
      restart = (l1.old_answer_cycle > release_edge) ? l1.old_answer_cycle : release_edge;

      if (!record_known) begin
        if (req_ready)
          ready_seen();
        else if (cycle >= restart + OLD_LINE_TIMEOUT + READY_SLACK)
          fail($sformatf("req_ready still 0 at edge m+%0d with %s, past the old-line timeout",
                         cycle - release_edge, old_lines_text()));
      end

      else if (l1.old_left > 0) begin
        if (cycle < restart + OLD_LINE_TIMEOUT) begin
          if (req_ready || l1_req_valid)
            fail($sformatf("req_ready %0d and l1_req_valid %0d at edge m+%0d with %0d of %0d old lines owed",
                           req_ready, l1_req_valid, cycle - release_edge, l1.old_left, l1.old_at_reset));
        end
        else if (req_ready) begin
          say($sformatf("old-line timeout with %0d of %0d old lines owed", l1.old_left, l1.old_at_reset));
          l1.forget_old();
          ready_seen();
        end
        else if (cycle >= restart + OLD_LINE_TIMEOUT + READY_SLACK)
          fail($sformatf("req_ready still 0 at edge m+%0d, %0d cycles after the last old answer or the reset, with %0d old lines owed",
                         cycle - release_edge, cycle - restart, l1.old_left));
      end

      // Every old line answered. The cycle after the last answer may show either value.
      else begin
        ready_edge = (l1.old_answer_cycle + 1 > release_edge) ? l1.old_answer_cycle + 1 : release_edge;
        if (cycle >= ready_edge) begin
          if (!req_ready)
            fail($sformatf("req_ready 0 at edge m+%0d, %s", cycle - release_edge, old_lines_text()));
          ready_seen();
        end
      end
    end
  end

  // Sequencing tasks

  logic [31:0] expected_control = control_reset;

  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #(delta_ns);
  endtask

  task automatic wait_until_idle(input string what, input int limit = 40000);
    int waited;
    waited = 0;
    while (send_id.size() > 0 || req_valid || open_requests() > 0 || l1_outstanding > 0 || fill_line != 0) begin
      step(1);
      waited++;
      if (waited > limit) begin
        string open;
        open = "";
        for (int k = req_low; k < req_count && k < req_low + 8; k++)
          if (req_state[k] == QUEUED || req_state[k] == STARTED)
            open = {open, $sformatf(" %0d(cluster %0d, %s)", k, req_id[k], req_state[k] == QUEUED ? "not started" : "started")};
        fail($sformatf("%s: no progress after %0d cycles; %0d open requests:%s; %0d L1 lines in flight",
                       what, limit, open_requests(), open, l1_outstanding));
      end
    end
    step(24);
  endtask

  task automatic wait_taint_clear(input int limit = 20000);
    int waited;
    waited = 0;
    while (!taint_clear()) begin
      step(1);
      waited++;
      if (waited > limit)
        fail("a cluster with an L1 error stays open");
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input bit first_cycle = 1'b0);
    int status;
    axi.read(addr, data, status, first_cycle);
    if (status != 0)
      fail($sformatf("read of 0x%03h discarded by a reset", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hf,
                           input bit first_cycle = 1'b0);
    int status;
    axi.write(addr, data, strb, status, first_cycle);
    if (status != 0)
      fail($sformatf("write to 0x%03h discarded by a reset", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] want, input string name);
    logic [31:0] value;
    reg_read(addr, value);
    if (value != want)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, addr, value, want));
  endtask

  task automatic set_control(input logic [31:0] value);
    reg_write(CONTROL_ADDR, value);
    expected_control = value & (32'h100 | lane_mask);
    reg_expect(CONTROL_ADDR, expected_control, "CONTROL");
  endtask

  function automatic int expected_counter(input int index);
    if (index == CACHE_HITS)
      return accepted_count - fills;
    if (index == CACHE_MISSES)
      return fills;
    return expected[index];
  endfunction

  task automatic check_counters(input string where);
    logic [31:0] value;
    string text;
    text = "";
    for (int i = 0; i < 8; i++) begin
      reg_read(COUNTER_BASE + 12'(4 * i), value);
      if (value != 32'(expected_counter(i)))
        fail($sformatf("%s: %s reads %0d, expected %0d", where, counter_name[i], value, expected_counter(i)));
      text = {text, $sformatf(" %s=%0d", counter_name[i], value)};
    end
    say($sformatf("counters at %s:%s", where, text));
  endtask

  task automatic check_status_idle(input string where);
    logic [31:0] value;
    reg_read(STATUS_ADDR, value);
    if (value[3:0] != 0 || value[10:8] != 0 || value[31] != 0)
      fail($sformatf("%s: STATUS 0x%08h is not idle", where, value));
    if (slots_known && int'(value[20:16]) != valid_slots)
      fail($sformatf("%s: STATUS shows %0d valid slots, expected %0d", where, value[20:16], valid_slots));
  endtask

  task automatic invalidate();
    reg_write(COMMAND_ADDR, 32'h1);
    step(8);
    seen.delete();
    fetched.delete();
    valid_slots = 0;
    slots_known = 1'b1;
    evicted_possible = 1'b0;
    check_status_idle("after invalidate");
  endtask

  task automatic clear_counters();
    reg_write(COMMAND_ADDR, 32'h2);
    step(8);
    for (int i = 0; i < 8; i++)
      expected[i] = 0;
    accepted_count = 0;
    fills = 0;
    check_counters("after clear");
  endtask

  task automatic check_identity();
    reg_expect(ID_ADDR, ID_VALUE, "ID");
    reg_expect(PARAMS_ADDR, params_value, "PARAMS");
    reg_expect(CONTROL_ADDR, expected_control, "CONTROL");
    reg_expect(COMMAND_ADDR, 32'h0, "COMMAND");
  endtask

  task automatic check_must_miss();
    for (int k = fill_ptr; k < req_count; k++)
      if (req_must_miss[k] && req_state[k] != CANCELLED && !req_filled[k])
        fail($sformatf("cluster %0d, accepted at cycle %0d, had to miss but was never fetched", req_id[k], req_cycle[k]));
  endtask

  task automatic end_of_run();
    wait_until_idle("end of run");
    check_must_miss();
    check_counters("end of run");
    check_status_idle("end of run");
    check_identity();
    invalidate();
    clear_counters();
    say($sformatf("%0d requests, %0d clusters on lane 0, %0d on lane 1, %0d L1 errors injected",
                  req_count, lane_clusters[0], lanes > 1 ? lane_clusters[1] : 0, l1_error_events));
  endtask

  // Empty the L1 model and forget every line in flight
  task automatic l1_reset();
    l1.start();
    l1_outstanding = 0;
    stale_left = 0;
    l1_pending.delete();
  endtask

  // Start every model and both resets together from power-up
  task automatic power_up(input int core_cycles = 20, input int axi_cycles = 20);
    axi.drive_point();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    req_garbage = 1'b0;
    req_valid = 1'b0;
    axi.idle();
    l1_reset();
    record_known = 1'b1;
    @(posedge clk);
    #(delta_ns);

    // Reset the L1 with the block, as the integration notes ask. A request
    // that a random start offers is taken at the first edge and is not owed.
    l1_reset();
    core_checking = 1'b1;
    @(posedge aclk);
    #(delta_ns);
    axi_checking = 1'b1;
    fork
      begin
        repeat (core_cycles - 1) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (axi_cycles - 1) @(posedge aclk);
        axi.drive_point();
        s_axi_aresetn = 1'b1;
      end
    join
    step(2);
    learn_lanes();
    expected_control = control_reset;
    say($sformatf("out of reset with %0d lanes", lanes));
  endtask

  // Take the lane count from PARAMS and check its fixed fields
  task automatic learn_lanes();
    logic [31:0] value;
    reg_read(PARAMS_ADDR, value);
    if (value[1:0] < 1 || value[1:0] > MAX_LANES || value[12:8] != 5'd16 || value[19:16] != 4'd8 ||
        value[31:20] != 0 || value[15:13] != 0 || value[7:2] != 0)
      fail($sformatf("PARAMS reads 0x%08h", value));
    lanes = int'(value[1:0]);
    lane_mask = (32'h1 << lanes) - 1;
    control_reset = lane_mask;
    params_value = value;
  endtask

  // Hold rst_n low for exactly length edges
  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    stale_at_release = stale_left;
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #(delta_ns);
    reset_end_cycle = cycle;
  endtask

  // Hold s_axi_aresetn low for exactly length aclk edges
  task automatic axi_reset(input int length);
    axi.drive_point();
    s_axi_aresetn = 1'b0;
    repeat (length) @(posedge aclk);
    axi.drive_point();
    s_axi_aresetn = 1'b1;
    expected_control = control_reset;
    @(posedge aclk);
    #(delta_ns);
  endtask

  // Offer a request in the very next cycle and check that it is taken at the following edge
  task automatic request_now(input logic [24:0] id, input string what);
    longint offered;
    if ((req_valid && !req_taken) || send_id.size() > 0)
      fail($sformatf("%s: request port busy", what));
    offered = cycle;
    send(id);
    step(1);
    if (last_accept_cycle != offered + 1 || req_id[req_count-1] != id)
      fail($sformatf("%s: request for cluster %0d offered after edge %0d not accepted at the next edge",
                     what, id, offered));
  endtask

  // Drop requests not yet offered
  task automatic drop_unsent();
    while (send_id.size() > 0) begin
      land(send_id.pop_front());
      void'(send_expect_error.pop_front());
    end
  endtask

  // The request offered in the first cycle after a core reset must be taken
  // at the edge after req_ready rises, which is the next edge unless the L1
  // owes lines from before the reset
  task automatic first_request(input int image, input string what);
    longint offered;
    bit held;
    drop_unsent();
    offered = cycle;
    held = req_valid && !req_taken;
    if (!held)
      send(fresh_id(image));
    step(1);
    while (ready_pending)
      step(1);
    while (cycle <= ready_rise)
      step(1);
    if (last_accept_cycle != (ready_rise > offered ? ready_rise : offered) + 1)
      fail($sformatf("%s: request %s not accepted at edge m+%0d, after req_ready rose", what,
                     held ? "held across the reset" : $sformatf("offered after edge m+%0d", offered - release_edge),
                     (ready_rise > offered ? ready_rise : offered) + 1 - release_edge));
    if (!held && req_id[req_count-1] != last_sent)
      fail($sformatf("%s: the request accepted is for cluster %0d, not the one offered", what, req_id[req_count-1]));
  endtask

  // Keep the send queue short and pick IDs that are not open, unless they repeat the last one
  task automatic random_traffic(input logic [24:0] ids [$], input int count, input int repeat_percent = 10);
    int sent;
    sent = 0;
    while (sent < count) begin
      if (send_id.size() < 2) begin
        logic [24:0] id;
        bit ok;
        ok = 1'b0;
        if (chance(repeat_percent) && last_sent != '1 && int'(last_sent % clusters) < clusters) begin
          id = last_sent;
          ok = 1'b1;
        end
        for (int attempt = 0; attempt < 8 && !ok; attempt++) begin
          id = ids[random_below(ids.size())];
          ok = flight(id) == 0;
        end
        if (ok) begin
          send(id);
          sent++;
          if (slot_check_every > 0 && sent % slot_check_every == 0) begin
            wait_until_idle("slot check");
            wait_taint_clear();
            check_status_idle("slot check");
            say("slot check passed");
          end
        end
      end
      step(1);
    end
  endtask

  function automatic int class_by_weight(input int weights [0:10]);
    int total;
    int pick;
    total = 0;
    for (int k = 0; k <= 10; k++)
      total += (pool_size[k] > 0) ? weights[k] : 0;
    pick = random_below(total);
    for (int k = 0; k <= 10; k++) begin
      if (pool_size[k] > 0) begin
        if (pick < weights[k])
          return k;
        pick -= weights[k];
      end
    end
    return 0;
  endfunction

  task automatic make_pool(output logic [24:0] ids [$], input int size, input int weights [0:10]);
    ids.delete();
    while (ids.size() < size) begin
      int image;
      logic [24:0] id;
      bit dup;
      image = pick_image(class_by_weight(weights));
      id = 25'(image + clusters * random_below(4));
      dup = 1'b0;
      foreach (ids[i])
        if (ids[i] == id)
          dup = 1'b1;
      if (!dup)
        ids.push_back(id);
    end
  endtask

  task automatic set_clean_errors(input int percent);
    for (int c = 0; c < clusters; c++)
      l1.error_eligible[c] = clean_image(c) && class_of(c) != 9;
    l1.error_percent = percent;
  endtask

  // Tests

  // Fetch every cluster that had an L1 error once more, now without errors
  task automatic retry_errored();
    bit done [logic [24:0]];
    wait_until_idle("before the retries");
    wait_taint_clear();
    check_status_idle("before the retries");
    say($sformatf("retry of the %0d clusters that had an L1 error", errored_ids.size()));
    foreach (errored_ids[i])
      if (!done.exists(errored_ids[i])) begin
        done[errored_ids[i]] = 1'b1;
        send(errored_ids[i]);
        wait_until_idle("retry");
        if (verbose) begin
          logic [31:0] value;
          reg_read(STATUS_ADDR, value);
          say($sformatf("after the retry of %0d: STATUS shows %0d valid slots, model %0d", errored_ids[i], value[20:16], valid_slots));
        end
      end
    errored_ids.delete();
  endtask

  // Both testers ready in every cycle
  task automatic testers_ready();
    tester0.mode = 0;
    tester1.mode = 0;
  endtask

  // The L1 at the interface's fixed timing: l1_req_ready always 1, no
  // response stalls, each line completed at the fourth edge after its request
  task automatic l1_fixed_timing();
    l1.req_ready_percent = 100;
    l1.rsp_stall_percent = 0;
    l1.latency_min = 3;
    l1.latency_max = 3;
  endtask

  // Sustained workload: throughput figure, then the peak-load window
  task automatic test_workload();
    logic [24:0] resident [$];
    logic [31:0] status;
    int waited;
    l1.latency_min = 3;
    l1.latency_max = 3;
    power_up();

    say("phase 1: cache-resident maximum-size clusters on both lanes");
    for (int i = 0; i < 8; i++)
      resident.push_back(25'(pool[0][i % pool_size[0]] + clusters * (i / pool_size[0])));
    for (int round = 0; round < 7; round++)
      foreach (resident[i])
        send(resident[i]);
    while (expected[CLUSTERS_DONE] < 10)
      step(1);
    interval_armed = 1'b1;
    for (int l = 0; l < MAX_LANES; l++)
      lane_armed_done[l] = 0;
    while (send_id.size() > 0 || req_valid)
      step(1);
    interval_armed = 1'b0;
    say($sformatf("largest interval between cluster ends on one lane: %0d cycles over %0d intervals",
                  max_interval, intervals));
    if (intervals < 8)
      fail("too few cluster completions to measure the interval");
    if (max_interval > 130)
      fail($sformatf("a lane took %0d cycles for a resident maximum cluster, more than 130", max_interval));
    $display("FIGURE cluster_cycles %0d", max_interval);

    say("phase 2: peak load, misses queued behind resident work");
    waited = 0;
    do begin
      reg_read(STATUS_ADDR, status);
      waited++;
      if (waited > 400)
        fail("request queue never drained");
    end while (status[3:0] != 0);
    peak_armed = 1'b1;
    for (int i = 0; i < 28; i++)
      send(fresh_id(pool[0][(8 + i) % pool_size[0]]));
    while (send_id.size() > 0 || req_valid)
      step(1);
    step(120);
    close_peak();
    if (!peak_found)
      fail($sformatf("no peak-load window of %0d cycles; the longest was %s", PEAK_CYCLES,
                     best_break == "" ? $sformatf("%0d cycles", best_run) : best_break));
    say($sformatf("peak-load window of %0d cycles", peak_cycles));
    $display("FIGURE peak_start_ns %0.3f", peak_start_ns);
    $display("FIGURE peak_end_ns %0.3f", peak_end_ns);
    end_of_run();
  endtask

  // Random mixed traffic with backpressure everywhere
  task automatic test_random();
    logic [24:0] ids [$];
    int weights [0:10];
    int count;
    weights = '{15, 30, 10, 3, 3, 3, 3, 5, 5, 10, 8};
    tester0.mode = 1;
    tester0.ready_percent = 55 + random_below(40);
    tester1.mode = 1;
    tester1.ready_percent = 55 + random_below(40);
    l1.req_ready_percent = 75;
    l1.rsp_stall_percent = 25;
    l1.latency_min = 2;
    l1.latency_max = 14;
    axi.mode = 1;
    axi.ready_percent = 50;
    req_gap_percent = 30;
    power_up();
    if (seed % 2 == 0)
      set_clean_errors(2);
    make_pool(ids, 40, weights);
    count = 1200;
    void'($value$plusargs("requests=%d", count));

    say($sformatf("random traffic, %0d requests, tester ready %0d%% and %0d%%", count,
                  tester0.ready_percent, tester1.ready_percent));
    random_traffic(ids, count / 2);
    check_status_busy();

    say("random traffic without stalls");
    testers_ready();
    l1.req_ready_percent = 100;
    l1.rsp_stall_percent = 0;
    l1.latency_max = 4;
    req_gap_percent = 0;
    random_traffic(ids, count / 4);

    say("random traffic with heavy backpressure");
    tester0.mode = 1;
    tester0.ready_percent = 30;
    tester1.mode = 1;
    tester1.ready_percent = 30;
    l1.req_ready_percent = 50;
    l1.rsp_stall_percent = 50;
    l1.latency_max = 20;
    random_traffic(ids, count / 4);
    l1.error_percent = 0;
    retry_errored();
    end_of_run();
  endtask

  // STATUS shows the block busy while a request is open
  task automatic check_status_busy();
    logic [31:0] status;
    int open_before;
    open_before = open_requests();
    reg_read(STATUS_ADDR, status);
    if (open_before > 0 && open_requests() > 0 && !status[31])
      fail($sformatf("STATUS 0x%08h shows the block idle with %0d open requests", status, open_requests()));
  endtask

  // Malformed clusters of every kind, each past sixteen distinct IDs, then good ones
  task automatic test_malformed();
    logic [24:0] ids [$];
    int weights [0:10];
    tester0.mode = 1;
    tester0.ready_percent = 80;
    tester1.mode = 1;
    tester1.ready_percent = 80;
    l1.req_ready_percent = 90;
    l1.rsp_stall_percent = 10;
    l1.latency_min = 2;
    l1.latency_max = 6;
    power_up();
    for (int k = 3; k <= 8; k++) begin
      say($sformatf("class %0d: 20 distinct clusters, then good ones", k));
      for (int i = 0; i < 20; i++)
        send(fresh_id(pool[k][i % pool_size[k]]));
      for (int i = 0; i < 3; i++)
        send(fresh_id(pick_image(i == 0 ? 0 : 1)));
      wait_until_idle($sformatf("class %0d", k));
    end
    check_counters("after each class");

    say("malformed clusters of all kinds mixed with good ones");
    weights = '{2, 4, 1, 6, 6, 6, 6, 8, 8, 1, 1};
    for (int i = 0; i < 400; i++) begin
      send(fresh_id(pick_image(class_by_weight(weights))));
      while (send_id.size() > 2)
        step(1);
    end
    say("header errors on slots still filling, with a full cache and a slow L1");
    wait_until_idle("before the slow fills");
    l1.latency_min = 20;
    l1.latency_max = 30;
    l1.rsp_stall_percent = 60;
    for (int i = 0; i < 80; i++) begin
      send(fresh_id(pick_image((i % 2 == 0) ? 3 + (i / 2) % 4 : 1)));
      while (send_id.size() > 1)
        step(1);
    end
    wait_until_idle("slow fills");
    l1.latency_min = 2;
    l1.latency_max = 6;
    l1.rsp_stall_percent = 10;

    fill_in_progress();

    say("good clusters after the malformed ones");
    for (int i = 0; i < 12; i++)
      send(fresh_id(pick_image(i % 2)));
    end_of_run();
  endtask

  // Stall a fill after line 0 of a cluster with a bad header
  task automatic stall_broken_fill(input int slots_before);
    logic [24:0] broken;
    logic [31:0] status;
    int waited;

    // Reject the cluster at line 0 and hold back its other lines
    broken = fresh_id(pool[3 + slots_before % 4][slots_before / 4]);
    stall_addr = {broken, 4'd0};
    stall_armed = 1'b1;
    send(broken);
    waited = 0;
    while (send_id.size() > 0 || req_valid || open_requests() > 0 || stall_armed) begin
      step(1);
      waited++;
      if (waited > 4000)
        fail("the cluster with a bad header never ended");
    end
    step(40);

    // Expect the block busy while only the fill is in progress
    reg_read(STATUS_ADDR, status);
    if (status[3:0] != 0 || status[10:8] != 0)
      fail($sformatf("STATUS 0x%08h shows queued requests or a busy lane", status));
    if (status[31] != 1'b1)
      fail($sformatf("STATUS 0x%08h: block busy is 0 while a fill is in progress", status));
    if (int'(status[20:16]) != slots_before + 1)
      fail($sformatf("STATUS 0x%08h shows %0d valid slots, expected %0d with the filling one",
                     status, status[20:16], slots_before + 1));
  endtask

  // Check busy and victims against fills still in progress
  task automatic fill_in_progress();
    logic [24:0] warm [$];
    logic [31:0] status;
    int waited;

    say("header errors on slots whose fill stays stalled after line 0, one slot at a time");
    wait_until_idle("before the stalled fills");
    invalidate();
    l1.rsp_stall_percent = 0;
    for (int k = 0; k < SLOTS; k++) begin
      stall_broken_fill(k);
      l1.rsp_stall_percent = 0;
      wait_until_idle($sformatf("stalled fill %0d", k));
    end

    say("a stalled fill as the least recently looked-up slot, then two misses");
    invalidate();
    for (int i = 0; i < SLOTS - 1; i++) begin
      warm.push_back(fresh_id(pool[1][i % pool_size[1]]));
      send(warm[i]);
    end
    wait_until_idle("warm slots");
    stall_broken_fill(SLOTS - 1);

    // Make the filling slot the least recently looked up
    foreach (warm[i])
      send(warm[i]);
    waited = 0;
    while (send_id.size() > 0 || req_valid || open_requests() > 0) begin
      step(1);
      waited++;
      if (waited > 8000)
        fail("hits on the warm slots never ended under the stalled fill");
    end

    // Miss while the filling slot is the oldest, then let the L1 go on
    send(fresh_id(pool[0][0]));
    send(fresh_id(pool[1][0]));
    step(200);
    l1.rsp_stall_percent = 10;
    wait_until_idle("misses after the stalled fill");
    reg_read(STATUS_ADDR, status);
    if (status[31] != 1'b0)
      fail($sformatf("STATUS 0x%08h: block busy stays 1 after every fill ended", status));
  endtask

  // Bring L1_ERRORS to stop with misses whose lines all fail, then one miss with fewer failing lines
  task automatic l1_errors_up_to(input int stop, input int image, ref logic [24:0] ids [$], ref int next);
    int remainder;
    l1.error_eligible[image] = 1'b1;
    l1.error_percent = 100;

    // Send no more requests than can fail 16 lines each, as a hit adds none
    while (stop - expected[L1_ERRORS] >= 16) begin
      int batch;
      batch = (stop - expected[L1_ERRORS]) / 16;
      for (int k = 0; k < batch; k++) begin
        while (send_id.size() >= 2)
          step(1);
        send(ids[next % ids.size()], 1'b1);
        next++;
      end
      wait_until_idle("misses with failing lines");
    end
    l1.error_percent = 0;
    wait_taint_clear();

    // Fail lines 0 to remainder-1 of a cluster never fetched before
    remainder = stop - expected[L1_ERRORS];
    if (remainder > 0) begin
      logic [24:0] id;
      id = fresh_id(image);
      l1.force_cluster = id;
      l1.force_lines = 16'((1 << remainder) - 1);
      l1.force_active = 1'b1;
      send(id, 1'b1);
      wait_until_idle("a miss with some failing lines");
      if (l1.force_lines != 0)
        fail("the L1 model never returned the failing lines");
      l1.force_active = 1'b0;
      wait_taint_clear();
    end
    if (expected[L1_ERRORS] != stop)
      fail($sformatf("L1_ERRORS expected at %0d, reached %0d", stop, expected[L1_ERRORS]));
  endtask

  // L1_ERRORS carries into its upper 16 bits exactly
  task automatic l1_error_carry();
    logic [24:0] ids [$];
    int stops [0:6];
    int image;
    int next;
    logic [31:0] value;
    stops = '{65520, 65534, 65535, 65536, 65537, 65538, 65600};
    wait_until_idle("before the L1 error carry");
    wait_taint_clear();
    check_must_miss();
    check_counters("before the L1 error carry");
    say("misses whose 16 lines all fail until L1_ERRORS passes 65536");
    invalidate();
    clear_counters();
    testers_ready();
    l1_fixed_timing();
    for (int c = 0; c < clusters; c++)
      l1.error_eligible[c] = 1'b0;
    image = pool[1][0];
    for (int i = 0; i < 16; i++)
      ids.push_back(fresh_id(image));
    next = 0;
    foreach (stops[s]) begin
      l1_errors_up_to(stops[s], image, ids, next);
      step(4);
      reg_read(COUNTER_BASE + 12'(4 * L1_ERRORS), value);
      if (value != 32'(stops[s]))
        fail($sformatf("L1_ERRORS reads %0d after %0d failing lines", value, stops[s]));
      check_counters($sformatf("L1_ERRORS at %0d", stops[s]));
    end
    l1.error_eligible[image] = 1'b0;
  endtask

  // L1_DROPPED carries into its upper 16 bits exactly, at one unexpected response per cycle
  task automatic l1_dropped_carry();
    int stops [0:5];
    logic [31:0] value;
    stops = '{65534, 65535, 65536, 65537, 65538, 65600};
    say("unexpected L1 responses on an idle block until L1_DROPPED passes 65536");
    wait_until_idle("before the L1 dropped carry");
    wait_taint_clear();
    clear_counters();
    l1_fixed_timing();
    foreach (stops[s]) begin
      int need;
      need = stops[s] - expected[L1_DROPPED];

      // Count the responses as lines in flight that the block must drop
      l1_outstanding += need;
      stale_left += need;
      l1.unexpected_left = need;
      wait_until_idle("unexpected responses", need + 1000);
      if (expected[L1_DROPPED] != stops[s])
        fail($sformatf("L1_DROPPED expected at %0d, reached %0d", stops[s], expected[L1_DROPPED]));
      reg_read(COUNTER_BASE + 12'(4 * L1_DROPPED), value);
      if (value != 32'(stops[s]))
        fail($sformatf("L1_DROPPED reads %0d after %0d unexpected responses", value, stops[s]));
      check_counters($sformatf("L1_DROPPED at %0d", stops[s]));
    end
  endtask

  // L1 errors on header, vertex, topology and unneeded lines, then a retry of the same cluster
  task automatic test_l1_errors();
    int images [0:7];
    logic [15:0] lines [0:7];
    string names [0:7];
    int cases;
    logic [24:0] ids [$];
    int weights [0:10];
    tester0.mode = 1;
    tester0.ready_percent = 70;
    tester1.mode = 1;
    tester1.ready_percent = 70;
    l1.req_ready_percent = 90;
    l1.rsp_stall_percent = 20;
    l1.latency_min = 2;
    l1.latency_max = 8;
    power_up();

    cases = 0;
    images[cases] = pool[0][0];
    lines[cases] = 16'h0001;
    names[cases] = "header line 0";
    cases++;
    images[cases] = pool[0][1 % pool_size[0]];
    lines[cases] = 16'h0008;
    names[cases] = "vertex line 3";
    cases++;
    images[cases] = pool[0][2 % pool_size[0]];
    lines[cases] = 16'h0080;
    names[cases] = "vertex line 7";
    cases++;
    images[cases] = pool[0][3 % pool_size[0]];
    lines[cases] = 16'h8000;
    names[cases] = "topology line 15";
    cases++;
    images[cases] = pool[0][4 % pool_size[0]];
    lines[cases] = 16'h0400;
    names[cases] = "line 10, not needed";
    cases++;
    images[cases] = pool[10][0];
    lines[cases] = 16'h0000;
    for (int k = 15; k > 0; k--)
      if (must_lines(images[cases])[k] && lines[cases] == 0)
        lines[cases] = 16'(1 << k);
    names[cases] = "last topology line of a class 10 cluster";
    cases++;
    images[cases] = pool[0][5 % pool_size[0]];
    lines[cases] = 16'h4020;
    names[cases] = "lines 5 and 14";
    cases++;

    for (int c = 0; c < cases; c++) begin
      logic [24:0] id;
      bit must;
      id = fresh_id(images[c]);
      must = (lines[c] & must_lines(images[c])) != 0;
      say($sformatf("L1 error on %s of cluster %0d: two lanes on the slot, %s", names[c], id,
                    must ? "both must end in an error beat" : "either ending allowed"));
      l1.force_cluster = id;
      l1.force_lines = lines[c];
      l1.force_active = 1'b1;
      send(id, must);
      send(id, must);
      wait_until_idle(names[c]);
      if (l1.force_lines != 0)
        fail($sformatf("%s: the L1 model never returned the errored line", names[c]));
      l1.force_active = 1'b0;
      wait_taint_clear();
      check_status_idle(names[c]);
      say($sformatf("retry of cluster %0d after its beats are done", id));
      send(id);
      wait_until_idle("retry");
      check_counters(names[c]);
    end

    say("a hit on the slot right after its L1 error");
    begin
      logic [24:0] id;
      int events;
      id = fresh_id(pool[0][6 % pool_size[0]]);
      l1.force_cluster = id;
      l1.force_lines = 16'h2000;
      l1.force_active = 1'b1;
      events = l1_error_events;
      send(id, 1'b1);
      while (l1_error_events == events)
        step(1);
      send(id);
      wait_until_idle("hit after error");
      l1.force_active = 1'b0;
      wait_taint_clear();
      send(id);
      wait_until_idle("retry after hit");
    end

    say("random L1 errors on clean clusters");
    weights = '{20, 30, 10, 2, 2, 2, 2, 4, 4, 0, 10};
    make_pool(ids, 24, weights);
    set_clean_errors(3);
    random_traffic(ids, 500, 15);
    wait_until_idle("random errors");
    set_clean_errors(0);
    retry_errored();
    l1_error_carry();
    l1_dropped_carry();
    end_of_run();
  endtask

  // Every register, strobes, unmapped addresses, commands, lane enables and gate force
  task automatic test_registers();
    logic [31:0] value;
    logic [24:0] id;
    logic [24:0] ids [$];
    int weights [0:10];
    bit same;
    int lane1_before;
    logic [11:0] unmapped [0:9];
    logic [11:0] targets [0:13];
    unmapped = '{12'h014, 12'h018, 12'h01c, 12'h040, 12'h044, 12'h080, 12'h100, 12'h7fc, 12'h800, 12'hffc};
    targets = '{12'h000, 12'h004, 12'h010, 12'h014, 12'h020, 12'h024, 12'h028, 12'h02c, 12'h030, 12'h034,
                12'h038, 12'h03c, 12'h040, 12'hffc};
    axi.mode = 1;
    axi.ready_percent = 60;
    power_up();

    say("reset values, aliases and unmapped addresses");
    check_identity();
    reg_expect(12'h001, ID_VALUE, "ID at 0x001");
    reg_expect(12'h002, ID_VALUE, "ID at 0x002");
    reg_expect(12'h007, params_value, "PARAMS at 0x007");
    check_status_idle("after reset");
    check_counters("after reset");
    for (int i = 0; i < 10; i++)
      reg_expect(unmapped[i], 32'h0, "unmapped address");

    say("writes to read-only and unmapped addresses change nothing");
    for (int i = 0; i < 14; i++)
      reg_write(targets[i], 32'hffff_fffc);
    check_identity();
    check_status_idle("after read-only writes");
    check_counters("after read-only writes");
    reg_expect(12'h014, 32'h0, "unmapped address");
    reg_expect(12'hffc, 32'h0, "unmapped address");

    say("CONTROL byte strobes");
    reg_write(CONTROL_ADDR, 32'hffff_ffff, 4'h0);
    reg_expect(CONTROL_ADDR, control_reset, "CONTROL after a write with no strobe");
    reg_write(CONTROL_ADDR, 32'hffff_fff9, 4'h1);
    reg_expect(CONTROL_ADDR, 32'h0000_0001, "CONTROL after byte 0");
    reg_write(CONTROL_ADDR, 32'hffff_ffff, 4'h2);
    reg_expect(CONTROL_ADDR, 32'h0000_0101, "CONTROL after byte 1");
    reg_write(CONTROL_ADDR, 32'hffff_ffff, 4'hc);
    reg_expect(CONTROL_ADDR, 32'h0000_0101, "CONTROL after bytes 2 and 3");
    reg_write(CONTROL_ADDR, 32'h0000_0006, 4'h1);
    reg_expect(CONTROL_ADDR, 32'h0000_0100 | (32'h6 & lane_mask), "CONTROL after byte 0 again");
    reg_write(CONTROL_ADDR, 32'h0000_0000, 4'h2);
    reg_expect(CONTROL_ADDR, 32'h6 & lane_mask, "CONTROL after byte 1 again");
    reg_write(12'h00b, 32'h0000_00ff);
    reg_expect(CONTROL_ADDR, control_reset, "CONTROL written at 0x00b");
    expected_control = control_reset;

    say("a read and a write of CONTROL in the same cycle");
    axi.mode = 0;
    begin
      bit done;
      logic [31:0] old_value;
      done = 1'b0;
      old_value = control_reset;
      for (int delay = 0; delay < 4 && !done; delay++) begin
        logic [31:0] written;
        written = (delay % 2 == 0) ? (32'h100 | control_reset) : control_reset;
        axi.read_write(CONTROL_ADDR, value, CONTROL_ADDR, written, delay, same);
        if (same) begin
          done = 1'b1;
          if (value != old_value)
            fail($sformatf("read in the cycle of the write returns 0x%08h, expected the old 0x%08h", value, old_value));
          say($sformatf("read and write taken at one edge with the read offered %0d aclk cycles later", delay));
        end
        else if (value != old_value && value != written)
          fail($sformatf("read around a write of CONTROL returns 0x%08h", value));
        old_value = written;
      end
      if (!done)
        fail("the slave never took a read and a write at one edge");
      expected_control = old_value;
      reg_expect(CONTROL_ADDR, old_value, "CONTROL after the same-cycle write");
    end
    set_control(control_reset);
    axi.mode = 1;

    say("a request in the first cycle after a long idle period, to each lane");
    step(3000);
    request_now(fresh_id(pool[0][0]), "after idle");
    request_now(fresh_id(pool[0][1 % pool_size[0]]), "after idle, second request");
    wait_until_idle("after idle");
    if (req_lane[req_count-2] != 0 || req_lane[req_count-1] != lanes - 1)
      fail($sformatf("after idle the two requests went to lanes %0d and %0d, expected 0 and %0d",
                     req_lane[req_count-2], req_lane[req_count-1], lanes - 1));
    for (int l = 0; l < lanes; l++) begin
      set_control(32'h1 << l);
      step(3000);
      if (l == 0)
        id = req_id[req_count-1];
      else
        id = fresh_id(pool[1][l]);
      request_now(id, $sformatf("after idle, only lane %0d enabled", l));
      wait_until_idle("after idle, one lane");
      if (req_lane[req_count-1] != l)
        fail($sformatf("with only lane %0d enabled the request went to lane %0d", l, req_lane[req_count-1]));
    end

    say("lane enables: all traffic on the enabled lane");
    weights = '{20, 30, 10, 4, 4, 4, 4, 6, 6, 6, 6};
    make_pool(ids, 30, weights);
    tester0.mode = 1;
    tester0.ready_percent = 70;
    tester1.mode = 1;
    tester1.ready_percent = 70;
    for (int l = 0; l < lanes; l++) begin
      int others_before;
      set_control(32'h1 << l);
      others_before = 0;
      for (int m = 0; m < lanes; m++)
        if (m != l)
          others_before += lane_clusters[m];
      random_traffic(ids, 40);
      wait_until_idle("one lane enabled");
      for (int m = 0; m < lanes; m++)
        if (m != l)
          others_before -= lane_clusters[m];
      if (others_before != 0)
        fail($sformatf("a disabled lane took clusters while only lane %0d was enabled", l));
    end

    say("every lane disabled: requests wait until a lane is enabled");
    set_control(32'h0);
    for (int i = 0; i < 3; i++)
      send(fresh_id(pool[1][i]));
    step(600);
    if (open_requests() != 3 || lane_req[0] >= 0 || lane_req[lanes-1] >= 0)
      fail("a request was started with every lane disabled");
    reg_read(STATUS_ADDR, value);
    if (value[3:0] != 4'd3 || value[10:8] != 0 || !value[31])
      fail($sformatf("STATUS 0x%08h with three requests queued and every lane disabled", value));
    set_control(control_reset);
    wait_until_idle("lanes enabled again");

    say("every lane used again");
    begin
      int started_before [0:MAX_LANES-1];
      for (int l = 0; l < lanes; l++)
        started_before[l] = lane_clusters[l];
      for (int i = 0; i < 12; i++)
        send(fresh_id(pool[0][i % pool_size[0]]));
      wait_until_idle("every lane again");
      for (int l = 0; l < lanes; l++)
        if (lane_clusters[l] == started_before[l])
          fail($sformatf("after enabling every lane, lane %0d took no cluster", l));
    end

    say("lane enable cleared while clusters are dispatched");
    begin
      int victim;
      int started;
      victim = lanes - 1;
      for (int i = 0; i < 10; i++)
        send(fresh_id(pool[0][i % pool_size[0]]));
      while (lane_req[victim] < 0)
        step(1);
      set_control(control_reset & ~(32'h1 << victim));
      started = lane_clusters[victim];
      if (lanes > 1)
        wait_until_idle("a lane disabled under traffic");
      else begin
        int quiet;
        quiet = 0;
        while (quiet < 800) begin
          step(1);
          quiet = (lane_req[0] >= 0) ? 0 : quiet + 1;
        end
        if (open_requests() == 0)
          fail("every queued request ran although the only lane was disabled");
      end
      if (lane_clusters[victim] > started + 3)
        fail($sformatf("lane %0d started %0d clusters after it was disabled", victim, lane_clusters[victim] - started));
      set_control(control_reset);
      wait_until_idle("lane enabled again");
    end

    say("clock-gate force under traffic");
    set_control(32'h100 | control_reset);
    random_traffic(ids, 40);
    wait_until_idle("gate force");
    set_control(control_reset);
    check_counters("after lane and gate tests");

    say("STATUS with the testers stalled and the queue full");
    tester0.mode = 2;
    tester0.hold_value = 1'b0;
    tester1.mode = 2;
    tester1.hold_value = 1'b0;
    for (int i = 0; i < 16; i++)
      send(fresh_id(pool[0][i % pool_size[0]]));
    begin
      int quiet;
      quiet = 0;
      while (quiet < 400) begin
        step(1);
        quiet = req_ready ? 0 : quiet + 1;
      end
    end
    reg_read(STATUS_ADDR, value);
    if (value[3:0] != 4'd8 || value[10:8] != lane_mask[2:0] || !value[31])
      fail($sformatf("STATUS 0x%08h with a full queue and both lanes stalled", value));
    if (slots_known && int'(value[20:16]) != valid_slots)
      fail($sformatf("STATUS shows %0d valid slots, expected %0d", value[20:16], valid_slots));
    testers_ready();
    wait_until_idle("stalled testers");

    say("STATUS while only a fill is in progress");
    l1.latency_min = 30;
    l1.latency_max = 30;
    l1.rsp_stall_percent = 80;
    begin
      int count_before;
      int fills_before;
      longint invalidate_cycle;
      logic [24:0] filling_id;
      count_before = req_count;
      filling_id = fresh_id(pool[3][0]);
      send(filling_id);
      while (req_count == count_before || open_requests() > 0)
        step(1);
      if (fill_line == 0 && l1_outstanding == 0)
        fail("the fill ended before its cluster's error beat");
      step(4);
      reg_read(STATUS_ADDR, value);
      if (!(fill_line == 0 && l1_outstanding == 0) && (!value[31] || value[3:0] != 0))
        fail($sformatf("STATUS 0x%08h while a fill is still in progress", value));

      // an invalidate stops every later hit, on a slot still filling too
      reg_write(COMMAND_ADDR, 32'h1);
      invalidate_cycle = axi_write_cycle;
      if (fill_line == 0 && l1_outstanding <= 2)
        say("note: the fill ended before the invalidate");
      forget_slots();
      while (cycle < invalidate_cycle + 8)
        step(1);
      fills_before = fills;
      send(filling_id);
      wait_until_idle("request after an invalidate during the fill");
      if (fills != fills_before + 1)
        fail("a request after an invalidate hit the slot that was filling at the invalidate");
      invalidate();
    end
    wait_until_idle("fill alone");
    check_status_idle("after the fill alone");
    l1.latency_min = 3;
    l1.latency_max = 3;
    l1.rsp_stall_percent = 0;

    say("invalidate against a lookup, at several offsets");
    for (int offset = 0; offset < 14; offset++) begin
      bit missed;
      longint apart;
      id = fresh_id(pool[1][offset % pool_size[1]]);
      send(id);
      wait_until_idle("before invalidate");
      invalidate();
      send(id);
      wait_until_idle("refetch after invalidate");
      // either outcome of the race is allowed, so the refetch check stands aside
      evicted_possible = 1'b1;
      slots_known = 1'b0;
      begin
        int fills_before;
        fills_before = fills;
        fork
          reg_write(COMMAND_ADDR, 32'h1);
          begin
            step(offset);
            send(id);
          end
        join
        wait_until_idle("lookup against invalidate");
        missed = fills > fills_before;
        apart = req_cycle[req_count-1] - axi_write_cycle;
        say($sformatf("request accepted %0d cycles after the invalidate's handshake: %s", apart, missed ? "miss" : "hit"));
      end

      // A request accepted after the handshake edge misses, and a hit leaves no valid slot
      reg_read(STATUS_ADDR, value);
      if (apart <= 0 && missed)
        fail($sformatf("a request accepted %0d cycles before the invalidate's handshake missed", -apart));
      if (apart >= 1 && !missed)
        fail($sformatf("a request accepted %0d cycles after the invalidate's handshake hit", apart));
      if (missed && value[20:16] != 5'd1)
        fail($sformatf("after a miss against an invalidate STATUS shows %0d valid slots, expected 1", value[20:16]));
      if (!missed && value[20:16] != 5'd0)
        fail($sformatf("after a hit against an invalidate STATUS shows %0d valid slots, expected 0", value[20:16]));
      seen.delete();
      fetched.delete();
      if (value[20:16] == 5'd1) begin
        seen[id] = 1'b1;
        fetched[id] = 1'b1;
      end
      valid_slots = int'(value[20:16]);
      slots_known = 1'b1;
      evicted_possible = 1'b0;
      check_counters($sformatf("invalidate offset %0d", offset));
    end

    test_clear_sweep();
    testers_ready();
    end_of_run();
  endtask

  // Measure the aclk edges from offering a write or a read to its handshake
  task automatic measure_axi_wait(output int write_wait, output int read_wait);
    logic [31:0] value;
    reg_write(CONTROL_ADDR, expected_control);
    write_wait = axi.write_wait;
    reg_read(ID_ADDR, value);
    read_wait = axi.read_wait;
  endtask

  // Last clk edge after a clear's handshake whose increment the clear loses
  localparam int CLEAR_EDGE = 1;

  // Counter clear against a CLUSTERS_DONE increment at each offset from the clear's handshake
  task automatic test_clear_sweep();
    logic [31:0] value;
    int results [0:11];
    int write_wait;
    int read_wait;
    int handshake;
    measure_axi_wait(write_wait, read_wait);
    // clk edges from the offer to the write handshake
    handshake = 2 * (1 + write_wait);
    say($sformatf("counter clear against an increment, at each offset; write handshake %0d clk edges after the offer",
                  handshake));
    for (int index = 0; index < 12; index++) begin
      logic [24:0] id;
      int offset;
      offset = index - 2;
      testers_ready();
      send(fresh_id(pool[3][0]));
      send(fresh_id(pool[3][1 % pool_size[3]]));
      wait_until_idle("before clear");
      tester0.mode = 2;
      tester0.hold_value = 1'b0;
      tester1.mode = 2;
      tester1.hold_value = 1'b0;
      id = fresh_id(pool[3][2 % pool_size[3]]);
      send(id);
      while (!(tst0_valid || tst1_valid))
        step(1);
      step(2);
      // the write is offered two clk cycles after this drive point, and the beat goes out at
      // clk edge handshake + offset after the offer
      axi.drive_point();
      #(delta_ns);
      tester0.pulse_edge = tester0.edge_count + 2 + handshake + offset;
      tester1.pulse_edge = tester1.edge_count + 2 + handshake + offset;
      reg_write(COMMAND_ADDR, 32'h2);
      step(20);
      if (open_requests() != 0)
        fail("the held beat did not go out");
      reg_read(COUNTER_BASE + 12'(4 * CLUSTERS_DONE), value);
      results[index] = int'(value);

      // Check the edge at which the clear acts, from the handshakes seen at the ports
      begin
        longint apart;
        apart = lane_done_cycle[0] - axi_write_cycle;
        for (int l = 1; l < lanes; l++)
          if (lane_done_cycle[l] - axi_write_cycle > apart)
            apart = lane_done_cycle[l] - axi_write_cycle;
        say($sformatf("increment %0d clk edges after the clear's handshake: CLUSTERS_DONE reads %0d", apart, value));
        if (value != ((apart > CLEAR_EDGE) ? 1 : 0))
          fail($sformatf("an increment %0d clk edges after the clear's handshake reads %0d; the clear loses increments up to edge %0d after it",
                         apart, value, CLEAR_EDGE));
      end
      if (value > 1)
        fail($sformatf("beat %0d clk edges after the clear handshake: CLUSTERS_DONE reads %0d, expected 0 or 1",
                       offset, value));
      if (index > 0 && results[index] < results[index-1])
        fail("CLUSTERS_DONE after a clear is not monotonic in the offset of the increment");
      for (int i = 0; i < 8; i++)
        expected[i] = 0;
      accepted_count = 0;
      fills = 0;
      expected[CLUSTERS_DONE] = int'(value);
      check_counters($sformatf("increment %0d clk edges after the clear handshake", offset));
    end
    if (results[0] != 0 || results[11] != 1)
      fail("the clear sweep did not straddle the clear pulse");
    say($sformatf("CLUSTERS_DONE by offset from -2: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                  results[0], results[1], results[2], results[3], results[4], results[5],
                  results[6], results[7], results[8], results[9], results[10], results[11]));
    testers_ready();
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [24:0] ids [$];
    int weights [0:10];
    logic [31:0] value;
    weights = '{20, 30, 10, 3, 3, 3, 3, 5, 5, 5, 10};
    tester0.mode = 1;
    tester0.ready_percent = 75;
    tester1.mode = 1;
    tester1.ready_percent = 75;
    l1.req_ready_percent = 90;
    l1.rsp_stall_percent = 10;
    l1.latency_min = 6;
    l1.latency_max = 14;
    axi.mode = 1;
    axi.ready_percent = 60;
    power_up();
    make_pool(ids, 30, weights);

    for (int round = 0; round < 4; round++) begin
      random_traffic(ids, 30);
      case (round)
        0: begin
          say("core reset in mid-fill, L1 lines still in flight");
          while (!(fill_line >= 4 && l1_outstanding >= 4))
            step(1);
        end
        1: begin
          say("core reset at an edge with a request, an L1 response and a tester beat");
          tester0.mode = 2;
          tester0.hold_value = 1'b1;
          tester1.mode = 2;
          tester1.hold_value = 1'b1;
          l1.rsp_stall_percent = 0;
          l1.req_ready_percent = 100;
          req_gap_percent = 0;
          begin
            int waited;
            waited = 0;
            while (!(req_valid && req_ready && l1_rsp_ready && l1.next_valid() && tst0_valid && send_id.size() > 0)) begin
              if (send_id.size() < 2)
                send(fresh_id(pick_image(random_below(2))));
              step(1);
              waited++;
              if (waited > 20000)
                fail("no cycle with a request, an L1 response and a tester beat together");
            end
          end
        end
        default: begin
          say("core reset under random traffic");
          step(random_below(200));
        end
      endcase
      begin
        int length;
        length = 16 + random_below(24);
        fork
          core_reset(length);
          begin
            step(3);
            reg_expect(ID_ADDR, ID_VALUE, "ID during the core reset");
            set_control(32'h100 | control_reset);
          end
        join
      end
      first_request(pick_image(1), "first cycle after the core reset");
      reg_expect(CONTROL_ADDR, 32'h100 | control_reset, "CONTROL after the core reset");
      set_control(control_reset);
      tester0.mode = 1;
      tester1.mode = 1;
      l1.rsp_stall_percent = 10;
      l1.req_ready_percent = 90;
      if (stale_at_release == 0 && round == 0)
        fail("the mid-fill reset left no L1 line in flight");
      say($sformatf("%0d L1 lines from before the reset were in flight at its end", stale_at_release));
      make_pool(ids, 30, weights);
      random_traffic(ids, 20);
      wait_until_idle("after the core reset");
      check_counters("after the core reset");
    end
    if (!reset_edge_all)
      fail("no reset edge saw a request, an L1 response and a tester beat together");
    reset_inflight_cases();
    end_of_run();
  endtask

  // AXI reset alone in mid-traffic, the core runs on
  task automatic test_axi_reset();
    logic [24:0] ids [$];
    int weights [0:10];
    logic [31:0] value;
    int status;
    weights = '{20, 30, 10, 3, 3, 3, 3, 5, 5, 5, 10};
    tester0.mode = 1;
    tester0.ready_percent = 80;
    tester1.mode = 1;
    tester1.ready_percent = 80;
    l1.req_ready_percent = 90;
    l1.rsp_stall_percent = 10;
    l1.latency_min = 2;
    l1.latency_max = 10;
    power_up();
    make_pool(ids, 30, weights);

    fork
      random_traffic(ids, 240);
      begin
        step(300);
        say("AXI reset while a write response waits");
        set_control(32'h1);
        axi.mode = 2;
        axi.hold_value = 1'b0;
        fork
          begin
            axi.write(CONTROL_ADDR, 32'h101, 4'hf, status);
            if (status == 0)
              fail("write response completed although the AXI reset came first");
          end
          begin
            while (!s_axi_bvalid)
              @(posedge aclk);
            repeat (2) @(posedge aclk);
            axi_reset(16 + random_below(8));
          end
        join
        axi.mode = 1;
        axi.read(CONTROL_ADDR, value, status, 1'b1);
        if (status != 0 || value != control_reset)
          fail($sformatf("CONTROL read in the first cycle after the AXI reset: status %0d value 0x%08h", status, value));

        say("AXI reset while read data waits");
        axi.mode = 2;
        axi.hold_value = 1'b0;
        fork
          begin
            axi.read(ID_ADDR, value, status);
            if (status == 0)
              fail("read completed although the AXI reset came first");
          end
          begin
            while (!s_axi_rvalid)
              @(posedge aclk);
            @(posedge aclk);
            axi_reset(16);
          end
        join
        axi.mode = 1;
        begin
          axi.read(PARAMS_ADDR, value, status, 1'b1);
          if (status != 0 || value != params_value)
            fail($sformatf("first read after the AXI reset: status %0d value 0x%08h", status, value));
        end
        say("AXI reset with the last lane disabled");
        set_control(control_reset & ~(32'h1 << (lanes - 1)));
        step(200);
        axi_reset(20);
        reg_expect(CONTROL_ADDR, control_reset, "CONTROL after the AXI reset");
      end
    join
    wait_until_idle("after AXI resets");
    check_counters("after the AXI resets");
    begin
      int lane1_before;
      lane1_before = lane_clusters[lanes-1];
      for (int i = 0; i < 8; i++)
        send(fresh_id(pool[0][i % pool_size[0]]));
      wait_until_idle("lanes after AXI reset");
      if (lane_clusters[lanes-1] == lane1_before)
        fail("after the AXI reset the last lane is still disabled");
    end
    axi_command_reset_sweep();
    end_of_run();
  endtask

  // AXI reset at the write handshake of a counter clear, and one or more aclk cycles after it
  task automatic axi_command_reset_sweep();
    int status;
    int write_wait;
    int read_wait;
    measure_axi_wait(write_wait, read_wait);
    say("AXI reset at each aclk cycle of a counter clear");
    for (int offset = 0; offset < 4; offset++) begin
      send(fresh_id(pool[3][offset % pool_size[3]]));
      wait_until_idle("before the clear");
      fork
        axi.write(COMMAND_ADDR, 32'h2, 4'hf, status);
        begin
          axi.drive_point();
          repeat (write_wait + offset) begin
            @(posedge aclk);
            axi.drive_point();
          end
          s_axi_aresetn = 1'b0;
          repeat (16) @(posedge aclk);
          axi.drive_point();
          s_axi_aresetn = 1'b1;
        end
      join
      expected_control = control_reset;
      step(16);
      if (offset == 0 && status == 0)
        fail("a write accepted at an edge with s_axi_aresetn low completed");
      if (offset > 0) begin
        for (int i = 0; i < 8; i++)
          expected[i] = 0;
        accepted_count = 0;
        fills = 0;
      end
      check_counters($sformatf("AXI reset %0d aclk cycles after the handshake of a clear (%s)", offset,
                               offset == 0 ? "discarded" : "taken"));
    end
  endtask

  // Resets at their minimum length from a random start, and across transfers between the clocks
  task automatic test_reset_length();
    int span;
    logic [24:0] ids [$];
    int weights [0:10];
    logic [31:0] value;
    int status;
    weights = '{20, 30, 10, 3, 3, 3, 3, 5, 5, 5, 10};
    say("random inputs from a random start, no reset");
    req_garbage = 1'b1;
    axi.garbage = 1'b1;
    step(300);
    say("both resets at 16 cycles of their own clocks");
    tester0.mode = 1;
    tester0.ready_percent = 80;
    tester1.mode = 1;
    tester1.ready_percent = 80;
    l1.req_ready_percent = 90;
    l1.rsp_stall_percent = 10;
    l1.latency_min = 2;
    l1.latency_max = 8;
    power_up(16, 16);
    first_request(pick_image(0), "first cycle after both resets");
    check_identity();
    make_pool(ids, 24, weights);
    random_traffic(ids, 40);

    say("core reset alone, 16 cycles, in mid-traffic");
    core_reset(16);
    first_request(pick_image(1), "first cycle after the core reset");
    random_traffic(ids, 30);

    say("AXI reset alone, 16 aclk cycles, in mid-traffic");
    set_control(32'h101);
    axi_reset(16);
    reg_expect(CONTROL_ADDR, control_reset, "CONTROL after the AXI reset");
    random_traffic(ids, 30);

    say("both resets together at 16 cycles, in mid-fill, with the L1");
    begin
      int waited;
      waited = 0;
      while (l1_outstanding < 4) begin
        if (send_id.size() < 2)
          send(fresh_id(pick_image(0)));
        step(1);
        waited++;
        if (waited > 4000)
          fail("no fill with L1 lines in flight before the joint reset");
      end
    end
    fork
      core_reset(16);
      axi_reset(16);
      begin
        // Reset the L1 with both resets. The block forgets the lines it is
        // owed there, so a line still due could land in a later fill.
        while (rst_n || s_axi_aresetn)
          step(1);
        step(2);
        say($sformatf("L1 reset with both resets, %0d lines in flight", l1_outstanding));
        if (l1_outstanding == 0)
          fail("the joint reset met no L1 line in flight");
        l1_reset();
      end
    join
    first_request(pick_image(0), "first cycle after both resets");
    random_traffic(ids, 30);
    wait_until_idle("after the resets");
    check_counters("after the minimum-length resets");

    begin
      int write_wait;
      int read_wait;
      measure_axi_wait(write_wait, read_wait);
      span = 2 * (2 + (write_wait > read_wait ? write_wait : read_wait)) + 6;
    end
    say($sformatf("core reset at each of %0d cycles of a CONTROL write", span));
    for (int offset = 0; offset < span; offset++) begin
      logic [31:0] control;
      control = (offset % 2 == 0) ? 32'h1 : (32'h100 | control_reset);
      send(fresh_id(pick_image(0)));
      fork
        reg_write(CONTROL_ADDR, control);
        begin
          axi.drive_point();
          repeat (offset) @(negedge clk);
          rst_n = 1'b0;
          repeat (16) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      step(4);
      expected_control = control;
      reg_expect(CONTROL_ADDR, control, "CONTROL written across a core reset");
      drop_unsent();
      for (int i = 0; i < 4; i++)
        send(fresh_id(pick_image(0)));
      wait_until_idle("after the CONTROL write");
      if (control[1:0] == 2'b01 && req_lane[req_count-1] != 0)
        fail("a request went to lane 1 while only lane 0 is enabled");
      set_control(control_reset);
    end

    say("core reset at each cycle of a counter read");
    for (int offset = 0; offset < span; offset++) begin
      int done_before;
      send(fresh_id(pick_image(3)));
      send(fresh_id(pick_image(3)));
      wait_until_idle("before the counter read");
      done_before = expected[CLUSTERS_DONE];
      fork
        begin
          axi.read(COUNTER_BASE + 12'(4 * CLUSTERS_DONE), value, status);
          if (status != 0)
            fail("counter read discarded by a core reset");
          if (int'(value) != done_before && value != 0)
            fail($sformatf("counter read across a core reset returns %0d, expected %0d or 0", value, done_before));
        end
        begin
          axi.drive_point();
          repeat (offset) @(negedge clk);
          rst_n = 1'b0;
          repeat (16) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      step(4);
      check_counters($sformatf("core reset %0d cycles into a counter read", offset));
    end

    say("AXI reset at each aclk cycle of a counter read");
    begin
      int write_wait;
      int read_wait;
      measure_axi_wait(write_wait, read_wait);
      for (int offset = 0; offset < 4; offset++) begin
        int done_before;
        send(fresh_id(pick_image(3)));
        wait_until_idle("before the counter read");
        done_before = expected[CLUSTERS_DONE];
        fork
          begin
            axi.read(COUNTER_BASE + 12'(4 * CLUSTERS_DONE), value, status);
            if (status == 0 && int'(value) != done_before)
              fail($sformatf("counter read across an AXI reset returns %0d, expected %0d", value, done_before));
            if (offset <= 1 && status == 0)
              fail("a read whose data cycle met the AXI reset returned data");
          end
          begin
            axi.drive_point();
            repeat (read_wait + offset) begin
              @(posedge aclk);
              axi.drive_point();
            end
            s_axi_aresetn = 1'b0;
            repeat (16) @(posedge aclk);
            axi.drive_point();
            s_axi_aresetn = 1'b1;
          end
        join
        expected_control = control_reset;
        step(4);
        reg_expect(COUNTER_BASE + 12'(4 * CLUSTERS_DONE), 32'(done_before), "CLUSTERS_DONE after an AXI reset");
      end
    end

    say("core reset at each cycle of a counter clear");
    for (int offset = 0; offset < span; offset++) begin
      send(fresh_id(pick_image(3)));
      wait_until_idle("before the clear");
      fork
        reg_write(COMMAND_ADDR, 32'h2);
        begin
          axi.drive_point();
          repeat (offset) @(negedge clk);
          rst_n = 1'b0;
          repeat (16) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      step(4);
      check_counters($sformatf("core reset %0d cycles into a clear", offset));
      send(fresh_id(pick_image(0)));
      wait_until_idle("after the clear");
    end
    axi_command_reset_sweep();
    end_of_run();
  endtask

  // Core reset of the minimum length with the AXI slave left as it is. Start
  // the L1 model after the reset's first edge, so that no request left
  // valid by the random start state is taken at that edge.
  task automatic apart_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #(delta_ns);
    core_checking = 1'b1;
    l1_reset();
    repeat (15) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #(delta_ns);
    reset_end_cycle = cycle;
    say($sformatf("rst_n sampled low at edges %0d to %0d", reset_end_cycle - 16, reset_end_cycle - 1));
  endtask

  // AXI reset of the minimum length with the core left as it is
  task automatic apart_axi_reset();
    longint first_edge;
    axi.drive_point();
    s_axi_aresetn = 1'b0;
    @(posedge aclk);
    #(delta_ns);
    first_edge = cycle;
    axi_checking = 1'b1;
    repeat (15) @(posedge aclk);
    axi.drive_point();
    s_axi_aresetn = 1'b1;
    @(posedge aclk);
    #(delta_ns);
    say($sformatf("s_axi_aresetn sampled low at the aclk edges from clk edge %0d to %0d", first_edge, cycle - 2));
  endtask

  // Power-up from a random start with the two resets apart, then six clusters three times each
  task automatic test_reset_apart();
    string order;
    string first_reset;
    int lead;
    int gap;
    int count_before;
    longint first_miss;
    longint first_line;
    longint line_limit;
    logic [24:0] ids [$];

    order = "axi_first";
    void'($value$plusargs("order=%s", order));
    if (order == "axi_first")
      first_reset = "AXI";
    else if (order == "core_first")
      first_reset = "core";
    else
      fail($sformatf("unknown reset order %s", order));
    if (cycle != 0)
      fail("reset_apart must start the run, from the power-up state");

    // Hold every other input at 0 from power-up
    l1.quiet = 1'b1;
    tester0.mode = 2;
    tester0.hold_value = 1'b0;
    tester1.mode = 2;
    tester1.hold_value = 1'b0;
    axi.mode = 2;
    axi.hold_value = 1'b0;
    lead = 2 + random_below(4);
    gap = 3 + random_below(8);
    void'($value$plusargs("lead=%d", lead));
    void'($value$plusargs("gap=%d", gap));
    if (lead < 2 || gap < 3)
      fail($sformatf("lead %0d and gap %0d: the resets must start 2 cycles after power-up and 3 cycles apart at least",
                     lead, gap));
    say($sformatf("resets apart from a random start, %s reset first, %0d cycles after power-up and %0d cycles between them",
                  first_reset, lead, gap));

    repeat (lead) @(posedge clk);
    if (order == "axi_first") begin
      apart_axi_reset();
      repeat (gap - 1) @(posedge clk);
      apart_core_reset();
    end
    else begin
      apart_core_reset();
      repeat (gap - 1) @(posedge clk);
      apart_axi_reset();
    end
    step(2);
    axi.mode = 0;
    learn_lanes();
    expected_control = control_reset;
    check_identity();

    // Request six clusters three times each, the L1 answering in 1 to 20 cycles
    testers_ready();
    l1.req_ready_percent = 100;
    l1.rsp_stall_percent = 0;
    l1.latency_min = 0;
    l1.latency_max = 19;
    for (int i = 0; i < 6; i++)
      ids.push_back(fresh_id(pool[i % 2][i / 2]));
    count_before = l1_request_count;
    for (int round = 0; round < 3; round++)
      foreach (ids[i])
        send(ids[i]);
    while (req_count == 0)
      step(1);
    first_miss = req_cycle[0];

    // Allow the first line request to wait out the old-line timeout, since a
    // random start can leave lines that the L1 never owed in the record
    line_limit = reset_end_cycle + OLD_LINE_TIMEOUT;
    if (line_limit < first_miss)
      line_limit = first_miss;
    line_limit += TIMEOUT_SLACK;
    while (l1_request_count == count_before) begin
      step(1);
      if (cycle > line_limit)
        fail($sformatf("no line request %0d cycles after the core reset and %0d after the first miss",
                       cycle - reset_end_cycle, cycle - first_miss));
    end
    first_line = cycle;
    say($sformatf("first miss at edge m+%0d, first line request at edge m+%0d", first_miss - reset_end_cycle,
                  first_line - reset_end_cycle));

    wait_until_idle("six clusters after the resets apart", 8000);
    check_must_miss();
    check_counters("after the resets apart");
    say($sformatf("%0d requests completed after the resets apart", expected[CLUSTERS_DONE]));
    end_of_run();
  endtask

  // Whether two images give different corners for their first triangle
  function automatic bit first_triangle_differs(input int first, input int second);
    logic [17:0] corners_first;
    logic [17:0] corners_second;
    corners_first = triangle_mem[first*128];
    corners_second = triangle_mem[second*128];
    for (int corner = 0; corner < 3; corner++)
      if (vertex_mem[first*64 + int'(corners_first[corner*6 +: 6])][95:0]
          != vertex_mem[second*64 + int'(corners_second[corner*6 +: 6])][95:0])
        return 1'b1;
    return 1'b0;
  endfunction

  // Cycles from the last answer to an old line to the next line request. A
  // request that waited for the old-line timeout instead would come about a
  // thousand cycles later.
  localparam int RESUME_CYCLES = 64;

  // Step until the L1 has answered every old line, failing at any line request
  // before that, then wait for the first line request
  task automatic old_lines_first(input string what, output longint last_answer, output longint first_request_edge,
                                 input int limit = 4000);
    int count_before;
    int owed_before;
    int waited;
    count_before = l1_request_count;
    waited = 0;
    while (stale_left > 0) begin
      owed_before = stale_left;
      step(1);
      waited++;
      if (l1_request_count != count_before)
        fail($sformatf("%s: line request at edge %0d while the L1 owed %0d lines from before the core reset",
                       what, cycle, owed_before));
      if (waited > limit)
        fail($sformatf("%s: %0d old lines still owed after %0d cycles", what, stale_left, limit));
    end
    last_answer = cycle;
    while (l1_request_count == count_before) begin
      step(1);
      if (cycle > last_answer + RESUME_CYCLES)
        fail($sformatf("%s: no line request within %0d cycles of the last old line's answer at edge %0d",
                       what, RESUME_CYCLES, last_answer));
    end
    first_request_edge = cycle;
  endtask

  // Miss on a cluster, reset the core while its 16 lines are due, then change
  // the cluster in memory and miss on it again before the old lines return
  task automatic stale_fill(input int index, input bit with_error);
    logic [24:0] id;
    int old_image;
    int new_image;
    int error_line;
    int waited;
    int r;
    longint accepted;
    longint handshake;
    longint first_answer;
    longint last_answer;
    longint first_request_edge;
    logic [31:0] value;

    wait_until_idle("before the stale fill");
    invalidate();
    old_image = pool[0][(2 * index + int'(with_error)) % pool_size[0]];
    new_image = pool[0][(2 * index + 1 - int'(with_error)) % pool_size[0]];
    if (!first_triangle_differs(old_image, new_image))
      fail($sformatf("images %0d and %0d decode alike, so the test could not tell them apart", old_image, new_image));
    id = fresh_id(old_image);
    error_line = (7 * index) % 16;
    if (with_error) begin
      say($sformatf("stale fill %0d: cluster %0d, image %0d then %0d, L1 error on old line %0d",
                    index, id, old_image, new_image, error_line));
      l1.force_cluster = id;
      l1.force_lines = 16'(1 << error_line);
      l1.force_active = 1'b1;
    end
    else
      say($sformatf("stale fill %0d: cluster %0d, image %0d then %0d", index, id, old_image, new_image));

    // Miss on the idle block and let every line request go out
    send(id);
    wait_accepted();
    accepted = req_cycle[req_count-1];
    waited = 0;
    while (pending_of(id) < 16) begin
      step(1);
      waited++;
      if (waited > 400)
        fail($sformatf("only %0d line requests of the miss on cluster %0d", pending_of(id), id));
    end
    if (l1_outstanding != 16)
      fail($sformatf("%0d L1 lines due before the reset, expected 16", l1_outstanding));
    say($sformatf("request at edge a, line 15 requested at a+%0d, core reset from a+%0d for 16 cycles",
                  cycle - accepted, cycle - accepted + 1));

    // Reset the core while all 16 lines are due
    core_reset(16);
    if (stale_at_release != 16)
      fail($sformatf("%0d L1 lines from before the reset were due at its end, expected 16", stale_at_release));

    // Change the cluster in memory, invalidate, and request it again
    remap[id] = new_image;
    l1.remap[id] = new_image;
    reg_write(COMMAND_ADDR, 32'h1);
    handshake = axi_write_cycle;
    while (cycle < handshake + 2)
      step(1);
    send(id);
    first_answer = l1.fifo_due[l1.head] + 1;

    // Expect the request taken and its line requests only once every old line is answered
    old_lines_first("stale fill", last_answer, first_request_edge);
    r = req_count - 1;
    if (req_image[r] != new_image)
      fail($sformatf("the request after the reset expects image %0d, not the new %0d", req_image[r], new_image));
    say($sformatf("new request at a+%0d, old lines answered from a+%0d to a+%0d, first new line request at a+%0d",
                  req_cycle[r] - accepted, first_answer - accepted, last_answer - accepted, first_request_edge - accepted));

    wait_until_idle("after the stale fill");
    if (req_state[r] != DONE)
      fail($sformatf("the request after the reset for cluster %0d did not end", id));
    if (with_error && l1.force_lines != 0)
      fail("the L1 model never returned the failing old line");
    l1.force_active = 1'b0;

    // Expect the 16 old lines dropped, none of them counted as an L1 error
    reg_read(COUNTER_BASE + 12'(4 * L1_DROPPED), value);
    if (value != 32'd16)
      fail($sformatf("stale fill %0d: L1_DROPPED reads %0d, expected 16", index, value));
    reg_read(COUNTER_BASE + 12'(4 * L1_ERRORS), value);
    if (value != 32'd0)
      fail($sformatf("stale fill %0d: L1_ERRORS reads %0d, expected 0 since the reset", index, value));
    check_counters($sformatf("stale fill %0d", index));
  endtask

  // Fail at any line request in the next cycles edges
  task automatic expect_no_request(input int cycles, input string what);
    int count_before;
    count_before = l1_request_count;
    for (int i = 0; i < cycles; i++) begin
      step(1);
      if (l1_request_count != count_before)
        fail($sformatf("%s: line request at edge m+%0d with %0d lines from before the core reset owed",
                       what, cycle - reset_end_cycle, stale_left));
    end
  endtask

  // Hold every L1 response back and miss until the line requests stop, then
  // reset the core with those lines owed and return them late
  task automatic owed_limit();
    int first_count;
    int count_before;
    int accepted_before;
    int requests_before;
    int sent;
    int idle;
    int misses;
    int owed;
    int want;
    int old_lines;
    int waited;
    longint answer_edge;
    longint last_answer;
    longint first_request_edge;
    logic [31:0] value;

    wait_until_idle("before the owed lines");
    invalidate();
    l1_fixed_timing();
    l1.rsp_stall_percent = 100;
    first_count = l1_request_count;
    requests_before = req_count;
    say("L1 responses held, distinct misses until the line requests stop");

    // Miss until neither the request port nor the L1 port moves for 200 cycles
    sent = 0;
    idle = 0;
    while (idle < 200) begin
      if (send_id.size() < 2 && sent < 40) begin
        send(fresh_id(pick_image(random_below(2))));
        sent++;
      end
      count_before = l1_request_count;
      accepted_before = req_count;
      step(1);
      idle = (l1_request_count == count_before && req_count == accepted_before) ? idle + 1 : 0;
    end
    misses = req_count - requests_before;
    owed = l1_request_count - first_count;
    want = 16 * ((misses < SLOTS) ? misses : SLOTS);
    say($sformatf("the L1 owes %0d lines for %0d accepted misses, with %0d more requests offered", owed, misses,
                  sent - misses));
    if (owed > L1_OWED_LIMIT)
      fail($sformatf("the L1 owes %0d lines, more than the %0d of 16 misses", owed, L1_OWED_LIMIT));
    if (owed != want)
      fail($sformatf("l1_req_valid held at 0 with %0d lines owed for %0d accepted misses, expected %0d lines",
                     owed, misses, want));

    // Reset the core with every line held, and offer misses again at once
    core_reset(16);
    old_lines = stale_at_release;
    if (old_lines != owed)
      fail($sformatf("%0d lines from before the core reset, expected the %0d owed", old_lines, owed));
    drop_unsent();
    for (int i = 0; i < 3; i++)
      send(fresh_id(pick_image(random_below(2))));
    say($sformatf("core reset with %0d lines owed, then misses with every old line held", old_lines));
    expect_no_request(900, "old lines held after the core reset");

    // Answer one old line, then hold the others past the old-line timeout
    // counted from the core reset, but not from that answer
    stall_addr = l1.fifo_addr[l1.head];
    stall_armed = 1'b1;
    l1.rsp_stall_percent = 0;
    waited = 0;
    while (stall_armed) begin
      step(1);
      waited++;
      if (waited > 100)
        fail("the L1 model did not return the first held line");
    end
    answer_edge = cycle;
    say($sformatf("one old line answered at edge m+%0d, the other %0d held", answer_edge - reset_end_cycle, stale_left));
    expect_no_request(900, "old lines held after an answer to one of them");

    // Return every old line
    l1.rsp_stall_percent = 0;
    old_lines_first("old lines returned", last_answer, first_request_edge);
    say($sformatf("old lines answered by edge m+%0d, first line request at edge m+%0d",
                  last_answer - reset_end_cycle, first_request_edge - reset_end_cycle));
    wait_until_idle("after the old lines");
    check_must_miss();
    reg_read(COUNTER_BASE + 12'(4 * L1_DROPPED), value);
    if (value != 32'(old_lines))
      fail($sformatf("L1_DROPPED reads %0d, expected the %0d lines owed at the core reset", value, old_lines));
    say($sformatf("%0d old lines dropped, %0d clusters filled and decoded after the core reset",
                  old_lines, expected[CLUSTERS_DONE]));
    check_counters("after the old lines");
  endtask

  // Hold the lines owed at a core reset past the old-line timeout
  task automatic old_line_timeout();
    int first_count;
    int count_before;
    int old_lines;
    int waited;
    longint first_request_edge;
    logic [31:0] value;

    wait_until_idle("before the old-line timeout");
    invalidate();
    l1_fixed_timing();
    l1.rsp_stall_percent = 100;
    first_count = l1_request_count;
    say("four misses with every L1 response held, then a core reset");
    for (int i = 0; i < 4; i++)
      send(fresh_id(pick_image(random_below(2))));
    waited = 0;
    while (l1_request_count - first_count < 64) begin
      step(1);
      waited++;
      if (waited > 400)
        fail($sformatf("only %0d line requests for four misses", l1_request_count - first_count));
    end
    step(20);
    core_reset(16);
    old_lines = stale_at_release;
    if (old_lines != 64)
      fail($sformatf("%0d lines from before the core reset, expected 64", old_lines));

    // Offer misses again and wait for the block to forget the old lines
    for (int i = 0; i < 2; i++)
      send(fresh_id(pick_image(random_below(2))));
    count_before = l1_request_count;
    while (l1_request_count == count_before) begin
      step(1);
      if (cycle > reset_end_cycle + OLD_LINE_TIMEOUT + TIMEOUT_SLACK)
        fail($sformatf("no line request %0d cycles after the core reset with the old lines unanswered",
                       cycle - reset_end_cycle));
    end
    first_request_edge = cycle;
    if (first_request_edge < reset_end_cycle + OLD_LINE_TIMEOUT)
      fail($sformatf("line request at edge m+%0d, before the old-line timeout of %0d cycles, with %0d old lines unanswered",
                     first_request_edge - reset_end_cycle, OLD_LINE_TIMEOUT, old_lines));
    say($sformatf("first line request at edge m+%0d with the %0d old lines unanswered",
                  first_request_edge - reset_end_cycle, old_lines));

    // Return the forgotten lines ahead of the new ones. No fill expects
    // their clusters, so each is dropped as a response that answers no
    // request, and the fills behind them complete.
    step(100);
    l1.rsp_stall_percent = 0;
    wait_until_idle("after the old-line timeout");
    check_must_miss();
    reg_read(COUNTER_BASE + 12'(4 * L1_DROPPED), value);
    if (value != 32'(old_lines))
      fail($sformatf("L1_DROPPED reads %0d, expected the %0d forgotten lines", value, old_lines));
    check_counters("after the old-line timeout");
  endtask

  // Two misses, one response that answers no request, and a core reset while
  // 17 lines are owed. The second cluster then changes in memory and is
  // offered again while the old lines come back.
  task automatic stray_fill(input int index, input bit after_reset);
    logic [24:0] first;
    logic [24:0] second;
    logic [28:0] stray;
    string when;
    int first_image;
    int old_image;
    int new_image;
    int r;
    int dropped;
    longint accepted;
    longint handshake;
    logic [31:0] value;

    wait_until_idle("before the unrequested response");
    invalidate();
    first_image = pool[1][(3 * index) % pool_size[1]];
    old_image = pool[1][(3 * index + 1) % pool_size[1]];
    new_image = pool[0][(2 * index + int'(after_reset)) % pool_size[0]];
    if (!first_triangle_differs(old_image, new_image) || l1.image[old_image * 16] == l1.image[new_image * 16])
      fail($sformatf("images %0d and %0d share line 0 or decode alike, so the test could not tell them apart",
                     old_image, new_image));
    first = fresh_id(first_image);
    second = fresh_id(old_image);
    stray = {fresh_id(pool[2][index % pool_size[2]]), 4'(5 * index)};
    when = after_reset ? "after" : "before";
    say($sformatf("unrequested response %0d %s the core reset: clusters %0d and %0d, cluster %0d then changes from image %0d to %0d; cluster %0d line %0d never requested",
                  index, when, first, second, second, old_image, new_image, stray[28:4], stray[3:0]));

    // Stop taking line requests after line 0 of the second cluster
    hold_addr = {second, 4'd0};
    hold_armed = 1'b1;
    send(first);
    send(second);
    wait_accepted();
    accepted = req_cycle[req_count-2];

    // Send the stray response while the first cluster's lines are owed
    if (!after_reset) begin
      while (cycle < accepted + 6)
        step(1);
      l1.send_stray(stray);
      while (stray_edge <= accepted)
        step(1);
      if (pending_of(first) == 0 || stale_left != 0)
        fail("the unrequested response did not come while the first cluster's lines were owed");
    end
    while (cycle < accepted + 24)
      step(1);
    if (hold_armed || pending_of(first) != 16 || pending_of(second) != 1 || l1_outstanding != 17)
      fail($sformatf("%0d and %0d lines requested for the two clusters by a+24, %0d owed, expected 16, 1 and 17",
                     pending_of(first), pending_of(second), l1_outstanding));

    // Reset the core from a+25 for 16 cycles
    core_reset(16);
    l1.req_ready_percent = 100;
    if (stale_at_release != 17)
      fail($sformatf("%0d L1 lines were owed at the end of the core reset, expected 17", stale_at_release));

    // Change the second cluster in memory, invalidate, and request it again
    remap[second] = new_image;
    l1.remap[second] = new_image;
    reg_write(COMMAND_ADDR, 32'h1);
    handshake = axi_write_cycle;
    while (cycle < handshake + 2)
      step(1);
    send(second);
    if (after_reset) begin
      l1.send_stray(stray);
      while (stray_edge <= handshake)
        step(1);
      if (stale_left != 17)
        fail($sformatf("the unrequested response came after %0d old lines were answered", 17 - stale_left));
    end
    wait_accepted();
    r = req_count - 1;
    say($sformatf("requests at a and a+%0d, stray response at a+%0d, core reset to m = a+%0d, request again at a+%0d",
                  req_cycle[req_count-2] - accepted, stray_edge - accepted, reset_end_cycle - accepted,
                  req_cycle[r] - accepted));

    wait_until_idle("after the unrequested response");
    if (req_state[r] != DONE)
      fail($sformatf("the request after the reset for cluster %0d did not end", second));

    // Expect the old lines dropped, and the stray one with them after the reset
    dropped = 17 + int'(after_reset);
    reg_read(COUNTER_BASE + 12'(4 * L1_DROPPED), value);
    if (value != 32'(dropped))
      fail($sformatf("unrequested response %0d: L1_DROPPED reads %0d, expected %0d", index, value, dropped));
    check_counters($sformatf("unrequested response %0d", index));
  endtask

  // Responses for line 0 of a waiting request that answer no request: while
  // the request is offered behind old lines owed after a core reset, or while
  // its miss's first line request is held at the L1 port. They carry line 0
  // of another cluster, so a fill that took one would decode wrongly.
  task automatic stray_line_zero(input bit with_old_lines);
    logic [24:0] id;
    int pick;
    int image;
    int other;
    int count_before;
    int old_lines;
    int waited;
    int r;
    int strays_before;
    string wait_reason;
    string origin;
    longint accepted;
    longint first_stray;
    longint last_answer;
    longint first_request_edge;
    logic [31:0] value;

    wait_until_idle("before the response for a waiting miss");
    l1_fixed_timing();
    pick = random_below(pool_size[1]);
    image = pool[1][pick];
    other = pool[1][(pick + 1) % pool_size[1]];
    if (l1.image[image * 16] == l1.image[other * 16])
      fail($sformatf("images %0d and %0d share line 0, so the test could not tell them apart", image, other));
    id = fresh_id(image);

    // Owe the L1 one miss's lines across the core reset
    if (with_old_lines) begin
      l1.rsp_stall_percent = 100;
      count_before = l1_request_count;
      send(fresh_id(pick_image(2)));
      waited = 0;
      while (l1_request_count - count_before < 16) begin
        step(1);
        waited++;
        if (waited > 200)
          fail($sformatf("only %0d line requests of a miss with the responses held", l1_request_count - count_before));
      end
    end
    core_reset(16);
    old_lines = stale_at_release;
    if (old_lines != (with_old_lines ? 16 : 0))
      fail($sformatf("%0d L1 lines owed at the end of the core reset, expected %0d", old_lines,
                     with_old_lines ? 16 : 0));
    wait_reason = "is offered while 16 old lines are owed";
    if (!with_old_lines) begin
      l1.req_ready_percent = 0;
      wait_reason = "waits for line 0 with l1_req_ready at 0";
    end

    // Offer the request, and send line 0 of that cluster before the line is
    // requested: 16 cycles after edge m while the request waits for
    // req_ready, or 16 cycles after the miss. Send it on two successive
    // edges, so that the check does not rest on the cycle in which the line
    // arrives.
    count_before = l1_request_count;
    send(id);
    if (with_old_lines) begin
      origin = "m";
      accepted = reset_end_cycle;
    end
    else begin
      wait_accepted();
      r = req_count - 1;
      origin = "a";
      accepted = req_cycle[r];
    end
    while (cycle < accepted + 16)
      step(1);
    strays_before = stray_responses;
    l1.send_stray({id, 4'd0}, other, 2);
    first_stray = -1;
    waited = 0;
    while (stray_responses < strays_before + 2) begin
      step(1);
      if (stray_responses == strays_before + 1)
        first_stray = stray_edge;
      waited++;
      if (waited > 20)
        fail($sformatf("the L1 model sent %0d of the 2 unrequested responses", stray_responses - strays_before));
    end
    if (stray_edge != first_stray + 1)
      fail($sformatf("the unrequested responses were taken at edges %s+%0d and %s+%0d, not on successive edges",
                     origin, first_stray - accepted, origin, stray_edge - accepted));
    if (l1_request_count != count_before || stale_left != old_lines)
      fail($sformatf("%0d line requests and %0d old-line answers before the unrequested responses, expected none",
                     l1_request_count - count_before, old_lines - stale_left));
    say($sformatf("cluster %0d (image %0d) %s; unrequested line 0 with the data of image %0d at %s+%0d and %s+%0d",
                  id, image, wait_reason, other, origin, first_stray - accepted, origin, stray_edge - accepted));

    // Release the L1 and expect the cluster's own triangles
    l1.rsp_stall_percent = 0;
    l1.req_ready_percent = 100;
    if (with_old_lines) begin
      old_lines_first("unrequested line 0 behind old lines", last_answer, first_request_edge);
      r = req_count - 1;
    end
    wait_until_idle("after the unrequested line 0");
    if (req_state[r] != DONE)
      fail($sformatf("the request for cluster %0d did not end", id));
    reg_read(COUNTER_BASE + 12'(4 * L1_DROPPED), value);
    if (value != 32'(old_lines + 2))
      fail($sformatf("unrequested line 0: L1_DROPPED reads %0d, expected %0d", value, old_lines + 2));
    check_counters("unrequested line 0");
  endtask

  // Misses held in one round of the history check. With the responses held,
  // one lane takes nine misses before req_ready falls.
  localparam int HISTORY_MISSES = 9;

  // Cluster ID whose bits above the low four are all 1s or all 0s. The low
  // four bits give the list index, or its complement with the 0s, so every
  // bit of a history entry is 1 in one pattern and 0 in the other.
  function automatic logic [24:0] history_id(input int index, input bit ones);
    if (ones)
      return {21'h1f_ffff, 4'(index)};
    return {21'h0, ~4'(index)};
  endfunction

  // Old lines at every entry of the miss history, in four rounds. Each round
  // holds nine misses from a known list index, resets the core and returns
  // them, and the block must resume at once. The rounds from index 0 and 7,
  // then 1 and 8, cover all sixteen entries with each pattern.
  task automatic old_line_history();
    int first_index [0:3];
    bit ones [0:3];
    int misses;
    int next_misses;
    int count_before;
    int waited;
    int old_lines;
    longint last_answer;
    longint first_request_edge;
    logic [31:0] value;

    first_index = '{0, 7, 1, 8};
    ones = '{1'b1, 1'b1, 1'b0, 1'b0};
    wait_until_idle("before the miss history");
    l1_fixed_timing();
    say("old lines at every entry of the miss history, with cluster IDs of all 1s and all 0s");

    // Start the miss list at index 0
    core_reset(16);
    if (stale_at_release != 0)
      fail($sformatf("%0d L1 lines owed at the start of the miss history, expected none", stale_at_release));
    misses = 0;

    for (int round = 0; round < 4; round++) begin
      // Advance the list with short clusters and header errors
      while (misses < first_index[round]) begin
        send(fresh_id(pick_image(2 + random_below(5))));
        misses++;
      end
      wait_until_idle("before the held misses");

      // Hold the responses and miss at the list indexes wanted
      l1.rsp_stall_percent = 100;
      count_before = l1_request_count;
      for (int i = 0; i < HISTORY_MISSES; i++)
        send(history_id((first_index[round] + i) % SLOTS, ones[round]));
      waited = 0;
      while (l1_request_count - count_before < 16 * HISTORY_MISSES) begin
        step(1);
        waited++;
        if (waited > 600)
          fail($sformatf("miss history: only %0d line requests for %0d misses with the responses held",
                         l1_request_count - count_before, HISTORY_MISSES));
      end
      say($sformatf("miss history round %0d: list indexes %0d to %0d hold clusters %h to %h, %0d lines owed",
                    round, first_index[round], first_index[round] + HISTORY_MISSES - 1,
                    history_id(first_index[round] % SLOTS, ones[round]),
                    history_id((first_index[round] + HISTORY_MISSES - 1) % SLOTS, ones[round]),
                    l1_outstanding));

      // Reset the core with the lines owed
      core_reset(16);
      old_lines = stale_at_release;
      if (old_lines != 16 * HISTORY_MISSES)
        fail($sformatf("miss history: %0d lines from before the core reset, expected %0d",
                       old_lines, 16 * HISTORY_MISSES));

      // Miss again, up to the next round's first index, and return the old lines
      next_misses = (round < 3) ? first_index[round+1] : 1;
      for (int i = 0; i < next_misses; i++)
        send(fresh_id(pick_image(2 + random_below(5))));
      misses = next_misses;
      l1.rsp_stall_percent = 0;
      old_lines_first($sformatf("miss history round %0d", round), last_answer, first_request_edge);
      say($sformatf("old lines answered by edge m+%0d, first line request at edge m+%0d",
                    last_answer - reset_end_cycle, first_request_edge - reset_end_cycle));
      wait_until_idle("after the old lines of the miss history");
      check_must_miss();
      reg_read(COUNTER_BASE + 12'(4 * L1_DROPPED), value);
      if (value != 32'(old_lines))
        fail($sformatf("miss history round %0d: L1_DROPPED reads %0d, expected the %0d lines owed at the core reset",
                       round, value, old_lines));
      check_counters($sformatf("miss history round %0d", round));
    end
  endtask

  // L1 lines in flight across a core reset never land in a later fill
  task automatic reset_inflight_cases();
    int count;
    string only;
    only = "all";
    void'($value$plusargs("part=%s", only));
    count = 10;
    void'($value$plusargs("clusters=%d", count));
    wait_until_idle("before the stale fills");
    testers_ready();
    axi.mode = 0;
    l1_fixed_timing();

    // Return each line at the 80th edge after its request
    l1.latency_min = 79;
    l1.latency_max = 79;

    if (only == "all" || only == "data") begin
      say($sformatf("old lines across a core reset, then a new fill of the changed cluster, %0d clusters", count));
      for (int i = 0; i < count; i++)
        stale_fill(i, 1'b0);
    end
    if (only == "all" || only == "error") begin
      say("the same with an L1 error on one old line");
      for (int i = 0; i < count; i++)
        stale_fill(i, 1'b1);
    end
    if (only == "all" || only == "stray") begin
      say("a response that answers no request, before and after a core reset with 17 lines owed");
      for (int i = 0; i < 4; i++) begin
        stray_fill(i, 1'b0);
        stray_fill(i, 1'b1);
      end
      say("an unrequested response for line 0 of a miss that waits for its first line request");
      stray_line_zero(1'b1);
      stray_line_zero(1'b0);
    end
    if (only == "all" || only == "owed") begin
      owed_limit();
      old_line_timeout();
      old_line_history();
    end
  endtask

  task automatic test_reset_inflight();
    power_up();
    reset_inflight_cases();
    end_of_run();
  endtask

  // Invalidate while a lane still reads its slot, then let a miss take the lowest invalid slot
  task automatic invalidate_under_pins();
    testers_ready();
    say("invalidate while a lane still reads its slot, at several offsets");
    for (int offset = 0; offset < 24; offset++) begin
      logic [24:0] id;
      logic [24:0] miss;
      wait_until_idle("before the invalidate under pins");
      invalidate();
      id = fresh_id((offset % 2 == 0) ? pool[2][(offset / 2) % pool_size[2]] : pool[0][(offset / 2) % pool_size[0]]);
      miss = fresh_id(pool[0][(offset + 7) % pool_size[0]]);
      send(id);
      while (last_accept_cycle < 0 || req_id[req_count-1] != id)
        step(1);
      step(((offset % 2 == 0) ? 8 : 40) + 6 * (offset / 2));
      evicted_possible = 1'b1;
      slots_known = 1'b0;
      reg_write(COMMAND_ADDR, 32'h1);
      send(miss);
      wait_until_idle("invalidate under pins");
    end
    invalidate();
  endtask

  // Back-to-back scales and widths, short topology under miss traffic, first request after reset
  task automatic test_back_to_back();
    logic [24:0] ids [$];
    logic [24:0] set10 [$];
    longint start;
    l1.latency_min = 2;
    l1.latency_max = 4;
    power_up();

    say("first request after reset");
    start = cycle;
    request_now(pool[0][0], "first request after reset");
    wait_until_idle("first request");
    say($sformatf("first request finished %0d cycles after it was offered", lane_done_cycle[0] - start));

    say("class 10 clusters back to back on both lanes");
    for (int i = 0; i < pool_size[10]; i++)
      set10.push_back(25'(pool[10][i]));
    for (int i = 0; i < pool_size[9]; i++)
      set10.push_back(25'(pool[9][i]));
    foreach (set10[i])
      send(set10[i]);
    wait_until_idle("warm");
    for (int round = 0; round < 10; round++) begin
      for (int i = 0; i < set10.size(); i++) begin
        int other;
        logic [24:0] swap;
        other = random_below(set10.size());
        swap = set10[i];
        set10[i] = set10[other];
        set10[other] = swap;
      end
      foreach (set10[i])
        send(set10[i]);
    end
    wait_until_idle("class 10 back to back");

    say("short-topology clusters under heavy miss traffic, 24 clusters for 16 slots");
    for (int i = 0; i < 20; i++)
      ids.push_back(25'(pool[2][i % pool_size[2]] + clusters * (1 + i / pool_size[2])));
    for (int i = 0; i < 4; i++)
      ids.push_back(25'(pool[0][i]));
    random_traffic(ids, 600, 5);
    wait_until_idle("short topology");

    invalidate_under_pins();

    say("the same with tester backpressure and L1 stalls");
    tester0.mode = 1;
    tester0.ready_percent = 60;
    tester1.mode = 1;
    tester1.ready_percent = 60;
    l1.rsp_stall_percent = 20;
    random_traffic(ids, 400, 5);
    end_of_run();
  endtask

  // Directed cases: slot reuse, invalidate, vertex hand-over, held output, counter past the vertices

  // Wait until every offered request has ended, while L1 lines may still be due
  task automatic wait_requests_done(input string what, input int limit = 20000);
    int waited;
    waited = 0;
    while (send_id.size() > 0 || req_valid || open_requests() > 0) begin
      step(1);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: requests still open after %0d cycles", what, limit));
    end
  endtask

  // Wait until every offered request has been accepted
  task automatic wait_accepted();
    while (send_id.size() > 0 || req_valid)
      step(1);
  endtask

  function automatic int last_must_line(input int image);
    for (int k = 15; k >= 0; k--)
      if (must_lines(image)[k])
        return k;
    return 0;
  endfunction

  function automatic int beats_of(input int image);
    return good_beats(image) + int'(error_end(image));
  endfunction

  // Forget which clusters are resident, after an invalidate that can keep slots in use
  task automatic forget_slots();
    seen.delete();
    fetched.delete();
    slots_known = 1'b0;
    evicted_possible = 1'b1;
  endtask

  // A slot whose fill is still arriving is not given to the next miss
  task automatic review_fill_reuse();
    int short_image;
    string kinds [0:2];
    kinds = '{"an L1 error on line 0", "a bad header", "a short cluster"};
    short_image = pool[2][0];
    for (int i = 1; i < pool_size[2]; i++)
      if (last_must_line(pool[2][i]) < last_must_line(short_image))
        short_image = pool[2][i];
    testers_ready();
    for (int variant = 0; variant < 6; variant++) begin
      logic [24:0] warm [$];
      logic [24:0] first;
      int kind;
      int held_line;
      bit touch;
      kind = variant % 3;
      touch = variant >= 3;
      wait_until_idle("before the held fill");
      invalidate();
      l1.latency_min = 3;
      l1.latency_max = 3;
      l1.rsp_stall_percent = 0;
      l1.req_ready_percent = 100;

      // Fill all slots but one
      for (int i = 0; i < SLOTS - 1; i++) begin
        warm.push_back(fresh_id(pool[1][(i + variant) % pool_size[1]]));
        send(warm[i]);
      end
      wait_until_idle("warm slots");

      // End the cluster in the last slot while the L1 holds the rest of its lines
      case (kind)
        0: begin
          first = fresh_id(pool[0][variant % pool_size[0]]);
          held_line = 0;
          l1.force_cluster = first;
          l1.force_lines = 16'h0001;
          l1.force_active = 1'b1;
        end
        1: begin
          first = fresh_id(pool[3][variant % pool_size[3]]);
          held_line = 0;
        end
        default: begin
          first = fresh_id(short_image);
          held_line = last_must_line(short_image);
        end
      endcase
      say($sformatf("held fill %0d: cluster %0d ends on %s, the L1 holds its lines after line %0d", variant, first,
                    kinds[kind], held_line));
      if (touch)
        say("the held slot is then made the least recently looked up");
      stall_addr = {first, 4'(held_line)};
      stall_armed = 1'b1;
      send(first, kind == 0);
      wait_requests_done("the cluster with the held fill");
      slots_known = 1'b0;
      step(40);
      if (l1_outstanding != 15 - held_line)
        fail($sformatf("%0d L1 lines due for the held fill, expected %0d", l1_outstanding, 15 - held_line));

      // Make the held slot the least recently looked up
      if (touch) begin
        foreach (warm[i])
          send(warm[i]);
        wait_requests_done("hits on the warm slots");
      end

      // Two misses want a victim during the stall, then the L1 goes on
      send(fresh_id(pool[0][(variant + 3) % pool_size[0]]));
      send(fresh_id(pool[1][(variant + 20) % pool_size[1]]));
      step(400);
      l1.rsp_stall_percent = 0;
      wait_until_idle("misses after the held fill");
      l1.force_active = 1'b0;
      wait_taint_clear();
    end
    invalidate();
  endtask

  // A cluster dispatched before an invalidate finishes from the old copy, a later request fetches the new one
  task automatic review_invalidate_running();
    logic [31:0] status;
    for (int variant = 0; variant < 4; variant++) begin
      logic [24:0] id;
      int old_image;
      int new_image;
      longint handshake;
      bit filling;
      filling = variant >= 2;
      wait_until_idle("before the invalidate of a running cluster");
      invalidate();
      testers_ready();
      l1.latency_min = 3;
      l1.latency_max = 3;
      l1.rsp_stall_percent = 0;
      old_image = pool[0][(2 * variant) % pool_size[0]];
      new_image = pool[0][(2 * variant + 1) % pool_size[0]];
      id = fresh_id(old_image);
      if (filling)
        say($sformatf("invalidate %0d: cluster %0d changes in memory and is invalidated while a lane decodes it from a filling slot",
                      variant, id));
      else
        say($sformatf("invalidate %0d: cluster %0d changes in memory and is invalidated while a lane decodes it from a filled slot",
                      variant, id));
      if (!filling) begin
        send(id);
        wait_until_idle("first fill of the cluster");
      end
      else begin
        stall_addr = {id, 4'd3};
        stall_armed = 1'b1;
      end

      // Hold the testers so that the lane keeps the cluster
      tester0.mode = 2;
      tester0.hold_value = 1'b0;
      tester1.mode = 2;
      tester1.hold_value = 1'b0;
      send(id);
      wait_accepted();
      req_must_hit[req_count-1] = !filling;
      while (filling && (stall_armed || fill_line != 0))
        step(1);
      step((variant % 2 == 0) ? 12 : 60);
      reg_read(STATUS_ADDR, status);
      if (status[3:0] != 0 || status[10:8] == 0)
        fail($sformatf("STATUS 0x%08h: the cluster is not dispatched before the invalidate", status));

      // Change the cluster in memory, then invalidate
      remap[id] = new_image;
      l1.remap[id] = new_image;
      reg_write(COMMAND_ADDR, 32'h1);
      handshake = axi_write_cycle;
      forget_slots();
      while (cycle < handshake + 8)
        step(1);
      send(id);
      wait_accepted();
      if (req_cycle[req_count-1] < handshake + 8)
        fail("the request after the invalidate was accepted too early");
      say($sformatf("request accepted %0d cycles after the invalidate's handshake must see the new copy",
                    req_cycle[req_count-1] - handshake));
      step(100);
      testers_ready();
      l1.rsp_stall_percent = 0;
      wait_until_idle("after the invalidate of a running cluster");
    end
    invalidate();
  endtask

  // Back-to-back maximum clusters whose last triangles reuse vertices 0 and 1
  task automatic review_reuse_tail();
    logic [24:0] set [$];
    say("back-to-back maximum clusters ending on vertices 0 and 1");
    wait_until_idle("before the reuse tail case");
    invalidate();
    testers_ready();
    l1.latency_min = 3;
    l1.latency_max = 3;
    l1.rsp_stall_percent = 0;
    for (int i = 0; i < pool_size[11]; i++)
      set.push_back(fresh_id(pool[11][i]));
    for (int i = 0; i < 4; i++)
      set.push_back(fresh_id(pool[0][i % pool_size[0]]));
    foreach (set[i])
      send(set[i]);
    wait_until_idle("warm");
    for (int round = 0; round < 8; round++) begin
      if (round == 5) begin
        say("the same with tester backpressure");
        tester0.mode = 1;
        tester0.ready_percent = 85;
        tester1.mode = 1;
        tester1.ready_percent = 85;
      end
      for (int i = 0; i < set.size(); i++) begin
        int other;
        logic [24:0] swap;
        other = random_below(set.size());
        swap = set[i];
        set[i] = set[other];
        set[other] = swap;
      end
      foreach (set[i])
        send(set[i]);
    end
    wait_until_idle("reuse tail back to back");
    testers_ready();
  endtask

  // A lane's only cluster held in the output FIFO, then taken in one run or in single-cycle pulses
  task automatic review_fifo_hold();
    int images [0:5];
    images = '{pool[2][0], pool[2][1 % pool_size[2]], pool[2][3 % pool_size[2]], pool[3][0], pool[12][1 % pool_size[12]],
               pool[12][0]};
    for (int variant = 0; variant < 12; variant++) begin
      logic [24:0] id;
      int image;
      int want;
      int taken_before;
      bit pulses;
      logic [31:0] status;
      image = images[variant % 6];
      pulses = variant >= 6;
      want = beats_of(image);
      wait_until_idle("before the held output");
      tester0.mode = 2;
      tester0.hold_value = 1'b0;
      tester0.pulse_edge = -1;
      tester1.mode = 2;
      tester1.hold_value = 1'b0;
      tester1.pulse_edge = -1;
      id = fresh_id(image);
      say($sformatf("held output %0d: cluster %0d held in the output FIFO, %0d beats", variant, id, want));
      if (pulses)
        say("the beats are then taken in single-cycle pulses");
      else
        say("the beats are then taken at once");
      taken_before = lane_handshakes[0] + lane_handshakes[1];
      send(id);
      wait_accepted();
      step(3000);
      reg_read(STATUS_ADDR, status);
      if (status[3:0] != 0)
        fail($sformatf("STATUS 0x%08h: a request is still queued", status));
      if (!(tst0_valid || tst1_valid))
        fail("no beat offered after the cluster was held for 3000 cycles");
      if (pulses) begin
        for (int b = 0; b < want; b++) begin
          tester0.pulse_edge = tester0.edge_count + 2;
          tester1.pulse_edge = tester1.edge_count + 2;
          step(1000);
          if (lane_handshakes[0] + lane_handshakes[1] - taken_before != b + 1)
            fail($sformatf("%0d beats taken after %0d single-cycle pulses", lane_handshakes[0] + lane_handshakes[1] - taken_before,
                           b + 1));
        end
      end
      else begin
        tester0.hold_value = 1'b1;
        tester1.hold_value = 1'b1;
        step(want + 20);
      end
      if (lane_handshakes[0] + lane_handshakes[1] - taken_before != want)
        fail($sformatf("%0d beats taken for a cluster of %0d", lane_handshakes[0] + lane_handshakes[1] - taken_before, want));
      if (open_requests() != 0)
        fail("the held cluster did not end");
      tester0.hold_value = 1'b1;
      tester1.hold_value = 1'b1;
      for (int k = 0; k < 300; k++) begin
        if (tst0_valid || tst1_valid)
          fail($sformatf("a tester port is valid %0d cycles after the last beat of its only cluster", k));
        step(1);
      end
      testers_ready();
    end
  endtask

  // Sums of exactly zero at every corner and axis give +0.0 and count no range error
  task automatic review_zero_sums();
    logic [31:0] range_before;
    logic [31:0] range_after;
    int zero_triangles;
    int beats;
    wait_until_idle("before the zero sums");

    // Require triangles that are +0.0 at every corner
    zero_triangles = 0;
    beats = 0;
    for (int i = 0; i < pool_size[14]; i++) begin
      int image;
      image = pool[14][i];
      beats += beats_of(image);
      if (error_end(image) || range_beats(image) != 0)
        fail($sformatf("zero-sum cluster %0d has an error or a range error", image));
      for (int j = 0; j < good_beats(image); j++) begin
        logic [17:0] corners;
        bit all_zero;
        corners = triangle_mem[image*128 + j];
        all_zero = 1'b1;
        for (int corner = 0; corner < 3; corner++)
          if (vertex_mem[image*64 + int'(corners[corner*6 +: 6])][95:0] != 0)
            all_zero = 1'b0;
        if (all_zero)
          zero_triangles++;
      end
    end
    if (zero_triangles == 0)
      fail("no zero-sum cluster has a triangle that is +0.0 at every corner");
    say($sformatf("%0d zero-sum clusters, %0d beats, %0d triangles +0.0 at every corner, as misses and hits",
                  pool_size[14], beats, zero_triangles));

    reg_read(COUNTER_BASE + 12'(4 * RANGE_ERRORS), range_before);
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        say("the same with tester backpressure");
        tester0.mode = 1;
        tester0.ready_percent = 60;
        tester1.mode = 1;
        tester1.ready_percent = 60;
      end
      for (int i = 0; i < pool_size[14]; i++) begin
        logic [24:0] id;
        id = fresh_id(pool[14][i]);
        send(id);
        send(id);
      end
      wait_until_idle("zero sums");
    end
    testers_ready();
    reg_read(COUNTER_BASE + 12'(4 * RANGE_ERRORS), range_after);
    if (range_after != range_before)
      fail($sformatf("RANGE_ERRORS moved from %0d to %0d over the zero-sum clusters", range_before, range_after));
    check_counters("after the zero sums");
  endtask

  // Three vertices and codes without reuse: one good triangle, then a bad index
  task automatic review_counter_past();
    say("three vertices, 124 codes without reuse");
    tester0.mode = 1;
    tester0.ready_percent = 60;
    tester1.mode = 1;
    tester1.ready_percent = 60;
    for (int i = 0; i < 3 * pool_size[12]; i++) begin
      send(fresh_id(pool[12][i % pool_size[12]]));
      if (i % 3 == 2)
        send(fresh_id(pool[1][i % pool_size[1]]));
    end
    wait_until_idle("three vertices");
    check_counters("after the three-vertex clusters");

    // Let the bad index point at vertices left in the half by the cluster two before
    say("bad indices at scales where every good triangle is out of range");
    for (int i = 0; i < 2 * pool_size[13]; i++) begin
      send(fresh_id(pool[0][(2 * i) % pool_size[0]]));
      send(fresh_id(pool[0][(2 * i + 1) % pool_size[0]]));
      send(fresh_id(pool[13][i % pool_size[13]]));
    end
    wait_until_idle("bad indices out of range");
    check_counters("after the bad indices out of range");
    testers_ready();
  endtask

  // Exact latencies on an idle block with one lane, the L1 ready at once and 3 cycles to each line
  localparam int MISS_TO_L1_REQUEST = 5;
  localparam int LINE0_TO_BEAT = 86;
  localparam int HIT_TO_BEAT = 90;
  localparam int CLUSTER_CYCLES = 124;
  localparam int HEADER_HIT_TO_BEAT = 20;
  localparam int HEADER_INTERVAL = 10;

  int latency_errors = 0;

  task automatic expect_edges(input string what, input longint got, input int want);
    if (got != want) begin
      say($sformatf("LATENCY MISMATCH %s: %0d edges, expected %0d", what, got, want));
      latency_errors++;
    end
  endtask

  task automatic review_latency();
    logic [24:0] ids [$];
    if (lanes != 1) begin
      say("latency cases skipped: they are stated for one lane");
      return;
    end
    wait_until_idle("before the latency cases");
    invalidate();
    testers_ready();
    l1_fixed_timing();
    latency_errors = 0;

    // Measure misses of maximum clusters with 20-bit offsets
    say("latency of misses on an idle block");
    for (int i = 0; i < 4; i++) begin
      logic [24:0] id;
      int r;
      id = fresh_id(pool[0][i % pool_size[0]]);
      ids.push_back(id);
      probe_start(id);
      send(id);
      wait_until_idle("a miss for the latency");
      probe_armed = 1'b0;
      r = req_count - 1;
      say($sformatf("miss on cluster %0d: first L1 request %0d edges after the request, first beat %0d edges after line 0",
                    id, probe_first_l1 - req_cycle[r], probe_first_beat - probe_line_edge[0]));
      if (!req_filled[r])
        fail($sformatf("cluster %0d was not fetched", id));
      expect_edges("miss request to first L1 request", probe_first_l1 - req_cycle[r], MISS_TO_L1_REQUEST);
      expect_edges("line 0 response to first beat", probe_first_beat - probe_line_edge[0], LINE0_TO_BEAT);
    end

    // Measure hits on the same clusters
    say("latency of hits on an idle lane");
    foreach (ids[i]) begin
      int r;
      probe_start(ids[i]);
      send(ids[i]);
      wait_until_idle("a hit for the latency");
      probe_armed = 1'b0;
      r = req_count - 1;
      say($sformatf("hit on cluster %0d: first beat %0d edges after the request, %0d beats in %0d edges, %0d gaps",
                    ids[i], probe_first_beat - req_cycle[r], beats_of(req_image[r]),
                    probe_end_edges.size() > 0 ? probe_end_edges[0] - probe_first_beat + 1 : -1, probe_gaps));
      if (req_filled[r])
        fail($sformatf("resident cluster %0d was fetched again", ids[i]));
      expect_edges("hit request to first beat", probe_first_beat - req_cycle[r], HIT_TO_BEAT);
      expect_edges("gaps in a resident cluster", probe_gaps, 0);
    end

    // Measure back-to-back resident clusters
    say("back-to-back resident clusters");
    probe_start(ids[0]);
    for (int round = 0; round < 3; round++)
      foreach (ids[i])
        send(ids[i]);
    wait_until_idle("back-to-back resident clusters");
    probe_armed = 1'b0;
    begin
      string gaps;
      gaps = "";
      for (int k = 1; k < probe_end_edges.size(); k++) begin
        gaps = {gaps, $sformatf(" %0d", probe_end_edges[k] - probe_end_edges[k-1])};
        expect_edges($sformatf("interval before end %0d of back-to-back clusters", k),
                     probe_end_edges[k] - probe_end_edges[k-1], CLUSTER_CYCLES);
      end
      say($sformatf("back-to-back: %0d ends, %0d gaps between beats, intervals:%s", probe_end_edges.size(), probe_gaps, gaps));
      expect_edges("clusters ended back to back", probe_end_edges.size(), 3 * ids.size());
      expect_edges("gaps between back-to-back beats", probe_gaps, 0);
    end

    // Measure clusters rejected at their header, alone and back to back
    say("latency of clusters rejected at their header");
    ids.delete();
    for (int k = 3; k <= 6; k++)
      ids.push_back(fresh_id(pool[k][0]));
    foreach (ids[i])
      send(ids[i]);
    wait_until_idle("bad headers made resident");
    foreach (ids[i]) begin
      int r;
      probe_start(ids[i]);
      send(ids[i]);
      wait_until_idle("a bad header alone");
      probe_armed = 1'b0;
      r = req_count - 1;
      say($sformatf("bad header on cluster %0d: error beat %0d edges after the request", ids[i], probe_first_beat - req_cycle[r]));
      expect_edges("hit request to error beat", probe_first_beat - req_cycle[r], HEADER_HIT_TO_BEAT);
    end
    probe_start(ids[0]);
    for (int round = 0; round < 3; round++)
      foreach (ids[i])
        send(ids[i]);
    wait_until_idle("bad headers back to back");
    probe_armed = 1'b0;
    begin
      string gaps;
      gaps = "";
      for (int k = 1; k < probe_end_edges.size(); k++) begin
        gaps = {gaps, $sformatf(" %0d", probe_end_edges[k] - probe_end_edges[k-1])};
        expect_edges($sformatf("interval before error beat %0d of back-to-back bad headers", k),
                     probe_end_edges[k] - probe_end_edges[k-1], HEADER_INTERVAL);
      end
      say($sformatf("bad headers back to back: %0d error beats, intervals:%s", probe_end_edges.size(), gaps));
      expect_edges("bad headers ended back to back", probe_end_edges.size(), 3 * ids.size());
    end

    if (latency_errors > 0)
      fail($sformatf("%0d latencies differ from the stated ones", latency_errors));
    check_counters("after the latency cases");
  endtask

  // Exact timing where aligner and decoder reads meet at the cache port, one lane, idle start,
  // as the interface specification's Latency section states it for clusters P to T
  localparam int ARBITRATION_ENDS [0:2] = '{33, 47, 89};
  localparam int ARBITRATION_TENTH = 80;
  localparam int ARBITRATION_ELEVENTH = 156;

  task automatic review_arbitration();
    logic [24:0] ids [0:4];
    int first;
    string text;
    if (lanes != 1) begin
      say("arbitration cases skipped: they are stated for one lane");
      return;
    end
    if (pool_size[15] != 5)
      fail($sformatf("tests/cases holds %0d clusters of class 15, expected 5", pool_size[15]));
    wait_until_idle("before the arbitration cases");
    invalidate();
    testers_ready();
    l1_fixed_timing();
    latency_errors = 0;
    for (int i = 0; i < 5; i++) begin
      ids[i] = fresh_id(pool[15][i]);
      send(ids[i]);
    end
    wait_until_idle("arbitration layouts made resident");

    // Let the header read of the third cluster meet a decoder read just after a decoder grant
    say("port arbitration: two three-vertex clusters and one without offset bits, back to back");
    probe_start(ids[0]);
    first = req_count;
    for (int i = 0; i < 3; i++)
      send(ids[i]);
    wait_until_idle("three resident clusters back to back");
    probe_armed = 1'b0;
    text = "";
    for (int k = 0; k < probe_end_edges.size(); k++)
      text = {text, $sformatf(" %0d", probe_end_edges[k] - req_cycle[first])};
    say($sformatf("last beats at%s edges after the first request", text));
    expect_edges("last beats of the three clusters", probe_end_edges.size(), 3);
    for (int k = 0; k < 3 && k < probe_end_edges.size(); k++)
      expect_edges($sformatf("first request to last beat of cluster %0d", k + 1),
                   probe_end_edges[k] - req_cycle[first], ARBITRATION_ENDS[k]);

    // Let the decoder's third stream line meet line 1 of the next cluster just after its header read
    say("port arbitration: eleven requests in consecutive cycles, the queue full from the ninth");
    first = req_count;
    send(ids[3]);
    send(ids[4]);
    for (int i = 0; i < 9; i++)
      send(ids[3]);
    wait_until_idle("eleven resident clusters");
    text = "";
    for (int k = first + 1; k < req_count; k++)
      text = {text, $sformatf(" %0d", req_cycle[k] - req_cycle[first])};
    say($sformatf("requests 2 to 11 accepted at%s edges after the first", text));
    expect_edges("requests accepted", req_count - first, 11);
    for (int k = 1; k < 9 && first + k < req_count; k++)
      expect_edges($sformatf("first request to request %0d accepted", k + 1), req_cycle[first + k] - req_cycle[first], k);
    if (req_count - first == 11) begin
      expect_edges("first request to request 10 accepted", req_cycle[first + 9] - req_cycle[first], ARBITRATION_TENTH);
      expect_edges("first request to request 11 accepted", req_cycle[first + 10] - req_cycle[first], ARBITRATION_ELEVENTH);
    end

    if (latency_errors > 0)
      fail($sformatf("%0d arbitration timings differ from the stated ones", latency_errors));
    check_counters("after the arbitration cases");
  endtask

  task automatic test_review_cases();
    string only;
    only = "all";
    void'($value$plusargs("part=%s", only));
    l1.latency_min = 3;
    l1.latency_max = 3;
    power_up();
    if (only == "all" || only == "latency")
      review_latency();
    if (only == "all" || only == "latency" || only == "arbitration")
      review_arbitration();
    if (only == "all" || only == "counter")
      review_counter_past();
    if (only == "all" || only == "zero")
      review_zero_sums();
    if (only == "all" || only == "output")
      review_fifo_hold();
    if (only == "all" || only == "handover")
      review_reuse_tail();
    if (only == "all" || only == "fill")
      review_fill_reuse();
    if (only == "all" || only == "invalidate")
      review_invalidate_running();
    end_of_run();
  endtask

  // Cache ordering: queue limit and eviction order

  // req_ready stays 1 until the queue holds 8 requests, then 0 until one leaves
  task automatic order_queue_limit();
    for (int variant = 0; variant < 2; variant++) begin
      int count_before;
      int queued;
      logic [31:0] status;
      wait_until_idle("before the queue limit");
      invalidate();
      testers_ready();
      l1.rsp_stall_percent = 0;
      if (variant == 1) begin
        logic [24:0] broken;

        // Keep one slot filling after its cluster ended, and two pinned by the lane
        broken = fresh_id(pool[3][0]);
        stall_addr = {broken, 4'd0};
        stall_armed = 1'b1;
        send(broken);
        wait_requests_done("the cluster with the held fill");
        tester0.mode = 2;
        tester0.hold_value = 1'b0;
        tester1.mode = 2;
        tester1.hold_value = 1'b0;
        for (int l = 0; l < 2 * lanes; l++)
          send(fresh_id(pool[0][l % pool_size[0]]));
        wait_accepted();
        step(40);
      end
      set_control(32'h0);
      reg_read(STATUS_ADDR, status);
      queued = int'(status[3:0]);
      say($sformatf("queue limit with every lane disabled and %0d requests queued", queued));
      if (variant == 1)
        say("one slot is filling and the lanes hold clusters");
      count_before = req_count;
      for (int i = 0; i < QUEUE_DEPTH + 2; i++)
        send(fresh_id(pool[1][(i + 7 * variant) % pool_size[1]]));
      while (req_count < count_before + QUEUE_DEPTH - queued)
        step(1);
      for (int k = count_before + 1; k < req_count; k++)
        if (req_cycle[k] != req_cycle[k-1] + 1)
          fail($sformatf("request %0d of %0d into an empty queue accepted %0d cycles after the one before",
                         k - count_before + 1, QUEUE_DEPTH, req_cycle[k] - req_cycle[k-1]));
      for (int k = 0; k < 200; k++) begin
        if (req_ready)
          fail($sformatf("req_ready is 1 with %0d requests queued and every lane disabled", QUEUE_DEPTH));
        step(1);
      end
      if (req_count != count_before + QUEUE_DEPTH - queued)
        fail($sformatf("%0d requests accepted with every lane disabled, expected %0d", req_count - count_before,
                       QUEUE_DEPTH - queued));
      drop_unsent();
      set_control(control_reset);
      l1.rsp_stall_percent = 0;
      testers_ready();
      wait_until_idle("after the queue limit");
    end
    invalidate();
  endtask

  // Misses evict the least recently looked-up slot, and every resident cluster hits
  task automatic order_eviction();
    logic [24:0] order [$];
    int hits;
    int misses;
    say("eviction order over 80 requests, one at a time");
    wait_until_idle("before the eviction order");
    invalidate();
    tester0.mode = 1;
    tester0.ready_percent = 70;
    tester1.mode = 1;
    tester1.ready_percent = 70;
    hits = 0;
    misses = 0;
    for (int i = 0; i < 80; i++) begin
      logic [24:0] id;
      int where;
      int r;
      bit hit;
      if (order.size() > 0 && chance(50)) begin
        // favour the oldest slots, where a wrong victim shows
        where = (order.size() > 4 && chance(60)) ? random_below(4) : random_below(order.size());
        id = order[where];
      end
      else
        id = fresh_id(pick_image(chance(20) ? 3 : (chance(30) ? 2 : 1)));
      hit = 1'b0;
      foreach (order[k])
        if (order[k] == id) begin
          hit = 1'b1;
          where = k;
        end
      send(id);
      wait_until_idle("one request of the eviction order");
      r = req_count - 1;
      if (req_id[r] != id)
        fail("the eviction order lost track of its request");
      if (hit && req_filled[r])
        fail($sformatf("cluster %0d, looked up %0d places from the oldest of 16 resident clusters, was fetched again",
                       id, where));
      if (!hit && !req_filled[r])
        fail($sformatf("cluster %0d was not resident but was not fetched", id));
      if (hit) begin
        order.delete(where);
        hits++;
      end
      else begin
        if (order.size() == SLOTS)
          void'(order.pop_front());
        misses++;
      end
      order.push_back(id);
    end
    say($sformatf("eviction order: %0d hits and %0d misses as expected", hits, misses));
    testers_ready();
    invalidate();
  endtask

  // Counters carry into their upper 16 bits exactly
  task automatic order_counter_carry();
    logic [24:0] ids [$];
    int stops [0:5];
    stops = '{65533, 65535, 65536, 65537, 65539, 65540};
    say("header errors on resident slots until the counters pass 65536");
    wait_until_idle("before the counter carry");
    invalidate();
    clear_counters();
    testers_ready();
    for (int i = 0; i < 8; i++)
      ids.push_back(fresh_id(pool[3 + i % 4][(i / 4) % pool_size[3 + i % 4]]));
    foreach (ids[i])
      send(ids[i]);
    wait_until_idle("resident bad headers");
    foreach (stops[s]) begin
      int need;
      need = stops[s] - expected[CLUSTERS_DONE];
      for (int k = 0; k < need; k++) begin
        while (send_id.size() >= 2)
          step(1);
        send(ids[k % 8]);
      end
      wait_until_idle("counting up");
      check_counters($sformatf("CLUSTERS_DONE at %0d", stops[s]));
    end
  endtask

  task automatic test_cache_order();
    l1.latency_min = 3;
    l1.latency_max = 3;
    power_up();
    order_queue_limit();
    order_eviction();
    order_counter_carry();
    end_of_run();
  endtask

  // Run control

  initial begin : watchdog
    longint limit;
    #1;
    limit = watchdog_cycles;
    while (cycle < limit)
      #1000;
    $display("BENCH FAIL: watchdog at cycle %0d in test %s", cycle, test_name);
    $finish;
  end

  // Model settings that a test does not set itself start as after power-up
  task automatic model_defaults();
    testers_ready();
    tester0.hold_value = 1'b1;
    tester1.hold_value = 1'b1;
    l1_fixed_timing();
    l1.error_percent = 0;
    l1.force_active = 1'b0;
    l1.quiet = 1'b0;
    axi.mode = 0;
    req_gap_percent = 0;
    interval_armed = 1'b0;
    peak_armed = 1'b0;
    probe_armed = 1'b0;
    stall_armed = 1'b0;
    hold_armed = 1'b0;
  endtask

  // Watchdog limit of each test, in clk cycles
  function automatic longint watchdog_of(input string name);
    case (name)
      "workload": return 60000;
      "random": return 400000;
      "back_to_back": return 250000;
      "review_cases": return 250000;
      "l1_errors": return 400000;
      "cache_order": return 1500000;
      "reset_apart": return 40000;
      default: return 150000;
    endcase
  endfunction

  // A test named by +then follows reset_apart in the same simulation, from
  // its own power-up. This keeps the number of runs within what sign-off
  // takes while each random start state still has a run of its own.
  initial begin : main
    string then_name;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("slot_check_every=%d", slot_check_every));
    rng_state = 32'h6a09_e667 ^ (32'(seed) * 32'h9e37_79b9);
    if (rng_state == 0)
      rng_state = 32'h1;
    l1.rng_state = rng_state ^ 32'h5bd1_e995;
    tester0.rng_state = rng_state ^ 32'h1b87_3593;
    tester1.rng_state = rng_state ^ 32'hcc9e_2d51;
    axi.rng_state = rng_state ^ 32'h85eb_ca6b;
    then_name = "";
    void'($value$plusargs("then=%s", then_name));
    if (then_name != "" && test_name != "reset_apart")
      fail("+then follows only +test=reset_apart");
    watchdog_cycles = watchdog_of(test_name) + (then_name != "" ? watchdog_of(then_name) : 0);
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    load_cases();
    say($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));

    // Run the power-up with the resets apart first, then the named test
    if (test_name == "reset_apart") begin
      test_reset_apart();
      if (then_name != "") begin
        say("test reset_apart done");
        model_defaults();
        test_name = then_name;
        say($sformatf("test %s, seed %0d", test_name, seed));
      end
    end

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "malformed": test_malformed();
      "l1_errors": test_l1_errors();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "reset_length": test_reset_length();
      "reset_apart": ;
      "reset_inflight": test_reset_inflight();
      "back_to_back": test_back_to_back();
      "review_cases": test_review_cases();
      "cache_order": test_cache_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    say($sformatf("test %s done", test_name));
    $display("BENCH PASS");
    $finish;
  end

endmodule
