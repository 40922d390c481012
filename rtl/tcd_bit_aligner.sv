// Bit aligner
module tcd_bit_aligner (
  input  logic                    clk,
  input  logic                    rst_n,

  // dispatch
  input  logic                    disp_valid,
  output logic                    disp_ready,
  input  logic [3:0]              disp_slot,
  input  logic [24:0]             disp_cluster,

  // line reads
  output logic                    rd_valid,
  output logic [3:0]              rd_slot,
  output logic [3:0]              rd_line,
  input  logic                    rd_grant,
  input  logic                    line_valid,
  input  logic                    line_error,
  input  logic [511:0]            line_data,
  output logic                    release_valid,
  output logic [3:0]              release_slot,
  output logic                    header_error,

  // vertex store write
  output logic                    write_enable,
  output logic [6:0]              write_address,
  output logic [63:0]             write_data,

  // header entries
  output tcd_pkg::header_t [2:0]  entry_header,
  output logic [2:0][24:0]        entry_cluster,
  output logic [2:0][3:0]         entry_slot,
  output logic [2:0]              entry_pending,
  output logic [2:0]              entry_checked,
  output logic [2:0]              entry_failed,
  output logic [2:0]              entry_aligned,
  output logic [2:0]              entry_half,
  input  logic                    pass_valid,
  input  logic [1:0]              pass_entry,
  input  logic                    unpin_valid,
  input  logic [1:0]              unpin_entry,
  input  logic                    free_valid,
  input  logic [1:0]              free_entry,

  output logic                    busy
);

  import tcd_pkg::*;

  typedef enum logic [2:0] {
    ALIGN_IDLE,
    ALIGN_HEADER,
    ALIGN_CHECK,
    ALIGN_SETUP,
    ALIGN_RUN,
    ALIGN_DRAIN
  } align_state_t;

  function automatic logic [1:0] next_index(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  function automatic logic [19:0] field_mask(input logic [4:0] width);
    logic [19:0] mask;
    for (int i = 0; i < 20; i++) begin
      mask[i] = (5'(i) < width);
    end
    return mask;
  endfunction

  align_state_t state;
  logic [1:0]   align_entry;
  logic         next_half;
  logic         disp_ready_reg;

  // entry bookkeeping
  logic [2:0]   entry_used;
  logic [2:0]   entry_aligner_pin;
  logic [2:0]   entry_decoder_pin;

  // line window
  logic [511:0] window [2];
  logic [3:0]   line_request;
  logic [3:0]   line_arrived;
  logic [1:0]   outstanding;
  logic         line_failed;
  logic         released;
  logic [3:0]   slot;

  // cluster geometry
  logic [4:0]   width_x;
  logic [4:0]   width_y;
  logic [4:0]   width_z;
  logic [6:0]   vertex_count;
  logic [5:0]   vertex_size;
  logic [12:0]  vertex_bits;
  logic [3:0]   last_line;

  // extraction position
  logic [12:0]  vertex_start;
  logic [12:0]  vertex_end;
  logic [5:0]   vertex_index;
  logic [6:0]   vertices_left;

  // coarse stage
  logic         coarse_valid;
  logic         coarse_last;
  logic [1:0]   coarse_entry;
  logic [6:0]   coarse_address;
  logic [127:0] coarse_bits;
  logic [5:0]   coarse_shift;
  logic [14:0]  coarse_widths;

  // fine stage
  logic         fine_valid;
  logic         fine_last;
  logic [1:0]   fine_entry;
  logic [6:0]   fine_address;
  logic [63:0]  fine_bits;
  logic [14:0]  fine_widths;

  // write stage
  logic         write_last;
  logic [1:0]   write_entry;

  // Take a cluster only while at most one other cluster of the lane holds a
  // pin, so that a lane never pins more than two slots.
  logic accept;
  logic pins_ok;
  logic [2:0] pinned;

  assign disp_ready = disp_ready_reg & rst_n;
  assign accept = disp_valid & disp_ready;
  assign pinned = entry_aligner_pin | entry_decoder_pin;
  assign pins_ok = ~((pinned[0] & pinned[1]) | (pinned[0] & pinned[2]) | (pinned[1] & pinned[2]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_ready_reg <= 1'b0;
    end else begin
      disp_ready_reg <= (state == ALIGN_IDLE) & ~accept & ~entry_used[align_entry]
                      & ~entry_decoder_pin[align_entry] & pins_ok;
    end
  end

  // Check the header
  header_t     header;
  logic [13:0] stream_end;
  logic        header_good;

  assign header = header_t'(window[0][HEADER_USED_BITS-1:0]);
  assign stream_end = {1'b0, header.topology_offset} + {3'b0, header.topology_bits};
  assign header_good = (header.width_x <= 5'(MAX_WIDTH))
                     & (header.width_y <= 5'(MAX_WIDTH))
                     & (header.width_z <= 5'(MAX_WIDTH))
                     & (header.vertex_count != 7'd0)
                     & (header.vertex_count <= 7'(MAX_VERTICES))
                     & (header.triangle_count != 7'd0)
                     & (header.triangle_count <= 7'(MAX_TRIANGLES))
                     & (header.topology_offset >= 13'(HEADER_BITS))
                     & (stream_end <= 14'(SLOT_SIZE_BITS));

  // Size the vertex block
  logic [5:0]  header_size;
  logic [3:0]  vertex_last_line;

  assign header_size = 6'(header.width_x + header.width_y + header.width_z);
  assign vertex_last_line = 4'((vertex_bits + 13'(HEADER_BITS - 1)) >> 9);

  // Line requests and arrivals
  logic grant;
  logic arrive;
  logic request_wanted;
  logic half_free;
  logic extract;
  logic release_now;
  logic finish_failed;

  assign grant = rd_valid & rd_grant;
  assign arrive = line_valid;
  // The half is free once the decoder has passed the cluster before last,
  // which used the same half and the entry after this one.
  assign half_free = ~entry_pending[next_index(align_entry)];
  assign request_wanted = ((state == ALIGN_HEADER) & (line_request == 4'd0) & ~rd_valid)
                        | ((state == ALIGN_RUN) & ~line_failed & (line_request <= last_line)
                           & ({1'b0, line_request} <= ({1'b0, vertex_start[12:9]} + 5'd1)));
  assign extract = (state == ALIGN_RUN) & ~line_failed & half_free & (vertices_left != 7'd0)
                 & ((vertex_size == 6'd0) | (vertex_end[12:9] < line_arrived));
  assign finish_failed = ((state == ALIGN_CHECK) & (line_failed | ~header_good))
                       | ((state == ALIGN_DRAIN) & ~rd_valid & (outstanding == 2'd0));
  assign release_now = ~released & (((state == ALIGN_CHECK) & (line_failed | ~header_good))
                                    | ((state == ALIGN_SETUP) & (vertex_last_line == 4'd0))
                                    | ((state == ALIGN_RUN) & grant & (rd_line == last_line))
                                    | ((state == ALIGN_DRAIN) & finish_failed));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else if (rd_valid) begin
      rd_valid <= ~rd_grant;
    end else begin
      rd_valid <= request_wanted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rd_valid) begin
      rd_line <= line_request;
    end
  end

  assign rd_slot = slot;

  // Load the window entry of the next line in every cycle in which a read is
  // outstanding, so that the late broadcast valid drives no data enable. The
  // line arrives last, and until then the entry holds a line that lies
  // before the current vertex, because a line is requested at most one past
  // the line that the vertex starts in.
  always_ff @(posedge clk) begin
    if (outstanding != 2'd0) begin
      window[line_arrived[0]] <= line_data;
    end
  end

  // Sequence the cluster
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ALIGN_IDLE;
      align_entry <= 2'd0;
      next_half <= 1'b0;
      outstanding <= 2'd0;
      line_failed <= 1'b0;
      released <= 1'b0;
      header_error <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      outstanding <= outstanding + {1'b0, grant} - {1'b0, arrive};
      header_error <= (state == ALIGN_CHECK) & ~line_failed & ~header_good;
      release_valid <= release_now;

      if (grant) begin
        line_request <= line_request + 4'd1;
      end
      if (arrive) begin
        line_arrived <= line_arrived + 4'd1;
        if (line_error) begin
          line_failed <= 1'b1;
        end
      end
      if (release_now) begin
        released <= 1'b1;
      end

      case (state)
        ALIGN_IDLE: begin
          if (accept) begin
            state <= ALIGN_HEADER;
            slot <= disp_slot;
            next_half <= ~next_half;
            line_request <= 4'd0;
            line_arrived <= 4'd0;
            line_failed <= 1'b0;
            released <= 1'b0;
          end
        end
        ALIGN_HEADER: begin
          if (arrive) begin
            state <= ALIGN_CHECK;
          end
        end
        ALIGN_CHECK: begin
          width_x <= header.width_x;
          width_y <= header.width_y;
          width_z <= header.width_z;
          vertex_count <= header.vertex_count;
          vertex_size <= header_size;
          vertex_bits <= 13'(header.vertex_count * header_size);
          if (finish_failed) begin
            state <= ALIGN_IDLE;
            align_entry <= next_index(align_entry);
          end else begin
            state <= ALIGN_SETUP;
          end
        end
        ALIGN_SETUP: begin
          last_line <= vertex_last_line;
          vertex_start <= 13'(HEADER_BITS);
          vertex_end <= 13'(HEADER_BITS - 1) + {7'b0, vertex_size};
          vertex_index <= 6'd0;
          vertices_left <= vertex_count;
          state <= ALIGN_RUN;
        end
        ALIGN_RUN: begin
          if (arrive && line_error) begin
            state <= ALIGN_DRAIN;
          end else if (extract) begin
            vertex_start <= vertex_start + {7'b0, vertex_size};
            vertex_end <= vertex_end + {7'b0, vertex_size};
            vertex_index <= vertex_index + 6'd1;
            vertices_left <= vertices_left - 7'd1;
            if (vertices_left == 7'd1) begin
              state <= ALIGN_IDLE;
              align_entry <= next_index(align_entry);
            end
          end
        end
        ALIGN_DRAIN: begin
          if (finish_failed) begin
            state <= ALIGN_IDLE;
            align_entry <= next_index(align_entry);
          end
        end
        default: begin
          state <= ALIGN_IDLE;
        end
      endcase
    end
  end

  // Header entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_used <= 3'b0;
      entry_pending <= 3'b0;
      entry_checked <= 3'b0;
      entry_failed <= 3'b0;
      entry_aligned <= 3'b0;
      entry_aligner_pin <= 3'b0;
      entry_decoder_pin <= 3'b0;
    end else begin
      if (accept) begin
        entry_used[align_entry] <= 1'b1;
        entry_pending[align_entry] <= 1'b1;
        entry_checked[align_entry] <= 1'b0;
        entry_failed[align_entry] <= 1'b0;
        entry_aligned[align_entry] <= 1'b0;
        entry_aligner_pin[align_entry] <= 1'b1;
        entry_decoder_pin[align_entry] <= 1'b1;
      end
      if (state == ALIGN_CHECK) begin
        entry_checked[align_entry] <= 1'b1;
      end
      if (finish_failed) begin
        entry_failed[align_entry] <= 1'b1;
        entry_aligned[align_entry] <= 1'b1;
      end
      if (release_now) begin
        entry_aligner_pin[align_entry] <= 1'b0;
      end
      if (write_enable && write_last) begin
        entry_aligned[write_entry] <= 1'b1;
      end
      if (pass_valid) begin
        entry_pending[pass_entry] <= 1'b0;
      end
      if (unpin_valid) begin
        entry_decoder_pin[unpin_entry] <= 1'b0;
      end
      if (free_valid) begin
        entry_used[free_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_slot[align_entry] <= disp_slot;
      entry_cluster[align_entry] <= disp_cluster;
      entry_half[align_entry] <= next_half;
    end
    if ((state == ALIGN_CHECK) && header_good) begin
      entry_header[align_entry] <= header;
    end
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      release_slot <= slot;
    end
  end

  // Coarse select of 128 bits at a 64-bit granule, wrapping around the window
  logic [127:0] coarse_select;

  assign coarse_select = 128'({window[1], window[0], window[1], window[0]} >> {vertex_start[9:6], 6'b0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= extract;
    end
  end

  // Data stages load on every edge and are qualified by their valid bits
  always_ff @(posedge clk) begin
    coarse_bits <= coarse_select;
    coarse_shift <= vertex_start[5:0];
    coarse_last <= (vertices_left == 7'd1);
    coarse_entry <= align_entry;
    coarse_address <= {entry_half[align_entry], vertex_index};
    coarse_widths <= {width_z, width_y, width_x};
  end

  // Fine shift to 64 bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fine_valid <= 1'b0;
    end else begin
      fine_valid <= coarse_valid;
    end
  end

  always_ff @(posedge clk) begin
    fine_bits <= 64'(coarse_bits >> coarse_shift);
    fine_last <= coarse_last;
    fine_entry <= coarse_entry;
    fine_address <= coarse_address;
    fine_widths <= coarse_widths;
  end

  // Split into the three offsets
  logic [4:0]  fine_width_x;
  logic [4:0]  fine_width_y;
  logic [4:0]  fine_width_z;
  logic [19:0] offset_x;
  logic [19:0] offset_y;
  logic [19:0] offset_z;

  assign fine_width_x = fine_widths[4:0];
  assign fine_width_y = fine_widths[9:5];
  assign fine_width_z = fine_widths[14:10];
  assign offset_x = fine_bits[19:0] & field_mask(fine_width_x);
  assign offset_y = 20'(fine_bits >> fine_width_x) & field_mask(fine_width_y);
  assign offset_z = 20'(fine_bits >> (6'(fine_width_x) + 6'(fine_width_y))) & field_mask(fine_width_z);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= fine_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= {4'b0, offset_z, offset_y, offset_x};
    write_address <= fine_address;
    write_last <= fine_last;
    write_entry <= fine_entry;
  end

  assign busy = (state != ALIGN_IDLE) | rd_valid | (outstanding != 2'd0) | coarse_valid | fine_valid
              | write_enable | release_valid | header_error | (|entry_used) | (|entry_decoder_pin);

endmodule
