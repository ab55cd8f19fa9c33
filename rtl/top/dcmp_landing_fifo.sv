// ======================================================================
// dcmp_landing_fifo.sv   four-beat input FIFO of one lane
// ======================================================================

module dcmp_landing_fifo (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_valid,
  input  logic [255:0] write_data,
  output logic         space,

  output logic         in_valid,
  input  logic         in_ready,
  output logic [255:0] in_data
);

  logic [255:0] entry [4];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic         pop;

  assign pop        = in_valid & in_ready;
  assign count_next = count + {2'd0, write_valid} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry[write_pointer] <= write_data;
    end
  end

  // Space and valid are kept in flops of their own so that the skid and
  // the lane see no count decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      space         <= 1'b0;
      in_valid      <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count    <= count_next;
      space    <= (count_next != 3'd4);
      in_valid <= (count_next != 3'd0);
    end
  end

  assign in_data = entry[read_pointer];

endmodule
