// ======================================================================
// dcmp_input_buffer.sv   lane input buffer and chunk read queue
// ======================================================================

module dcmp_input_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  output logic         in_credit,

  input  logic         advance,
  input  logic         advance_two,
  input  logic [6:0]   bound_live,
  input  logic [6:0]   bound_beat,
  input  logic [6:0]   bound_to,
  input  logic [6:0]   bound_stop,
  input  logic         bound_valid,
  output logic [127:0] window_low,
  output logic [127:0] window_high,
  output logic [1:0]   window_chunks
);

  // ====================================================================
  // Beat landing
  // ====================================================================

  logic         beat_accept;
  logic [127:0] beat_high;
  logic         write_high;

  assign beat_accept = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (beat_accept) begin
      beat_high <= in_data[255:128];
    end
  end

  // The first half of a beat is written from the port in the cycle it is
  // accepted and the second half from its register in the next, so the
  // port is ready every other cycle at most. The top reserves space by
  // credit, so no fill check is needed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready   <= 1'b0;
      write_high <= 1'b0;
    end else begin
      in_ready   <= !beat_accept;
      write_high <= beat_accept;
    end
  end

  // ====================================================================
  // Bank write, one 16-byte chunk a cycle
  // ====================================================================

  logic [6:0]  written_chunks;
  logic        write_enable;
  logic [63:0] write_even;
  logic [63:0] write_odd;

  assign write_enable = beat_accept || write_high;
  assign write_even   = write_high ? beat_high[63:0] : in_data[63:0];
  assign write_odd    = write_high ? beat_high[127:64] : in_data[127:64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_chunks <= 7'd0;
    end else if (write_enable) begin
      written_chunks <= written_chunks + 7'd1;
    end
  end

  // ====================================================================
  // Chunk fetch
  // ====================================================================

  // Every chunk read is counted until the parser moves past it, whether
  // in flight, queued or in the window. Three chunks queued behind the
  // window keep it full when a sub-block begins with long literal runs
  // while the last two chunks of the sub-block before still leave.
  localparam int CHUNKS_HELD = 5;

  logic [6:0]  fetched_chunks;
  logic [2:0]  chunks_held;
  logic [2:0]  held_after_fetch;
  logic        fetch;
  logic [63:0] read_even;
  logic [63:0] read_odd;

  // Chunks that hold no input of any sub-block are never read: the
  // second half of a sub-block's last beat when its input ends in the
  // first (from bound_live to bound_beat), and the first chunk of a beat
  // whose sub-block starts at byte 16 or later. At the beat end the fetch
  // waits for the next command that reads input, then moves to its first
  // chunk (bound_to). A move that waits for that chunk's write is kept
  // here, since the parser may load the command and move its bounds on
  // meanwhile. The fetch also waits at the end of that command's input
  // (bound_stop) until the parser loads it. That end is compared only once
  // the fetch has passed the beat end, because two sub-blocks can span more
  // than the 128 chunk indices and the compare would then meet the fetch
  // inside the current one.
  logic [6:0]  unread_chunks;
  logic        at_tail;
  logic        at_beat;
  logic        head_skips;
  logic        skip_held;
  logic [6:0]  skip_to;
  logic [6:0]  jump_to;
  logic        next_entered;
  logic        fetch_stall;
  logic        jump;
  logic        jump_credit;

  assign unread_chunks = written_chunks - fetched_chunks;
  assign at_tail       = (fetched_chunks == bound_live) && (bound_live != bound_beat);
  assign at_beat       = (fetched_chunks == bound_beat);
  assign head_skips    = at_beat && bound_valid && (bound_to != bound_beat);
  assign jump_to       = skip_held ? skip_to : (at_tail ? bound_beat : bound_to);
  // Each move passes one chunk, written before it is passed
  assign jump          = (skip_held || at_tail || head_skips) && (unread_chunks != 7'd0);
  assign fetch_stall   = skip_held || at_tail || (at_beat && !(bound_valid && (bound_to == bound_beat)))
                      || (bound_valid && next_entered && (fetched_chunks == bound_stop));
  // A skipped chunk at an odd index is the second half of a beat
  assign jump_credit   = jump && fetched_chunks[0];

  assign fetch            = (unread_chunks != 7'd0) && (chunks_held < 3'(CHUNKS_HELD)) && !fetch_stall;
  assign held_after_fetch = chunks_held + 3'(fetch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_entered <= 1'b0;
    end else begin
      next_entered <= bound_valid && (next_entered || at_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_held <= 1'b0;
    end else if (jump) begin
      skip_held <= 1'b0;
    end else if (head_skips) begin
      skip_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_skips && !skip_held) begin
      skip_to <= bound_to;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched_chunks <= 7'd0;
      chunks_held    <= 3'd0;
    end else begin
      if (jump) begin
        fetched_chunks <= jump_to;
      end else begin
        fetched_chunks <= fetched_chunks + 7'(fetch);
      end
      if (advance_two) begin
        chunks_held <= held_after_fetch - 3'd2;
      end else if (advance) begin
        chunks_held <= held_after_fetch - 3'd1;
      end else begin
        chunks_held <= held_after_fetch;
      end
    end
  end

  dcmp_regfile_64x64 u_bank_even (
    .clk               (clk),
    .read_enable       (fetch),
    .read_address      (fetched_chunks[5:0]),
    .read_data         (read_even),
    .write_enable      (write_enable),
    .write_address     (written_chunks[5:0]),
    .write_data        (write_even),
    .write_byte_enable (8'hff)
  );

  dcmp_regfile_64x64 u_bank_odd (
    .clk               (clk),
    .read_enable       (fetch),
    .read_address      (fetched_chunks[5:0]),
    .read_data         (read_odd),
    .write_enable      (write_enable),
    .write_address     (written_chunks[5:0]),
    .write_data        (write_odd),
    .write_byte_enable (8'hff)
  );

  // Read data lands in a flop with no enable, because the macro output
  // arrives late in the cycle.
  logic         read_returned;
  logic         landing_valid;
  logic [127:0] landing_data;
  logic         read_index_odd;
  logic         landing_odd;

  // Each chunk keeps whether its index is odd, for the credit
  always_ff @(posedge clk) begin
    read_index_odd <= fetched_chunks[0];
    landing_odd    <= read_index_odd;
  end

  always_ff @(posedge clk) begin
    landing_data <= {read_odd, read_even};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_returned <= 1'b0;
      landing_valid <= 1'b0;
    end else begin
      read_returned <= fetch;
      landing_valid <= read_returned;
    end
  end

  // ====================================================================
  // Chunk queue
  // ====================================================================

  // Every landed chunk is written here. When the queue is empty the
  // window takes the landing register directly and the entry is skipped.
  localparam int QUEUE = CHUNKS_HELD - 2;

  logic [QUEUE-1:0][127:0] queue_data;
  logic [QUEUE-1:0]        queue_odd;
  logic [1:0]              queue_write;
  logic [1:0]              queue_read;
  logic [1:0]              queue_next;
  logic [2:0]              queue_level;
  logic [1:0]              queue_taken;
  logic                    source_valid;
  logic [127:0]            source_data;
  logic                    source_odd;
  logic                    second_valid;
  logic [127:0]            second_data;
  logic                    second_odd;
  logic [2:0]              level_after_landing;

  function automatic logic [1:0] wrap(input logic [2:0] index);
    return (index >= 3'(QUEUE)) ? 2'(index - 3'(QUEUE)) : index[1:0];
  endfunction

  // The entry behind the first, for a window refilled with two chunks
  assign queue_next          = wrap({1'b0, queue_read} + 3'd1);
  assign level_after_landing = queue_level + 3'(landing_valid);
  assign source_valid        = (queue_level != 3'd0) || landing_valid;
  assign source_data         = (queue_level != 3'd0) ? queue_data[queue_read] : landing_data;
  assign source_odd          = (queue_level != 3'd0) ? queue_odd[queue_read] : landing_odd;
  assign second_valid        = (queue_level >= 3'd2) || ((queue_level == 3'd1) && landing_valid);
  assign second_data         = (queue_level >= 3'd2) ? queue_data[queue_next] : landing_data;
  assign second_odd          = (queue_level >= 3'd2) ? queue_odd[queue_next] : landing_odd;

  always_ff @(posedge clk) begin
    if (landing_valid) begin
      queue_data[queue_write] <= landing_data;
      queue_odd[queue_write]  <= landing_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_level <= 3'd0;
    end else begin
      if (landing_valid) begin
        queue_write <= wrap({1'b0, queue_write} + 3'd1);
      end
      queue_read  <= wrap({1'b0, queue_read} + {1'b0, queue_taken});
      queue_level <= level_after_landing - {1'b0, queue_taken};
    end
  end

  // ====================================================================
  // Parser window
  // ====================================================================

  // The parser pops the first chunk in the cycle it moves past it. Both
  // outcomes are prepared, so that the late advance only selects. Chunks
  // that the parser drops between sub-blocks may leave two at a time from
  // a full window, which then takes the next two entries that are there.
  logic [127:0] window_low_next;
  logic [127:0] window_high_next;
  logic [1:0]   window_chunks_next;
  logic         window_low_odd;
  logic         window_high_odd;
  logic         window_low_odd_next;
  logic         window_high_odd_next;

  always_comb begin
    window_low_next    = window_low;
    window_high_next   = window_high;
    window_chunks_next = window_chunks;
    window_low_odd_next  = window_low_odd;
    window_high_odd_next = window_high_odd;
    queue_taken        = 2'd0;
    if (advance_two) begin
      window_low_next    = source_data;
      window_high_next   = second_data;
      window_low_odd_next  = source_odd;
      window_high_odd_next = second_odd;
      window_chunks_next = {second_valid, source_valid && !second_valid};
      queue_taken        = 2'(source_valid) + 2'(second_valid);
    end else if (advance) begin
      if (window_chunks == 2'd2) begin
        window_low_next    = window_high;
        window_high_next   = source_data;
        window_low_odd_next  = window_high_odd;
        window_high_odd_next = source_odd;
        window_chunks_next = source_valid ? 2'd2 : 2'd1;
      end else begin
        window_low_next    = source_data;
        window_low_odd_next = source_odd;
        window_chunks_next = source_valid ? 2'd1 : 2'd0;
      end
      queue_taken = 2'(source_valid);
    end else if (window_chunks == 2'd0) begin
      window_low_next    = source_data;
      window_low_odd_next = source_odd;
      window_chunks_next = source_valid ? 2'd1 : 2'd0;
      queue_taken        = 2'(source_valid);
    end else if (window_chunks == 2'd1) begin
      window_high_next   = source_data;
      window_high_odd_next = source_odd;
      window_chunks_next = source_valid ? 2'd2 : 2'd1;
      queue_taken        = 2'(source_valid);
    end
  end

  always_ff @(posedge clk) begin
    window_low      <= window_low_next;
    window_high     <= window_high_next;
    window_low_odd  <= window_low_odd_next;
    window_high_odd <= window_high_odd_next;
  end

  // One credit when the second chunk of a beat leaves the window or is
  // skipped. A credit that meets another in one cycle waits a cycle.
  logic [1:0] credits_due;
  logic [1:0] credits_owed;

  assign credits_due = credits_owed
                     + 2'(advance && window_low_odd)
                     + 2'(advance_two && window_high_odd)
                     + 2'(jump_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_chunks <= 2'd0;
      credits_owed  <= 2'd0;
      in_credit     <= 1'b0;
    end else begin
      window_chunks <= window_chunks_next;
      in_credit     <= (credits_due != 2'd0);
      credits_owed  <= credits_due - 2'((credits_due != 2'd0));
    end
  end

endmodule
