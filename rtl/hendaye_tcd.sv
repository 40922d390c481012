// Hendaye-TCD top level

// Scan chains are stitched at scan insertion and AXI protection is ignored,
// so scan_in, s_axi_awprot and s_axi_arprot have no load here. With one
// lane, tst1_ready has none either.
/* verilator lint_off UNUSEDSIGNAL */
module hendaye_tcd #(
  parameter int LANES = 1
) (
  // clocks and resets
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,

  // scan
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  // cluster request
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [24:0]  req_cluster,

  // L1 request
  output logic         l1_req_valid,
  input  logic         l1_req_ready,
  output logic [28:0]  l1_req_addr,

  // L1 response
  input  logic         l1_rsp_valid,
  output logic         l1_rsp_ready,
  input  logic [28:0]  l1_rsp_addr,
  input  logic [511:0] l1_rsp_data,
  input  logic         l1_rsp_error,

  // passing bus
  input  logic [575:0] pass_in,
  output logic [575:0] pass_out,

  // tester 0
  output logic         tst0_valid,
  input  logic         tst0_ready,
  output logic [95:0]  tst0_vertex0,
  output logic [95:0]  tst0_vertex1,
  output logic [95:0]  tst0_vertex2,
  output logic [24:0]  tst0_cluster,
  output logic [6:0]   tst0_triangle,
  output logic         tst0_last,
  output logic         tst0_error,

  // tester 1
  output logic         tst1_valid,
  input  logic         tst1_ready,
  output logic [95:0]  tst1_vertex0,
  output logic [95:0]  tst1_vertex1,
  output logic [95:0]  tst1_vertex2,
  output logic [24:0]  tst1_cluster,
  output logic [6:0]   tst1_triangle,
  output logic         tst1_last,
  output logic         tst1_error,

  // AXI4-Lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);
/* verilator lint_on UNUSEDSIGNAL */

  // clocks
  logic                          clk_core;
  logic                          clk_axi;
  logic                          clk_cache;
  logic [LANES-1:0]              clk_lane;

  // registered resets
  logic                          port_rst_n;
  logic                          cache_rst_n;
  logic [LANES-1:0]              lane_rst_n;
  logic                          axi_rst_n;
  logic                          any_rst_n;
  logic                          both_rst_n;
  logic                          reset_active;

  // cache ports before the reset gating
  logic                          cache_req_ready;
  logic                          cache_l1_req_valid;
  logic                          cache_l1_rsp_ready;

  // dispatch
  logic [LANES-1:0]              disp_valid;
  logic [LANES-1:0]              disp_ready;
  logic [3:0]                    disp_slot;
  logic [24:0]                   disp_cluster;

  // line reads and broadcast
  logic [LANES-1:0][1:0]         rd_valid;
  logic [LANES-1:0][1:0][3:0]    rd_slot;
  logic [LANES-1:0][1:0][3:0]    rd_line;
  logic [LANES-1:0][1:0]         rd_grant;
  logic                          line_valid;
  logic [1:0]                    line_lane;
  logic                          line_unit;
  logic                          line_error;
  logic [511:0]                  line_data;

  // releases and lane state
  logic [LANES-1:0][1:0]         release_valid;
  logic [LANES-1:0][1:0][3:0]    release_slot;
  logic [LANES-1:0]              lane_busy;
  logic [LANES-1:0]              lane_clock_enable;
  logic                          cache_clock_enable;

  // events and status
  logic                          cache_hit;
  logic                          cache_miss;
  logic                          l1_error;
  logic                          l1_dropped;
  logic [3:0]                    queue_count;
  logic [4:0]                    valid_slots;
  logic                          cache_busy;
  logic [LANES-1:0]              header_error;
  logic [LANES-1:0]              topology_error;
  logic [LANES-1:0]              range_error;
  logic [LANES-1:0]              cluster_done;

  // registers
  logic [7:0][31:0]              counters;
  logic [31:0]                   status;
  logic [LANES-1:0]              lane_enable;
  logic                          gate_force;
  logic [1:0]                    command;
  logic                          invalidate;

  // tester ports by lane
  logic [LANES-1:0]              lane_tst_valid;
  logic [LANES-1:0]              tst_valid;
  logic [LANES-1:0]              tst_ready;
  logic [LANES-1:0][95:0]        tst_vertex0;
  logic [LANES-1:0][95:0]        tst_vertex1;
  logic [LANES-1:0][95:0]        tst_vertex2;
  logic [LANES-1:0][24:0]        tst_cluster;
  logic [LANES-1:0][6:0]         tst_triangle;
  logic [LANES-1:0]              tst_last;
  logic [LANES-1:0]              tst_error;

  // Select scan_clk at both roots in scan mode
  tcd_clock_mux u_clock_mux_core (
    .clk0    (clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_core)
  );

  tcd_clock_mux u_clock_mux_axi (
    .clk0    (aclk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_axi)
  );

  // Register the core reset for the ports and the cache
  tcd_reset_pipe u_reset_ports (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .rst_n_q (port_rst_n)
  );

  tcd_reset_pipe u_reset_cache (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .rst_n_q (cache_rst_n)
  );

  // Register the AXI reset before it enters the clk domain, because the pin
  // arrives late in the aclk cycle and a clk edge falls in the middle of it
  tcd_reset_pipe u_reset_axi (
    .clk     (clk_axi),
    .rst_n   (s_axi_aresetn),
    .rst_n_q (axi_rst_n)
  );

  // Force the gate enables on while either reset is asserted
  tcd_reset_pipe u_reset_any (
    .clk     (clk_core),
    .rst_n   (rst_n && axi_rst_n),
    .rst_n_q (any_rst_n)
  );

  assign reset_active = !any_rst_n;

  // Clear the fill engine's count of lines that the L1 owes only while both
  // resets are asserted, as at power-up. A core reset alone must keep it.
  tcd_reset_pipe u_reset_both (
    .clk     (clk_core),
    .rst_n   (rst_n || axi_rst_n),
    .rst_n_q (both_rst_n)
  );

  // Gate the cache clock
  tcd_clock_gate u_gate_cache (
    .clk         (clk_core),
    .enable      (cache_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_cache)
  );

  // Carry the passing bus
  tcd_pass_pipe u_pass_pipe (
    .clk      (clk_core),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

  // Cluster cache
  tcd_cluster_cache #(
    .LANES (LANES)
  ) u_cluster_cache (
    .clk                (clk_core),
    .clk_gated          (clk_cache),
    .rst_n              (cache_rst_n),
    .both_rst_n         (both_rst_n),
    .req_valid          (req_valid),
    .req_ready          (cache_req_ready),
    .req_cluster        (req_cluster),
    .l1_req_valid       (cache_l1_req_valid),
    .l1_req_ready       (l1_req_ready),
    .l1_req_addr        (l1_req_addr),
    .l1_rsp_valid       (l1_rsp_valid),
    .l1_rsp_ready       (cache_l1_rsp_ready),
    .l1_rsp_addr        (l1_rsp_addr),
    .l1_rsp_data        (l1_rsp_data),
    .l1_rsp_error       (l1_rsp_error),
    .disp_valid         (disp_valid),
    .disp_ready         (disp_ready),
    .disp_slot          (disp_slot),
    .disp_cluster       (disp_cluster),
    .rd_valid           (rd_valid),
    .rd_slot            (rd_slot),
    .rd_line            (rd_line),
    .rd_grant           (rd_grant),
    .line_valid         (line_valid),
    .line_lane          (line_lane),
    .line_unit          (line_unit),
    .line_error         (line_error),
    .line_data          (line_data),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .lane_busy          (lane_busy),
    .lane_enable        (lane_enable),
    .gate_force         (gate_force),
    .reset_active       (reset_active),
    .invalidate         (invalidate),
    .lane_clock_enable  (lane_clock_enable),
    .cache_clock_enable (cache_clock_enable),
    .hit                (cache_hit),
    .miss               (cache_miss),
    .l1_error           (l1_error),
    .l1_dropped         (l1_dropped),
    .queue_count        (queue_count),
    .valid_slots        (valid_slots),
    .busy               (cache_busy)
  );

  // Hold the west ports idle while the core reset is asserted
  assign req_ready = cache_req_ready && port_rst_n;
  assign l1_req_valid = cache_l1_req_valid && port_rst_n;
  assign l1_rsp_ready = cache_l1_rsp_ready && port_rst_n;

  // Decode lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    tcd_reset_pipe u_reset_lane (
      .clk     (clk_core),
      .rst_n   (rst_n),
      .rst_n_q (lane_rst_n[i])
    );

    tcd_clock_gate u_gate_lane (
      .clk         (clk_core),
      .enable      (lane_clock_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (clk_lane[i])
    );

    tcd_lane #(
      .LANE_ID (i)
    ) u_lane (
      .clk            (clk_lane[i]),
      .rst_n          (lane_rst_n[i]),
      .disp_valid     (disp_valid[i]),
      .disp_ready     (disp_ready[i]),
      .disp_slot      (disp_slot),
      .disp_cluster   (disp_cluster),
      .rd_valid       (rd_valid[i]),
      .rd_slot        (rd_slot[i]),
      .rd_line        (rd_line[i]),
      .rd_grant       (rd_grant[i]),
      .line_valid     (line_valid),
      .line_lane      (line_lane),
      .line_unit      (line_unit),
      .line_error     (line_error),
      .line_data      (line_data),
      .release_valid  (release_valid[i]),
      .release_slot   (release_slot[i]),
      .lane_busy      (lane_busy[i]),
      .header_error   (header_error[i]),
      .topology_error (topology_error[i]),
      .range_error    (range_error[i]),
      .tst_valid      (lane_tst_valid[i]),
      .tst_ready      (tst_ready[i]),
      .tst_vertex0    (tst_vertex0[i]),
      .tst_vertex1    (tst_vertex1[i]),
      .tst_vertex2    (tst_vertex2[i]),
      .tst_cluster    (tst_cluster[i]),
      .tst_triangle   (tst_triangle[i]),
      .tst_last       (tst_last[i]),
      .tst_error      (tst_error[i])
    );

    // Hold the tester port idle while the core reset is asserted
    assign tst_valid[i] = lane_tst_valid[i] && lane_rst_n[i];

    // Count last beats at the port handshake
    assign cluster_done[i] = tst_valid[i] && tst_ready[i] && tst_last[i];
  end

  // Map tester port 0
  assign tst_ready[0] = tst0_ready;
  assign tst0_valid = tst_valid[0];
  assign tst0_vertex0 = tst_vertex0[0];
  assign tst0_vertex1 = tst_vertex1[0];
  assign tst0_vertex2 = tst_vertex2[0];
  assign tst0_cluster = tst_cluster[0];
  assign tst0_triangle = tst_triangle[0];
  assign tst0_last = tst_last[0];
  assign tst0_error = tst_error[0];

  // Map tester port 1, or tie it off with one lane
  if (LANES > 1) begin : g_tester1
    assign tst_ready[1] = tst1_ready;
    assign tst1_valid = tst_valid[1];
    assign tst1_vertex0 = tst_vertex0[1];
    assign tst1_vertex1 = tst_vertex1[1];
    assign tst1_vertex2 = tst_vertex2[1];
    assign tst1_cluster = tst_cluster[1];
    assign tst1_triangle = tst_triangle[1];
    assign tst1_last = tst_last[1];
    assign tst1_error = tst_error[1];
  end else begin : g_tester1_off
    assign tst1_valid = 1'b0;
    assign tst1_vertex0 = 96'd0;
    assign tst1_vertex1 = 96'd0;
    assign tst1_vertex2 = 96'd0;
    assign tst1_cluster = 25'd0;
    assign tst1_triangle = 7'd0;
    assign tst1_last = 1'b0;
    assign tst1_error = 1'b0;
  end

  // Event counters, STATUS and command pulses
  tcd_event_counters #(
    .LANES (LANES)
  ) u_event_counters (
    .clk            (clk_core),
    .rst_n          (cache_rst_n),
    .command        (command),
    .invalidate     (invalidate),
    .header_error   (header_error),
    .topology_error (topology_error),
    .l1_error       (l1_error),
    .range_error    (range_error),
    .l1_dropped     (l1_dropped),
    .cluster_done   (cluster_done),
    .hit            (cache_hit),
    .miss           (cache_miss),
    .queue_count    (queue_count),
    .lane_busy      (lane_busy),
    .valid_slots    (valid_slots),
    .busy           (cache_busy),
    .counters       (counters),
    .status         (status)
  );

  // AXI4-Lite slave
  tcd_axi_regs #(
    .LANES (LANES)
  ) u_axi_regs (
    .aclk          (clk_axi),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .counters      (counters),
    .status        (status),
    .lane_enable   (lane_enable),
    .gate_force    (gate_force),
    .command       (command)
  );

  // Leave scan_out to the scan insertion
  assign scan_out = 32'd0;

endmodule
