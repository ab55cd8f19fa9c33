// ======================================================================
// dcmp_lane_first_fifo.sv   requested line of each accepted command
// ======================================================================

module dcmp_lane_first_fifo #(
  parameter int DEPTH = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [4:0] push_first,
  input  logic       pop,
  output logic       head_valid,
  output logic [4:0] head_first
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [4:0]              entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  assign head_valid = count != '0;
  assign head_first = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop && head_valid) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop && head_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_first;
    end
  end

  // Overflow check
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && (count == (POINTER_BITS + 1)'(DEPTH))));
    end
  end

endmodule
