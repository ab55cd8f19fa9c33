// ======================================================================
// dcmp_literal_fifo.sv   32-byte literal FIFO of the lane input
// ======================================================================

module dcmp_literal_fifo (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [4:0]   push_count,
  input  logic [127:0] push_data,
  output logic         push_room,

  input  logic [3:0]   pop_count,
  output logic [4:0]   level,
  output logic [63:0]  head_data
);

  logic [31:0][7:0] stored;
  logic [31:0][7:0] pushed;
  logic [31:0][7:0] merged;
  logic [31:0][7:0] shifted;

  // Pushes wait for 16 free bytes, so the level stays within 31 even
  // when nothing is popped.
  assign push_room = (level <= 5'd15);

  // Append at the level, then drop the popped bytes from the front
  assign pushed = 256'(push_data) << {level, 3'b000};

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      merged[index] = (5'(index) < level) ? stored[index] : pushed[index];
    end
  end

  assign shifted = merged >> {pop_count, 3'b000};

  always_ff @(posedge clk) begin
    stored <= shifted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= 5'd0;
    end else begin
      level <= level + push_count - 5'(pop_count);
    end
  end

  assign head_data = stored[7:0];

endmodule
