// Cluster cache
module tcd_cluster_cache
  import tcd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                clk,
  input  logic                                clk_gated,
  input  logic                                rst_n,
  input  logic                                both_rst_n,

  // cluster request
  input  logic                                req_valid,
  output logic                                req_ready,
  input  logic [CLUSTER_WIDTH-1:0]            req_cluster,

  // L1
  output logic                                l1_req_valid,
  input  logic                                l1_req_ready,
  output logic [L1_ADDR_WIDTH-1:0]            l1_req_addr,
  input  logic                                l1_rsp_valid,
  output logic                                l1_rsp_ready,
  input  logic [L1_ADDR_WIDTH-1:0]            l1_rsp_addr,
  input  logic [LINE_WIDTH-1:0]               l1_rsp_data,
  input  logic                                l1_rsp_error,

  // dispatch
  output logic [LANES-1:0]                    disp_valid,
  input  logic [LANES-1:0]                    disp_ready,
  output logic [SLOT_BITS-1:0]                disp_slot,
  output logic [CLUSTER_WIDTH-1:0]            disp_cluster,

  // line reads
  input  logic [LANES-1:0][1:0]               rd_valid,
  input  logic [LANES-1:0][1:0][SLOT_BITS-1:0] rd_slot,
  input  logic [LANES-1:0][1:0][3:0]          rd_line,
  output logic [LANES-1:0][1:0]               rd_grant,
  output logic                                line_valid,
  output logic [1:0]                          line_lane,
  output logic                                line_unit,
  output logic                                line_error,
  output logic [LINE_WIDTH-1:0]               line_data,

  // releases
  input  logic [LANES-1:0][1:0]               release_valid,
  input  logic [LANES-1:0][1:0][SLOT_BITS-1:0] release_slot,

  // lane state and control
  input  logic [LANES-1:0]                    lane_busy,
  input  logic [LANES-1:0]                    lane_enable,
  input  logic                                gate_force,
  input  logic                                reset_active,
  input  logic                                invalidate,

  // clock-gate enables
  output logic [LANES-1:0]                    lane_clock_enable,
  output logic                                cache_clock_enable,

  // events and status
  output logic                                hit,
  output logic                                miss,
  output logic                                l1_error,
  output logic                                l1_dropped,
  output logic [3:0]                          queue_count,
  output logic [4:0]                          valid_slots,
  output logic                                busy
);

  logic                                lookup_valid_q;
  logic [CLUSTER_WIDTH-1:0]            lookup_cluster_q;
  logic                                take_valid;
  logic                                take_hit;
  logic [SLOT_BITS-1:0]                take_slot;
  logic [CLUSTER_WIDTH-1:0]            take_cluster;
  logic                                req_ready_q;
  logic                                accept;
  logic                                old_owed;

  logic [SLOTS-1:0][CLUSTER_WIDTH-1:0] tags;
  logic [SLOTS-1:0][4:0]               fill_pointer;
  logic [SLOTS-1:0]                    slot_error;
  logic [2:0]                          free_slots;
  logic [4:0]                          valid_count;
  logic                                filling;

  logic [LANES-1:0]                    dispatch;
  logic [LANES-1:0]                    offer_next;
  logic [3:0]                          entries;

  logic                                write_request;
  logic [SLOT_BITS+3:0]                write_address;
  logic                                write_grant;
  logic [LINE_WIDTH-1:0]               write_data;
  logic                                fill_valid;
  logic [SLOT_BITS-1:0]                fill_slot;
  logic [3:0]                          fill_line;
  logic                                fill_error;

  logic                                ram_chip_enable;
  logic                                ram_write_enable;
  logic [SLOT_BITS+3:0]                ram_address;
  logic [LINE_WIDTH-1:0]               ram_read_data;
  logic                                port_access;
  logic                                read_pending;
  logic                                capture;
  logic [LANES-1:0]                    line_due;

  // Register the request. The tags are compared in the next cycle and the
  // slot is taken in the cycle after. No request is accepted while lines
  // from before a core reset are owed, because the fill engine finds their
  // addresses in the slot tags and the miss list.
  assign accept = req_valid && req_ready_q && !old_owed;
  assign req_ready = req_ready_q && rst_n && !old_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      lookup_cluster_q <= req_cluster;
    end
  end

  // Accept a request only if the queue and a victim are still free for it
  // after the lookups already under way. Both outcomes are computed without
  // this cycle's accept, which then selects one, because req_valid arrives
  // late in the cycle.
  logic [3:0] held_idle;
  logic [3:0] held_accept;
  logic [3:0] held_next;
  logic [2:0] victims_idle;
  logic       ready_idle;
  logic       ready_accept;
  logic       ready_next;

  assign held_idle = entries + 4'(take_valid) + 4'(lookup_valid_q) - 4'(dispatch != '0);
  assign held_accept = held_idle + 4'd1;
  assign victims_idle = 3'(take_valid) + 3'(lookup_valid_q);
  assign ready_idle = held_idle < 4'(QUEUE_DEPTH) && free_slots > victims_idle;
  assign ready_accept = held_accept < 4'(QUEUE_DEPTH) && free_slots > victims_idle + 3'd1;

  tcd_late_select #(
    .WIDTH   (5),
    .SELECTS (1)
  ) u_accept_select (
    .select   (accept),
    .values   ({{ready_accept, held_accept}, {ready_idle, held_idle}}),
    .selected ({ready_next, held_next})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready_q <= 1'b1;
      queue_count <= '0;
    end else begin
      req_ready_q <= ready_next;
      queue_count <= held_next;
    end
  end

  // Tags and slot state
  tcd_slot_table #(
    .LANES (LANES)
  ) u_slot_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_valid   (lookup_valid_q),
    .lookup_cluster (lookup_cluster_q),
    .take_valid     (take_valid),
    .take_hit       (take_hit),
    .take_slot      (take_slot),
    .take_cluster   (take_cluster),
    .dispatch_valid (dispatch != '0),
    .dispatch_slot  (disp_slot),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .fill_valid     (fill_valid),
    .fill_slot      (fill_slot),
    .fill_line      (fill_line),
    .fill_error     (fill_error),
    .invalidate     (invalidate),
    .tags           (tags),
    .fill_pointer   (fill_pointer),
    .slot_error     (slot_error),
    .free_slots     (free_slots),
    .valid_count    (valid_count),
    .filling        (filling)
  );

  // Request queue
  tcd_request_queue #(
    .LANES (LANES)
  ) u_request_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .enqueue_valid   (take_valid),
    .enqueue_cluster (take_cluster),
    .enqueue_slot    (take_slot),
    .lane_enable     (lane_enable),
    .disp_ready      (disp_ready),
    .disp_valid      (disp_valid),
    .disp_slot       (disp_slot),
    .disp_cluster    (disp_cluster),
    .dispatch        (dispatch),
    .offer_next      (offer_next),
    .entries         (entries)
  );

  // Fill engine
  tcd_fill_engine u_fill_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .both_rst_n    (both_rst_n),
    .miss_valid    (take_valid && !take_hit),
    .miss_slot     (take_slot),
    .tags          (tags),
    .l1_req_valid  (l1_req_valid),
    .l1_req_ready  (l1_req_ready),
    .l1_req_addr   (l1_req_addr),
    .l1_rsp_valid  (l1_rsp_valid),
    .l1_rsp_ready  (l1_rsp_ready),
    .l1_rsp_addr   (l1_rsp_addr),
    .l1_rsp_data   (l1_rsp_data),
    .l1_rsp_error  (l1_rsp_error),
    .write_request (write_request),
    .write_address (write_address),
    .write_grant   (write_grant),
    .write_data    (write_data),
    .fill_valid    (fill_valid),
    .fill_slot     (fill_slot),
    .fill_line     (fill_line),
    .fill_error    (fill_error),
    .l1_error      (l1_error),
    .l1_dropped    (l1_dropped),
    .old_owed      (old_owed)
  );

  // Macro port
  tcd_cache_arbiter #(
    .LANES (LANES)
  ) u_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .read_valid       (rd_valid),
    .read_slot        (rd_slot),
    .read_line        (rd_line),
    .read_grant       (rd_grant),
    .fill_pointer     (fill_pointer),
    .slot_error       (slot_error),
    .write_request    (write_request),
    .write_address    (write_address),
    .write_grant      (write_grant),
    .ram_chip_enable  (ram_chip_enable),
    .ram_write_enable (ram_write_enable),
    .ram_address      (ram_address),
    .port_access      (port_access),
    .read_pending     (read_pending),
    .capture          (capture),
    .line_due         (line_due),
    .line_valid       (line_valid),
    .line_lane        (line_lane),
    .line_unit        (line_unit),
    .line_error       (line_error)
  );

  tcd_cache_ram u_ram (
    .clk          (clk_gated),
    .chip_enable  (ram_chip_enable),
    .write_enable (ram_write_enable),
    .address      (ram_address),
    .write_data   (write_data),
    .read_data    (ram_read_data)
  );

  // Register read data beside the macros
  always_ff @(posedge clk_gated) begin
    if (capture) begin
      line_data <= ram_read_data;
    end
  end

  // Open each gate one cycle ahead of the edges its registers need
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_clock_enable <= 1'b1;
      lane_clock_enable <= '1;
    end else begin
      cache_clock_enable <= reset_active || gate_force || port_access || read_pending;
      lane_clock_enable <= {LANES{reset_active || gate_force}} | lane_busy | offer_next
                           | dispatch | line_due;
    end
  end

  // Events and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 1'b0;
      miss <= 1'b0;
      valid_slots <= '0;
      busy <= 1'b0;
    end else begin
      hit <= take_valid && take_hit;
      miss <= take_valid && !take_hit;
      valid_slots <= valid_count;
      busy <= held_next != '0 || filling || lane_busy != '0 || dispatch != '0;
    end
  end

endmodule
