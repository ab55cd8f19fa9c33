// ======================================================================
// dcmp_token_parser.sv   token decoder of the lane input
// ======================================================================

module dcmp_token_parser (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [10:0]  cmd_length,
  input  logic [4:0]   cmd_skip,
  input  logic         cmd_raw,
  input  logic         cmd_error,

  output logic [6:0]   read_chunk,
  input  logic [127:0] window_low,
  input  logic [127:0] window_high,
  input  logic [1:0]   window_chunks,

  input  logic         literal_room,
  output logic [4:0]   literal_push_count,
  output logic [127:0] literal_push_data,

  input  logic         token_room,
  input  logic         abort,
  output logic         candidate_valid,
  output logic [10:0]  candidate_literal_length,
  output logic [10:0]  candidate_match_length,
  output logic [15:0]  candidate_offset,
  output logic         candidate_check,
  output logic [10:0]  candidate_output_left,
  output logic         candidate_last,
  output logic         candidate_error
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    LITERAL_EXTENSION,
    MATCH_EXTENSION,
    LITERALS
  } parse_state_t;

  parse_state_t state;
  parse_state_t state_next;

  // ====================================================================
  // Command register
  // ====================================================================

  logic        pending_valid;
  logic [10:0] pending_length;
  logic [4:0]  pending_skip;
  logic        pending_raw;
  logic        pending_error;
  logic        command_accept;
  logic        command_load;

  assign command_accept = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (command_accept) begin
      pending_length <= cmd_length;
      pending_skip   <= cmd_skip;
      pending_raw    <= cmd_raw;
      pending_error  <= cmd_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      cmd_ready     <= 1'b0;
    end else if (command_accept) begin
      pending_valid <= 1'b1;
      cmd_ready     <= 1'b0;
    end else if (command_load) begin
      pending_valid <= 1'b0;
      cmd_ready     <= 1'b1;
    end else begin
      cmd_ready     <= !pending_valid;
    end
  end

  // ====================================================================
  // Sub-block and token state
  // ====================================================================

  logic [10:0] position;
  logic [10:0] input_left;
  logic [10:0] beat_end;
  logic [10:0] output_left;
  logic [10:0] literal_length;
  logic [10:0] match_length;
  logic        match_extended;
  logic [10:0] literals_left;
  logic        literals_first;
  logic        literals_last;
  logic [10:0] match_output_left;

  assign read_chunk = position[10:4];

  // ====================================================================
  // Window
  // ====================================================================

  logic [3:0]        offset_in_chunk;
  logic [17:0][7:0]  view;
  logic [7:0]        header;
  logic [3:0]        literal_nibble;
  logic [3:0]        match_nibble;
  logic [4:0]        consume_limit;
  logic              byte_present;

  assign offset_in_chunk = position[3:0];
  assign view            = 144'({window_high, window_low} >> {offset_in_chunk, 3'b000});

  // The boundary step reads the header straight from the first chunk
  assign header         = window_low[{offset_in_chunk, 3'b000} +: 8];
  assign literal_nibble = header[7:4];
  assign match_nibble   = header[3:0];
  assign byte_present   = (window_chunks != 2'd0);

  // Bytes that may be consumed this cycle, leaving at most one chunk behind
  always_comb begin
    case (window_chunks)
      2'd2:    consume_limit = 5'd31 - {1'b0, offset_in_chunk};
      2'd1:    consume_limit = 5'd16 - {1'b0, offset_in_chunk};
      default: consume_limit = 5'd0;
    endcase
  end

  // ====================================================================
  // Header checks, from registers only
  // ====================================================================

  logic        input_empty;
  logic        literals_last_now;
  logic        literals_error;
  logic [11:0] literal_length_plus_two;

  assign input_empty             = (input_left == 11'd0);
  assign literals_last_now       = (literal_length == output_left);
  assign literal_length_plus_two = {1'b0, literal_length} + 12'd2;

  always_comb begin
    if (literal_length > output_left) begin
      literals_error = 1'b1;
    end else if (literals_last_now) begin
      literals_error = (input_left != literal_length);
    end else begin
      literals_error = ({1'b0, input_left} < literal_length_plus_two);
    end
  end

  // ====================================================================
  // Single-header token in one cycle
  // ====================================================================

  logic [4:0]  short_size;
  logic        short_token;

  assign short_size = {1'b0, literal_nibble} + 5'd3;

  assign short_token = (literal_nibble != 4'd15)
                    && (match_nibble != 4'd15)
                    && ({7'd0, literal_nibble} < output_left)
                    && ({6'd0, short_size} <= input_left)
                    && (short_size <= consume_limit)
                    && ((literal_nibble == 4'd0) || literal_room)
                    && token_room;

  // ====================================================================
  // Literal run
  // ====================================================================

  logic [10:0] run_left;
  logic        run_last;
  logic [11:0] run_tail;
  logic        run_fits;
  logic [4:0]  run_step;
  logic        run_ready;

  assign run_left = literals_first ? literal_length : literals_left;
  assign run_last = literals_first ? literals_last_now : literals_last;
  assign run_tail = {1'b0, run_left} + (run_last ? 12'd0 : 12'd2);
  assign run_fits = (run_left <= 11'd16) && (run_tail <= {7'd0, consume_limit});

  always_comb begin
    if (run_left < {6'd0, consume_limit}) begin
      run_step = run_left[4:0];
    end else begin
      run_step = consume_limit;
    end
    if (run_step > 5'd16) begin
      run_step = 5'd16;
    end
  end

  assign run_ready = ((run_left == 11'd0) || literal_room)
                  && (token_room || (!literals_first && (run_left > 11'd16)));

  logic run_move;
  logic run_start;

  assign run_move  = (state == LITERALS) && !(literals_first && literals_error) && run_ready;
  assign run_start = run_move && literals_first;

  // ====================================================================
  // Offset bytes
  // ====================================================================

  logic [4:0] offset_index;

  assign offset_index     = (state == HEADER) ? short_size - 5'd2 : run_left[4:0];
  assign candidate_offset = {view[offset_index + 5'd1], view[offset_index]};

  // ====================================================================
  // Step
  // ====================================================================

  logic [4:0]  consume;
  logic        finish;
  logic        header_taken;
  logic [7:0]  extension;
  logic [11:0] literal_sum;
  logic [11:0] match_sum;

  assign extension   = header;
  assign literal_sum = {1'b0, literal_length} + {4'd0, extension};
  assign match_sum   = {1'b0, match_length} + {4'd0, extension};

  always_comb begin
    state_next               = state;
    consume                  = 5'd0;
    finish                   = 1'b0;
    command_load             = 1'b0;
    header_taken             = 1'b0;
    literal_push_count       = 5'd0;
    candidate_valid          = 1'b0;
    candidate_literal_length = 11'd0;
    candidate_match_length   = 11'd0;
    candidate_check          = 1'b0;
    candidate_output_left    = output_left;
    candidate_last           = 1'b0;
    candidate_error          = 1'b0;

    case (state)

      IDLE: begin
        if (pending_valid) begin
          if (pending_error || (pending_length == 11'd0)) begin
            if (token_room) begin
              command_load    = 1'b1;
              candidate_valid = 1'b1;
              candidate_error = 1'b1;
            end
          end else if (pending_raw) begin
            if (token_room) begin
              command_load             = 1'b1;
              state_next               = LITERALS;
              candidate_valid          = 1'b1;
              candidate_literal_length = 11'd1024;
              candidate_last           = 1'b1;
            end
          end else begin
            command_load = 1'b1;
            state_next   = HEADER;
          end
        end
      end

      HEADER: begin
        if (input_empty) begin
          if (token_room) begin
            finish          = 1'b1;
            candidate_valid = 1'b1;
            candidate_error = 1'b1;
          end
        end else if (short_token) begin
          consume                  = short_size;
          literal_push_count       = {1'b0, literal_nibble};
          candidate_valid          = 1'b1;
          candidate_literal_length = {7'd0, literal_nibble};
          candidate_match_length   = {7'd0, match_nibble} + 11'd4;
          candidate_check          = 1'b1;
          candidate_output_left    = output_left - {7'd0, literal_nibble};
        end else if (byte_present) begin
          consume      = 5'd1;
          header_taken = 1'b1;
          if (literal_nibble == 4'd15) begin
            state_next = LITERAL_EXTENSION;
          end else if (match_nibble == 4'd15) begin
            state_next = MATCH_EXTENSION;
          end else begin
            state_next = LITERALS;
          end
        end
      end

      LITERAL_EXTENSION: begin
        if (input_empty) begin
          if (token_room) begin
            finish          = 1'b1;
            candidate_valid = 1'b1;
            candidate_error = 1'b1;
          end
        end else if (byte_present) begin
          consume = 5'd1;
          if (extension != 8'd255) begin
            state_next = match_extended ? MATCH_EXTENSION : LITERALS;
          end
        end
      end

      // The last token carries no match, so its match nibble is ignored
      // and no extension bytes are read for it.
      MATCH_EXTENSION: begin
        if (literal_length >= output_left) begin
          state_next = LITERALS;
        end else if (input_empty) begin
          if (token_room) begin
            finish          = 1'b1;
            candidate_valid = 1'b1;
            candidate_error = 1'b1;
          end
        end else if (byte_present) begin
          consume = 5'd1;
          if (extension != 8'd255) begin
            state_next = LITERALS;
          end
        end
      end

      LITERALS: begin
        if (literals_first && literals_error) begin
          if (token_room) begin
            finish          = 1'b1;
            candidate_valid = 1'b1;
            candidate_error = 1'b1;
          end
        end else if (run_ready) begin
          if (run_fits) begin
            consume            = run_tail[4:0];
            literal_push_count = run_left[4:0];
            if (run_last) begin
              finish = 1'b1;
            end else begin
              state_next = HEADER;
            end
          end else begin
            consume            = run_step;
            literal_push_count = run_step;
          end

          if (literals_first) begin
            candidate_literal_length = literal_length;
            candidate_last           = run_last;
            candidate_valid          = run_last || run_fits || (literal_length != 11'd0);
          end

          if (run_fits && !run_last) begin
            candidate_valid        = 1'b1;
            candidate_match_length = match_length;
            candidate_check        = 1'b1;
            candidate_output_left  = literals_first ? output_left - literal_length : match_output_left;
          end
        end
      end

      default: begin
        state_next = IDLE;
      end

    endcase

    if (finish) begin
      state_next = IDLE;
    end

    // A failed match check of the previous token ends the sub-block
    if (abort) begin
      state_next         = IDLE;
      finish             = 1'b1;
      literal_push_count = 5'd0;
      candidate_valid    = 1'b0;
    end
  end

  assign literal_push_data = (state == HEADER) ? view[16:1] : view[15:0];

  // ====================================================================
  // Registers
  // ====================================================================

  logic [10:0] command_span;
  logic [5:0]  command_beats;

  assign command_span  = {6'd0, pending_skip} + pending_length;
  assign command_beats = command_span[10:5] + 6'(command_span[4:0] != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      position <= 11'd0;
    end else begin
      state <= state_next;
      if (finish) begin
        position <= beat_end;
      end else if (command_load) begin
        if (!pending_error && (pending_length != 11'd0)) begin
          position <= position + {6'd0, pending_skip};
        end
      end else begin
        position <= position + {6'd0, consume};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_load) begin
      input_left  <= pending_length;
      beat_end    <= {position[10:5] + command_beats, 5'd0};
      output_left <= 11'd1024;
    end else begin
      input_left <= input_left - {6'd0, consume};
      if ((state == HEADER) && short_token) begin
        output_left <= output_left - {7'd0, literal_nibble} - {7'd0, match_nibble} - 11'd4;
      end else if (run_start) begin
        output_left <= output_left - literal_length - match_length;
      end
    end
  end

  // Token under decode
  always_ff @(posedge clk) begin
    if (header_taken) begin
      literal_length <= {7'd0, literal_nibble};
      match_length   <= {7'd0, match_nibble} + 11'd4;
      match_extended <= (match_nibble == 4'd15);
    end else if ((state == LITERAL_EXTENSION) && (consume != 5'd0)) begin
      literal_length <= literal_sum[11] ? 11'h7ff : literal_sum[10:0];
    end else if ((state == MATCH_EXTENSION) && (consume != 5'd0)) begin
      match_length <= match_sum[11] ? 11'h7ff : match_sum[10:0];
    end
  end

  always_ff @(posedge clk) begin
    if (command_load) begin
      literals_left  <= 11'd1024;
      literals_first <= 1'b0;
      literals_last  <= 1'b1;
    end else if (header_taken) begin
      literals_first <= 1'b1;
    end else if (run_move) begin
      literals_left  <= run_left - {6'd0, literal_push_count};
      literals_first <= 1'b0;
      if (literals_first) begin
        literals_last     <= literals_last_now;
        match_output_left <= output_left - literal_length;
      end
    end
  end

endmodule
