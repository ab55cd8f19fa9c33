// ======================================================================
// restart_checks.sv   lane restart checks bound into parser and buffer
// ======================================================================

`timescale 1ns/1ps

package restart_pkg;

  // Checks of every cycle
  typedef enum int {
    TWO_WINDOW_CHUNKS,
    PAST_BEAT_END,
    PAST_START,
    CHUNKS_HELD,
    CHECK_COUNT
  } check_t;

  // Events that every run must reach
  typedef enum int {
    LOAD_HEADER_END,
    LOAD_LITERALS_END,
    LOAD_ABORT,
    LOAD_ERROR_END,
    TWO_END,
    TWO_IDLE,
    TWO_SEEKING,
    EVENT_COUNT
  } event_t;

  localparam int LANES = 4;

  function automatic string check_name(input int check);
    case (check)
      TWO_WINDOW_CHUNKS: return "two window chunks";
      PAST_BEAT_END:     return "no drop past beat end";
      PAST_START:        return "no drop past start";
      CHUNKS_HELD:       return "chunks held";
      default:           return "unknown";
    endcase
  endfunction

  function automatic string event_name(input int index);
    case (index)
      LOAD_HEADER_END:   return "load at HEADER end";
      LOAD_LITERALS_END: return "load at LITERALS end";
      LOAD_ABORT:        return "load with abort";
      LOAD_ERROR_END:    return "load at error end";
      TWO_END:           return "two-chunk drop at end";
      TWO_IDLE:          return "two-chunk drop in IDLE";
      TWO_SEEKING:       return "two-chunk drop seeking";
      default:           return "unknown";
    endcase
  endfunction

  int violations [CHECK_COUNT];
  int reached [EVENT_COUNT];
  int cycles_checked;
  int parsers;
  int buffers;
  int beats [LANES];
  int credits [LANES];

  // Every violation is counted, and the first few of each check are
  // reported with $error. The runner lifts Verilator's error limit, so
  // the run goes on to the summary.
  int reported [CHECK_COUNT];

  function automatic void violate(input int check, input string detail);
    violations[check]++;
    if (reported[check] < 5) begin
      reported[check]++;
      $error("RESTART ERROR %s: %s", check_name(check), detail);
    end
  endfunction

endpackage


// ======================================================================
// Token parser
// ======================================================================

module restart_parser_checks (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] state,
  input logic       finish,
  input logic       command_load,
  input logic       abort,
  input logic       candidate_error,
  input logic [4:0] pending_skip,
  input logic       pending_valid,
  input logic       advance,
  input logic       advance_two,
  input logic [1:0] window_chunks,
  input logic [6:0] chunk,
  input logic [6:0] beat_end,
  input logic [6:0] start_chunk,
  input logic       seeking,
  input logic       before_start
);

  import restart_pkg::*;

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] HEADER   = 3'd1;
  localparam logic [2:0] LITERALS = 3'd4;

  // The lane reset comes through a register stage that is random at the
  // first edges, so checks start after the first reset seen here.
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  initial begin
    parsers++;
  end

  // Chunks left to the beat end, to the new start, and to drop in an end
  // cycle, from the positions before the step
  logic [6:0] beat_left;
  logic [6:0] start_left;
  logic [6:0] end_left;

  assign beat_left  = beat_end - chunk;
  assign start_left = start_chunk - chunk;
  assign end_left   = beat_left + 7'(command_load && pending_skip[4]);

  int load_header;
  int load_literals;
  int load_abort;
  int load_error;
  int load_skip;
  int two_end;
  int two_idle;
  int two_seeking;
  int idle_loads;
  int end_without_load;

  // Event counts
  always @(posedge clk) begin
    if (armed && rst_n) begin
      if (finish && command_load) begin
        if (state == HEADER) begin
          load_header++;
          reached[LOAD_HEADER_END]++;
        end
        if (state == LITERALS) begin
          load_literals++;
          reached[LOAD_LITERALS_END]++;
        end
        if (abort) begin
          load_abort++;
          reached[LOAD_ABORT]++;
        end
        if (candidate_error) begin
          load_error++;
          reached[LOAD_ERROR_END]++;
        end
        if (pending_skip[4]) begin
          load_skip++;
        end
      end
      if (finish && !command_load && pending_valid) begin
        end_without_load++;
      end
      if (state == IDLE && command_load) begin
        idle_loads++;
      end
      if (advance_two && finish) begin
        two_end++;
        reached[TWO_END]++;
      end
      if (advance_two && state == IDLE) begin
        two_idle++;
        reached[TWO_IDLE]++;
      end
      if (advance_two && before_start) begin
        two_seeking++;
        reached[TWO_SEEKING]++;
      end
    end
  end

  // Invariants
  always @(posedge clk) begin
    if (armed && rst_n) begin
      if (advance_two && !(advance && window_chunks == 2'd2)) begin
        violate(TWO_WINDOW_CHUNKS, $sformatf("%m at %0t: advance_two with %0d window chunks", $realtime, window_chunks));
      end

      if (state == IDLE && advance_two && beat_left < 7'd2) begin
        violate(PAST_BEAT_END, $sformatf("%m at %0t: two chunks dropped in IDLE with %0d left to the beat end",
                                         $realtime, beat_left));
      end
      if (state == IDLE && beat_left > 7'd64) begin
        violate(PAST_BEAT_END, $sformatf("%m at %0t: chunk %0d past beat end %0d in IDLE", $realtime, chunk, beat_end));
      end
      if (finish && advance_two && end_left < 7'd2) begin
        violate(PAST_BEAT_END, $sformatf("%m at %0t: two chunks dropped at the end with %0d left to drop",
                                         $realtime, end_left));
      end

      if (before_start && advance_two && start_left < 7'd2) begin
        violate(PAST_START, $sformatf("%m at %0t: two chunks dropped with %0d left to start chunk %0d",
                                      $realtime, start_left, start_chunk));
      end
      if (seeking && start_left > 7'd64) begin
        violate(PAST_START, $sformatf("%m at %0t: chunk %0d past start chunk %0d", $realtime, chunk, start_chunk));
      end
    end
  end

  final begin
    $display("RESTART PARSER %m load_header=%0d load_literals=%0d load_abort=%0d load_error=%0d load_skip16=%0d idle_loads=%0d end_without_load=%0d two_end=%0d two_idle=%0d two_seeking=%0d",
             load_header, load_literals, load_abort, load_error, load_skip, idle_loads, end_without_load,
             two_end, two_idle, two_seeking);
  end

endmodule


// ======================================================================
// Input buffer
// ======================================================================

module restart_buffer_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       advance,
  input logic       advance_two,
  input logic [1:0] queue_level,
  input logic       landing_valid,
  input logic       read_returned,
  input logic [1:0] window_chunks,
  input logic [2:0] chunks_held,
  input logic       in_credit,
  input logic       beat_accept
);

  import restart_pkg::*;

  bit armed = 1'b0;
  int lane;

  initial begin
    lane = buffers;
    buffers++;
  end

  // Two-chunk drops by queue level and landing register
  int two_drops [3][2];

  logic [2:0] held_expected;

  assign held_expected = 3'(window_chunks) + 3'(queue_level) + 3'(landing_valid) + 3'(read_returned);

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
      if (lane < LANES) begin
        beats[lane]   = 0;
        credits[lane] = 0;
      end
    end else if (armed) begin
      cycles_checked++;
      if (advance_two && queue_level < 2'd3) begin
        two_drops[queue_level][landing_valid]++;
      end
      if (lane < LANES) begin
        beats[lane]   += int'(beat_accept);
        credits[lane] += int'(in_credit);
      end

      if (chunks_held != held_expected) begin
        violate(CHUNKS_HELD, $sformatf("%m at %0t: chunks_held %0d, window %0d + queue %0d + landing %0d + read %0d",
                                       $realtime, chunks_held, window_chunks, queue_level, landing_valid,
                                       read_returned));
      end
      if (chunks_held > 3'd4) begin
        violate(CHUNKS_HELD, $sformatf("%m at %0t: chunks_held %0d above 4", $realtime, chunks_held));
      end
    end
  end

  final begin
    $display("RESTART BUFFER %m two q0l0=%0d q0l1=%0d q1l0=%0d q1l1=%0d q2l0=%0d q2l1=%0d beats=%0d credits=%0d",
             two_drops[0][0], two_drops[0][1], two_drops[1][0], two_drops[1][1], two_drops[2][0], two_drops[2][1],
             lane < LANES ? beats[lane] : -1, lane < LANES ? credits[lane] : -1);
  end

endmodule


// ======================================================================
// Summary of the run
// ======================================================================

// One instance in the top. Final blocks run after the last cycle, so every
// count is complete here whatever their order.
module restart_summary;

  import restart_pkg::*;

  final begin
    int passed;
    int failed;
    int credit_misses;

    passed = 0;
    failed = 0;

    if (parsers == LANES && buffers == LANES) begin
      $display("RESTART PASS checkers bound: %0d parsers, %0d buffers", parsers, buffers);
      passed++;
    end else begin
      $display("RESTART FAIL checkers bound: %0d parsers, %0d buffers, expected %0d of each", parsers, buffers, LANES);
      failed++;
    end

    if (cycles_checked == 0) begin
      $display("RESTART FAIL cycles checked: no cycle out of reset");
      failed++;
    end

    for (int check = 0; check < CHECK_COUNT; check++) begin
      if (violations[check] == 0 && cycles_checked > 0) begin
        $display("RESTART PASS %s: 0 violations in %0d lane cycles", check_name(check), cycles_checked);
        passed++;
      end else begin
        $display("RESTART FAIL %s: %0d violations in %0d lane cycles", check_name(check), violations[check],
                 cycles_checked);
        failed++;
      end
    end

    // Beats and credits are counted from the last reset of each lane, so
    // the check holds only when every lane has finished its sub-blocks
    credit_misses = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (beats[lane] != credits[lane] || beats[lane] == 0) begin
        credit_misses++;
        $display("RESTART lane checker %0d: %0d beats, %0d credits", lane, beats[lane], credits[lane]);
      end
    end
    if (credit_misses == 0) begin
      $display("RESTART PASS credits equal beats: %0d beats", beats[0] + beats[1] + beats[2] + beats[3]);
      passed++;
    end else begin
      $display("RESTART FAIL credits equal beats: %0d lanes differ or took no beat", credit_misses);
      failed++;
    end

    for (int index = 0; index < EVENT_COUNT; index++) begin
      if (reached[index] > 0) begin
        $display("RESTART PASS reached %s: %0d times", event_name(index), reached[index]);
        passed++;
      end else begin
        $display("RESTART FAIL reached %s: not reached in this run", event_name(index));
        failed++;
      end
    end

    $display("RESTART SUMMARY %0d passed, %0d failed", passed, failed);
  end

endmodule


// ======================================================================
// Binds
// ======================================================================

// Wrong views of the design, for the runner's --fault builds
`ifdef RESTART_FAULT_1
`define RESTART_LANDING 1'b0
`else
`define RESTART_LANDING landing_valid
`endif

