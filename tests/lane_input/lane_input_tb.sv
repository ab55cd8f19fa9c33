// ======================================================================
// lane_input_tb.sv   lane input stage against its commands
// ======================================================================

`timescale 1ns/1ps

`ifndef LANE_INPUT_FAULT
`define LANE_INPUT_FAULT 0
`endif

module lane_input_tb;

  localparam int CREDITS        = 32;
  localparam int SUB_BLOCK      = 1024;
  localparam int PROGRESS_LIMIT = 4000;
  localparam int SETTLE_CYCLES  = 400;
  localparam int REPORT_LIMIT   = 10;

  // LANE_INPUT_FAULT gives the bench a wrong view of the lane, so that
  // each check is seen to fail: 1 fill literals one higher, 2 cut
  // commands ending without error, 3 fill offsets one higher, 4 the first
  // beat taken without a credit, 5 the first credit counted twice
  localparam int FAULT          = `LANE_INPUT_FAULT;

  // ------------------------------------------------------------------
  // Clock, reset and lane
  // ------------------------------------------------------------------

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic         cmd_valid  = 1'b0;
  logic         cmd_ready;
  logic [10:0]  cmd_length = '0;
  logic [4:0]   cmd_skip   = '0;
  logic         cmd_raw    = 1'b0;
  logic         cmd_error  = 1'b0;
  logic         in_valid   = 1'b0;
  logic         in_ready;
  logic [255:0] in_data    = '0;
  logic         in_credit;
  logic         token_valid;
  logic         token_ready = 1'b1;
  logic [10:0]  token_literal_length;
  logic [10:0]  token_match_length;
  logic [9:0]   token_match_offset;
  logic         token_last;
  logic         token_error;
  logic [4:0]   literal_count;
  logic [63:0]  literal_data;
  logic [3:0]   literal_pop;

  dcmp_lane_input dut (.*);

  // ------------------------------------------------------------------
  // Run state
  // ------------------------------------------------------------------

  // FILL       one token that fills the sub-block, then input left over
  // BAD_OFFSET the same token with an offset past the output
  // CUT        the same token cut short
  // RAW        1,024 bytes of literals
  // FAILED     cmd_error, no input
  // EMPTY      length 0, no input
  typedef enum int {FILL, BAD_OFFSET, CUT, RAW, FAILED, EMPTY} kind_t;

  typedef struct {
    kind_t kind;
    int    length;
    int    skip;
    int    literals;
    int    offset;
    int    beats;
    int    offer_delay;
  } command_t;

  longint cycle           = 0;
  longint last_progress   = 0;
  int     credits_held    = CREDITS;
  int     beat_pointer    = 0;
  int     beats_taken     = 0;
  int     credits_back    = 0;
  int     command_pointer = 0;
  int     wait_left       = 0;
  int     stall_left      = 0;
  int     hold_command    = -1;
  int     hold_endings    = 0;
  int     endings         = 0;
  int     literals_seen   = 0;
  int     fill_tokens     = 0;
  int     fill_runs       = 0;
  int     fill_literals   = 0;
  int     fill_matches    = 0;
  int     most_owed       = 0;
  int     errors          = 0;
  int     kind_counts[6]  = '{default: 0};
  int     head_skips      = 0;
  int     longest         = 0;

  int     check_errors[string];
  string  check_names[$] = '{"literal bytes", "literal count", "ending tokens", "fill token fields",
                             "credit limit", "credits equal beats", "progress"};

  function automatic void fail(string check, string message);
    check_errors[check] = check_errors[check] + 1;
    errors++;
    if (errors <= REPORT_LIMIT) $display("LANE_INPUT ERROR %s: %s at cycle %0d", check, message, cycle);
  endfunction

  // ------------------------------------------------------------------
  // Commands and their input
  // ------------------------------------------------------------------

  command_t   commands[$];
  logic [7:0] stream[$];
  logic [7:0] expected_literals[$];
  bit         expected_error[$];

  string test_case;
  int    seed;
  int    command_count;
  int    stall_percent;
  int    long_stall_percent;
  int    max_delay;

  function automatic int random_range(int low, int high);
    return low + ($urandom % (high - low + 1));
  endfunction

  task automatic add_command(kind_t kind, int skip, int length, int literals, int offer_delay);
    command_t   command;
    logic [7:0] content[$];
    int         tag;

    command.kind        = kind;
    command.skip        = skip;
    command.length      = length;
    command.literals    = literals;
    command.offer_delay = offer_delay;
    command.offset      = 0;
    tag = commands.size();

    if (kind == FILL || kind == BAD_OFFSET || kind == CUT) begin
      int match_rest;
      int token_bytes;

      // Header, length extension to a match that ends at byte 1,024,
      // literals and offset
      command.offset = (kind == BAD_OFFSET) ? literals + 1 : random_range(1, literals);
      match_rest = SUB_BLOCK - literals - 19;
      content.push_back(8'((literals << 4) | 15));
      while (match_rest >= 255) begin
        content.push_back(8'd255);
        match_rest -= 255;
      end
      content.push_back(8'(match_rest));
      for (int i = 0; i < literals; i++) content.push_back(8'(tag * 7 + i + 1));
      content.push_back(8'(command.offset & 255));
      content.push_back(8'(command.offset >> 8));
      token_bytes = content.size();

      if (kind == CUT) begin
        command.length = random_range(1, token_bytes - 1);
        while (content.size() > command.length) void'(content.pop_back());
      end else begin
        if (command.length < token_bytes) command.length = token_bytes;
        while (content.size() < command.length) content.push_back(8'($urandom));
      end
      if (kind != CUT)
        for (int i = 0; i < literals; i++) expected_literals.push_back(8'(tag * 7 + i + 1 + (FAULT == 1)));
      expected_error.push_back(kind != FILL && !(FAULT == 2 && kind == CUT));
    end else if (kind == RAW) begin
      command.length = SUB_BLOCK;
      for (int i = 0; i < SUB_BLOCK; i++) begin
        content.push_back(8'(tag * 3 + i));
        expected_literals.push_back(8'(tag * 3 + i));
      end
      expected_error.push_back(1'b0);
    end else begin
      if (kind == EMPTY) command.length = 0;
      expected_error.push_back(1'b1);
    end

    // Beats: skipped bytes, the input, random fill to the beat end
    command.beats = 0;
    if (kind != FAILED && kind != EMPTY) begin
      command.beats = (command.skip + command.length + 31) / 32;
      for (int i = 0; i < command.skip; i++) stream.push_back(8'($urandom));
      foreach (content[i]) stream.push_back(content[i]);
      while (stream.size() % 32 != 0) stream.push_back(8'($urandom));
    end
    commands.push_back(command);
  endtask

  // Two sub-blocks of 1,024 bytes, the first over 33 beats. The second's
  // input ends at the first's beat end plus its own chunk count, past the
  // 128 chunk indices, so the index wraps onto chunk 2 or 4 of the first.
  task automatic add_wrap_pair(int first_skip, int second_skip, bit after_end);
    stall_percent      = 0;
    long_stall_percent = 0;
    add_command(FILL, first_skip, SUB_BLOCK, 3, 0);
    add_command(FILL, second_skip, SUB_BLOCK, 5, 0);
    add_command(FILL, 4, 40, 2, 0);
    if (after_end) begin
      hold_command = 1;
      hold_endings = 1;
    end
  endtask

  // ------------------------------------------------------------------
  // Credits
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && in_valid && in_ready) begin
      beat_pointer = beat_pointer + 1;
      beats_taken  = beats_taken + 1;
      credits_held = credits_held - ((FAULT == 4 && beats_taken == 1) ? 0 : 1);
    end
    if (rst_n && in_credit) begin
      credits_back = credits_back + ((FAULT == 5 && credits_back == 0) ? 2 : 1);
      credits_held = credits_held + 1;
    end
    if (credits_held > CREDITS) fail("credit limit", $sformatf("%0d credits held", credits_held));
    if (dut.u_input_buffer.credits_owed > most_owed) most_owed = dut.u_input_buffer.credits_owed;
  end

  // ------------------------------------------------------------------
  // Memory side, driven at the falling edge
  // ------------------------------------------------------------------

  always @(negedge clk) begin
    in_valid <= 1'b0;
    if (stall_left > 0) stall_left--;
    else if ($urandom % 100 < long_stall_percent) stall_left = random_range(20, 150);
    if (rst_n && in_ready && credits_held > 0 && beat_pointer < stream.size() / 32 && stall_left == 0
        && ($urandom % 100 >= stall_percent)) begin
      in_valid <= 1'b1;
      for (int i = 0; i < 32; i++) in_data[8*i +: 8] <= stream[32 * beat_pointer + i];
    end
  end

  // ------------------------------------------------------------------
  // Command side
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && cmd_valid && cmd_ready) begin
      cmd_valid       <= 1'b0;
      command_pointer <= command_pointer + 1;
      wait_left       <= (command_pointer + 1 < commands.size()) ? commands[command_pointer + 1].offer_delay : 0;
    end else if (rst_n && !cmd_valid && command_pointer < commands.size()) begin
      if (wait_left > 0) begin
        wait_left <= wait_left - 1;
      end else if (!(command_pointer == hold_command && endings < hold_endings)) begin
        cmd_valid  <= 1'b1;
        cmd_length <= 11'(commands[command_pointer].length);
        cmd_skip   <= 5'(commands[command_pointer].skip);
        cmd_raw    <= commands[command_pointer].kind == RAW;
        cmd_error  <= commands[command_pointer].kind == FAILED;
      end
    end
  end

  // ------------------------------------------------------------------
  // Literals and tokens
  // ------------------------------------------------------------------

  assign literal_pop = (literal_count > 8) ? 4'd8 : 4'(literal_count);

  always @(posedge clk) begin
    if (rst_n && literal_pop != 0) begin
      for (int i = 0; i < literal_pop; i++) begin
        logic [7:0] literal;
        literal = literal_data[8*i +: 8];
        if (literals_seen >= expected_literals.size())
          fail("literal bytes", $sformatf("literal %0d %02x past the %0d expected", literals_seen, literal,
                                          expected_literals.size()));
        else if (literal !== expected_literals[literals_seen])
          fail("literal bytes", $sformatf("literal %0d %02x, expected %02x, %0d commands ended", literals_seen,
                                          literal, expected_literals[literals_seen], endings));
        literals_seen++;
      end
      last_progress = cycle;
    end

    // A fill token whose literals and offset do not fit the window in one
    // step leaves the parser as a literal run with no match, then the
    // match with no literals, so the fields are summed over the command.
    if (rst_n && token_valid && token_ready) begin
      last_progress = cycle;
      if (token_last || token_error) begin
        if (endings >= commands.size()) begin
          fail("ending tokens", $sformatf("ending token %0d of %0d commands", endings, commands.size()));
        end else begin
          if (token_error != expected_error[endings])
            fail("ending tokens", $sformatf("command %0d (%s) ended with error %0d, expected %0d", endings,
                                            commands[endings].kind.name(), token_error, expected_error[endings]));
          if (commands[endings].kind == FILL && fill_matches != 1)
            fail("fill token fields", $sformatf("command %0d ended after %0d matches", endings, fill_matches));
        end
        endings++;
        fill_literals = 0;
        fill_matches  = 0;
      end else if (endings < commands.size() && commands[endings].kind == FILL) begin
        fill_tokens++;
        if (token_match_length == 0) begin
          fill_runs++;
          fill_literals += token_literal_length;
        end else begin
          int expected_offset;
          expected_offset = commands[endings].offset + (FAULT == 3);
          fill_matches++;
          if (fill_literals + token_literal_length != commands[endings].literals
              || token_match_length != SUB_BLOCK - commands[endings].literals
              || token_match_offset != expected_offset)
            fail("fill token fields", $sformatf("command %0d match %0d+%0d %0d %0d, expected %0d %0d %0d", endings,
                                                fill_literals, token_literal_length, token_match_length,
                                                token_match_offset, commands[endings].literals,
                                                SUB_BLOCK - commands[endings].literals, expected_offset));
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Cases and end of run
  // ------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("case=%s", test_case)) test_case = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("commands=%d", command_count)) command_count = 200;
    if (!$value$plusargs("stall_percent=%d", stall_percent)) stall_percent = 20;
    if (!$value$plusargs("long_stall_percent=%d", long_stall_percent)) long_stall_percent = 1;
    if (!$value$plusargs("max_delay=%d", max_delay)) max_delay = 60;
    void'($urandom(seed));
    foreach (check_names[i]) check_errors[check_names[i]] = 0;

    case (test_case)
      "wrap":              add_wrap_pair(16, 0, 1'b0);
      "wrap_after_end":    add_wrap_pair(16, 0, 1'b1);
      "wrap_skips":        add_wrap_pair(31, 31, 1'b0);
      "random": begin
        // Draws are assigned, not declared with initial values, since the
        // block is static and an initial value would be taken only once
        for (int i = 0; i < command_count; i++) begin
          int draw;
          int skip;
          int delay;
          int length;
          draw  = random_range(0, 99);
          skip  = random_range(0, 31);
          delay = ($urandom % 4 == 0) ? random_range(0, max_delay) : random_range(0, 3);
          case (random_range(0, 3))
            0:       length = random_range(8, 40);
            1:       length = random_range(8, 200);
            2:       length = random_range(900, SUB_BLOCK);
            default: length = random_range(8, SUB_BLOCK);
          endcase
          if (draw < 55)      add_command(FILL, skip, length, random_range(1, 14), delay);
          else if (draw < 65) add_command(BAD_OFFSET, skip, length, random_range(1, 14), delay);
          else if (draw < 75) add_command(CUT, skip, 0, random_range(1, 14), delay);
          else if (draw < 85) add_command(RAW, skip, SUB_BLOCK, 0, delay);
          else if (draw < 93) add_command(FAILED, skip, random_range(0, SUB_BLOCK), 0, delay);
          else                add_command(EMPTY, skip, 0, 0, delay);
        end
      end
      default: begin
        $display("LANE_INPUT ERROR case: no case %s", test_case);
        $finish;
      end
    endcase

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    last_progress = cycle;

    // Every command ends, then every beat is sent, with progress at
    // least every PROGRESS_LIMIT cycles
    while (endings < commands.size() && cycle - last_progress < PROGRESS_LIMIT) @(posedge clk);
    while (endings == commands.size() && beat_pointer < stream.size() / 32 && cycle - last_progress < PROGRESS_LIMIT)
      @(posedge clk);
    repeat (SETTLE_CYCLES) @(posedge clk);

    if (endings < commands.size())
      fail("progress", {$sformatf("%0d of %0d commands ended; parser state %0d chunk %0d live_end %0d beat_end %0d; ",
                                  endings, commands.size(), dut.u_token_parser.state, dut.u_token_parser.chunk,
                                  dut.u_token_parser.live_end, dut.u_token_parser.beat_end),
                        $sformatf("fetched %0d written %0d bound_stop %0d bound_valid %0d held %0d window %0d",
                                  dut.u_input_buffer.fetched_chunks, dut.u_input_buffer.written_chunks,
                                  dut.bound_stop, dut.bound_valid, dut.u_input_buffer.chunks_held,
                                  dut.window_chunks)});
    if (literals_seen != expected_literals.size())
      fail("literal count", $sformatf("%0d literals, expected %0d", literals_seen, expected_literals.size()));
    if (endings == commands.size() && credits_back != beats_taken)
      fail("credits equal beats", $sformatf("%0d credits for %0d beats", credits_back, beats_taken));

    foreach (commands[i]) begin
      kind_counts[commands[i].kind]++;
      if (commands[i].skip >= 16 && commands[i].beats > 0) head_skips++;
      if (commands[i].beats == 33) longest++;
    end
    $display("LANE_INPUT COMMANDS fill %0d bad_offset %0d cut %0d raw %0d failed %0d empty %0d, %s",
             kind_counts[FILL], kind_counts[BAD_OFFSET], kind_counts[CUT], kind_counts[RAW], kind_counts[FAILED],
             kind_counts[EMPTY], $sformatf("%0d with a skip of 16 or more, %0d of 33 beats", head_skips, longest));

    foreach (check_names[i])
      $display("LANE_INPUT %s %s: %0d errors", check_errors[check_names[i]] == 0 ? "PASS" : "FAIL",
               check_names[i], check_errors[check_names[i]]);
    $display("LANE_INPUT SUMMARY case %s seed %0d: %0d of %0d commands ended, %0d beats, %0d credits, %s",
             test_case, seed, endings, commands.size(), beats_taken, credits_back,
             $sformatf("%0d literals, %0d fill tokens (%0d runs alone), %0d owed at most, %0d errors, %s",
                       literals_seen, fill_tokens, fill_runs, most_owed, errors, errors == 0 ? "PASS" : "FAIL"));
    $finish;
  end

endmodule
