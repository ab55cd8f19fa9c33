// ======================================================================
// dcmp_token_fifo.sv   four-entry token FIFO of the lane input
// ======================================================================

module dcmp_token_fifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [10:0] push_literal_length,
  input  logic [10:0] push_match_length,
  input  logic [9:0]  push_match_offset,
  input  logic        push_last,
  input  logic        push_error,
  output logic [2:0]  level,

  output logic        token_valid,
  input  logic        token_ready,
  output logic [10:0] token_literal_length,
  output logic [10:0] token_match_length,
  output logic [9:0]  token_match_offset,
  output logic        token_last,
  output logic        token_error
);

  logic [3:0][10:0] literal_length;
  logic [3:0][10:0] match_length;
  logic [3:0][9:0]  match_offset;
  logic [3:0]       last;
  logic [3:0]       error;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic             pop;

  logic [2:0]       level_after_pop;

  assign pop             = token_valid && token_ready;
  assign level_after_pop = level - 3'(pop);

  // Entries
  always_ff @(posedge clk) begin
    if (push) begin
      literal_length[write_pointer] <= push_literal_length;
      match_length[write_pointer]   <= push_match_length;
      match_offset[write_pointer]   <= push_match_offset;
      last[write_pointer]           <= push_last;
      error[write_pointer]          <= push_error;
    end
  end

  // Pointers and level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      level         <= 3'd0;
    end else begin
      read_pointer  <= read_pointer + 2'(pop);
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
        level         <= level_after_pop + 3'd1;
      end else begin
        level         <= level_after_pop;
      end
    end
  end

  assign token_valid          = (level != 3'd0);
  assign token_literal_length = literal_length[read_pointer];
  assign token_match_length   = match_length[read_pointer];
  assign token_match_offset   = match_offset[read_pointer];
  assign token_last           = last[read_pointer];
  assign token_error          = error[read_pointer];

endmodule
