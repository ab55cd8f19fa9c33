// ======================================================================
// fakeregfile_64x64.v   64x64 two-port model that drops idle read data
// ======================================================================

`timescale 1ns/1ps

module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input      [5:0]  raddr_in,
  input             ren_in,
  input             rclk,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input      [5:0]  waddr_in,
  input             wen_in,
  input             wclk
);

  reg [63:0] memory [0:63];
  reg [63:0] noise;

  initial noise = 64'h9E37_79B9_7F4A_7C15;

  // Read port, new noise after every edge without a read
  always @(posedge rclk) begin
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 7);
    noise = noise ^ (noise << 17);
    if (ren_in)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= noise;
  end

  // Write port, bit mask
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
