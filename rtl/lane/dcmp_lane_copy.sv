// ======================================================================
// dcmp_lane_copy.sv   copy engine from tokens to history writes
// ======================================================================

module dcmp_lane_copy (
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

  input  logic [1:0]  slot_full,
  input  logic        sub_block_drained,

  output logic [1:0]  read_enable,
  output logic [5:0]  read_address [2],
  output logic        read_slot,
  input  logic [63:0] bank_word [2][2],

  output logic [1:0]  write_enable,
  output logic [5:0]  write_address [2],
  output logic [7:0]  write_mask [2],
  output logic [63:0] write_data,
  output logic        write_slot,
  output logic        write_valid,
  output logic        write_end,
  output logic        write_error,
  output logic        write_window_valid,
  output logic [3:0]  write_window_cycles
);

  localparam logic [1:0] KIND_FAR = 2'd2;
  localparam int QUEUE_DEPTH = 4;

  // ------------------------------------------------------------------
  // Window plan
  // ------------------------------------------------------------------

  logic        plan_enable;
  logic        window_valid;
  logic        window_slot;
  logic        window_end;
  logic        window_error;
  logic [9:0]  window_position;
  logic [3:0]  window_count;
  logic [1:0]  window_a_kind;
  logic [3:0]  window_a_count;
  logic        window_a_first;
  logic [9:0]  window_a_offset;
  logic [9:0]  window_a_source;
  logic        window_b_valid;
  logic [1:0]  window_b_kind;
  logic [3:0]  window_b_count;
  logic        window_b_first;
  logic [9:0]  window_b_offset;
  logic [9:0]  window_b_source;
  logic [63:0] window_literal;

  dcmp_lane_plan u_plan (
    .clk                  (clk),
    .rst_n                (rst_n),
    .token_valid          (token_valid),
    .token_ready          (token_ready),
    .token_literal_length (token_literal_length),
    .token_match_length   (token_match_length),
    .token_match_offset   (token_match_offset),
    .token_last           (token_last),
    .token_error          (token_error),
    .literal_count        (literal_count),
    .literal_data         (literal_data),
    .literal_pop          (literal_pop),
    .plan_enable          (plan_enable),
    .sub_block_drained    (sub_block_drained),
    .window_valid         (window_valid),
    .window_slot          (window_slot),
    .window_end           (window_end),
    .window_error         (window_error),
    .window_position      (window_position),
    .window_count         (window_count),
    .window_a_kind        (window_a_kind),
    .window_a_count       (window_a_count),
    .window_a_first       (window_a_first),
    .window_a_offset      (window_a_offset),
    .window_a_source      (window_a_source),
    .window_b_valid       (window_b_valid),
    .window_b_kind        (window_b_kind),
    .window_b_count       (window_b_count),
    .window_b_first       (window_b_first),
    .window_b_offset      (window_b_offset),
    .window_b_source      (window_b_source),
    .window_literal       (window_literal)
  );

  // ------------------------------------------------------------------
  // Window preparation
  // ------------------------------------------------------------------

  logic [1:0] prepared_a_need;
  logic [5:0] prepared_a_address [2];
  logic [1:0] prepared_a_near [2];
  logic [1:0] prepared_b_need;
  logic [5:0] prepared_b_address [2];
  logic [1:0] prepared_b_near [2];
  logic [6:0] prepared_select [8];

  dcmp_lane_prepare u_prepare (
    .a_kind    (window_a_kind),
    .a_count   (window_a_count),
    .a_source  (window_a_source),
    .b_valid   (window_b_valid),
    .b_kind    (window_b_kind),
    .b_count   (window_b_count),
    .b_source  (window_b_source),
    .a_need    (prepared_a_need),
    .a_address (prepared_a_address),
    .a_near    (prepared_a_near),
    .b_need    (prepared_b_need),
    .b_address (prepared_b_address),
    .b_near    (prepared_b_near)
  );

  dcmp_lane_select u_select (
    .a_kind      (window_a_kind),
    .a_count     (window_a_count),
    .a_offset    (window_a_offset[3:0]),
    .a_short     (window_a_offset[9:4] == 6'd0),
    .a_source    (window_a_source[3:0]),
    .b_kind      (window_b_valid ? window_b_kind : 2'd0),
    .b_offset    (window_b_offset[3:0]),
    .b_short     (window_b_offset[9:4] == 6'd0),
    .b_source    (window_b_source[3:0]),
    .byte_select (prepared_select)
  );

  // ------------------------------------------------------------------
  // Window queue
  // ------------------------------------------------------------------

  typedef struct packed {
    logic        slot;
    logic        end_flag;
    logic        error;
    logic [9:0]  position;
    logic [3:0]  count;
    logic [1:0]  far_part;
    logic [1:0]  a_need;
    logic [5:0]  a_address_even;
    logic [5:0]  a_address_odd;
    logic [1:0]  a_near_even;
    logic [1:0]  a_near_odd;
    logic [1:0]  b_need;
    logic [5:0]  b_address_even;
    logic [5:0]  b_address_odd;
    logic [1:0]  b_near_even;
    logic [1:0]  b_near_odd;
    logic [55:0] select;
    logic [63:0] literal;
    logic [1:0]  first_far;
  } window_t;

  window_t    prepared;
  window_t    queue [QUEUE_DEPTH];
  window_t    current;
  window_t    next;
  logic [2:0] queue_count;
  logic       queue_started [QUEUE_DEPTH];
  logic [2:0] queue_age [QUEUE_DEPTH];
  logic       issue;
  logic [1:0] read_current;
  logic [1:0] read_next;

  always_comb begin
    prepared.slot           = window_slot;
    prepared.end_flag       = window_end;
    prepared.error          = window_error;
    prepared.position       = window_position;
    prepared.count          = window_count;
    prepared.far_part[0]    = window_a_kind == KIND_FAR;
    prepared.far_part[1]    = window_b_valid && (window_b_kind == KIND_FAR);
    prepared.a_need         = prepared_a_need;
    prepared.a_address_even = prepared_a_address[0];
    prepared.a_address_odd  = prepared_a_address[1];
    prepared.a_near_even    = prepared_a_near[0];
    prepared.a_near_odd     = prepared_a_near[1];
    prepared.b_need         = prepared_b_need;
    prepared.b_address_even = prepared_b_address[0];
    prepared.b_address_odd  = prepared_b_address[1];
    prepared.b_near_even    = prepared_b_near[0];
    prepared.b_near_odd     = prepared_b_near[1];
    prepared.select         = {prepared_select[7], prepared_select[6], prepared_select[5], prepared_select[4],
                               prepared_select[3], prepared_select[2], prepared_select[1], prepared_select[0]};
    prepared.literal   = window_literal;
    prepared.first_far = {prepared.far_part[1] && window_b_first, prepared.far_part[0] && window_a_first};
  end

  // The plan fires only while the queue and the window register together
  // hold at most three windows, so a pushed window always finds room.
  assign plan_enable = ({2'b00, window_valid} + queue_count) <= 3'd3;

  // The queue is addressed by pointers, so that an issue moves no entry
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] next_pointer;

  assign next_pointer = read_pointer + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count   <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
    end else begin
      queue_count <= queue_count - {2'b00, issue} + {2'b00, window_valid};
      if (window_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (issue) begin
        read_pointer <= next_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid) begin
      queue[write_pointer] <= prepared;
    end
  end

  // Cycles from the first read of a new far match to the issue of its
  // window
  logic read_for [QUEUE_DEPTH];

  always_comb begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      read_for[index] = 1'b0;
    end
    read_for[read_pointer] = (read_current & current.first_far) != 2'b00;
    read_for[next_pointer] = (read_next & next.first_far) != 2'b00;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (!rst_n || (window_valid && (write_pointer == 2'(index)))) begin
        queue_started[index] <= 1'b0;
        queue_age[index]     <= 3'd0;
      end else begin
        if (read_for[index]) begin
          queue_started[index] <= 1'b1;
        end
        if (queue_started[index] && (queue_age[index] != 3'd7)) begin
          queue_age[index] <= queue_age[index] + 3'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Issue
  // ------------------------------------------------------------------

  logic       current_enable;
  logic [1:0] a_use_kept;
  logic [1:0] b_use_kept;
  logic [5:0] current_a_address [2];
  logic [5:0] current_b_address [2];
  logic [5:0] next_a_address [2];
  logic [5:0] next_b_address [2];

  assign current = queue[read_pointer];
  assign next    = queue[next_pointer];

  // A slot stays taken from the issue of its last window until the drain
  // has read it out. The drain sees it full only after the last write.
  logic [1:0] slot_closing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_closing <= 2'b00;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (issue && current.end_flag && (current.slot == 1'(slot))) begin
          slot_closing[slot] <= 1'b1;
        end else if (write_valid && write_end && (write_slot == 1'(slot))) begin
          slot_closing[slot] <= 1'b0;
        end
      end
    end
  end

  // A window waits for its successor so that the free bank can fetch for
  // it, except the last window of a sub-block.
  assign current_enable = (queue_count != 3'd0)
                       && !slot_full[current.slot]
                       && !slot_closing[current.slot]
                       && ((queue_count >= 3'd2) || current.end_flag);

  assign current_a_address[0] = current.a_address_even;
  assign current_a_address[1] = current.a_address_odd;
  assign current_b_address[0] = current.b_address_even;
  assign current_b_address[1] = current.b_address_odd;
  assign next_a_address[0]    = next.a_address_even;
  assign next_a_address[1]    = next.a_address_odd;
  assign next_b_address[0]    = next.b_address_even;
  assign next_b_address[1]    = next.b_address_odd;

  logic [63:0] fresh_word [2];
  logic [63:0] kept_word [2];
  logic        merge_slot;
  logic        next_follows;

  // The next window is sure of its successor in the next cycle when a third
  // window is queued or arrives now. Its first far words may then be
  // fetched early.
  assign next_follows = ((queue_count + {2'b00, window_valid}) >= 3'd3) || next.end_flag;

  dcmp_lane_aligner u_aligner (
    .clk               (clk),
    .rst_n             (rst_n),
    .current_enable    (current_enable),
    .current_end       (current.end_flag),
    .current_slot      (current.slot),
    .current_a_need    (current.a_need),
    .current_a_address (current_a_address),
    .current_b_need    (current.b_need),
    .current_b_address (current_b_address),
    .next_valid        (queue_count >= 3'd2),
    .next_follows      (next_follows),
    .next_first        (next.first_far),
    .next_a_need       (next.a_need),
    .next_a_address    (next_a_address),
    .next_b_need       (next.b_need),
    .next_b_address    (next_b_address),
    .issue             (issue),
    .a_use_kept        (a_use_kept),
    .b_use_kept        (b_use_kept),
    .read_current      (read_current),
    .read_next         (read_next),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_slot         (read_slot),
    .merge_slot        (merge_slot),
    .bank_word         (bank_word),
    .fresh_word        (fresh_word),
    .kept_word         (kept_word)
  );

  // ------------------------------------------------------------------
  // Access stage
  // ------------------------------------------------------------------

  logic        access_valid;
  logic        access_slot;
  logic        access_end;
  logic        access_error;
  logic [9:0]  access_position;
  logic [3:0]  access_count;
  logic [1:0]  access_far;
  logic [1:0]  access_kept [2];
  logic [1:0]  access_near [2][2];
  logic [55:0] access_select;
  logic [63:0] access_literal;
  logic        access_window_valid;
  logic [3:0]  access_window_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid         <= 1'b0;
    end else begin
      access_valid         <= issue;
    end
  end

  // Loaded in every cycle, so that the issue decision drives no enables
  always_ff @(posedge clk) begin
    access_slot          <= current.slot;
    access_end           <= current.end_flag;
    access_error         <= current.error;
    access_position      <= current.position;
    access_count         <= current.count;
    access_far           <= current.far_part;
    access_kept[0]       <= a_use_kept;
    access_kept[1]       <= b_use_kept;
    access_near[0][0]    <= current.a_near_even;
    access_near[0][1]    <= current.a_near_odd;
    access_near[1][0]    <= current.b_near_even;
    access_near[1][1]    <= current.b_near_odd;
    access_select        <= current.select;
    access_literal       <= current.literal;
    access_window_valid  <= current.first_far != 2'b00;
    access_window_cycles <= 4'd4 + (queue_started[read_pointer] ? {1'b0, queue_age[read_pointer]} + 4'd1 : 4'd0);
  end

  // Same-window references and rotation into byte slots
  logic [5:0] stream_select [8];
  logic [5:0] slot_select [8];
  logic [7:0] mask_low;
  logic [7:0] mask_high;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      logic [6:0] entry;
      logic [6:0] target;
      entry  = access_select[7 * index +: 7];
      target = access_select[7 * int'(entry[2:0]) +: 7];
      stream_select[index] = entry[6] ? target[5:0] : entry[5:0];
    end
    for (int slot = 0; slot < 8; slot++) begin
      logic [2:0] stream;
      stream = 3'(slot) - access_position[2:0];
      slot_select[slot] = stream_select[stream];
      mask_low[slot]    = access_valid && ({1'b0, stream} < access_count) && (3'(slot) >= access_position[2:0]);
      mask_high[slot]   = access_valid && ({1'b0, stream} < access_count) && (3'(slot) < access_position[2:0]);
    end
  end

  // ------------------------------------------------------------------
  // Merge stage
  // ------------------------------------------------------------------

  logic        merge_valid;
  logic        merge_end;
  logic        merge_error;
  logic        merge_bytes;
  logic [6:0]  merge_word;
  logic [7:0]  merge_mask_low;
  logic [7:0]  merge_mask_high;
  logic [1:0]  merge_far;
  logic [1:0]  merge_kept [2];
  logic [1:0]  merge_near [2][2];
  logic [5:0]  merge_select [8];
  logic [63:0] merge_literal;
  logic        merge_window_valid;
  logic [3:0]  merge_window_cycles;
  logic [63:0] merged;
  logic [63:0] near_word [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid     <= 1'b0;
      merge_mask_low  <= 8'd0;
      merge_mask_high <= 8'd0;
    end else begin
      merge_valid     <= access_valid;
      merge_mask_low  <= mask_low;
      merge_mask_high <= mask_high;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      merge_slot          <= access_slot;
      merge_end           <= access_end;
      merge_error         <= access_error;
      merge_bytes         <= access_count != 4'd0;
      merge_word          <= access_position[9:3];
      merge_far           <= access_far;
      merge_literal       <= access_literal;
      merge_window_valid  <= access_window_valid;
      merge_window_cycles <= access_window_cycles;
      for (int part = 0; part < 2; part++) begin
        merge_kept[part]    <= access_kept[part];
        merge_near[part][0] <= access_near[part][0];
        merge_near[part][1] <= access_near[part][1];
      end
      for (int index = 0; index < 8; index++) begin
        merge_select[index] <= slot_select[index];
      end
    end
  end

  dcmp_lane_merge u_merge (
    .fresh_word  (fresh_word),
    .kept_word   (kept_word),
    .near_word   (near_word),
    .part_far    (merge_far),
    .part_kept   (merge_kept),
    .part_near   (merge_near),
    .byte_select (merge_select),
    .literal     (merge_literal),
    .merged      (merged)
  );

  dcmp_lane_near u_near (
    .clk             (clk),
    .write_word      (merge_word[2:0]),
    .write_mask_low  (merge_mask_low),
    .write_mask_high (merge_mask_high),
    .write_data      (merged),
    .near_word       (near_word)
  );

  // ------------------------------------------------------------------
  // Write stage
  // ------------------------------------------------------------------

  logic [5:0] pair_low;
  logic [5:0] pair_high;

  // The low word and the one after it fall in different banks
  assign pair_low  = merge_word[6:1];
  assign pair_high = merge_word[6:1] + {5'd0, merge_word[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_mask[0] <= 8'd0;
      write_mask[1] <= 8'd0;
    end else begin
      write_valid   <= merge_valid;
      write_mask[0] <= merge_word[0] ? merge_mask_high : merge_mask_low;
      write_mask[1] <= merge_word[0] ? merge_mask_low : merge_mask_high;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      write_slot          <= merge_slot;
      write_end           <= merge_end;
      write_error         <= merge_error;
      write_address[0]    <= merge_word[0] ? pair_high : pair_low;
      write_address[1]    <= pair_low;
      write_data          <= merged;
      write_window_valid  <= merge_window_valid && merge_bytes;
      write_window_cycles <= merge_window_cycles;
    end
  end

  assign write_enable[0] = write_mask[0] != 8'd0;
  assign write_enable[1] = write_mask[1] != 8'd0;

endmodule
