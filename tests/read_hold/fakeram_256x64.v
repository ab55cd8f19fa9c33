// ======================================================================
// fakeram_256x64.v   256x64 single-port model that drops idle read data
// ======================================================================

`timescale 1ns/1ps

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] memory [0:255];
  reg [63:0] noise;

  initial noise = 64'hC2B2_AE3D_27D4_EB4F;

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
      rd_out <= noise;
    end
  end

endmodule
