// ======================================================================
// fakeram7_256x32.v   256x32 single-port model that drops idle read data
// ======================================================================

`timescale 1ns/1ps

module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] memory [0:255];
  reg [63:0] noise;

  initial noise = 64'h1656_67B1_9E37_79F9;

  // Read returns the old word, noise after every edge without ce_in
  always @(posedge clk) begin
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 7);
    noise = noise ^ (noise << 17);
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      rd_out <= noise[31:0];
    end
  end

endmodule
