// ======================================================================
// dcmp_literal_fifo.sv   48-byte literal FIFO of the lane input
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

  logic [47:0][7:0] stored;
  logic [5:0]       fill;
  logic [4:0]       rotation;
  logic [511:0]     window_twice;
  logic [31:0][7:0] rotated;
  logic [47:0][7:0] merged;
  logic [47:0][7:0] shifted;
  logic [5:0]       fill_after_pop;

  // The parser and the plan see both counts saturated at 31, so their
  // 5-bit compares stay as they were. A push never exceeds the free bytes,
  // so the fill stays within 47.
  assign free  = (fill > 6'd16) ? 5'(6'd47 - fill) : 5'd31;
  assign level = (fill >= 6'd31) ? 5'd31 : fill[4:0];

  // One rotation takes the pushed bytes from the parser window straight
  // to the free end of the FIFO.
  assign rotation     = push_start - fill[4:0];
  assign window_twice = {window, window};
  assign rotated      = 256'(window_twice >> {rotation, 3'b000});

  // Bytes 32 to 47 take the same rotation as bytes 0 to 15
  always_comb begin
    for (int index = 0; index < 48; index++) begin
      merged[index] = (6'(index) < fill) ? stored[index] : rotated[index % 32];
    end
  end

  // Drop the popped bytes from the front
  assign shifted = merged >> {pop_count, 3'b000};

  always_ff @(posedge clk) begin
    stored <= shifted;
  end

  // Level, with the pushed count selected last
  assign fill_after_pop = fill - 6'(pop_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 6'd0;
    end else begin
      if (push_short) begin
        fill <= fill_after_pop + {2'd0, short_count};
      end else if (push_run) begin
        fill <= fill_after_pop + {1'b0, run_count};
      end else begin
        fill <= fill_after_pop;
      end
    end
  end

  assign head_data = stored[7:0];

endmodule
