// ======================================================================
// bad_reset_sync.sv   reset synchronizer that never asserts its reset
// ======================================================================

// Compiled in place of rtl/common/dcmp_reset_sync.sv. Its flops have no
// reset, so the port gates start unknown and no flop behind the fan-out
// stages is ever cleared. scripts/four_state_sim must fail.

module dcmp_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic first_stage_n;
  logic second_stage_n;

  always_ff @(posedge clk) begin
    first_stage_n  <= 1'b1;
    second_stage_n <= first_stage_n;
  end

  assign reset_out_n = scan_mode ? reset_in_n : second_stage_n;

endmodule
