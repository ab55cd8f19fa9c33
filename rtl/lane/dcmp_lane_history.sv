// ======================================================================
// dcmp_lane_history.sv   two-slot history buffer in even and odd banks
// ======================================================================

module dcmp_lane_history (
  input  logic        clk,

  input  logic [1:0]  copy_read_enable,
  input  logic [5:0]  copy_read_address [2],
  input  logic        copy_read_slot,

  input  logic        drain_read_enable,
  input  logic [5:0]  drain_read_address,
  input  logic        drain_read_slot,

  input  logic [1:0]  write_enable,
  input  logic [5:0]  write_address [2],
  input  logic [7:0]  write_mask [2],
  input  logic [63:0] write_data,
  input  logic        write_slot,

  output logic [63:0] bank_word [2][2]
);

  // Bank 0 holds the even words of a slot, bank 1 the odd words. The copy
  // engine reads only its own slot and the drain only a finished one, so
  // the two read requests never meet on one macro.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic        drain_here;
      logic        read_enable;
      logic [5:0]  read_address;
      logic [63:0] read_data;

      assign drain_here   = drain_read_enable && (drain_read_slot == 1'(slot));
      assign read_enable  = drain_here || (copy_read_enable[bank] && (copy_read_slot == 1'(slot)));
      assign read_address = drain_here ? drain_read_address : copy_read_address[bank];

      dcmp_regfile_64x64 u_bank (
        .clk               (clk),
        .read_enable       (read_enable),
        .read_address      (read_address),
        .read_data         (read_data),
        .write_enable      (write_enable[bank] && (write_slot == 1'(slot))),
        .write_address     (write_address[bank]),
        .write_data        (write_data),
        .write_byte_enable (write_mask[bank])
      );

      // Access registered with no logic after it
      always_ff @(posedge clk) begin
        bank_word[slot][bank] <= read_data;
      end
    end
  end

endmodule
