// ======================================================================
// dcmp_lane_status.sv   decode time, copy window and error status
// ======================================================================

module dcmp_lane_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic        write_bytes,
  input  logic        write_end,
  input  logic        write_error,
  input  logic        window_valid,
  input  logic [3:0]  window_cycles,

  output logic [3:0]  stat_copy_window,
  output logic        stat_error,
  output logic [10:0] stat_decode_cycles,
  output logic        stat_done
);

  // ------------------------------------------------------------------
  // Decode time
  // ------------------------------------------------------------------

  logic        counting;
  logic [10:0] elapsed;
  logic [10:0] span;
  logic [10:0] current;
  logic        written;

  assign written = write_valid && write_bytes;

  always_comb begin
    current = 11'd1;
    if (counting) begin
      current = (elapsed == 11'h7FF) ? elapsed : elapsed + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      elapsed  <= 11'd0;
      span     <= 11'd0;
    end else if (write_valid && write_end) begin
      counting <= 1'b0;
      elapsed  <= 11'd0;
      span     <= 11'd0;
    end else begin
      if (written) begin
        counting <= 1'b1;
        span     <= current;
      end
      if (written || counting) begin
        elapsed <= current;
      end
    end
  end

  // ------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_copy_window   <= 4'd0;
      stat_error         <= 1'b0;
      stat_decode_cycles <= 11'd0;
      stat_done          <= 1'b0;
    end else begin
      stat_error <= write_valid && write_end && write_error;
      stat_done  <= write_valid && write_end && !write_error;
      if (write_valid && write_end && !write_error) begin
        stat_decode_cycles <= written ? current : span;
      end
      if (write_valid && window_valid) begin
        stat_copy_window <= window_cycles;
      end
    end
  end

endmodule
