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

  logic [63:0][7:0] stored;
  logic [5:0]       fill;
  logic [5:0]       read_pointer;
  logic [5:0]       write_pointer;
  logic [4:0]       push_count;
  logic [4:0]       rotation;
  logic [511:0]     window_twice;
  logic [31:0][7:0] rotated;

  // The parser and the plan see both counts saturated at 31, so their
  // 5-bit compares stay as they were. A push never exceeds the free bytes,
  // so the fill stays within 47.
  assign free  = (fill > 6'd16) ? 5'(6'd47 - fill) : 5'd31;
  assign level = (fill >= 6'd31) ? 5'd31 : fill[4:0];

  always_comb begin
    push_count = 5'd0;
    if (push_short) begin
      push_count = {1'b0, short_count};
    end else if (push_run) begin
      push_count = run_count;
    end
  end

  // Circular storage
  // The pop moves only the read pointer, so the late pop count drives a
  // 6-bit adder and not a shift of the whole storage.
  assign rotation     = push_start - write_pointer[4:0];
  assign window_twice = {window, window};
  assign rotated      = 256'(window_twice >> {rotation, 3'b000});

  // Each byte's write compares its distance from the write pointer with
  // both counts, and the late push selects only after the compares.
  logic [63:0] below_short;
  logic [63:0] below_run;
  logic [63:0] write_byte;

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      below_short[index] = 6'(6'(index) - write_pointer) < {2'd0, short_count};
      below_run[index]   = 6'(6'(index) - write_pointer) < {1'b0, run_count};
      write_byte[index]  = push_short ? below_short[index] : (push_run && below_run[index]);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 64; index++) begin
      if (write_byte[index]) begin
        stored[index] <= rotated[index % 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill          <= 6'd0;
      read_pointer  <= 6'd0;
      write_pointer <= 6'd0;
    end else begin
      fill          <= fill - 6'(pop_count) + {1'b0, push_count};
      read_pointer  <= read_pointer + 6'(pop_count);
      write_pointer <= write_pointer + {1'b0, push_count};
    end
  end

  // Head bytes
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      head_data[8 * index +: 8] = stored[6'(read_pointer + 6'(index))];
    end
  end

endmodule
