// ======================================================================
// dcmp_lane_aligner.sv   history read schedule and kept words
// ======================================================================

module dcmp_lane_aligner (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        current_enable,
  input  logic        current_end,
  input  logic        current_slot,
  input  logic [1:0]  current_a_need,
  input  logic [5:0]  current_a_address [2],
  input  logic [1:0]  current_b_need,
  input  logic [5:0]  current_b_address [2],
  input  logic        next_valid,
  input  logic        next_follows,
  input  logic [1:0]  next_first,
  input  logic [1:0]  next_a_need,
  input  logic [5:0]  next_a_address [2],
  input  logic [1:0]  next_b_need,
  input  logic [5:0]  next_b_address [2],

  output logic        issue,
  output logic [1:0]  a_use_kept,
  output logic [1:0]  b_use_kept,
  output logic [1:0]  read_current,
  output logic [1:0]  read_next,

  output logic [1:0]  read_enable,
  output logic [5:0]  read_address [2],
  output logic        read_slot,

  input  logic        merge_slot,
  input  logic [63:0] bank_word [2][2],
  output logic [63:0] fresh_word [2],
  output logic [63:0] kept_word [2]
);

  // ------------------------------------------------------------------
  // Tags of the fresh and kept word of each bank
  // ------------------------------------------------------------------

  logic [5:0] fresh_tag        [2];
  logic       fresh_tag_valid  [2];
  logic [5:0] kept_tag         [2];
  logic       kept_tag_valid   [2];

  logic       bank_ok          [2];
  logic       bank_read_own    [2];
  logic [5:0] bank_own_address [2];
  logic       bank_free        [2];
  logic       bank_prefetch    [2];
  logic [5:0] bank_next_address[2];
  logic [1:0] issue_kept_a;
  logic [1:0] issue_kept_b;
  logic [1:0] fetch;

  logic       bank_replace_fresh [2];
  logic       bank_next_ok       [2];
  logic       bank_next_first    [2];
  logic [1:0] current_part_read  [2];
  logic [1:0] next_part_read     [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic a_fresh;
    logic a_kept;
    logic a_miss;
    logic b_same;
    logic b_fresh;
    logic b_kept;
    logic b_miss;
    logic need_fresh;
    logic need_kept;
    logic next_a_fresh;
    logic next_a_kept;
    logic next_b_fresh;
    logic next_b_kept;
    logic next_a_miss;
    logic next_b_miss;
    logic next_kept_only;

    // Current window
    assign a_fresh    = current_a_need[bank] && fresh_tag_valid[bank] && (current_a_address[bank] == fresh_tag[bank]);
    assign a_kept     = current_a_need[bank] && kept_tag_valid[bank] && (current_a_address[bank] == kept_tag[bank]);
    assign a_miss     = current_a_need[bank] && !a_fresh && !a_kept;
    assign b_same     = current_a_need[bank] && (current_a_address[bank] == current_b_address[bank]);
    assign b_fresh    = current_b_need[bank] && fresh_tag_valid[bank] && (current_b_address[bank] == fresh_tag[bank]);
    assign b_kept     = current_b_need[bank] && kept_tag_valid[bank] && (current_b_address[bank] == kept_tag[bank]);
    assign b_miss     = current_b_need[bank] && !b_same && !b_fresh && !b_kept;
    assign need_fresh = a_fresh || b_fresh;
    assign need_kept  = a_kept || b_kept;

    // Next window
    assign next_a_fresh   = next_a_need[bank] && fresh_tag_valid[bank] && (next_a_address[bank] == fresh_tag[bank]);
    assign next_a_kept    = next_a_need[bank] && kept_tag_valid[bank] && (next_a_address[bank] == kept_tag[bank]);
    assign next_a_miss    = next_a_need[bank] && !next_a_fresh && !next_a_kept;
    assign next_b_fresh   = next_b_need[bank] && fresh_tag_valid[bank] && (next_b_address[bank] == fresh_tag[bank]);
    assign next_b_kept    = next_b_need[bank] && kept_tag_valid[bank] && (next_b_address[bank] == kept_tag[bank]);
    assign next_b_miss    = next_b_need[bank] && !next_b_fresh && !next_b_kept;
    assign next_kept_only = next_valid && (next_a_kept || next_b_kept) && !(next_a_fresh || next_b_fresh);

    // A new word lands in the fresh register. The word it displaces is
    // either moved to the kept register or dropped, whichever keeps the
    // words that this window and then the next one still need.
    assign bank_replace_fresh[bank] = need_kept || (!need_fresh && next_kept_only);

    always_comb begin
      bank_read_own[bank]    = 1'b0;
      bank_own_address[bank] = current_a_address[bank];
      bank_ok[bank]          = 1'b1;
      bank_free[bank]        = 1'b0;
      current_part_read[bank] = 2'b00;
      if (a_miss) begin
        bank_read_own[bank]     = 1'b1;
        bank_ok[bank]           = !b_miss;
        current_part_read[bank] = 2'b01;
      end else if (b_miss) begin
        bank_read_own[bank]     = 1'b1;
        bank_own_address[bank]  = current_b_address[bank];
        current_part_read[bank] = 2'b10;
      end else begin
        bank_free[bank] = !(need_fresh && need_kept);
      end
    end

    assign bank_prefetch[bank]     = bank_free[bank] && (next_a_miss || next_b_miss);
    assign bank_next_address[bank] = next_a_miss ? next_a_address[bank] : next_b_address[bank];
    assign next_part_read[bank]    = next_a_miss ? 2'b01 : 2'b10;
    assign bank_next_first[bank]   = (next_part_read[bank] & next_first) != 2'b00;

    // Words of the next window still missing after this cycle's read
    logic       after_read;
    logic [5:0] after_address;
    logic [5:0] survivor_tag;
    logic       survivor_valid;
    logic       next_a_after;
    logic       next_b_after;

    assign after_read     = bank_read_own[bank] || bank_prefetch[bank];
    assign after_address  = bank_read_own[bank] ? bank_own_address[bank] : bank_next_address[bank];
    assign survivor_tag   = bank_replace_fresh[bank] ? kept_tag[bank] : fresh_tag[bank];
    assign survivor_valid = bank_replace_fresh[bank] ? kept_tag_valid[bank] : fresh_tag_valid[bank];

    always_comb begin
      if (after_read) begin
        next_a_after = next_a_need[bank]
                    && (next_a_address[bank] != after_address)
                    && !(survivor_valid && (next_a_address[bank] == survivor_tag));
        next_b_after = next_b_need[bank]
                    && (next_b_address[bank] != after_address)
                    && !(survivor_valid && (next_b_address[bank] == survivor_tag));
      end else begin
        next_a_after = next_a_miss;
        next_b_after = next_b_miss;
      end
    end

    assign bank_next_ok[bank] = !(next_a_after && next_b_after && (next_a_address[bank] != next_b_address[bank]));

    // Kept register use after this cycle's read
    assign issue_kept_a[bank] = a_kept || (fetch[bank] && a_fresh);
    assign issue_kept_b[bank] = b_kept || (fetch[bank] && b_fresh);
  end

  // ------------------------------------------------------------------
  // Issue and reads
  // ------------------------------------------------------------------

  logic prefetch_allowed;
  logic next_issues;

  // A free bank fetches for the next window even while this one waits.
  // The first word of a new far match is fetched early only when its
  // window is sure to issue in the next cycle, so that no match waits
  // more than one cycle between its first read and its issue.
  assign issue            = current_enable && bank_ok[0] && bank_ok[1];
  assign prefetch_allowed = current_enable && !current_end && next_valid;
  assign next_issues      = next_follows && bank_next_ok[0] && bank_next_ok[1];
  assign read_slot        = current_slot;
  assign a_use_kept       = issue_kept_a;
  assign b_use_kept       = issue_kept_b;

  // A bank with no new word to fetch reads its fresh word again, because
  // the macro need not hold its read data and the history register samples
  // it in every cycle.
  always_comb begin
    read_current = 2'b00;
    read_next    = 2'b00;
    for (int bank = 0; bank < 2; bank++) begin
      fetch[bank]        = 1'b0;
      read_address[bank] = fresh_tag[bank];
      if (current_enable && bank_read_own[bank]) begin
        fetch[bank]        = 1'b1;
        read_address[bank] = bank_own_address[bank];
        read_current       = read_current | current_part_read[bank];
      end else if (prefetch_allowed && bank_prefetch[bank] && ((issue && next_issues) || !bank_next_first[bank])) begin
        fetch[bank]        = 1'b1;
        read_address[bank] = bank_next_address[bank];
        read_next          = read_next | next_part_read[bank];
      end
      read_enable[bank] = fetch[bank] || fresh_tag_valid[bank];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!rst_n) begin
        fresh_tag_valid[bank] <= 1'b0;
        kept_tag_valid[bank]  <= 1'b0;
      end else if (issue && current_end) begin
        fresh_tag_valid[bank] <= 1'b0;
        kept_tag_valid[bank]  <= 1'b0;
      end else if (fetch[bank]) begin
        fresh_tag_valid[bank] <= 1'b1;
        if (!bank_replace_fresh[bank]) begin
          kept_tag_valid[bank] <= fresh_tag_valid[bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (fetch[bank]) begin
        fresh_tag[bank] <= read_address[bank];
        if (!bank_replace_fresh[bank]) begin
          kept_tag[bank] <= fresh_tag[bank];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Kept words
  // ------------------------------------------------------------------

  // The macro output is registered in the history buffer with no logic
  // after the access. The kept word is copied from that register in the
  // cycle that the next read of its bank lands, unless that read replaces
  // the fresh word.
  logic [1:0] landing;
  logic       landing_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing <= 2'b00;
    end else begin
      landing[0] <= fetch[0] && !bank_replace_fresh[0];
      landing[1] <= fetch[1] && !bank_replace_fresh[1];
    end
  end

  always_ff @(posedge clk) begin
    landing_slot <= read_slot;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (landing[bank]) begin
        kept_word[bank] <= bank_word[landing_slot][bank];
      end
    end
  end

  assign fresh_word[0] = bank_word[merge_slot][0];
  assign fresh_word[1] = bank_word[merge_slot][1];

endmodule
