// ======================================================================
// dcmp_lane_input.sv   input buffer and token parser of a lane
// ======================================================================

module dcmp_lane_input (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [10:0]  cmd_length,
  input  logic [4:0]   cmd_skip,
  input  logic         cmd_raw,
  input  logic         cmd_error,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  output logic         in_credit,

  output logic         token_valid,
  input  logic         token_ready,
  output logic [10:0]  token_literal_length,
  output logic [10:0]  token_match_length,
  output logic [9:0]   token_match_offset,
  output logic         token_last,
  output logic         token_error,

  output logic [4:0]   literal_count,
  output logic [63:0]  literal_data,
  input  logic [3:0]   literal_pop
);

  // ====================================================================
  // Input buffer
  // ====================================================================

  logic         advance;
  logic         advance_two;
  logic [6:0]   bound_live;
  logic [6:0]   bound_beat;
  logic [6:0]   bound_to;
  logic [6:0]   bound_stop;
  logic         bound_valid;
  logic [127:0] window_low;
  logic [127:0] window_high;
  logic [1:0]   window_chunks;

  dcmp_input_buffer u_input_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_credit     (in_credit),
    .advance       (advance),
    .advance_two   (advance_two),
    .bound_live    (bound_live),
    .bound_beat    (bound_beat),
    .bound_to      (bound_to),
    .bound_stop    (bound_stop),
    .bound_valid   (bound_valid),
    .window_low    (window_low),
    .window_high   (window_high),
    .window_chunks (window_chunks)
  );

  // ====================================================================
  // Token parser
  // ====================================================================

  logic [4:0]   literal_free;
  logic [4:0]   literal_push_start;
  logic         literal_push_short;
  logic         literal_push_run;
  logic [3:0]   literal_short_count;
  logic [4:0]   literal_run_count;
  logic         token_room;
  logic         abort;
  logic         candidate_valid;
  logic [10:0]  candidate_literal_length;
  logic [10:0]  candidate_match_length;
  logic [15:0]  candidate_offset;
  logic         candidate_check;
  logic [10:0]  candidate_output_left;
  logic         candidate_last;
  logic         candidate_error;

  dcmp_token_parser u_token_parser (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .cmd_valid                (cmd_valid),
    .cmd_ready                (cmd_ready),
    .cmd_length               (cmd_length),
    .cmd_skip                 (cmd_skip),
    .cmd_raw                  (cmd_raw),
    .cmd_error                (cmd_error),
    .advance                  (advance),
    .advance_two              (advance_two),
    .bound_live               (bound_live),
    .bound_beat               (bound_beat),
    .bound_to                 (bound_to),
    .bound_stop               (bound_stop),
    .bound_valid              (bound_valid),
    .window_low               (window_low),
    .window_high              (window_high),
    .window_chunks            (window_chunks),
    .literal_free             (literal_free),
    .literal_push_start       (literal_push_start),
    .literal_push_short       (literal_push_short),
    .literal_push_run         (literal_push_run),
    .literal_short_count      (literal_short_count),
    .literal_run_count        (literal_run_count),
    .token_room               (token_room),
    .abort                    (abort),
    .candidate_valid          (candidate_valid),
    .candidate_literal_length (candidate_literal_length),
    .candidate_match_length   (candidate_match_length),
    .candidate_offset         (candidate_offset),
    .candidate_check          (candidate_check),
    .candidate_output_left    (candidate_output_left),
    .candidate_last           (candidate_last),
    .candidate_error          (candidate_error)
  );

  // ====================================================================
  // Match checks and token FIFO
  // ====================================================================

  logic        token_push;
  logic [10:0] push_literal_length;
  logic [10:0] push_match_length;
  logic [9:0]  push_match_offset;
  logic        push_last;
  logic        push_error;
  logic [2:0]  token_level;

  dcmp_token_check u_token_check (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .candidate_valid          (candidate_valid),
    .candidate_literal_length (candidate_literal_length),
    .candidate_match_length   (candidate_match_length),
    .candidate_offset         (candidate_offset),
    .candidate_check          (candidate_check),
    .candidate_output_left    (candidate_output_left),
    .candidate_last           (candidate_last),
    .candidate_error          (candidate_error),
    .fifo_level               (token_level),
    .token_room               (token_room),
    .abort                    (abort),
    .push                     (token_push),
    .push_literal_length      (push_literal_length),
    .push_match_length        (push_match_length),
    .push_match_offset        (push_match_offset),
    .push_last                (push_last),
    .push_error               (push_error)
  );

  dcmp_token_fifo u_token_fifo (
    .clk                  (clk),
    .rst_n                (rst_n),
    .push                 (token_push),
    .push_literal_length  (push_literal_length),
    .push_match_length    (push_match_length),
    .push_match_offset    (push_match_offset),
    .push_last            (push_last),
    .push_error           (push_error),
    .level                (token_level),
    .token_valid          (token_valid),
    .token_ready          (token_ready),
    .token_literal_length (token_literal_length),
    .token_match_length   (token_match_length),
    .token_match_offset   (token_match_offset),
    .token_last           (token_last),
    .token_error          (token_error)
  );

  // ====================================================================
  // Literal FIFO
  // ====================================================================

  dcmp_literal_fifo u_literal_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .window      ({window_high, window_low}),
    .push_start  (literal_push_start),
    .push_short  (literal_push_short),
    .push_run    (literal_push_run),
    .short_count (literal_short_count),
    .run_count   (literal_run_count),
    .free        (literal_free),
    .pop_count   (literal_pop),
    .level       (literal_count),
    .head_data   (literal_data)
  );

endmodule
