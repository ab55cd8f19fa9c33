// ======================================================================
// bad_withdrawn_shape.v   netlist using the withdrawn 128x64 shape
// ======================================================================

module bad_withdrawn_shape (
  input  wire        clk,
  input  wire [6:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  fakeregfile_128x64 u_history_bank (
    .rdata_out (read_data),
    .raddr_in  (address),
    .ren_in    (1'b1),
    .rclk      (clk),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .waddr_in  (address),
    .wen_in    (1'b1),
    .wclk      (clk)
  );

endmodule
