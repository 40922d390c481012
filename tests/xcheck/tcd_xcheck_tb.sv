// Four-state check of the control outputs
`timescale 1ns/1ps

module tcd_xcheck_tb;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic [31:0]  scan_out;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [24:0]  req_cluster = 25'd5;
  logic         l1_req_valid;
  logic         l1_req_ready = 1'b1;
  logic [28:0]  l1_req_addr;
  logic         l1_rsp_valid = 1'b0;
  logic         l1_rsp_ready;
  logic [28:0]  l1_rsp_addr = '0;
  logic [575:0] pass_out;
  logic         tst0_valid;
  logic [95:0]  tst0_vertex0;
  logic [95:0]  tst0_vertex1;
  logic [95:0]  tst0_vertex2;
  logic [24:0]  tst0_cluster;
  logic [6:0]   tst0_triangle;
  logic         tst0_last;
  logic         tst0_error;
  logic         tst1_valid;
  logic [95:0]  tst1_vertex0;
  logic [95:0]  tst1_vertex1;
  logic [95:0]  tst1_vertex2;
  logic [24:0]  tst1_cluster;
  logic [6:0]   tst1_triangle;
  logic         tst1_last;
  logic         tst1_error;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  int  edges = 0;
  int  axi_edges = 0;
  int  checked = 0;
  int  errors = 0;
  int  reset_cycles = 16;
  bit  core_checking = 1'b0;
  bit  axi_checking = 1'b0;
  int  lines_asked = 0;
  int  lines_sent = 0;
  int  beats = 0;
  int  reads = 0;

  hendaye_tcd dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .scan_clk(scan_clk),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(32'h0),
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
    .l1_rsp_data(512'h0),
    .l1_rsp_error(1'b0),
    .pass_in(576'h0),
    .pass_out(pass_out),
    .tst0_valid(tst0_valid),
    .tst0_ready(1'b1),
    .tst0_vertex0(tst0_vertex0),
    .tst0_vertex1(tst0_vertex1),
    .tst0_vertex2(tst0_vertex2),
    .tst0_cluster(tst0_cluster),
    .tst0_triangle(tst0_triangle),
    .tst0_last(tst0_last),
    .tst0_error(tst0_error),
    .tst1_valid(tst1_valid),
    .tst1_ready(1'b1),
    .tst1_vertex0(tst1_vertex0),
    .tst1_vertex1(tst1_vertex1),
    .tst1_vertex2(tst1_vertex2),
    .tst1_cluster(tst1_cluster),
    .tst1_triangle(tst1_triangle),
    .tst1_last(tst1_last),
    .tst1_error(tst1_error),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'h0),
    .s_axi_awprot(3'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'h0),
    .s_axi_arprot(3'h0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // Generate clk and aclk in one process
  initial begin
    #1;
    forever begin
      clk = 1'b1;
      aclk = ~aclk;
      #0.454;
      clk = 1'b0;
      #0.455;
    end
  end

  always #2.5 scan_clk = ~scan_clk;

  // Check every control output at each rising edge
  task automatic check(input string name, input logic [31:0] value, input int width);
    for (int b = 0; b < width; b++)
      if (value[b] !== 1'b0 && value[b] !== 1'b1) begin
        errors++;
        if (errors <= 20)
          $display("xcheck: edge %0d: %s bit %0d is %b", edges, name, b, value[b]);
      end
  endtask

  always @(posedge clk) begin
    edges++;
    if (core_checking) begin
      checked++;
      check("req_ready", {31'b0, req_ready}, 1);
      check("l1_req_valid", {31'b0, l1_req_valid}, 1);
      check("l1_rsp_ready", {31'b0, l1_rsp_ready}, 1);
      check("tst0_valid", {31'b0, tst0_valid}, 1);
      check("tst0_last", {31'b0, tst0_last}, 1);
      check("tst0_error", {31'b0, tst0_error}, 1);
      check("tst1_valid", {31'b0, tst1_valid}, 1);
      check("tst1_last", {31'b0, tst1_last}, 1);
      check("tst1_error", {31'b0, tst1_error}, 1);
      check("scan_out", scan_out, 32);
      if (l1_req_valid === 1'b1)
        lines_asked++;
      if (tst0_valid === 1'b1 || tst1_valid === 1'b1)
        beats++;
      if (s_axi_rvalid === 1'b1)
        reads++;
    end
  end

  always @(posedge aclk) begin
    axi_edges++;
    if (axi_checking) begin
      check("s_axi_awready", {31'b0, s_axi_awready}, 1);
      check("s_axi_wready", {31'b0, s_axi_wready}, 1);
      check("s_axi_bvalid", {31'b0, s_axi_bvalid}, 1);
      check("s_axi_arready", {31'b0, s_axi_arready}, 1);
      check("s_axi_rvalid", {31'b0, s_axi_rvalid}, 1);
    end
  end

  // Start every gate enable register at 0, as after power-up, and let the
  // reset open the gates. Hold the 0 over the first clk edge, because there
  // the reset registers are still unknown, and an unknown enable would let
  // the simulator clock the gated registers anyway.
  initial begin
    force dut.u_cluster_cache.cache_clock_enable = 1'b0;
    force dut.u_cluster_cache.lane_clock_enable = '0;
    @(posedge clk);
    @(negedge clk);
    release dut.u_cluster_cache.cache_clock_enable;
    release dut.u_cluster_cache.lane_clock_enable;
    if (dut.u_cluster_cache.cache_clock_enable !== 1'b0 || dut.u_cluster_cache.lane_clock_enable !== '0) begin
      errors++;
      $display("xcheck: the gate enable registers did not take the forced 0");
    end
    $display("xcheck: gate enable registers forced to 0 until %0.3f ns, after the first clk edge", $realtime);
  end

  // Hold the core reset for its minimum length in clk cycles
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    if (reset_cycles > 0) begin
      repeat (reset_cycles) @(posedge clk);
      @(negedge clk);
    end
    rst_n = 1'b1;
    $display("xcheck: rst_n released after %0d clk edges", edges);
    @(posedge clk);
    #0.2;
    core_checking = 1'b1;
  end

  // Hold the AXI reset for its minimum length in aclk cycles
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    if (reset_cycles > 0) begin
      repeat (reset_cycles) @(posedge aclk);
      @(negedge clk);
    end
    s_axi_aresetn = 1'b1;
    $display("xcheck: s_axi_aresetn released after %0d aclk edges", axi_edges);
    @(posedge aclk);
    #0.2;
    axi_checking = 1'b1;
  end

  // Return zero lines, in order, for every line request
  always @(posedge clk)
    if (l1_rsp_valid && l1_rsp_ready === 1'b1)
      lines_sent++;

  always @(negedge clk) begin
    l1_rsp_valid = lines_sent < lines_asked;
    l1_rsp_addr = {25'd5, 4'(lines_sent)};
  end

  initial begin
    $display("xcheck: every register unknown, both resets low from the start, every input known");
    wait (core_checking && axi_checking);
    $display("xcheck: checking every control output from clk edge %0d", edges);
    repeat (200) @(posedge clk);
    $display("xcheck: idle for 200 cycles after reset, %0d errors", errors);

    // one request for a cluster of zero lines, which ends at its header
    @(negedge clk);
    req_valid = 1'b1;
    @(posedge clk);
    while (req_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    req_valid = 1'b0;
    @(negedge clk);
    while (!aclk)
      @(negedge clk);
    s_axi_arvalid = 1'b1;
    @(posedge aclk);
    while (s_axi_arready !== 1'b1)
      @(posedge aclk);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    repeat (400) @(posedge clk);
    $display("xcheck: one request and one register read done, %0d beats, %0d read responses", beats, reads);
    $display("xcheck: %0d clk edges checked, %0d unknown control bits", checked, errors);
    if (errors == 0 && beats > 0 && reads > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    #5000;
    $display("xcheck: timeout");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
