// ======================================================================
// dcmp_regfile_64x64.sv   two-port 64x64 register file wrapper
// ======================================================================

module dcmp_regfile_64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_byte_enable
);

  logic [63:0] write_mask;

  // Byte enables to bit mask
  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      write_mask[8*byte_index +: 8] = {8{write_byte_enable[byte_index]}};
    end
  end

  // Both ports share the core clock. A read of the word written in the same
  // cycle returns the old word.
  fakeregfile_64x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (clk),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wclk      (clk)
  );

endmodule
