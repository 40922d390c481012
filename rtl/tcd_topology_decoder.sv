// Topology decoder
module tcd_topology_decoder (
  input  logic                   clk,
  input  logic                   rst_n,

  // header entries
  input  tcd_pkg::header_t [2:0] entry_header,
  input  logic [2:0][3:0]        entry_slot,
  input  logic [2:0]             entry_pending,
  input  logic [2:0]             entry_checked,
  input  logic [2:0]             entry_failed,
  input  logic [2:0]             entry_aligned,
  input  logic [2:0]             entry_half,
  output logic                   pass_valid,
  output logic [1:0]             pass_entry,

  // line reads
  output logic                   rd_valid,
  output logic [3:0]             rd_slot,
  output logic [3:0]             rd_line,
  input  logic                   rd_grant,
  input  logic                   line_valid,
  input  logic                   line_error,
  input  logic [511:0]           line_data,
  output logic                   release_valid,
  output logic [3:0]             release_slot,
  output logic [1:0]             release_entry,

  // output credits
  input  logic                   credit_ready,
  output logic                   credit_take,

  // vertex store read
  output logic                   read_enable,
  output logic [2:0][6:0]        read_address,
  output logic [1:0]             read_entry,

  // beat sideband, registered with the read
  output logic                   beat_valid,
  output logic                   beat_error,
  output logic                   beat_last,
  output logic [6:0]             beat_triangle,
  output logic [1:0]             beat_entry,

  output logic                   topology_error,
  output logic                   busy
);

  localparam int WINDOW_WORDS = 6;
  localparam int STAGE_WORDS = 4;

  // Seventeen codes of 9 bits fit in six words from any bit offset, so the
  // parser needs no more words once the window is full at this count.
  localparam logic [6:0] HANDOVER_CODES = 7'd17;

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_PENDING,
    BUFFER_FULL
  } buffer_state_t;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_SIZE,
    FETCH_ACTIVE,
    FETCH_DONE
  } fetch_state_t;

  function automatic logic [1:0] next_index(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  // parse context
  logic                    loaded;
  logic                    ended;
  logic                    failed;
  logic                    first;
  logic                    supply_done;
  logic [1:0]              decode_entry;
  logic [31:0]             window_word [WINDOW_WORDS];
  logic [WINDOW_WORDS-1:0] window_error;
  logic [2:0]              window_count;
  logic [4:0]              bit_offset;
  logic [6:0]              codes_left;
  logic [10:0]             bits_left;
  logic [8:0]              vertex_next;
  logic [6:0]              vertex_count;
  logic [6:0]              triangle_number;
  logic                    half;

  // staging words of the following cluster
  logic [31:0]             stage_word [STAGE_WORDS];
  logic [STAGE_WORDS-1:0]  stage_error;
  logic [2:0]              stage_count;

  // fetcher
  fetch_state_t            fetch_state;
  logic                    fetch_next;
  logic [1:0]              fetch_index;
  logic                    fetch_released;
  logic                    abandon;
  logic [3:0]              fetch_slot;
  logic [10:0]             fetch_span;
  logic [8:0]              fetch_address;
  logic [31:0]             fetch_select;
  logic [7:0]              fetch_end;
  logic                    fetch_more;
  logic [4:0]              line_next;
  logic [3:0]              line_last;
  logic                    prefetch_valid;
  logic [31:0]             prefetch_word;
  logic                    prefetch_error;

  // line buffer
  logic [1:0][511:0]       buffer_data;
  logic [1:0]              buffer_error;
  buffer_state_t [1:0]     buffer_state;
  logic [1:0]              buffer_stale;
  logic [1:0][3:0]         buffer_line;
  logic [1:0]              outstanding_entry;
  logic [1:0]              outstanding_count;

  // code stage
  logic                    code_valid;
  logic                    code_error;
  logic                    code_last;
  logic                    code_first;
  logic [6:0]              code_triangle;
  logic [1:0]              code_entry;
  logic                    code_half;
  logic [1:0]              code_strip;
  logic                    code_reuse;
  logic [5:0]              code_index;
  logic [5:0]              code_vertex;

  // index stage
  logic [5:0]              previous [3];

  // Issue and swap
  logic [1:0] following_entry;
  logic       window_ready;
  logic       issue;
  logic       last_code;
  logic       swap;

  assign following_entry = next_index(decode_entry);
  assign window_ready = failed | supply_done | (window_count >= 3'd2);
  assign issue = loaded & ~ended & ~abandon & credit_ready & window_ready;
  assign last_code = failed | (codes_left == 7'd1);
  assign swap = (issue & last_code) | ended;
  assign credit_take = issue;
  assign pass_valid = swap;
  assign pass_entry = decode_entry;

  // Select the code at the bit offset
  logic [39:0] window_low;
  logic [8:0]  code;
  logic [1:0]  strip;
  logic        reuse;
  logic [5:0]  index;
  logic [5:0]  step_sum;
  logic        word_shift;

  assign window_low = {window_word[1][7:0], window_word[0]};
  assign code = window_low[{1'b0, bit_offset} +: 9];
  assign strip = code[1:0];
  assign reuse = code[2];
  assign index = code[8:3];
  assign step_sum = {1'b0, bit_offset} + (reuse ? 6'd9 : 6'd3);
  assign word_shift = issue & ~failed & step_sum[5] & (window_count != 3'd0);

  // Check the code
  logic sequence_at_0;
  logic sequence_at_1;
  logic sequence_at_2;
  logic sequence_bad;
  logic index_bad;
  logic overrun;
  logic word_error;
  logic topology_bad;
  logic code_bad;

  assign sequence_at_0 = vertex_next >= {2'b0, vertex_count};
  assign sequence_at_1 = (vertex_next + 9'd1) >= {2'b0, vertex_count};
  assign sequence_at_2 = (vertex_next + 9'd2) >= {2'b0, vertex_count};
  assign sequence_bad = (strip == 2'd0) ? (reuse ? sequence_at_1 : sequence_at_2) : (~reuse & sequence_at_0);
  assign index_bad = reuse & ({1'b0, index} >= vertex_count);
  assign overrun = reuse ? (bits_left < 11'd9) : (bits_left < 11'd3);
  assign word_error = (window_error[0] & (window_count >= 3'd1)) | (window_error[1] & (window_count >= 3'd2));
  assign topology_bad = overrun | index_bad | sequence_bad;
  assign code_bad = word_error | topology_bad;

  // Count the vertices that the code takes
  logic [8:0] vertex_step;

  always_comb begin
    if (strip == 2'd0) begin
      vertex_step = reuse ? 9'd2 : 9'd3;
    end else begin
      vertex_step = reuse ? 9'd0 : 9'd1;
    end
  end

  // Fetcher entry and sizes
  logic [12:0] fetch_offset;
  logic [6:0]  fetch_triangles;
  logic [10:0] fetch_bits;
  logic [10:0] triangle_bits;
  logic [10:0] span;
  logic [7:0]  stream_last_word;

  assign fetch_offset = entry_header[fetch_index].topology_offset;
  assign fetch_triangles = entry_header[fetch_index].triangle_count;
  assign fetch_bits = entry_header[fetch_index].topology_bits;
  assign triangle_bits = {1'b0, fetch_triangles, 3'b0} + {4'b0, fetch_triangles};
  assign span = (fetch_bits < triangle_bits) ? fetch_bits : triangle_bits;
  assign stream_last_word = 8'(({1'b0, fetch_offset} + {3'b0, fetch_span} - 14'd1) >> 5);

  // Words and lines available to the fetcher
  logic        word_available;
  logic        prefetch_load;
  logic        prefetch_open;
  logic [31:0] fetch_word;
  logic        fetch_word_error;
  logic        room;
  logic        push;
  logic        push_window;
  logic        push_stage;
  logic        line_entry;
  logic        request_open;
  logic        fetch_complete;
  logic        fetch_fits;
  logic        leave_wanted;
  logic        swap_abandon;
  logic        handover;
  logic        leave_abandon;
  logic        leave;
  logic        line_wanted;
  logic        grant;
  logic        arrive;
  logic        arrive_entry;
  logic        release_now;
  logic        last_granted;

  assign word_available = (buffer_state[fetch_address[4]] == BUFFER_FULL) && (buffer_line[fetch_address[4]] == fetch_address[7:4]);
  assign fetch_word = prefetch_word;
  assign fetch_word_error = prefetch_error;
  assign room = fetch_next ? (stage_count < 3'(STAGE_WORDS)) : (window_count < 3'(WINDOW_WORDS));
  assign push = (fetch_state == FETCH_ACTIVE) & ~abandon & prefetch_valid & room;
  assign prefetch_open = ~prefetch_valid | push;
  assign prefetch_load = (fetch_state == FETCH_ACTIVE) & ~abandon & fetch_more & word_available & prefetch_open;
  assign push_window = push & ~fetch_next;
  assign push_stage = push & fetch_next;

  assign request_open = rd_valid & ~rd_grant;
  assign grant = rd_valid & rd_grant;
  assign arrive = line_valid;
  assign arrive_entry = outstanding_entry[0];

  // The fetcher leaves the parsed cluster once the window holds every word
  // that its remaining codes can use, and stages the first words of the
  // following cluster, which load the window at the swap. A request still
  // open when the fetcher must leave is held until granted, so that the pin
  // never drops before the read is taken.
  assign fetch_complete = (fetch_state == FETCH_DONE)
                        | ((fetch_state == FETCH_ACTIVE) & ~fetch_more & ~prefetch_valid)
                        | ((fetch_state != FETCH_IDLE) & entry_failed[fetch_index]);
  assign fetch_fits = loaded & ~failed & (codes_left <= HANDOVER_CODES) & (window_count == 3'(WINDOW_WORDS));
  assign leave_wanted = ~fetch_next & ~abandon & (fetch_state != FETCH_IDLE) & (fetch_complete | fetch_fits);
  assign swap_abandon = swap & ~fetch_next;
  assign handover = leave_wanted & ~swap & ~request_open;
  assign leave_abandon = (swap_abandon | abandon) & ~request_open;
  assign leave = handover | leave_abandon;

  assign line_entry = line_next[0];
  assign line_wanted = (fetch_state == FETCH_ACTIVE) & ~abandon & ~leave_wanted & ~swap_abandon
                     & ~entry_failed[fetch_index]
                     & (line_next <= {1'b0, line_last})
                     & (buffer_state[line_entry] == BUFFER_FREE);

  assign last_granted = grant & ~abandon & (fetch_state == FETCH_ACTIVE) & (rd_line == line_last);
  assign release_now = ~fetch_released & (last_granted | ((fetch_state == FETCH_DONE) & ~request_open) | leave);

  // Window next state
  logic [31:0]             window_word_next [WINDOW_WORDS];
  logic [WINDOW_WORDS-1:0] window_error_next;
  logic [2:0]              window_count_next;
  logic [31:0]             stage_word_next [STAGE_WORDS];
  logic [STAGE_WORDS-1:0]  stage_error_next;
  logic [2:0]              stage_count_next;

  always_comb begin
    for (int i = 0; i < STAGE_WORDS; i++) begin
      stage_word_next[i] = stage_word[i];
      stage_error_next[i] = stage_error[i];
      if (push_stage && (stage_count == 3'(i))) begin
        stage_word_next[i] = fetch_word;
        stage_error_next[i] = fetch_word_error;
      end
    end
    stage_count_next = stage_count + {2'b0, push_stage};
  end

  always_comb begin
    for (int i = 0; i < WINDOW_WORDS; i++) begin
      logic [31:0] held_word;
      logic        held_error;
      logic [31:0] shifted_word;
      logic        shifted_error;

      held_word = window_word[i];
      held_error = window_error[i];
      if (push_window && (window_count == 3'(i))) begin
        held_word = fetch_word;
        held_error = fetch_word_error;
      end

      shifted_word = window_word[i];
      shifted_error = 1'b0;
      if (i < WINDOW_WORDS - 1) begin
        shifted_word = window_word[(i + 1) % WINDOW_WORDS];
        shifted_error = window_error[(i + 1) % WINDOW_WORDS];
      end
      if (push_window && (window_count == 3'(i + 1))) begin
        shifted_word = fetch_word;
        shifted_error = fetch_word_error;
      end

      window_word_next[i] = word_shift ? shifted_word : held_word;
      window_error_next[i] = word_shift ? shifted_error : held_error;
    end
    window_count_next = window_count + {2'b0, push_window} - {2'b0, word_shift};

    // take the staged words of the following cluster at the swap
    if (swap) begin
      for (int i = 0; i < WINDOW_WORDS; i++) begin
        window_error_next[i] = 1'b0;
        if (i < STAGE_WORDS) begin
          window_word_next[i] = stage_word_next[i % STAGE_WORDS];
          window_error_next[i] = stage_error_next[i % STAGE_WORDS];
        end
      end
      window_count_next = fetch_next ? stage_count_next : 3'd0;
    end
  end

  // Context load
  logic             load_now;
  logic [1:0]       load_index;

  assign load_index = swap ? following_entry : decode_entry;
  assign load_now = swap ? (entry_pending[following_entry] & entry_aligned[following_entry])
                         : (~loaded & entry_pending[decode_entry] & entry_aligned[decode_entry]);

  // Parse context registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      ended <= 1'b0;
      failed <= 1'b0;
      first <= 1'b0;
      supply_done <= 1'b0;
      decode_entry <= 2'd0;
      window_count <= 3'd0;
      window_error <= '0;
    end else begin
      window_count <= window_count_next;
      window_error <= window_error_next;

      if (issue && !failed) begin
        codes_left <= codes_left - 7'd1;
        bits_left <= bits_left - (reuse ? 11'd9 : 11'd3);
        vertex_next <= vertex_next + vertex_step;
        triangle_number <= triangle_number + 7'd1;
        bit_offset <= step_sum[4:0];
        first <= 1'b0;
        ended <= code_bad;
      end

      if (handover) begin
        supply_done <= 1'b1;
      end

      if (swap) begin
        decode_entry <= following_entry;
        loaded <= 1'b0;
        ended <= 1'b0;
        supply_done <= 1'b0;
      end

      if (load_now) begin
        loaded <= 1'b1;
        ended <= 1'b0;
        failed <= entry_failed[load_index];
        first <= 1'b1;
        half <= entry_half[load_index];
        bit_offset <= entry_header[load_index].topology_offset[4:0];
        codes_left <= entry_header[load_index].triangle_count;
        bits_left <= entry_header[load_index].topology_bits;
        vertex_count <= entry_header[load_index].vertex_count;
        vertex_next <= 9'd0;
        triangle_number <= 7'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_WORDS; i++) begin
      window_word[i] <= window_word_next[i];
    end
    for (int i = 0; i < STAGE_WORDS; i++) begin
      stage_word[i] <= stage_word_next[i];
    end
  end

  // Select the word at the fetch address from both buffer lines. The select
  // is kept one-hot beside the address, so no address decode precedes it.
  logic [31:0] buffer_word;

  always_comb begin
    buffer_word = '0;
    for (int w = 0; w < 16; w++) begin
      buffer_word = buffer_word | (buffer_data[0][32 * w +: 32] & {32{fetch_select[w]}});
      buffer_word = buffer_word | (buffer_data[1][32 * w +: 32] & {32{fetch_select[w + 16]}});
    end
  end

  // Read the next word from the line buffer a cycle ahead of the window. The
  // register loads whenever it is empty or being emptied, because a word
  // loaded without prefetch_valid is never used, which keeps the buffer
  // checks out of its enable.
  always_ff @(posedge clk) begin
    if (prefetch_open) begin
      prefetch_word <= buffer_word;
      prefetch_error <= buffer_error[fetch_address[4]];
    end
  end

  // Staging registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= 3'd0;
      stage_error <= '0;
    end else begin
      stage_error <= stage_error_next;
      if (swap || handover) begin
        stage_count <= 3'd0;
      end else begin
        stage_count <= stage_count_next;
      end
    end
  end

  // Fetcher
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      fetch_next <= 1'b0;
      fetch_index <= 2'd0;
      fetch_released <= 1'b0;
      abandon <= 1'b0;
      line_next <= 5'd0;
      prefetch_valid <= 1'b0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          fetch_slot <= entry_slot[fetch_index];
          if (entry_pending[fetch_index] && entry_checked[fetch_index] && !abandon) begin
            fetch_state <= FETCH_SIZE;
            fetch_span <= span;
            fetch_address <= {1'b0, fetch_offset[12:5]};
            fetch_select <= 32'd1 << fetch_offset[9:5];
            line_next <= {1'b0, fetch_offset[12:9]};
          end
        end
        FETCH_SIZE: begin
          fetch_end <= stream_last_word;
          // A checked header keeps the stream inside the slot, so its first
          // word is never past its last
          fetch_more <= 1'b1;
          line_last <= stream_last_word[7:4];
          if (entry_failed[fetch_index] || (fetch_span == 11'd0)) begin
            fetch_state <= FETCH_DONE;
          end else begin
            fetch_state <= FETCH_ACTIVE;
          end
        end
        FETCH_ACTIVE: begin
          if (entry_failed[fetch_index]) begin
            fetch_state <= FETCH_DONE;
          end
        end
        default: begin
        end
      endcase

      // Step the address, its one-hot select and the words-left flag together
      if (prefetch_load) begin
        fetch_address <= fetch_address + 9'd1;
        fetch_select <= {fetch_select[30:0], fetch_select[31]};
        fetch_more <= fetch_address != {1'b0, fetch_end};
        prefetch_valid <= 1'b1;
      end else if (push) begin
        prefetch_valid <= 1'b0;
      end

      if (grant) begin
        line_next <= line_next + 5'd1;
      end

      if (release_now) begin
        fetch_released <= 1'b1;
      end

      if (swap && fetch_next) begin
        fetch_next <= 1'b0;
      end

      abandon <= (swap_abandon | abandon) & request_open;

      if (leave) begin
        fetch_state <= FETCH_IDLE;
        fetch_released <= 1'b0;
        prefetch_valid <= 1'b0;
        if (handover) begin
          fetch_next <= 1'b1;
          fetch_index <= following_entry;
        end else begin
          fetch_next <= 1'b0;
          fetch_index <= swap ? following_entry : decode_entry;
        end
      end
    end
  end

  // Line requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else if (rd_valid) begin
      rd_valid <= ~rd_grant;
    end else begin
      rd_valid <= line_wanted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rd_valid) begin
      rd_line <= line_next[3:0];
      rd_slot <= fetch_slot;
    end
  end

  // Pin release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= release_now;
    end
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      release_slot <= (fetch_state == FETCH_IDLE) ? entry_slot[fetch_index] : fetch_slot;
      release_entry <= fetch_index;
    end
  end

  // Line buffer states. A read granted for a cluster that the fetcher has
  // left is marked stale and dropped when it arrives.
  buffer_state_t [1:0] buffer_state_next;
  logic [1:0]          buffer_stale_next;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      buffer_state_next[i] = buffer_state[i];
      buffer_stale_next[i] = buffer_stale[i];
      if (arrive && (arrive_entry == 1'(i))) begin
        if (buffer_stale[i] || leave) begin
          buffer_state_next[i] = BUFFER_FREE;
        end else begin
          buffer_state_next[i] = BUFFER_FULL;
        end
        buffer_stale_next[i] = 1'b0;
      end else if (grant && (rd_line[0] == 1'(i))) begin
        buffer_state_next[i] = BUFFER_PENDING;
        buffer_stale_next[i] = leave;
      end else if (leave) begin
        if (buffer_state[i] == BUFFER_PENDING) begin
          buffer_stale_next[i] = 1'b1;
        end else begin
          buffer_state_next[i] = BUFFER_FREE;
        end
      end else if (prefetch_load && (fetch_address[4] == 1'(i)) && (fetch_address[3:0] == 4'd15)) begin
        buffer_state_next[i] = BUFFER_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      buffer_stale <= 2'b0;
      outstanding_count <= 2'd0;
    end else begin
      buffer_state[0] <= buffer_state_next[0];
      buffer_state[1] <= buffer_state_next[1];
      buffer_stale <= buffer_stale_next;
      outstanding_count <= outstanding_count + {1'b0, grant} - {1'b0, arrive};
    end
  end

  // Reads arrive in grant order
  always_ff @(posedge clk) begin
    if (arrive) begin
      outstanding_entry[0] <= outstanding_entry[1];
    end
    if (grant) begin
      if (outstanding_count == 2'd0 || (arrive && outstanding_count == 2'd1)) begin
        outstanding_entry[0] <= rd_line[0];
      end else begin
        outstanding_entry[1] <= rd_line[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      buffer_data[arrive_entry] <= line_data;
      buffer_error[arrive_entry] <= line_error;
    end
    if (grant) begin
      buffer_line[rd_line[0]] <= rd_line;
    end
  end

  // Code stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      topology_error <= 1'b0;
    end else begin
      code_valid <= issue;
      topology_error <= issue & ~failed & ~word_error & topology_bad;
    end
  end

  always_ff @(posedge clk) begin
    code_error <= failed | code_bad;
    code_last <= last_code | code_bad;
    code_first <= first;
    code_triangle <= triangle_number;
    code_entry <= decode_entry;
    code_half <= half;
    code_strip <= strip;
    code_reuse <= reuse;
    code_index <= index;
    code_vertex <= vertex_next[5:0];
  end

  // Index stage
  logic [5:0] corner_a;
  logic [5:0] corner_b;
  logic [5:0] corner_c;
  logic [5:0] new_vertex;
  logic [5:0] triangle [3];
  logic       triangle_valid;

  assign corner_a = code_first ? 6'd0 : previous[0];
  assign corner_b = code_first ? 6'd0 : previous[1];
  assign corner_c = code_first ? 6'd0 : previous[2];
  assign triangle_valid = code_valid & ~code_error;

  always_comb begin
    if (code_reuse) begin
      new_vertex = code_index;
    end else if (code_strip == 2'd0) begin
      new_vertex = code_vertex + 6'd2;
    end else begin
      new_vertex = code_vertex;
    end
    case (code_strip)
      2'd0: begin
        triangle[0] = code_vertex;
        triangle[1] = code_vertex + 6'd1;
      end
      2'd1: begin
        triangle[0] = corner_c;
        triangle[1] = corner_b;
      end
      2'd2: begin
        triangle[0] = corner_a;
        triangle[1] = corner_c;
      end
      default: begin
        triangle[0] = corner_b;
        triangle[1] = corner_a;
      end
    endcase
    triangle[2] = new_vertex;
  end

  assign read_enable = triangle_valid;
  assign read_entry = code_entry;
  assign read_address[0] = {code_half, triangle[0]};
  assign read_address[1] = {code_half, triangle[1]};
  assign read_address[2] = {code_half, triangle[2]};

  always_ff @(posedge clk) begin
    if (triangle_valid) begin
      previous[0] <= triangle[0];
      previous[1] <= triangle[1];
      previous[2] <= triangle[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= code_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_error <= code_error;
    beat_last <= code_last;
    beat_triangle <= code_triangle;
    beat_entry <= code_entry;
  end

  assign busy = loaded | (fetch_state != FETCH_IDLE) | abandon | rd_valid | (outstanding_count != 2'd0)
              | code_valid | beat_valid | release_valid | topology_error;

endmodule
