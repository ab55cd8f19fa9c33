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
  // in flight, queued or in the window.
  localparam int CHUNKS_HELD = 4;

  logic [6:0]  fetched_chunks;
  logic [2:0]  chunks_held;
  logic [2:0]  held_after_fetch;
  logic        fetch;
  logic [63:0] read_even;
  logic [63:0] read_odd;

  assign fetch            = (fetched_chunks != written_chunks) && (chunks_held < 3'(CHUNKS_HELD));
  assign held_after_fetch = chunks_held + 3'(fetch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched_chunks <= 7'd0;
      chunks_held    <= 3'd0;
    end else begin
      fetched_chunks <= fetched_chunks + 7'(fetch);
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
  logic [1:0][127:0] queue_data;
  logic              queue_write;
  logic              queue_read;
  logic [1:0]        queue_level;
  logic              queue_take;
  logic              queue_take_two;
  logic              source_valid;
  logic [127:0]      source_data;
  logic              second_valid;
  logic [127:0]      second_data;
  logic [1:0]        level_after_landing;

  // The entry behind the first, for a window refilled with two chunks
  assign level_after_landing = queue_level + 2'(landing_valid);
  assign source_valid        = (queue_level != 2'd0) || landing_valid;
  assign source_data         = (queue_level != 2'd0) ? queue_data[queue_read] : landing_data;
  assign second_valid        = (queue_level == 2'd2) || ((queue_level == 2'd1) && landing_valid);
  assign second_data         = (queue_level == 2'd2) ? queue_data[!queue_read] : landing_data;

  always_ff @(posedge clk) begin
    if (landing_valid) begin
      queue_data[queue_write] <= landing_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      queue_level <= 2'd0;
    end else begin
      if (landing_valid) begin
        queue_write <= !queue_write;
      end
      // Two entries taken at once leave the read pointer where it was
      if (queue_take && !queue_take_two) begin
        queue_read <= !queue_read;
      end
      if (queue_take_two) begin
        queue_level <= level_after_landing - 2'd2;
      end else if (queue_take) begin
        queue_level <= level_after_landing - 2'd1;
      end else begin
        queue_level <= level_after_landing;
      end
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
  logic         odd_chunk;

  always_comb begin
    window_low_next    = window_low;
    window_high_next   = window_high;
    window_chunks_next = window_chunks;
    queue_take         = 1'b0;
    queue_take_two     = 1'b0;
    if (advance_two) begin
      window_low_next    = source_data;
      window_high_next   = second_data;
      window_chunks_next = {second_valid, source_valid && !second_valid};
      queue_take         = source_valid;
      queue_take_two     = second_valid;
    end else if (advance) begin
      if (window_chunks == 2'd2) begin
        window_low_next    = window_high;
        window_high_next   = source_data;
        window_chunks_next = source_valid ? 2'd2 : 2'd1;
      end else begin
        window_low_next    = source_data;
        window_chunks_next = source_valid ? 2'd1 : 2'd0;
      end
      queue_take = source_valid;
    end else if (window_chunks == 2'd0) begin
      window_low_next    = source_data;
      window_chunks_next = source_valid ? 2'd1 : 2'd0;
      queue_take         = source_valid;
    end else if (window_chunks == 2'd1) begin
      window_high_next   = source_data;
      window_chunks_next = source_valid ? 2'd2 : 2'd1;
      queue_take         = source_valid;
    end
  end

  always_ff @(posedge clk) begin
    window_low  <= window_low_next;
    window_high <= window_high_next;
  end

  // One credit when the second chunk of a beat leaves. Two chunks that
  // leave together always hold one second chunk.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_chunks <= 2'd0;
      odd_chunk     <= 1'b0;
      in_credit     <= 1'b0;
    end else begin
      window_chunks <= window_chunks_next;
      odd_chunk     <= odd_chunk ^ (advance && !advance_two);
      in_credit     <= advance_two || (advance && odd_chunk);
    end
  end

endmodule
