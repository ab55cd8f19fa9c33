// ======================================================================
// dcmp_event_counter.sv   32-bit event counter with clear
// ======================================================================

module dcmp_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        event_valid,
  output logic [31:0] count
);

  // ------------------------------------------------------------------
  // Byte carries
  // ------------------------------------------------------------------

  // lower_ones[g] is set while every bit below byte g + 1 is one. It is
  // kept in flops, so a carry crosses at most one byte of logic.
  logic [2:0]  lower_ones;
  logic [3:0]  byte_carry;
  logic [31:0] carry;
  logic [7:0]  below;

  assign byte_carry = {lower_ones, 1'b1};

  always_comb begin
    for (int position = 0; position < 32; position++) begin
      below           = 8'((16'd1 << (position % 8)) - 16'd1);
      carry[position] = event_valid & byte_carry[position / 8] & ((count[8 * (position / 8) +: 8] | ~below) == 8'hff);
    end
  end

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------

  // After an increment every bit below byte g + 1 is one exactly when
  // those bits read all ones but the lowest before it. A clear and an
  // event in one cycle leave a count of one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= 32'd0;
      lower_ones <= 3'd0;
    end else if (clear) begin
      count      <= {31'd0, event_valid};
      lower_ones <= 3'd0;
    end else if (event_valid) begin
      count         <= count ^ carry;
      lower_ones[0] <= (count[7:0] == 8'hfe);
      lower_ones[1] <= (count[15:0] == 16'hfffe);
      lower_ones[2] <= (count[23:0] == 24'hff_fffe);
    end
  end

endmodule
