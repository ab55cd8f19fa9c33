// ======================================================================
// dcmp_reset_sync.sv   reset synchronizer, asynchronous assertion
// ======================================================================

module dcmp_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic first_stage_n;
  logic second_stage_n;

  // These two flops need an asynchronous clear, which no ASAP7 scan flop
  // has, so they stay off the scan chains. A reset can have several
  // synchronizers placed at different edges, and keep stops synthesis
  // from merging them into one.
  (* keep *)
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage_n  <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n  <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  // Test mode takes the reset straight from the pin
  assign reset_out_n = scan_mode ? reset_in_n : second_stage_n;

endmodule
