// ======================================================================
// restart_checks.sv   lane restart checks bound into parser and buffer
// ======================================================================

`timescale 1ns/1ps

package restart_pkg;

  // Checks of every cycle
  typedef enum int {
    TWO_WINDOW_CHUNKS,
    PAST_LIVE_END,
    LOAD_AT_LIVE_END,
    WINDOW_INDEX,
    CHUNKS_HELD,
    NO_DEAD_READ,
    CREDITS_OWED,
    CHECK_COUNT
  } check_t;

  // Events that every run must reach
  typedef enum int {
    LOAD_HEADER_END,
    LOAD_LITERALS_END,
    LOAD_ABORT,
    LOAD_ERROR_END,
    LOAD_DEFERRED,
    TWO_END,
    TWO_IDLE,
    SKIP_SECOND_HALF,
    SKIP_FIRST_CHUNK,
    SKIP_HELD,
    EVENT_COUNT
  } event_t;

  localparam int LANES = 4;

  function automatic string check_name(input int check);
    case (check)
      TWO_WINDOW_CHUNKS: return "two window chunks";
      PAST_LIVE_END:     return "no drop past live end";
      LOAD_AT_LIVE_END:  return "load at live end";
      WINDOW_INDEX:      return "window index";
      CHUNKS_HELD:       return "chunks held";
      NO_DEAD_READ:      return "no dead chunk read";
      CREDITS_OWED:      return "credits owed";
      default:           return "unknown";
    endcase
  endfunction

  function automatic string event_name(input int index);
    case (index)
      LOAD_HEADER_END:   return "load at HEADER end";
      LOAD_LITERALS_END: return "load at LITERALS end";
      LOAD_ABORT:        return "load with abort";
      LOAD_ERROR_END:    return "load at error end";
      LOAD_DEFERRED:     return "load deferred at end";
      TWO_END:           return "two-chunk drop at end";
      TWO_IDLE:          return "two-chunk drop in IDLE";
      SKIP_SECOND_HALF:  return "skip of a beat's second half";
      SKIP_FIRST_CHUNK:  return "skip of a first chunk";
      SKIP_HELD:         return "skip held for its write";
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
  input logic       command_reads,
  input logic       command_follows,
  input logic       abort,
  input logic       candidate_error,
  input logic       pending_valid,
  input logic       advance,
  input logic       advance_two,
  input logic [1:0] window_chunks,
  input logic       window_low_odd,
  input logic       window_high_odd,
  input logic [6:0] chunk,
  input logic [6:0] live_end,
  input logic [6:0] bound_to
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

  // Chunks of the sub-block's input left from the current one, and the
  // chunks that leave in this cycle
  logic [6:0] live_left;
  logic [6:0] pops;

  assign live_left = live_end - chunk;
  assign pops      = advance_two ? 7'd2 : 7'(advance);

  int load_header;
  int load_literals;
  int load_abort;
  int load_error;
  int load_deferred;
  int two_end;
  int two_idle;
  int idle_loads;

  // The first chunk of a command loaded in the cycle before
  bit         loaded;
  logic [6:0] first_chunk;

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
      end
      if (finish && !command_load && command_follows) begin
        load_deferred++;
        reached[LOAD_DEFERRED]++;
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
    end
  end

  // Invariants
  always @(posedge clk) begin
    if (armed && rst_n) begin
      if (advance_two && !(advance && window_chunks == 2'd2)) begin
        violate(TWO_WINDOW_CHUNKS, $sformatf("%m at %0t: advance_two with %0d window chunks", $realtime, window_chunks));
      end

      if (advance_two && live_left < 7'd2) begin
        violate(PAST_LIVE_END, $sformatf("%m at %0t: two chunks dropped with %0d left to live end %0d",
                                         $realtime, live_left, live_end));
      end
      if (advance && live_left == 7'd0 && window_chunks != 2'd0) begin
        violate(PAST_LIVE_END, $sformatf("%m at %0t: chunk popped at live end %0d", $realtime, live_end));
      end
      if (live_left > 7'd64) begin
        violate(PAST_LIVE_END, $sformatf("%m at %0t: chunk %0d past live end %0d", $realtime, chunk, live_end));
      end

      if (command_load && command_reads && live_left != pops) begin
        violate(LOAD_AT_LIVE_END, $sformatf("%m at %0t: command loaded with %0d chunks left to live end, %0d leaving",
                                            $realtime, live_left, pops));
      end
      if (loaded && chunk != first_chunk) begin
        violate(LOAD_AT_LIVE_END, $sformatf("%m at %0t: chunk %0d after the load, command's first chunk %0d",
                                            $realtime, chunk, first_chunk));
      end

      if (advance && window_chunks != 2'd0 && window_low_odd != chunk[0]) begin
        violate(WINDOW_INDEX, $sformatf("%m at %0t: window's first chunk odd %0d, parser at chunk %0d",
                                        $realtime, window_low_odd, chunk));
      end
      if (advance_two && window_high_odd == chunk[0]) begin
        violate(WINDOW_INDEX, $sformatf("%m at %0t: window's second chunk odd %0d, parser at chunk %0d",
                                        $realtime, window_high_odd, chunk));
      end
    end
    loaded      <= command_load && command_reads;
    first_chunk <= bound_to;
  end

  final begin
    $display("RESTART PARSER %m load_header=%0d load_literals=%0d load_abort=%0d load_error=%0d load_deferred=%0d idle_loads=%0d two_end=%0d two_idle=%0d",
             load_header, load_literals, load_abort, load_error, load_deferred, idle_loads, two_end, two_idle);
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
  input logic [2:0] queue_level,
  input logic       landing_valid,
  input logic       read_returned,
  input logic [1:0] window_chunks,
  input logic [2:0] chunks_held,
  input logic       in_credit,
  input logic [1:0] credits_owed,
  input logic       beat_accept,
  input logic       fetch,
  input logic       jump,
  input logic       skip_held,
  input logic [6:0] fetched_chunks,
  input logic [6:0] written_chunks,
  input logic [6:0] jump_to,
  input logic [6:0] bound_live,
  input logic [6:0] bound_beat,
  input logic [6:0] bound_to,
  input logic       bound_valid
);

  import restart_pkg::*;

  localparam int HELD_MAX = 5;

  bit armed = 1'b0;
  int lane;

  initial begin
    lane = buffers;
    buffers++;
  end

  int skips_second;
  int skips_first;
  int skips_held;
  bit skip_held_before;

  logic [2:0] held_expected;
  logic [6:0] jump_length;

  assign held_expected = 3'(window_chunks) + queue_level + 3'(landing_valid) + 3'(read_returned);
  assign jump_length   = jump_to - fetched_chunks;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
      if (lane < LANES) begin
        beats[lane]   = 0;
        credits[lane] = 0;
      end
    end else if (armed) begin
      cycles_checked++;
      if (lane < LANES) begin
        beats[lane]   += int'(beat_accept);
        credits[lane] += int'(in_credit);
      end

      if (chunks_held != held_expected) begin
        violate(CHUNKS_HELD, $sformatf("%m at %0t: chunks_held %0d, window %0d + queue %0d + landing %0d + read %0d",
                                       $realtime, chunks_held, window_chunks, queue_level, landing_valid,
                                       read_returned));
      end
      if (chunks_held > 3'(HELD_MAX)) begin
        violate(CHUNKS_HELD, $sformatf("%m at %0t: chunks_held %0d above %0d", $realtime, chunks_held, HELD_MAX));
      end

      // The second half of a last beat after the end of the input is never
      // read, a beat end is read only when the next command's first chunk
      // is there, and a skip passes one written chunk
      if (fetch && (fetched_chunks == bound_live) && (bound_live != bound_beat)) begin
        violate(NO_DEAD_READ, $sformatf("%m at %0t: chunk %0d read after the end of input, beat end %0d",
                                        $realtime, fetched_chunks, bound_beat));
      end
      if (fetch && (fetched_chunks == bound_beat) && !(bound_valid && bound_to == bound_beat)) begin
        violate(NO_DEAD_READ, $sformatf("%m at %0t: chunk %0d read at the beat end, next first chunk %0d valid %0d",
                                        $realtime, fetched_chunks, bound_to, bound_valid));
      end
      if (fetch && jump) begin
        violate(NO_DEAD_READ, $sformatf("%m at %0t: read and skip in one cycle", $realtime));
      end
      if (jump && jump_length != 7'd1) begin
        violate(NO_DEAD_READ, $sformatf("%m at %0t: skip of %0d chunks from %0d", $realtime, jump_length, fetched_chunks));
      end
      if (jump && (7'(written_chunks - fetched_chunks) < jump_length)) begin
        violate(NO_DEAD_READ, $sformatf("%m at %0t: skip to chunk %0d before it was written (%0d written)",
                                        $realtime, jump_to, written_chunks));
      end

      // A credit waits a cycle only when two fall together, so at most one
      // is ever owed, and the 2-bit sum cannot wrap
      if (credits_owed > 2'd1) begin
        violate(CREDITS_OWED, $sformatf("%m at %0t: %0d credits owed", $realtime, credits_owed));
      end

      if (jump && fetched_chunks[0]) begin
        skips_second++;
        reached[SKIP_SECOND_HALF]++;
      end
      if (jump && !fetched_chunks[0]) begin
        skips_first++;
        reached[SKIP_FIRST_CHUNK]++;
      end
      if (skip_held && !skip_held_before) begin
        skips_held++;
        reached[SKIP_HELD]++;
      end
    end
    skip_held_before <= skip_held;
  end

  final begin
    $display("RESTART BUFFER %m skips second_half=%0d first_chunk=%0d held=%0d beats=%0d credits=%0d",
             skips_second, skips_first, skips_held,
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
`define RESTART_LOAD (u_token_parser.command_load && !u_token_parser.finish)
`else
`define RESTART_LOAD u_token_parser.command_load
`endif

`ifdef RESTART_FAULT_3
`define RESTART_LIVE_END (u_token_parser.live_end - 7'd1)
`else
`define RESTART_LIVE_END u_token_parser.live_end
`endif

