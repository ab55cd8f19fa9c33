// ======================================================================
// dcmp_lane_drain.sv   line drain of finished history slots
// ======================================================================

module dcmp_lane_drain (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         slot_done,
  input  logic         slot_done_error,
  output logic [1:0]   slot_full,

  input  logic         first_valid,
  input  logic [4:0]   first_line,
  output logic         first_pop,

  output logic         read_enable,
  output logic [5:0]   read_address,
  output logic         read_slot,
  input  logic [63:0]  bank_word [2][2],

  input  logic [1:0]   drain_phase,
  input  logic [15:0]  drain_free,
  output logic         drain_valid,
  output logic [3:0]   drain_line,
  output logic [1:0]   drain_pair,
  output logic [127:0] drain_data,
  output logic         drain_last,
  output logic         drain_error
);

  // ------------------------------------------------------------------
  // Slot state
  // ------------------------------------------------------------------

  logic       done_slot;
  logic [1:0] slot_error;
  logic       slot_drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= 2'b00;
      done_slot <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_done && (done_slot == 1'(slot))) begin
          slot_full[slot] <= 1'b1;
        end else if (slot_drained && (read_slot == 1'(slot))) begin
          slot_full[slot] <= 1'b0;
        end
      end
      if (slot_done) begin
        done_slot <= !done_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_error <= 2'b00;
    end else if (slot_done) begin
      slot_error[done_slot] <= slot_done_error;
    end
  end

  // ------------------------------------------------------------------
  // Line order
  // ------------------------------------------------------------------

  logic [3:0] sequence_index;
  logic [1:0] beat;
  logic [3:0] line;
  logic       ready;
  logic       step;
  logic       line_done;
  logic [3:0] next_index;
  logic [3:0] requested;
  logic       requested_valid;

  assign requested       = first_line[3:0];
  assign requested_valid = first_valid && first_line[4];
  assign ready           = slot_full[read_slot];
  assign step            = ready && ((beat != 2'd0) || drain_free[line]);
  assign line_done       = step && (beat == 2'd3);
  assign slot_drained    = line_done && (sequence_index == 4'd15);
  assign next_index      = sequence_index + 4'd1;
  assign first_pop       = slot_drained;

  // The requested line leaves first, then the others in ascending order
  function automatic logic [3:0] order_line(input logic [3:0] index, input logic valid, input logic [3:0] first);
    logic [3:0] result;
    if (!valid) begin
      result = index;
    end else if (index == 4'd0) begin
      result = first;
    end else if (index - 4'd1 < first) begin
      result = index - 4'd1;
    end else begin
      result = index;
    end
    return result;
  endfunction

  assign line = order_line(sequence_index, requested_valid, requested);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_index <= 4'd0;
      beat           <= 2'd0;
      read_slot      <= 1'b0;
    end else if (step) begin
      beat <= beat + 2'd1;
      if (line_done) begin
        sequence_index <= next_index;
        if (slot_drained) begin
          read_slot <= !read_slot;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Reads
  // ------------------------------------------------------------------

  // The transfer leaves three cycles after the read, and its pair must equal
  // the phase seen in the cycle before it. The phase counts up by one each
  // cycle, so the pair read now is the present phase plus 2.
  logic [1:0] pair;

  assign pair         = drain_phase + 2'd2;
  assign read_enable  = step;
  assign read_address = {line, pair};

  // ------------------------------------------------------------------
  // Transfer pipeline
  // ------------------------------------------------------------------

  // Stage 1 is the macro access, stage 2 the registered read data
  logic [1:0] stage_valid;
  logic [3:0] stage_line  [2];
  logic [1:0] stage_pair  [2];
  logic [1:0] stage_last;
  logic [1:0] stage_error;
  logic       stage_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 2'b00;
      stage_line[0] <= 4'd0;
      stage_line[1] <= 4'd0;
      stage_pair[0] <= 2'd0;
      stage_pair[1] <= 2'd0;
      stage_last  <= 2'b00;
      stage_error <= 2'b00;
      stage_slot  <= 1'b0;
      drain_valid <= 1'b0;
      drain_line  <= 4'd0;
      drain_pair  <= 2'd0;
      drain_last  <= 1'b0;
      drain_error <= 1'b0;
    end else begin
      stage_valid    <= {stage_valid[0], step};
      stage_line[0]  <= line;
      stage_line[1]  <= stage_line[0];
      stage_pair[0]  <= pair;
      stage_pair[1]  <= stage_pair[0];
      stage_last     <= {stage_last[0], beat == 2'd3};
      stage_error    <= {stage_error[0], slot_error[read_slot]};
      stage_slot     <= read_slot;
      drain_valid    <= stage_valid[1];
      drain_line     <= stage_line[1];
      drain_pair     <= stage_pair[1];
      drain_last     <= stage_last[1];
      drain_error    <= stage_error[1];
    end
  end

  logic data_slot;

  always_ff @(posedge clk) begin
    data_slot  <= stage_slot;
    drain_data <= {bank_word[data_slot][1], bank_word[data_slot][0]};
  end

endmodule
