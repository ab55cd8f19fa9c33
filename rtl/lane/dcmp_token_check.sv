// ======================================================================
// dcmp_token_check.sv   match checks between parser and token FIFO
// ======================================================================

module dcmp_token_check (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        candidate_valid,
  input  logic [10:0] candidate_literal_length,
  input  logic [10:0] candidate_match_length,
  input  logic [15:0] candidate_offset,
  input  logic        candidate_check,
  input  logic [10:0] candidate_output_left,
  input  logic        candidate_last,
  input  logic        candidate_error,

  input  logic [2:0]  fifo_level,
  output logic        token_room,
  output logic        abort,

  output logic        push,
  output logic [10:0] push_literal_length,
  output logic [10:0] push_match_length,
  output logic [9:0]  push_match_offset,
  output logic        push_last,
  output logic        push_error
);

  logic        held_valid;
  logic        held_split;
  logic [10:0] held_literal_length;
  logic [10:0] held_match_length;
  logic [15:0] held_offset;
  logic        held_check;
  logic [10:0] held_output_left;
  logic        held_last;
  logic        held_error;

  // ====================================================================
  // Match checks
  // ====================================================================

  logic [10:0] output_done;
  logic        offset_zero;
  logic        offset_high;
  logic        offset_far;
  logic        match_long;
  logic        bad;
  logic        split;

  assign output_done = 11'd1024 - held_output_left;
  assign offset_zero = (held_offset == 16'd0);
  assign offset_high = (held_offset[15:10] != 6'd0);
  assign offset_far  = ({1'b0, held_offset[9:0]} > output_done);
  assign match_long  = (held_match_length > held_output_left);
  assign bad         = held_check && (offset_zero || offset_high || offset_far || match_long);

  // A merged token whose match fails still delivers its literals, which
  // are already in the literal FIFO. It leaves as a literal token and
  // the error token follows in the next cycle.
  assign split = bad && !held_split && (held_literal_length != 11'd0);
  assign abort = held_valid && bad && !held_split;

  // ====================================================================
  // Token FIFO push
  // ====================================================================

  // A candidate with nothing to check skips the register when it is empty
  logic bypass;

  assign bypass = candidate_valid && !candidate_check && !held_valid;

  always_comb begin
    push                = held_valid || bypass;
    push_literal_length = held_literal_length;
    push_match_length   = held_match_length;
    push_match_offset   = held_offset[9:0];
    push_last           = held_last;
    push_error          = held_error;
    if (bad) begin
      push_match_length = 11'd0;
      push_match_offset = 10'd0;
      if (split) begin
        push_error = 1'b0;
      end else begin
        push_literal_length = 11'd0;
        push_error          = 1'b1;
      end
    end
    if (!held_valid) begin
      push_literal_length = candidate_literal_length;
      push_match_length   = candidate_match_length;
      push_match_offset   = candidate_offset[9:0];
      push_last           = candidate_last;
      push_error          = candidate_error;
    end
  end

  // Room for the next candidate and for the error token of a split
  assign token_room = (fifo_level + 3'(held_valid) <= 3'd2) && !held_split;

  // ====================================================================
  // Candidate register
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_split <= 1'b0;
    end else if (held_valid && split) begin
      held_split <= 1'b1;
    end else begin
      held_valid <= candidate_valid && !bypass;
      held_split <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid && !(held_valid && split)) begin
      held_literal_length <= candidate_literal_length;
      held_match_length   <= candidate_match_length;
      held_offset         <= candidate_offset;
      held_check          <= candidate_check;
      held_output_left    <= candidate_output_left;
      held_last           <= candidate_last;
      held_error          <= candidate_error;
    end
  end

endmodule