`ifdef RESTART_FAULT_2
`define RESTART_LOAD (command_load && !finish)
`else
`define RESTART_LOAD command_load
`endif

`ifdef RESTART_FAULT_3
`define RESTART_BEAT_END (beat_end - 7'd1)
`else
`define RESTART_BEAT_END beat_end
`endif

bind dcmp_token_parser restart_parser_checks u_restart_parser_checks (
  .clk             (clk),
  .rst_n           (rst_n),
  .state           (state),
  .finish          (finish),
  .command_load    (`RESTART_LOAD),
  .abort           (abort),
  .candidate_error (candidate_error),
  .pending_skip    (pending_skip),
  .pending_valid   (pending_valid),
  .advance         (advance),
  .advance_two     (advance_two),
  .window_chunks   (window_chunks),
  .chunk           (chunk),
  .beat_end        (`RESTART_BEAT_END),
  .start_chunk     (start_chunk),
  .seeking         (seeking),
  .before_start    (before_start)
);

bind dcmp_input_buffer restart_buffer_checks u_restart_buffer_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .advance       (advance),
  .advance_two   (advance_two),
  .queue_level   (queue_level),
  .landing_valid (`RESTART_LANDING),
  .read_returned (read_returned),
  .window_chunks (window_chunks),
  .chunks_held   (chunks_held),
  .in_credit     (in_credit),
  .beat_accept   (beat_accept)
);

bind dcmp restart_summary u_restart_summary ();
