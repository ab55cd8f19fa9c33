// ======================================================================
// bad_slvt_share.v   top whose own logic is mostly SLVT
// ======================================================================

module dcmp (
  input  wire clk,
  input  wire data_in,
  output wire data_out
);

  wire stage0, stage1, stage2, tie_high;

  // Three of five logic cells SLVT, the tie cell counted as logic
  BUFx2_ASAP7_75t_SL   u_buffer0 (.A(data_in), .Y(stage0));
  BUFx2_ASAP7_75t_SL   u_buffer1 (.A(stage0),  .Y(stage1));
  INVx1_ASAP7_75t_SL   u_invert  (.A(stage1),  .Y(stage2));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(stage2), .QN(data_out));
  TIEHIx1_ASAP7_75t_R  u_tie     (.H(tie_high));

  // Physical only, left out
  TAPCELL_ASAP7_75t_L  u_tap ();
  FILLERxp5_ASAP7_75t_R u_filler ();

  dcmp_lane u_lane0 (.clk(clk));
  dcmp_lane u_lane1 (.clk(clk));
  dcmp_lane u_lane2 (.clk(clk));
  dcmp_lane u_lane3 (.clk(clk));

  fakeram_256x64 u_header_ram (.clk(clk));

endmodule
