// ======================================================================
// dcmp_lane_merge.sv   bank select, byte rotation and literal merge
// ======================================================================

module dcmp_lane_merge (
  input  logic [63:0] fresh_word [2],
  input  logic [63:0] kept_word [2],
  input  logic [63:0] near_word [8],
  input  logic [1:0]  part_far,
  input  logic [1:0]  part_kept [2],
  input  logic [1:0]  part_near [2][2],
  input  logic [5:0]  byte_select [8],
  input  logic [63:0] literal,
  output logic [63:0] merged
);

  // ------------------------------------------------------------------
  // Source pair of each part
  // ------------------------------------------------------------------

  logic [7:0] pool [40];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int bank = 0; bank < 2; bank++) begin
        logic [63:0] word;
        if (part_far[part]) begin
          word = part_kept[part][bank] ? kept_word[bank] : fresh_word[bank];
        end else begin
          word = near_word[{part_near[part][bank], 1'(bank)}];
        end
        for (int index = 0; index < 8; index++) begin
          pool[16 * part + 8 * bank + index] = word[8 * index +: 8];
        end
      end
    end
    for (int index = 0; index < 8; index++) begin
      pool[32 + index] = literal[8 * index +: 8];
    end
  end

  // ------------------------------------------------------------------
  // Byte select
  // ------------------------------------------------------------------

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      merged[8 * index +: 8] = pool[byte_select[index]];
    end
  end

endmodule