`ifdef RESTART_FAULT_5
`define RESTART_OWED (credits_owed + 2'd2)
`else
`define RESTART_OWED credits_owed
`endif

`ifdef RESTART_FAULT_4
`define RESTART_JUMP_TO (jump_to + 7'd2)
`else
`define RESTART_JUMP_TO jump_to
`endif

// Bound into the lane's input stage, which holds both the parser and the
// buffer whose window it reads
bind dcmp_lane_input restart_parser_checks u_restart_parser_checks (
  .clk             (clk),
  .rst_n           (rst_n),
  .state           (u_token_parser.state),
  .finish          (u_token_parser.finish),
  .command_load    (`RESTART_LOAD),
  .command_reads   (u_token_parser.command_reads),
  .command_follows (u_token_parser.command_follows),
  .abort           (u_token_parser.abort),
  .candidate_error (u_token_parser.candidate_error),
  .pending_valid   (u_token_parser.pending_valid),
  .advance         (u_token_parser.advance),
  .advance_two     (u_token_parser.advance_two),
  .window_chunks   (u_token_parser.window_chunks),
  .window_low_odd  (u_input_buffer.window_low_odd),
  .window_high_odd (u_input_buffer.window_high_odd),
  .chunk           (u_token_parser.chunk),
  .live_end        (`RESTART_LIVE_END),
  .bound_to        (u_token_parser.bound_to)
);

bind dcmp_input_buffer restart_buffer_checks u_restart_buffer_checks (
  .clk            (clk),
  .rst_n          (rst_n),
  .advance        (advance),
  .advance_two    (advance_two),
  .queue_level    (queue_level),
  .landing_valid  (`RESTART_LANDING),
  .read_returned  (read_returned),
  .window_chunks  (window_chunks),
  .chunks_held    (chunks_held),
  .in_credit      (in_credit),
  .credits_owed   (`RESTART_OWED),
  .beat_accept    (beat_accept),
  .fetch          (fetch),
  .jump           (jump),
  .skip_held      (skip_held),
  .fetched_chunks (fetched_chunks),
  .written_chunks (written_chunks),
  .jump_to        (`RESTART_JUMP_TO),
  .bound_live     (bound_live),
  .bound_beat     (bound_beat),
  .bound_to       (bound_to),
  .bound_valid    (bound_valid)
);

bind dcmp restart_summary u_restart_summary ();
