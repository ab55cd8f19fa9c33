// ======================================================================
// dcmp_lane_near.sv   latest 64 output bytes for near copies
// ======================================================================

module dcmp_lane_near (
  input  logic        clk,
  input  logic [2:0]  write_word,
  input  logic [7:0]  write_mask_low,
  input  logic [7:0]  write_mask_high,
  input  logic [63:0] write_data,
  output logic [63:0] near_word [8]
);

  // Word k holds the bytes whose output position is 8k to 8k+7 modulo 64.
  // The low mask covers write_word, the high mask the word after it.
  logic [2:0] next_word;

  assign next_word = write_word + 3'd1;

  always_ff @(posedge clk) begin
    for (int word = 0; word < 8; word++) begin
      for (int index = 0; index < 8; index++) begin
        if ((3'(word) == write_word && write_mask_low[index])
         || (3'(word) == next_word && write_mask_high[index])) begin
          near_word[word][8 * index +: 8] <= write_data[8 * index +: 8];
        end
      end
    end
  end

endmodule
