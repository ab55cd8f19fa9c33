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

  output logic         advance,
  output logic         advance_two,
  output logic [6:0]   bound_live,
  output logic [6:0]   bound_beat,
  output logic [6:0]   bound_to,
  output logic [6:0]   bound_stop,
  output logic         bound_valid,
  input  logic [127:0] window_low,
  input  logic [127:0] window_high,
  input  logic [1:0]   window_chunks,

  input  logic [4:0]   literal_free,
  output logic [4:0]   literal_push_start,
  output logic         literal_push_short,
  output logic         literal_push_run,
  output logic [3:0]   literal_short_count,
  output logic [4:0]   literal_run_count,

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
  logic        command_follows;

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

  // The input and output counts lag by one cycle: the amount taken in the
  // last cycle is kept apart and subtracted in the next, so that no wide
  // subtraction follows the header decode.
  logic [6:0]  chunk;
  logic [3:0]  byte_offset;
  logic [6:0]  beat_end;
  logic [6:0]  live_end;
  logic [10:0] input_left;
  logic [4:0]  input_taken;
  logic [10:0] output_left;
  logic [5:0]  output_taken;
  logic [10:0] literal_length;
  logic [10:0] match_length;
  logic        match_extended;
  logic [10:0] literals_left;
  logic        literals_first;
  logic        literals_last;
  logic [10:0] match_output_left;

  // ====================================================================
  // Window
  // ====================================================================

  logic [31:0][7:0] window;
  logic [7:0]       header;
  logic [7:0]       next_byte;
  logic [3:0]       literal_nibble;
  logic [3:0]       match_nibble;
  logic             first_present;
  logic             second_present;
  logic [4:0]       consume_limit;

  assign window         = {window_high, window_low};

  // Chunks of the sub-block's input left in the window from the current
  // one. The input buffer never reads a chunk past the last input byte of
  // a sub-block up to the first chunk of the next command that reads
  // input, so the parser moves from one to the other as it loads that
  // command. Two chunks go in one cycle when both are in the window.
  logic [6:0] to_live_end;
  logic       live_drained;
  logic       load_ready;

  assign to_live_end  = live_end - chunk;
  assign live_drained = (to_live_end == 7'd0);
  // The chunks left leave in this cycle's drop
  assign load_ready   = live_drained
                     || ((to_live_end == 7'd1) && first_present)
                     || ((to_live_end == 7'd2) && second_present);

  assign header         = window[{1'b0, byte_offset}];
  assign next_byte      = window[{1'b0, byte_offset} + 5'd1];
  assign literal_nibble = header[7:4];
  assign match_nibble   = header[3:0];
  assign first_present  = (window_chunks != 2'd0);
  assign second_present = (window_chunks == 2'd2);

  // Bytes that may be taken this cycle with at most one chunk popped
  always_comb begin
    if (second_present) begin
      consume_limit = 5'd31 - {1'b0, byte_offset};
    end else if (first_present) begin
      consume_limit = 5'd16 - {1'b0, byte_offset};
    end else begin
      consume_limit = 5'd0;
    end
  end

  // ====================================================================
  // Remaining input and output
  // ====================================================================

  logic [10:0] input_exact;
  logic        input_far;
  logic [5:0]  input_near;
  logic [10:0] output_exact;
  logic        output_far;
  logic [5:0]  output_near;

  assign input_exact  = input_left - {6'd0, input_taken};
  assign output_exact = output_left - {5'd0, output_taken};

  // Far from either end, every comparison of the header step holds. Near
  // it, a 6-bit difference is enough.
  assign input_far   = (input_left[10:6] != 5'd0);
  assign input_near  = input_left[5:0] - {1'b0, input_taken};
  assign output_far  = (output_left[10:6] != 5'd0);
  assign output_near = output_left[5:0] - output_taken;

  // ====================================================================
  // Header step
  // ====================================================================

  logic [5:0] short_end;
  logic       short_window;
  logic       input_empty;
  logic       output_full;
  logic       literals_below_output;
  logic       short_input;
  logic       short_token;
  logic       first_extension;

  assign input_empty           = !input_far && (input_near == 6'd0);
  assign output_full           = !output_far && (output_near == 6'd0);
  assign literals_below_output = output_far || ({2'd0, literal_nibble} < output_near);
  assign short_input           = input_far || ({2'd0, literal_nibble} + 6'd3 <= input_near);
  assign short_end             = {2'd0, byte_offset} + {2'd0, literal_nibble} + 6'd3;
  assign short_window          = second_present ? !short_end[5] : (first_present && (short_end <= 6'd16));

  assign short_token = (literal_nibble != 4'd15)
                    && (match_nibble != 4'd15)
                    && literals_below_output
                    && short_input
                    && short_window
                    && ({1'b0, literal_nibble} <= literal_free)
                    && token_room;

  // A single extension byte below 255 is taken with its header, which
  // saves a cycle on runs of 15 to 269 bytes.
  assign first_extension = (second_present || (byte_offset != 4'd15))
                        && (input_far || (input_near >= 6'd2))
                        && (next_byte != 8'd255);

  // ====================================================================
  // Literal run
  // ====================================================================

  logic        run_last_now;
  logic        literals_error;
  logic [10:0] run_left;
  logic        run_last;
  logic [4:0]  run_tail;
  logic        run_fits;
  logic [4:0]  run_step;
  logic        run_ready;
  logic        run_move;
  logic        run_start;

  logic [10:0] literal_length_plus_one;
  logic        input_within_run;
  logic        input_one_over;

  // Neither count lags here, since the cycle before a run starts takes
  // only header bytes. The input is short of the run and its offset when
  // it holds at most the run, or one byte more.
  assign run_last_now            = (literal_length == output_left);
  assign literal_length_plus_one = literal_length + 11'd1;
  assign input_within_run        = (input_left <= literal_length);
  assign input_one_over          = (input_left == literal_length_plus_one);

  always_comb begin
    if (literal_length > output_left) begin
      literals_error = 1'b1;
    end else if (run_last_now) begin
      literals_error = (input_left != literal_length);
    end else begin
      literals_error = input_within_run || input_one_over;
    end
  end

  logic [4:0]  run_tail_more;
  logic        run_short;
  logic        fits_last;
  logic        fits_more;

  // Both outcomes of the last-token compare are prepared, so that the
  // compare only selects.
  assign run_left      = literals_first ? literal_length : literals_left;
  assign run_last      = literals_first ? run_last_now : literals_last;
  assign run_short     = (run_left <= 11'd16);
  assign run_tail_more = run_left[4:0] + 5'd2;
  assign fits_last     = run_short && (run_left[4:0] <= consume_limit);
  assign fits_more     = run_short && (run_tail_more <= consume_limit);
  assign run_fits      = run_last ? fits_last : fits_more;
  assign run_tail      = run_last ? run_left[4:0] : run_tail_more;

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

  // A run goes on in pieces of 16 bytes, and its tail goes in whenever
  // it fits.
  assign run_ready = ((run_left == 11'd0) || (literal_free >= 5'd16) || (run_short && (run_left[4:0] <= literal_free)))
                  && (token_room || (!literals_first && (run_left > 11'd16)));
  assign run_move  = (state == LITERALS) && !(literals_first && literals_error) && run_ready;
  assign run_start = run_move && literals_first;

  // ====================================================================
  // Offset bytes
  // ====================================================================

  logic [4:0] offset_index;

  assign offset_index     = (state == HEADER) ? short_end[4:0] - 5'd2 : {1'b0, byte_offset} + run_left[4:0];
  assign candidate_offset = {window[offset_index + 5'd1], window[offset_index]};

  // ====================================================================
  // Step
  // ====================================================================

  logic [4:0] consume;
  logic [4:0] offset_next;
  logic       drain;
  logic       drain_two;
  logic       finish;
  logic       header_taken;
  logic [7:0] extension;
  logic [4:0] plus_one;
  logic [4:0] plus_two;
  logic [4:0] run_end_last;
  logic [4:0] run_end_more;
  logic [4:0] run_end;
  logic [4:0] step_end;

  assign extension = header;

  // Position after each kind of step, from early operands only
  assign plus_one     = {1'b0, byte_offset} + 5'd1;
  assign plus_two     = {1'b0, byte_offset} + 5'd2;
  assign run_end_last = {1'b0, byte_offset} + run_left[4:0];
  assign run_end_more = {1'b0, byte_offset} + run_tail_more;
  assign run_end      = run_last ? run_end_last : run_end_more;
  assign step_end     = {1'b0, byte_offset} + run_step;

  always_comb begin
    state_next               = state;
    consume                  = 5'd0;
    offset_next              = {1'b0, byte_offset};
    drain                    = 1'b0;
    drain_two                = 1'b0;
    finish                   = 1'b0;
    command_load             = 1'b0;
    header_taken             = 1'b0;
    literal_push_short       = 1'b0;
    literal_push_run         = 1'b0;
    candidate_valid          = 1'b0;
    candidate_literal_length = 11'd0;
    candidate_match_length   = 11'd0;
    candidate_check          = 1'b0;
    candidate_output_left    = output_left;
    candidate_last           = 1'b0;
    candidate_error          = 1'b0;

    case (state)

      // Drop the rest of the last sub-block's input. A command that reads
      // input loads in the cycle whose drop takes its last chunk, or after
      // it; a command that reads none loads meanwhile.
      IDLE: begin
        if (!live_drained) begin
          drain       = first_present;
          drain_two   = second_present && (to_live_end[6:1] != 6'd0);
          offset_next = 5'd0;
        end
        if (pending_valid) begin
          if (pending_error || (pending_length == 11'd0)) begin
            if (token_room) begin
              command_load    = 1'b1;
              candidate_valid = 1'b1;
              candidate_error = 1'b1;
            end
          end else if (load_ready) begin
            if (pending_raw) begin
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
      end

      // A match that fills the sub-block ends it in a cycle of its own, and
      // a last token with no literals closes it. Input left after the
      // match is dropped and puts no line in error, because an error at
      // byte 1024 would wrap to line 0 and mark lines that have left. A
      // next command that reads input and is not raw loads in the cycle
      // that ends the sub-block, here or on its last literal run, when the
      // chunks left of the input all leave in that cycle.
      HEADER: begin
        if (output_full || input_empty) begin
          if (token_room) begin
            finish          = 1'b1;
            candidate_valid = 1'b1;
            candidate_last  = output_full;
            candidate_error = !output_full;
            command_load    = command_follows;
          end
        end else if (short_token) begin
          consume                  = {1'b0, literal_nibble} + 5'd3;
          offset_next              = short_end[4:0];
          literal_push_short       = 1'b1;
          candidate_valid          = 1'b1;
          candidate_literal_length = {7'd0, literal_nibble};
          candidate_match_length   = {7'd0, match_nibble} + 11'd4;
          candidate_check          = 1'b1;
          candidate_output_left    = output_exact - {7'd0, literal_nibble};
        end else if (first_present) begin
          consume      = 5'd1;
          offset_next  = plus_one;
          header_taken = 1'b1;
          if (literal_nibble == 4'd15) begin
            state_next = LITERAL_EXTENSION;
            if (first_extension) begin
              consume     = 5'd2;
              offset_next = plus_two;
              if (match_nibble == 4'd15) begin
                state_next = MATCH_EXTENSION;
              end else begin
                state_next = LITERALS;
              end
            end
          end else if (match_nibble == 4'd15) begin
            state_next = MATCH_EXTENSION;
            if (first_extension) begin
              consume     = 5'd2;
              offset_next = plus_two;
              state_next  = LITERALS;
            end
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
        end else if (first_present) begin
          consume     = 5'd1;
          offset_next = plus_one;
          if (extension != 8'd255) begin
            if (match_extended) begin
              state_next = MATCH_EXTENSION;
            end else begin
              state_next = LITERALS;
            end
          end
        end
      end

      // The last token reads its match extension too, and ignores it
      MATCH_EXTENSION: begin
        if (input_empty) begin
          if (token_room) begin
            finish          = 1'b1;
            candidate_valid = 1'b1;
            candidate_error = 1'b1;
          end
        end else if (first_present) begin
          consume     = 5'd1;
          offset_next = plus_one;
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
            consume            = run_tail;
            offset_next        = run_end;
            literal_push_run   = 1'b1;
            if (run_last) begin
              finish       = 1'b1;
              command_load = command_follows;
            end else begin
              state_next = HEADER;
            end
          end else begin
            consume            = run_step;
            offset_next        = step_end;
            literal_push_run   = 1'b1;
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

    // Every chunk of the sub-block's input from the current one holds
    // nothing more to take, so it starts to drop in the end's cycle. The
    // next command loads here only when they all leave in this cycle.
    if (finish) begin
      command_load = command_load && load_ready;
      if (command_load) begin
        state_next = HEADER;
      end else begin
        state_next = IDLE;
      end
      if (!live_drained) begin
        drain       = first_present;
        drain_two   = second_present && (to_live_end[6:1] != 6'd0);
        offset_next = 5'd0;
      end
    end

    // A failed match check of the previous token ends the sub-block. A
    // command loaded at the end of the sub-block still starts its own.
    if (abort) begin
      if (!(finish && command_load)) begin
        state_next = IDLE;
      end
      consume            = 5'd0;
      offset_next        = {1'b0, byte_offset};
      literal_push_short = 1'b0;
      literal_push_run   = 1'b0;
      candidate_valid    = 1'b0;
    end
  end

  // ====================================================================
  // Window and literal FIFO controls
  // ====================================================================

  logic [10:0] command_span;
  logic [5:0]  command_beats;
  logic        command_reads;

  assign command_follows = pending_valid && !pending_error && (pending_length != 11'd0) && !pending_raw;
  assign command_span    = {6'd0, pending_skip} + pending_length;
  assign command_beats = command_span[10:5] + 6'(command_span[4:0] != 5'd0);
  assign command_reads = !pending_error && (pending_length != 11'd0);

  logic [6:0] command_chunks;

  // Chunks up to the last input byte of the pending command
  assign command_chunks = command_span[10:4] + 7'(command_span[3:0] != 4'd0);

  assign bound_live  = live_end;
  assign bound_beat  = beat_end;
  assign bound_to    = beat_end + {6'd0, pending_skip[4]};
  assign bound_stop  = beat_end + command_chunks;
  assign bound_valid = pending_valid && command_reads;

  assign advance     = offset_next[4] || drain;
  assign advance_two = drain && drain_two;

  assign literal_push_start  = {1'b0, byte_offset} + {4'd0, (state == HEADER)};
  assign literal_short_count = literal_nibble;
  assign literal_run_count   = run_fits ? run_left[4:0] : run_step;

  // ====================================================================
  // Registers
  // ====================================================================

  // Header and extension steps take at most two bytes. Their count is
  // subtracted at once, so a run starts with an exact input count.
  logic        header_step;
  logic [10:0] input_less_one;
  logic [10:0] input_less_two;
  logic [10:0] input_after_header;

  assign header_step    = ((state == HEADER) && !short_token) || (state == LITERAL_EXTENSION) || (state == MATCH_EXTENSION);
  assign input_less_one = input_left - ({6'd0, input_taken} + 11'd1);
  assign input_less_two = input_left - ({6'd0, input_taken} + 11'd2);

  always_comb begin
    case (consume[1:0])
      2'd1:    input_after_header = input_less_one;
      2'd2:    input_after_header = input_less_two;
      default: input_after_header = input_exact;
    endcase
  end

  logic [6:0] chunk_next;

  assign chunk_next = chunk + (advance_two ? 7'd2 : 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      chunk       <= 7'd0;
      byte_offset <= 4'd0;
      beat_end    <= 7'd0;
      live_end    <= 7'd0;
    end else begin
      state <= state_next;
      if (command_load && command_reads) begin
        chunk       <= bound_to;
        byte_offset <= pending_skip[3:0];
        beat_end    <= beat_end + {command_beats, 1'b0};
        live_end    <= bound_stop;
      end else begin
        if (advance) begin
          chunk <= chunk_next;
        end
        byte_offset <= offset_next[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_load) begin
      input_left   <= pending_length;
      input_taken  <= 5'd0;
      output_left  <= 11'd1024;
      output_taken <= 6'd0;
    end else begin
      input_left   <= input_exact;
      input_taken  <= consume;
      if (header_step) begin
        input_left  <= input_after_header;
        input_taken <= 5'd0;
      end
      output_taken <= 6'd0;
      if (run_start) begin
        output_left <= output_left - literal_length - match_length;
      end else begin
        output_left <= output_exact;
      end
      if (literal_push_short) begin
        output_taken <= {2'd0, literal_nibble} + {2'd0, match_nibble} + 6'd4;
      end
    end
  end

  // Token under decode
  logic [10:0] header_literal_length;
  logic [10:0] header_match_length;
  logic        literal_extension_taken;
  logic        match_extension_taken;

  assign header_literal_length = (literal_nibble == 4'd15) && first_extension ? 11'd15 + {3'd0, next_byte} : {7'd0, literal_nibble};
  assign header_match_length   = (literal_nibble != 4'd15) && (match_nibble == 4'd15) && first_extension
                               ? 11'd19 + {3'd0, next_byte}
                               : {7'd0, match_nibble} + 11'd4;

  assign literal_extension_taken = (state == LITERAL_EXTENSION) && !input_empty && first_present;
  assign match_extension_taken   = (state == MATCH_EXTENSION) && !input_empty && first_present;

  always_ff @(posedge clk) begin
    if (header_taken) begin
      literal_length <= header_literal_length;
      match_length   <= header_match_length;
      match_extended <= (match_nibble == 4'd15);
    end else if (literal_extension_taken) begin
      literal_length <= saturate({1'b0, literal_length} + {4'd0, extension});
    end else if (match_extension_taken) begin
      match_length <= saturate({1'b0, match_length} + {4'd0, extension});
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
      literals_left  <= run_left - {6'd0, run_step};
      literals_first <= 1'b0;
      if (literals_first) begin
        literals_last     <= run_last_now;
        match_output_left <= output_left - literal_length;
      end
    end
  end

  function automatic logic [10:0] saturate(input logic [11:0] sum);
    saturate = sum[11] ? 11'h7ff : sum[10:0];
  endfunction

endmodule
