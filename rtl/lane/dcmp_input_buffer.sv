// ======================================================================
// dcmp_input_buffer.sv   lane input buffer and chunk read queue
// ======================================================================

module dcmp_input_buffer #(
  parameter int QUEUE_DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  output logic         in_credit,

  input  logic [6:0]   read_chunk,
  output logic [127:0] window_low,
  output logic [127:0] window_high,
  output logic [1:0]   window_chunks
);

  // ====================================================================
  // Beat landing
  // ====================================================================

  logic         beat_accept;
  logic [255:0] beat_data;
  logic         write_low;
  logic         write_high;

  assign beat_accept = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (beat_accept) begin
      beat_data <= in_data;
    end
  end

  // A beat takes two write cycles, so the port is ready every other cycle
  // at most. The top reserves space by credit, so no fill check is needed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready   <= 1'b0;
      write_low  <= 1'b0;
      write_high <= 1'b0;
    end else begin
      in_ready   <= !beat_accept;
      write_low  <= beat_accept;
      write_high <= write_low;
    end
  end

  // ====================================================================
  // Bank write, one 16-byte chunk a cycle
  // ====================================================================

  logic [6:0]  written_chunks;
  logic        write_enable;
  logic [63:0] write_even;
  logic [63:0] write_odd;

  assign write_enable = write_low || write_high;
  assign write_even   = write_high ? beat_data[191:128] : beat_data[63:0];
  assign write_odd    = write_high ? beat_data[255:192] : beat_data[127:64];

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

  logic [6:0]   fetched_chunks;
  logic [6:0]   head_chunk;
  logic [6:0]   chunks_held;
  logic         fetch;
  logic [63:0]  read_even;
  logic [63:0]  read_odd;

  assign chunks_held = fetched_chunks - head_chunk;
  assign fetch       = (fetched_chunks != written_chunks) && (chunks_held < 7'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched_chunks <= 7'd0;
    end else if (fetch) begin
      fetched_chunks <= fetched_chunks + 7'd1;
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

  logic [QUEUE_DEPTH-1:0][127:0] queue_data;
  logic [3:0]                    queue_level;
  logic [6:0]                    distance;
  logic                          queue_pop;
  logic [3:0]                    insert_slot;

  // The parser names its chunk. Chunks behind it are popped one a cycle,
  // which also drops the tail of a sub-block and the rest of one in error.
  assign distance    = read_chunk - head_chunk;
  assign queue_pop   = (queue_level != 4'd0) && (distance != 7'd0);
  assign insert_slot = queue_pop ? queue_level - 4'd1 : queue_level;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (landing_valid && (4'(slot) == insert_slot)) begin
        queue_data[slot] <= landing_data;
      end else if (queue_pop && (slot < QUEUE_DEPTH - 1)) begin
        queue_data[slot] <= queue_data[slot + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_level <= 4'd0;
      head_chunk  <= 7'd0;
      in_credit   <= 1'b0;
    end else begin
      queue_level <= queue_level + 4'(landing_valid) - 4'(queue_pop);
      head_chunk  <= head_chunk + 7'(queue_pop);
      in_credit   <= queue_pop && head_chunk[0];
    end
  end

  // ====================================================================
  // Parser window
  // ====================================================================

  // The pop lags the parser by a cycle, so the window starts at the
  // second entry while the chunk just left is still queued.
  logic at_head;
  logic one_behind;

  assign at_head    = (distance == 7'd0);
  assign one_behind = (distance == 7'd1);
  assign window_low  = one_behind ? queue_data[1] : queue_data[0];
  assign window_high = one_behind ? queue_data[2] : queue_data[1];

  always_comb begin
    window_chunks = 2'd0;
    if (at_head) begin
      if (queue_level >= 4'd2) begin
        window_chunks = 2'd2;
      end else if (queue_level == 4'd1) begin
        window_chunks = 2'd1;
      end
    end else if (one_behind) begin
      if (queue_level >= 4'd3) begin
        window_chunks = 2'd2;
      end else if (queue_level == 4'd2) begin
        window_chunks = 2'd1;
      end
    end
  end

endmodule
