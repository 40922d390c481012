// Output FIFO
module tcd_output_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // credits
  input  logic        credit_take,
  output logic        credit_ready,

  // beat from the pipeline
  input  logic        write_valid,
  input  logic [95:0] write_vertex0,
  input  logic [95:0] write_vertex1,
  input  logic [95:0] write_vertex2,
  input  logic [24:0] write_cluster,
  input  logic [6:0]  write_triangle,
  input  logic        write_last,
  input  logic        write_error,

  // tester port
  output logic        tst_valid,
  input  logic        tst_ready,
  output logic [95:0] tst_vertex0,
  output logic [95:0] tst_vertex1,
  output logic [95:0] tst_vertex2,
  output logic [24:0] tst_cluster,
  output logic [6:0]  tst_triangle,
  output logic        tst_last,
  output logic        tst_error,

  output logic        busy
);

  // The head register holds the oldest beat and the storage the rest
  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int POINTER_WIDTH = (STORE_DEPTH > 1) ? $clog2(STORE_DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [95:0] vertex0;
    logic [95:0] vertex1;
    logic [95:0] vertex2;
    logic [24:0] cluster;
    logic [6:0]  triangle;
    logic        last;
    logic        error;
  } beat_t;

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(STORE_DEPTH - 1)) ? '0 : pointer + POINTER_WIDTH'(1);
  endfunction

  beat_t [STORE_DEPTH-1:0]  store;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   store_count;
  logic [COUNT_WIDTH-1:0]   credits_used;
  beat_t                    head;
  logic                     head_valid;
  beat_t                    incoming;

  assign incoming.vertex0 = write_vertex0;
  assign incoming.vertex1 = write_vertex1;
  assign incoming.vertex2 = write_vertex2;
  assign incoming.cluster = write_cluster;
  assign incoming.triangle = write_triangle;
  assign incoming.last = write_last;
  assign incoming.error = write_error;

  // Decide where beats go. Only the pop depends on tst_ready, which arrives
  // late, so it gates the head load and the pointers but no storage entry.
  logic store_empty;
  logic head_open;
  logic pop;
  logic head_take;
  logic head_load;
  logic bypass;
  logic store_write;
  logic store_read;

  assign store_empty = store_count == '0;
  assign tst_valid = head_valid & rst_n;
  assign pop = tst_valid & tst_ready;
  assign head_open = ~head_valid | pop;
  assign head_take = ~store_empty | write_valid;
  assign head_load = head_open & head_take;
  assign bypass = head_open & store_empty;
  assign store_write = write_valid & ~bypass;
  assign store_read = head_open & ~store_empty;

  // Count stored beats and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      store_count <= '0;
      credits_used <= '0;
      head_valid <= 1'b0;
    end else begin
      if (store_write) begin
        write_pointer <= advance(write_pointer);
      end
      if (store_read) begin
        read_pointer <= advance(read_pointer);
      end
      store_count <= store_count + COUNT_WIDTH'(store_write) - COUNT_WIDTH'(store_read);
      credits_used <= credits_used + COUNT_WIDTH'(credit_take) - COUNT_WIDTH'(pop);
      head_valid <= ~head_open | head_take;
    end
  end

  assign credit_ready = credits_used < COUNT_WIDTH'(DEPTH);
  assign busy = credits_used != '0;

  // Write the storage at the write pointer. An entry is written whenever a
  // beat arrives, even one that goes straight to the head, which keeps the
  // pop out of the entry enables. Such an entry is not counted and is
  // written over by the next stored beat.
  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (write_valid && (write_pointer == POINTER_WIDTH'(i))) begin
        store[i] <= incoming;
      end
    end
  end

  // Load the head from the storage, or from the input when the storage is empty
  beat_t head_next;

  assign head_next = store_empty ? incoming : store[read_pointer];

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= head_next;
    end
  end

  // Drive the port from the head register
  assign tst_vertex0 = head.vertex0;
  assign tst_vertex1 = head.vertex1;
  assign tst_vertex2 = head.vertex2;
  assign tst_cluster = head.cluster;
  assign tst_triangle = head.triangle;
  // Keep the flags known while the port is idle
  assign tst_last = head.last & tst_valid;
  assign tst_error = head.error & tst_valid;

endmodule
