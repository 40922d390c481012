// L1 model
`timescale 1ns/1ps

module tcd_tb_l1 #(
  parameter int MAX_CLUSTERS = 256,
  parameter int DEPTH = 512
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_enable,
  input  logic         l1_req_valid,
  output logic         l1_req_ready,
  input  logic [28:0]  l1_req_addr,
  output logic         l1_rsp_valid,
  input  logic         l1_rsp_ready,
  output logic [28:0]  l1_rsp_addr,
  output logic [511:0] l1_rsp_data,
  output logic         l1_rsp_error
);

  // Cluster images
  logic [31:0]  count_mem [0:0];
  logic [511:0] image [0:MAX_CLUSTERS*16-1];
  int           clusters = 0;

  // Behaviour, set by the test
  bit          enable = 1'b0;
  int          req_ready_percent = 100;
  int          rsp_stall_percent = 0;
  int          latency_min = 3;
  int          latency_max = 3;
  int          error_percent = 0;
  bit          error_eligible [0:MAX_CLUSTERS-1];
  bit          force_active = 1'b0;
  logic [24:0] force_cluster = '0;
  logic [15:0] force_lines = '0;
  logic [31:0] rng_state = 32'h2545_f491;

  // Image served for a cluster ID, as the memory holds it now; set by the test
  int          remap [logic [24:0]];

  // Responses that answer no request, one per cycle, set by the test
  int          unexpected_left = 0;
  logic [24:0] unexpected_cluster = '1;
  logic [3:0]  unexpected_line = '0;

  // Responses that answer no request, sent back to back ahead of the lines due
  bit          stray_waiting = 1'b0;
  int          stray_copies = 0;
  logic [28:0] stray_addr = '0;
  int          stray_image = -1;
  bit          stray_presenting = 1'b0;

  // Ports held at 0 until the test starts the model
  bit          quiet = 1'b0;

  // Outstanding lines in request order
  logic [28:0]  fifo_addr [0:DEPTH-1];
  logic         fifo_error [0:DEPTH-1];
  int           fifo_image [0:DEPTH-1];
  longint       fifo_due [0:DEPTH-1];
  bit           fifo_request [0:DEPTH-1];
  bit           fifo_old [0:DEPTH-1];
  int           head = 0;
  int           tail = 0;
  int           count = 0;
  longint       cycle = 0;
  longint       last_due = 0;

  bit           presenting = 1'b0;
  bit           taken = 1'b0;
  logic         reset_before = 1'b1;
  logic         request_pending = 1'b0;
  logic [28:0]  request_addr = '0;

  // Lines owed at the first edge of the last core reset, and the edge of the
  // last answer to one of them
  int           old_left = 0;
  int           old_at_reset = 0;
  longint       old_answer_cycle = -1;

  initial begin
    l1_req_ready = 1'b0;
    l1_rsp_valid = 1'b0;
    l1_rsp_addr = '0;
    l1_rsp_data = '0;
    l1_rsp_error = 1'b0;
    for (int c = 0; c < MAX_CLUSTERS; c++)
      error_eligible[c] = 1'b0;
    count_mem[0] = 32'd0;
    $readmemh("tests/cases/count.hex", count_mem);
    clusters = int'(count_mem[0]);
    if (clusters < 1 || clusters > MAX_CLUSTERS) begin
      $display("BENCH FAIL: L1 model: tests/cases/count.hex gives %0d clusters", clusters);
      $finish;
    end
    for (int i = 0; i < MAX_CLUSTERS*16; i++)
      image[i] = '0;
    $readmemh("tests/cases/clusters.hex", image, 0, clusters*16-1);
  end

  function automatic logic [31:0] next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int w = 0; w < 16; w++)
      value[w*32 +: 32] = next_random();
    return value;
  endfunction

  task automatic fail(input string text);
    $display("BENCH FAIL: L1 model at %0.3f ns: %s", $realtime, text);
    $finish;
    #1;
  endtask

  // Start clean; called by the test while the core is in reset
  task automatic start();
    head = 0;
    tail = 0;
    count = 0;
    last_due = cycle;
    presenting = 1'b0;
    taken = 1'b0;
    force_active = 1'b0;
    old_left = 0;
    old_at_reset = 0;
    old_answer_cycle = -1;
    unexpected_left = 0;
    stray_waiting = 1'b0;
    stray_copies = 0;
    stray_presenting = 1'b0;
    enable = 1'b1;
  endtask

  // Offer copies of one response for addr from the next free cycle, ahead of
  // any line due, with random data or with that line of the image given
  task automatic send_stray(input logic [28:0] addr, input int data_image = -1, input int copies = 1);
    stray_addr = addr;
    stray_image = data_image;
    stray_copies = copies;
    stray_waiting = 1'b1;
  endtask

  // Take the old lines as answering no request, once the block has forgotten them
  task automatic forget_old();
    for (int i = 0; i < count; i++) begin
      int e;
      e = (head + i) % DEPTH;
      if (fifo_old[e]) begin
        fifo_old[e] = 1'b0;
        fifo_request[e] = 1'b0;
      end
    end
    old_left = 0;
  endtask

  // Whether l1_rsp_valid will be 1 at the next edge, when no stall is drawn
  function automatic bit next_valid();
    return (presenting && !taken) || stray_waiting || (count > 0 && fifo_due[head] <= cycle);
  endfunction

  // Take requests and retire responses at the edge
  always @(posedge clk) begin
    bit reset_start;
    cycle++;
    reset_start = !rst_n && !reset_before;
    if (check_enable) begin
      if (reset_before && (l1_req_valid || l1_rsp_ready))
        fail("l1_req_valid or l1_rsp_ready is 1 in the cycle after an edge with rst_n low");
      if (request_pending && !reset_before && (!l1_req_valid || l1_req_addr != request_addr))
        fail($sformatf("l1_req_valid fell or l1_req_addr changed from %h to %h before l1_req_ready",
                       request_addr, l1_req_addr));
    end
    request_pending = l1_req_valid && !l1_req_ready && rst_n;
    request_addr = l1_req_addr;
    reset_before = !rst_n;

    if (enable) begin
      if (presenting && l1_rsp_ready) begin
        taken = 1'b1;
        if (!stray_presenting) begin
          if (fifo_old[head]) begin
            old_left--;
            old_answer_cycle = cycle;
          end
          head = (head + 1) % DEPTH;
          count--;
        end
      end
      if (l1_req_valid && l1_req_ready) begin
        logic [24:0] cluster;
        logic [3:0]  line;
        bit          inject;
        int          image_index;
        longint      due;
        if (count >= DEPTH)
          fail("request FIFO overflow");
        cluster = l1_req_addr[28:4];
        line = l1_req_addr[3:0];
        image_index = remap.exists(cluster) ? remap[cluster] : int'(cluster % clusters);
        inject = 1'b0;
        if (force_active && cluster == force_cluster && force_lines[line]) begin
          inject = 1'b1;
          force_lines[line] = 1'b0;
        end
        else if (error_percent > 0 && error_eligible[image_index] && chance(error_percent))
          inject = 1'b1;
        due = cycle + latency_min + ((latency_max > latency_min) ? longint'(next_random() % (latency_max - latency_min + 1)) : 0);
        if (due < last_due)
          due = last_due;
        last_due = due;
        fifo_addr[tail] = l1_req_addr;
        fifo_error[tail] = inject;
        fifo_image[tail] = image_index;
        fifo_due[tail] = due;
        fifo_request[tail] = 1'b1;
        fifo_old[tail] = 1'b0;
        tail = (tail + 1) % DEPTH;
        count++;
      end

      // Queue one response that answers no request
      if (unexpected_left > 0 && count < DEPTH - 8) begin
        if (last_due < cycle)
          last_due = cycle;
        fifo_addr[tail] = {unexpected_cluster, unexpected_line};
        fifo_error[tail] = 1'b0;
        fifo_image[tail] = 0;
        fifo_due[tail] = last_due;
        fifo_request[tail] = 1'b0;
        fifo_old[tail] = 1'b0;
        tail = (tail + 1) % DEPTH;
        count++;
        unexpected_line++;
        unexpected_left--;
      end

      // Mark every request still owed at the reset's first edge as old. A
      // response or request taken at that edge has been counted above.
      if (reset_start) begin
        old_left = 0;
        old_answer_cycle = -1;
        for (int i = 0; i < count; i++) begin
          int e;
          e = (head + i) % DEPTH;
          fifo_old[e] = fifo_request[e];
          if (fifo_request[e])
            old_left++;
        end
        old_at_reset = old_left;
      end
    end
  end

  // Drive the ports away from the rising edge
  always @(negedge clk) begin
    if (!enable && quiet) begin
      l1_req_ready = 1'b0;
      l1_rsp_valid = 1'b0;
      l1_rsp_error = 1'b0;
      l1_rsp_addr = '0;
      l1_rsp_data = '0;
    end
    else if (!enable) begin
      logic [31:0] bits;
      bits = next_random();
      l1_req_ready = bits[0];
      l1_rsp_valid = bits[1];
      l1_rsp_error = bits[2];
      l1_rsp_addr = {bits[31:8], 5'(bits[7:3])};
      l1_rsp_data = random_line();
    end
    else begin
      l1_req_ready = (count < DEPTH - 4) && chance(req_ready_percent);
      if (taken) begin
        presenting = 1'b0;
        taken = 1'b0;
        stray_presenting = 1'b0;
      end
      if (!presenting && stray_waiting) begin
        presenting = 1'b1;
        stray_presenting = 1'b1;
        stray_copies--;
        stray_waiting = stray_copies > 0;
        l1_rsp_addr = stray_addr;
        l1_rsp_error = 1'b0;
        if (stray_image >= 0)
          l1_rsp_data = image[stray_image * 16 + int'(stray_addr[3:0])];
        else
          l1_rsp_data = random_line();
      end
      else if (!presenting && count > 0 && fifo_due[head] <= cycle && !chance(rsp_stall_percent)) begin
        presenting = 1'b1;
        l1_rsp_addr = fifo_addr[head];
        l1_rsp_error = fifo_error[head];
        if (fifo_error[head])
          l1_rsp_data = random_line();
        else
          l1_rsp_data = image[fifo_image[head] * 16 + int'(fifo_addr[head][3:0])];
      end
      l1_rsp_valid = presenting;
      if (!presenting) begin
        l1_rsp_error = 1'b0;
        l1_rsp_addr = 29'(next_random());
        l1_rsp_data = random_line();
      end
    end
  end

endmodule
