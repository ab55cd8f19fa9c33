// ======================================================================
// dcmp_lane_plan.sv   token segments and output window planning
// ======================================================================

module dcmp_lane_plan (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        token_valid,
  output logic        token_ready,
  input  logic [10:0] token_literal_length,
  input  logic [10:0] token_match_length,
  input  logic [9:0]  token_match_offset,
  input  logic        token_last,
  input  logic        token_error,

  input  logic [4:0]  literal_count,
  input  logic [63:0] literal_data,
  output logic [3:0]  literal_pop,

  input  logic        plan_enable,
  input  logic        sub_block_drained,

  output logic        window_valid,
  output logic        window_slot,
  output logic        window_end,
  output logic        window_error,
  output logic [9:0]  window_position,
  output logic [3:0]  window_count,
  output logic [1:0]  window_a_kind,
  output logic [3:0]  window_a_count,
  output logic        window_a_first,
  output logic [9:0]  window_a_offset,
  output logic [9:0]  window_a_source,
  output logic        window_b_valid,
  output logic [1:0]  window_b_kind,
  output logic [3:0]  window_b_count,
  output logic        window_b_first,
  output logic [9:0]  window_b_offset,
  output logic [9:0]  window_b_source,
  output logic [63:0] window_literal
);

  localparam int DEPTH = 6;

  localparam logic [1:0] KIND_LITERAL = 2'd0;
  localparam logic [1:0] KIND_NEAR    = 2'd1;
  localparam logic [1:0] KIND_FAR     = 2'd2;

  // ------------------------------------------------------------------
  // Segment queue
  // ------------------------------------------------------------------

  logic [1:0]  entry_kind   [DEPTH];
  logic [10:0] entry_length [DEPTH];
  logic [9:0]  entry_offset [DEPTH];
  logic        entry_end    [DEPTH];
  logic        entry_error  [DEPTH];
  logic        entry_first  [DEPTH];
  logic [2:0]  entry_count;

  // Token split
  logic        token_take;
  logic [1:0]  new_count;
  logic [1:0]  new_kind   [2];
  logic [10:0] new_length [2];
  logic [9:0]  new_offset [2];
  logic        new_end    [2];
  logic        new_error  [2];
  logic        has_literal;
  logic        has_match;
  logic [1:0]  match_kind;

  // Sub-blocks from their last token to the end of their drain
  logic [1:0] open_count;
  logic       token_closes;

  assign token_closes = token_take && (token_last || token_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= 2'd0;
    end else begin
      open_count <= open_count + 2'(token_closes) - 2'(sub_block_drained);
    end
  end

  // Three open sub-blocks fill both slots and the window pipeline. The
  // limit bounds the commands that wait for their drain.
  assign token_ready = (entry_count <= 3'(DEPTH - 2)) && (open_count != 2'd3);
  assign token_take  = token_valid && token_ready;
  assign has_literal = token_literal_length != 11'd0;
  assign has_match   = token_match_length != 11'd0;
  assign match_kind  = (token_match_offset <= 10'd64) ? KIND_NEAR : KIND_FAR;

  always_comb begin
    new_kind[0]   = KIND_LITERAL;
    new_length[0] = token_literal_length;
    new_offset[0] = token_match_offset;
    new_end[0]    = token_last;
    new_error[0]  = 1'b0;
    new_kind[1]   = match_kind;
    new_length[1] = token_match_length;
    new_offset[1] = token_match_offset;
    new_end[1]    = token_last;
    new_error[1]  = 1'b0;
    new_count     = {1'b0, has_literal} + {1'b0, has_match};

    if (token_error) begin
      new_length[0] = 11'd0;
      new_end[0]    = 1'b1;
      new_error[0]  = 1'b1;
      new_count     = 2'd1;
    end else if (!has_literal) begin
      new_kind[0]   = match_kind;
      new_length[0] = token_match_length;
      if (!has_match) begin
        new_kind[0] = KIND_LITERAL;
        new_count   = 2'd1;
      end
    end else if (has_match) begin
      new_end[0] = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Window plan
  // ------------------------------------------------------------------

  logic        plan_fire;
  logic [10:0] length_a;
  logic [10:0] length_b;
  logic        a_valid;
  logic        b_present;
  logic        a_large;
  logic [3:0]  take_a;
  logic        take_b;
  logic [3:0]  room_b;
  logic        b_fits;
  logic [3:0]  take_b_count;
  logic [10:0] rest_b;
  logic        literal_ok;
  logic        plan_end;
  logic        plan_error;
  logic [3:0]  plan_count;
  logic [1:0]  pop_count;
  logic [9:0]  position;
  logic        slot;

  assign length_a  = entry_length[0];
  assign length_b  = entry_length[1];
  assign a_valid   = entry_count != 3'd0;
  assign b_present = entry_count >= 3'd2;
  assign a_large   = (length_a[10:4] != 7'd0) || (length_a[3] && (length_a[2:0] != 3'd0));
  assign take_a    = a_large ? 4'd8 : length_a[3:0];
  assign room_b    = 4'd8 - length_a[3:0];

  assign take_b = !a_large
               && !entry_end[0]
               && b_present
               && (length_a[3:0] != 4'd8);

  // B ends in this window when both fit in 8 bytes
  assign b_fits       = (length_b[10:4] == 7'd0) && ({1'b0, length_b[3:0]} + {1'b0, length_a[3:0]} <= 5'd8);
  assign take_b_count = take_b ? (b_fits ? length_b[3:0] : room_b) : 4'd0;
  assign rest_b       = length_b + {7'd0, length_a[3:0]} - 11'd8;

  // Literals must be waiting for every literal byte of the window
  always_comb begin
    literal_ok = 1'b1;
    if (entry_kind[0] == KIND_LITERAL) begin
      literal_ok = {1'b0, take_a} <= literal_count;
    end else if (take_b && (entry_kind[1] == KIND_LITERAL)) begin
      literal_ok = (length_b[10:5] == 6'd0 && length_b[4:0] <= literal_count)
                || ({1'b0, room_b} <= literal_count);
    end
  end

  assign plan_fire  = a_valid && plan_enable && literal_ok;
  assign plan_count = take_a + take_b_count;
  assign plan_end   = (!a_large && entry_end[0]) || (take_b && b_fits && entry_end[1]);
  assign plan_error = (!a_large && entry_error[0]) || (take_b && b_fits && entry_error[1]);

  always_comb begin
    literal_pop = 4'd0;
    if (plan_fire) begin
      if (entry_kind[0] == KIND_LITERAL) begin
        literal_pop = take_a;
      end else if (take_b && (entry_kind[1] == KIND_LITERAL)) begin
        literal_pop = take_b_count;
      end
    end
  end

  always_comb begin
    pop_count = 2'd0;
    if (plan_fire && !a_large) begin
      pop_count = (take_b && b_fits) ? 2'd2 : 2'd1;
    end
  end

  // ------------------------------------------------------------------
  // Queue update
  // ------------------------------------------------------------------

  logic [2:0] kept_count;
  logic [1:0] push_count;

  assign kept_count = entry_count - {1'b0, pop_count};
  assign push_count = token_take ? new_count : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= 3'd0;
    end else begin
      entry_count <= kept_count + {1'b0, push_count};
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (32'(index) + 32'(pop_count) < DEPTH) begin
        entry_kind[index]   <= entry_kind[index + int'(pop_count)];
        entry_length[index] <= entry_length[index + int'(pop_count)];
        entry_offset[index] <= entry_offset[index + int'(pop_count)];
        entry_end[index]    <= entry_end[index + int'(pop_count)];
        entry_error[index]  <= entry_error[index + int'(pop_count)];
        entry_first[index]  <= entry_first[index + int'(pop_count)];
      end
      for (int slot_index = 0; slot_index < 2; slot_index++) begin
        if ((slot_index < int'(push_count)) && (index == int'(kept_count) + slot_index)) begin
          entry_kind[index]   <= new_kind[slot_index];
          entry_length[index] <= new_length[slot_index];
          entry_offset[index] <= new_offset[slot_index];
          entry_end[index]    <= new_end[slot_index];
          entry_error[index]  <= new_error[slot_index];
          entry_first[index]  <= 1'b1;
        end
      end
    end

    // Partly used head
    if (plan_fire && a_large) begin
      entry_length[0] <= length_a - 11'd8;
      entry_first[0]  <= 1'b0;
    end else if (plan_fire && take_b && !b_fits) begin
      entry_length[0] <= rest_b;
      entry_first[0]  <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Output position and slot
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 10'd0;
      slot     <= 1'b0;
    end else if (plan_fire) begin
      if (plan_end) begin
        position <= 10'd0;
        slot     <= !slot;
      end else begin
        position <= position + {6'd0, plan_count};
      end
    end
  end

  // ------------------------------------------------------------------
  // Window register
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= plan_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_fire) begin
      window_slot     <= slot;
      window_end      <= plan_end;
      window_error    <= plan_error;
      window_position <= position;
      window_count    <= plan_count;
      window_a_kind   <= entry_kind[0];
      window_a_count  <= take_a;
      window_a_first  <= entry_first[0];
      window_a_offset <= entry_offset[0];
      window_a_source <= position - entry_offset[0];
      window_b_valid  <= take_b;
      window_b_kind   <= entry_kind[1];
      window_b_count  <= take_b_count;
      window_b_first  <= entry_first[1];
      window_b_offset <= entry_offset[1];
      window_b_source <= position + {6'd0, take_a} - entry_offset[1];
      window_literal  <= literal_data;
    end
  end

endmodule
