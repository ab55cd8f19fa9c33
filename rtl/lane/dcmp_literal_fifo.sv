// ======================================================================
// dcmp_literal_fifo.sv   32-byte literal FIFO of the lane input
// ======================================================================

module dcmp_literal_fifo (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] window,
  input  logic [4:0]   push_start,
  input  logic         push_short,
  input  logic         push_run,
  input  logic [3:0]   short_count,
  input  logic [4:0]   run_count,
  output logic [4:0]   free,

  input  logic [3:0]   pop_count,
  output logic [4:0]   level,
  output logic [63:0]  head_data
);

  logic [31:0][7:0] stored;
  logic [4:0]       rotation;
  logic [511:0]     window_twice;
  logic [31:0][7:0] rotated;
  logic [31:0][7:0] merged;
  logic [31:0][7:0] shifted;
  logic [4:0]       level_after_pop;

  // The level stays within 31 even when nothing is popped, since a push
  // never exceeds the free bytes.
  assign free = 5'd31 - level;

  // One rotation takes the pushed bytes from the parser window straight
  // to the free end of the FIFO.
  assign rotation     = push_start - level;
  assign window_twice = {window, window};
  assign rotated      = 256'(window_twice >> {rotation, 3'b000});

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      merged[index] = (5'(index) < level) ? stored[index] : rotated[index];
    end
  end

  // Drop the popped bytes from the front
  assign shifted = merged >> {pop_count, 3'b000};

  always_ff @(posedge clk) begin
    stored <= shifted;
  end

  // Level, with the pushed count selected last
  assign level_after_pop = level - 5'(pop_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= 5'd0;
    end else begin
      if (push_short) begin
        level <= level_after_pop + {1'b0, short_count};
      end else if (push_run) begin
        level <= level_after_pop + run_count;
      end else begin
        level <= level_after_pop;
      end
    end
  end

  assign head_data = stored[7:0];

endmodule
