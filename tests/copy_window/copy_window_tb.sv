// ======================================================================
// copy_window_tb.sv   COPY_WINDOW after sub-blocks that end in error
// ======================================================================

`timescale 1ns/1ps

module copy_window_tb #(
  parameter int GATE_LINES  = 10,
  parameter int STORE_LINES = 10
);

  localparam int MAX_REQUESTS     = 64;
  localparam int MAX_TRIALS       = 32;
  localparam int TRIAL_WORDS      = 8;
  localparam int PROGRESS_LIMIT   = 5000;
  localparam int REGISTER_TIMEOUT = 200;
  localparam int RESET_CYCLES     = 16;
  localparam int IDLE_CYCLES      = 40;
  localparam int REPORT_LIMIT     = 8;
  localparam int COPIES_LINE      = 3;

  localparam logic [15:0] REG_COPY_WINDOW    = 16'h020;
  localparam logic [15:0] REG_LANE_CYCLES_01 = 16'h024;

  localparam int KIND_ERROR = 0;

  localparam string DEFAULT_CASES = "tests/copy_window/cases";
  localparam real   TRIAL_LIMIT_NS = 10000.0;

  // +fault=N gives the bench a wrong view, which named checks must
  // report: 1 one byte of the copies' line in trial 0's expected data,
  // 2 the error one line later, 3 COPY_WINDOW read at LANE_CYCLES_01,
  // 4 no clear before the page, 5 the lanes watched from the primer page
  // on, 6 reg_ack awaited for one reg_clk cycle only, 7 no clear after
  // the page
  int fault;
  int register_timeout;

  // Without +name the bench runs as an extra bench of the sign-off, on
  // the committed cases, and ends with BENCH PASS or BENCH FAIL
  bit signoff_mode;

  // ------------------------------------------------------------------
  // Clocks and design
  // ------------------------------------------------------------------

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  real period_ns;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #3.37;
    forever #5 reg_clk = ~reg_clk;
  end

  logic         host_req_valid;
  logic         host_req_ready;
  logic [63:0]  host_req_data;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [511:0] host_rsp_data;
  logic [15:0]  host_rsp_tag;
  logic [5:0]   host_rsp_line;
  logic         host_rsp_last;
  logic         host_rsp_error;
  logic         mem_req_valid;
  logic         mem_req_ready;
  logic [42:0]  mem_req_addr;
  logic [4:0]   mem_req_beats;
  logic [2:0]   mem_req_id;
  logic         mem_rsp_valid;
  logic         mem_rsp_ready;
  logic [255:0] mem_rsp_data;
  logic [2:0]   mem_rsp_id;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  // The sign-off command's mutant runs build a netlist of dcmp with its
  // parameters already applied, so only the runner's builds pass them.
`ifdef COPY_WINDOW_PROBES
  dcmp #(
    .GATE_LINES  (GATE_LINES),
    .STORE_LINES (STORE_LINES)
  ) dut (
`else
  dcmp dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_data  (host_req_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_line  (host_rsp_line),
    .host_rsp_last  (host_rsp_last),
    .host_rsp_error (host_rsp_error),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_addr   (mem_req_addr),
    .mem_req_beats  (mem_req_beats),
    .mem_req_id     (mem_req_id),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_ready  (mem_rsp_ready),
    .mem_rsp_data   (mem_rsp_data),
    .mem_rsp_id     (mem_rsp_id),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  directed_memory #(.MAX_PAGES(MAX_REQUESTS)) u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_addr  (mem_req_addr),
    .mem_req_beats (mem_req_beats),
    .mem_req_id    (mem_req_id),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_data  (mem_rsp_data),
    .mem_rsp_id    (mem_rsp_id)
  );

  // ------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------

  string test_name;
  int    checks_passed;
  int    checks_failed;
  int    bench_errors;

  function automatic void report(input bit passed, input string check, input string detail);
    if (passed) begin
      checks_passed++;
    end else begin
      checks_failed++;
    end
    $display("%s %s %s: %s", test_name, passed ? "PASS" : "FAIL", check, detail);
  endfunction

  function automatic void bench_error(input string message);
    bench_errors++;
    if (bench_errors <= REPORT_LIMIT) begin
      $display("BENCH ERROR %0t %s", $realtime, message);
    end
  endfunction

  // ------------------------------------------------------------------
  // Case data
  // ------------------------------------------------------------------

  logic [31:0]  case_counts [3];
  logic [79:0]  request_words [MAX_REQUESTS];
  logic [519:0] expected_returns [MAX_REQUESTS*64];
  logic [31:0]  trial_words [MAX_TRIALS*TRIAL_WORDS];
  int           request_count;
  int           trial_count;

  task automatic load_case(input string folder);
    $readmemh({folder, "/count.hex"}, case_counts);
    request_count = int'(case_counts[1]);
    trial_count   = int'(case_counts[2]);
    if (case_counts[0] < 1 || case_counts[0] > MAX_REQUESTS || request_count < 1 || request_count > MAX_REQUESTS
        || trial_count < 1 || trial_count > MAX_TRIALS) begin
      $display("BENCH ERROR case %s: %0d pages, %0d requests, %0d trials", folder, case_counts[0], request_count,
               trial_count);
      $fatal(1, "case outside what the bench holds");
    end
    $readmemh({folder, "/requests.hex"}, request_words, 0, request_count - 1);
    $readmemh({folder, "/expected.hex"}, expected_returns, 0, 64*request_count - 1);
    $readmemh({folder, "/trials.hex"}, trial_words, 0, TRIAL_WORDS*trial_count - 1);
    u_memory.load(folder, int'(case_counts[0]));
  endtask

  function automatic int trial(input int index, input int word);
    return int'(signed'(trial_words[TRIAL_WORDS*index + word]));
  endfunction

  // ------------------------------------------------------------------
  // Host ports
  // ------------------------------------------------------------------

  longint cycle;
  longint progress_cycle;
  bit     collecting;
  int     current_request;
  int     return_index;
  int     return_errors;
  bit     line_error_seen [64];
  bit     line_seen [64];

  initial begin
    cycle          = 0;
    progress_cycle = 0;
    collecting     = 0;
    return_index   = 0;
    return_errors  = 0;
    host_req_valid = 1'b0;
    host_req_data  = '0;
    host_rsp_ready = 1'b1;
  end

  always @(posedge clk) begin
    logic [519:0] expected;
    cycle <= cycle + 1;
    if (rst_n && host_rsp_valid && host_rsp_ready) begin
      progress_cycle = cycle;
      if (!collecting || return_index >= 64) begin
        return_errors++;
        bench_error($sformatf("return of line %0d tag %h with no request outstanding", host_rsp_line, host_rsp_tag));
      end else begin
        expected = expected_returns[64*current_request + return_index];
        line_seen[host_rsp_line]       = 1;
        line_error_seen[host_rsp_line] = host_rsp_error;
        if (host_rsp_line != expected[517:512] || host_rsp_error != expected[519]
            || host_rsp_tag != request_words[current_request][63:48] || host_rsp_last != (return_index == 63)
            || (!expected[519] && host_rsp_data != expected[511:0])) begin
          return_errors++;
          bench_error($sformatf("request %0d return %0d: expected line %0d error %0d tag %h last %0d, seen line %0d error %0d tag %h last %0d%s",
                                current_request, return_index, expected[517:512], expected[519],
                                request_words[current_request][63:48], return_index == 63, host_rsp_line,
                                host_rsp_error, host_rsp_tag, host_rsp_last,
                                (host_rsp_data != expected[511:0]) ? ", data differs" : ""));
        end
        return_index++;
      end
    end
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // One request, offered until accepted, then all 64 returns with
  // host_rsp_ready held high
  task automatic run_request(input int request, output bit done);
    for (int line = 0; line < 64; line++) begin
      line_seen[line]       = 0;
      line_error_seen[line] = 0;
    end
    current_request = request;
    return_index    = 0;
    collecting      = 1;
    progress_cycle  = cycle;

    @(negedge clk);
    host_req_valid = 1'b1;
    host_req_data  = request_words[request][63:0];
    do begin
      @(posedge clk);
    end while (!host_req_ready && cycle - progress_cycle <= longint'(PROGRESS_LIMIT));
    @(negedge clk);
    host_req_valid = 1'b0;
    host_req_data  = '0;

    while (return_index < 64 && cycle - progress_cycle <= longint'(PROGRESS_LIMIT)) begin
      @(posedge clk);
    end
    done = return_index == 64;
    if (!done) begin
      return_errors++;
      bench_error($sformatf("request %0d: %0d of 64 returns, none for %0d cycles", request, return_index,
                            PROGRESS_LIMIT));
    end
    collecting = 0;
    wait_clk(IDLE_CYCLES);
  endtask

  // ------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------

  // Driven on the falling edge of reg_clk, by the four-phase rules of
  // the handshake
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                                 output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = write_data;
    waited    = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited <= register_timeout);
    read_data = reg_rdata;
    if (!reg_ack) begin
      bench_error($sformatf("no reg_ack for %s of %h in %0d reg_clk cycles", write ? "write" : "read", address,
                            register_timeout));
      read_data = 32'hDEAD_DEAD;
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited <= REGISTER_TIMEOUT);
    if (reg_ack) begin
      bench_error($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", REGISTER_TIMEOUT));
    end
  endtask

  task automatic read_copy_window(output logic [31:0] value);
    register_access(1'b0, (fault == 3) ? REG_LANE_CYCLES_01 : REG_COPY_WINDOW, 32'h0, value);
  endtask

  task automatic clear_copy_window(input bit skip);
    logic [31:0] ignored;
    if (!skip) begin
      register_access(1'b1, REG_COPY_WINDOW, 32'h0, ignored);
    end
  endtask

  // ------------------------------------------------------------------
  // Lane statistics at the partition ports
  // ------------------------------------------------------------------

  // The sign-off builds its benches against the netlist as well, where
  // the partitions are not visible, so these probes and the stimulus
  // check are built only with COPY_WINDOW_PROBES (set by run_copy_window)
`ifdef COPY_WINDOW_PROBES
  logic [3:0] lane_window [4];
  logic       lane_error [4];
  logic       lane_done [4];

  assign lane_window = '{dut.u_lane0.stat_copy_window, dut.u_lane1.stat_copy_window,
                         dut.u_lane2.stat_copy_window, dut.u_lane3.stat_copy_window};
  assign lane_error  = '{dut.u_lane0.stat_error, dut.u_lane1.stat_error, dut.u_lane2.stat_error,
                         dut.u_lane3.stat_error};
  assign lane_done   = '{dut.u_lane0.stat_done, dut.u_lane1.stat_done, dut.u_lane2.stat_done,
                         dut.u_lane3.stat_done};
`else
  logic [3:0] lane_window [4];
  logic       lane_error [4];
  logic       lane_done [4];

  assign lane_window = '{4'd0, 4'd0, 4'd0, 4'd0};
  assign lane_error  = '{1'b0, 1'b0, 1'b0, 1'b0};
  assign lane_done   = '{1'b0, 1'b0, 1'b0, 1'b0};
`endif

  bit         watching;
  logic [3:0] watch_first [4];
  int         window_changes [4];
  int         error_pulses [4];
  int         done_pulses [4];

  task automatic start_watch();
    @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      watch_first[lane]    = lane_window[lane];
      window_changes[lane] = 0;
      error_pulses[lane]   = 0;
      done_pulses[lane]    = 0;
    end
    watching = 1;
  endtask

  always @(posedge clk) begin
    if (watching) begin
      for (int lane = 0; lane < 4; lane++) begin
        window_changes[lane] += (lane_window[lane] != watch_first[lane]) ? 1 : 0;
        error_pulses[lane]   += lane_error[lane] ? 1 : 0;
        done_pulses[lane]    += lane_done[lane] ? 1 : 0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Trials
  // ------------------------------------------------------------------

  int primer_misses;
  int clear_misses;
  int reclear_misses;
  int error_misses;
  int clean_misses;
  int error_trials;
  int clean_trials;
  int other_misses;
  int flag_misses;
  int stimulus_misses;
  int hung_trials;

  function automatic bit round_trip(input logic [31:0] value, input int lane);
    return value[4*lane +: 4] == 4'd4 || value[4*lane +: 4] == 4'd5;
  endfunction

  function automatic bit every_lane_round_trip(input logic [31:0] value);
    return value[31:16] == 16'h0 && round_trip(value, 0) && round_trip(value, 1) && round_trip(value, 2)
           && round_trip(value, 3);
  endfunction

  // The error flags of the test page by the generator's layout: sub-block
  // `lane` from line `first_error` on, and no other line
  function automatic int flag_errors(input int lane, input int first_error);
    int wrong;
    wrong = 0;
    for (int line = 0; line < 64; line++) begin
      if (!line_seen[line] || line_error_seen[line] != (line / 16 == lane && line % 16 >= first_error)) begin
        wrong++;
      end
    end
    return wrong;
  endfunction

  task automatic run_trial(input int index);
    int          kind;
    int          lane;
    int          copies;
    int          first_error;
    int          primer;
    int          test;
    int          wrong_flags;
    bit          done;
    bit          held;
    bit          ended;
    logic [31:0] primed;
    logic [31:0] cleared;
    logic [31:0] after;
    logic [31:0] recleared;
    string       copy_noun;
    string       ending;

    kind        = trial(index, 0);
    lane        = trial(index, 1);
    copies      = trial(index, 2);
    first_error = trial(index, 3) + ((fault == 2) ? 1 : 0);
    primer      = trial(index, 4);
    test        = trial(index, 5);

    if (fault == 1 && index == 0) begin
      for (int position = 0; position < 64; position++) begin
        if (expected_returns[64*test + position][517:512] == 6'(16*lane + COPIES_LINE)) begin
          expected_returns[64*test + position][7:0] ^= 8'h01;
        end
      end
    end

    if (fault == 5) begin
      start_watch();
    end
    run_request(primer, done);
    hung_trials += done ? 0 : 1;
    read_copy_window(primed);
    primer_misses += every_lane_round_trip(primed) ? 0 : 1;

    clear_copy_window(fault == 4);
    read_copy_window(cleared);
    clear_misses += (cleared == 32'h0) ? 0 : 1;

    if (fault != 5) begin
      start_watch();
    end
    run_request(test, done);
    hung_trials += done ? 0 : 1;
    watching = 0;
    read_copy_window(after);

    // Nothing is taken while idle, so a lane whose sub-block ended in
    // error must not keep loading the register after this clear
    clear_copy_window(fault == 7);
    read_copy_window(recleared);
    reclear_misses += (recleared == 32'h0) ? 0 : 1;

    wrong_flags = flag_errors(lane, first_error);
    flag_misses += (wrong_flags == 0) ? 0 : 1;

    // The lane's figure must stay as it was before the clear, so the
    // register can learn it only at the end of the sub-block
    held  = window_changes[lane] == 0 && watch_first[lane] != 4'd0;
    ended = (kind == KIND_ERROR) ? (error_pulses[lane] == 1 && done_pulses[lane] == 0)
                                 : (error_pulses[lane] == 0 && done_pulses[lane] == 1);
    stimulus_misses += (held && ended) ? 0 : 1;

    // Every lane has made a far copy since reset and ended a sub-block
    // since the clear, so each nibble holds a figure
    other_misses += every_lane_round_trip((after & ~(32'hF << (4*lane))) | (32'h5 << (4*lane))) ? 0 : 1;

    if (kind == KIND_ERROR) begin
      error_trials++;
      error_misses += round_trip(after, lane) ? 0 : 1;
    end else begin
      clean_trials++;
      clean_misses += round_trip(after, lane) ? 0 : 1;
    end

    copy_noun = (copies == 1) ? "copy" : "copies";
    ending    = "clean end";
    if (kind == KIND_ERROR) begin
      ending = $sformatf("offset 0 at byte %0d (line %0d)", trial(index, 6), trial(index, 3));
    end
    $display("%s trial %0d: lane %0d, %0d far %s, %s; COPY_WINDOW %h after the primer, %h after the clear, %h after the page (lane %0d reads %0d), %h after the second clear",
             test_name, index, lane, copies, copy_noun, ending, primed[15:0], cleared[15:0], after[15:0], lane,
             after[4*lane +: 4], recleared[15:0]);
`ifdef COPY_WINDOW_PROBES
    $display("%s trial %0d: lane %0d stat_copy_window %0d at the clear, %0d cycles different since, %0d stat_error and %0d stat_done pulses; %0d lines with the wrong error flag",
             test_name, index, lane, watch_first[lane], window_changes[lane], error_pulses[lane], done_pulses[lane],
             wrong_flags);
`endif
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin
    string folder;

    checks_passed   = 0;
    checks_failed   = 0;
    bench_errors    = 0;
    primer_misses   = 0;
    clear_misses    = 0;
    reclear_misses  = 0;
    error_misses    = 0;
    clean_misses    = 0;
    error_trials    = 0;
    clean_trials    = 0;
    other_misses    = 0;
    flag_misses     = 0;
    stimulus_misses = 0;
    hung_trials     = 0;
    watching        = 0;
    reg_req         = 1'b0;
    reg_write       = 1'b0;
    reg_addr        = '0;
    reg_wdata       = '0;
    signoff_mode = !$value$plusargs("name=%s", test_name);
    if (signoff_mode) begin
      test_name = "copy_window";
    end
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = DEFAULT_CASES;
    end
    if (signoff_mode || !$value$plusargs("fault=%d", fault)) begin
      fault = 0;
    end
    register_timeout = (fault == 6) ? 1 : REGISTER_TIMEOUT;
    load_case(folder);
    $display("%s: GATE_LINES %0d STORE_LINES %0d, %0d requests in %0d trials from %s%s", test_name, GATE_LINES,
             STORE_LINES, request_count, trial_count, folder, (fault != 0) ? $sformatf(", fault %0d", fault) : "");
    start_watchdog();

    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        #40.0;
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join_none
    wait_clk(RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    wait (reg_rst_n);
    wait_clk(20);

    for (int index = 0; index < trial_count; index++) begin
      run_trial(index);
    end

    report(hung_trials == 0 && return_errors == 0 && u_memory.error_count == 0, "returns",
           $sformatf("%0d returns against the reference model in order, with tag, line, last, error flag and the data of every line not in error: %0d wrong, %0d requests hung, %0d memory errors",
                     64*request_count, return_errors, hung_trials, u_memory.error_count));
    report(flag_misses == 0, "error lines",
           $sformatf("host_rsp_error on the test page exactly from the line of the offset-0 token's match to the end of its sub-block, the far copies' line %0d returned with data: %0d of %0d trials wrong",
                     COPIES_LINE, flag_misses, trial_count));
    report(primer_misses == 0, "primed",
           $sformatf("COPY_WINDOW 4 or 5 in every lane after the primer page: %0d of %0d trials missed", primer_misses,
                     trial_count));
    report(clear_misses == 0, "cleared",
           $sformatf("COPY_WINDOW 0 after its write with the block idle: %0d of %0d trials missed", clear_misses,
                     trial_count));
    report(reclear_misses == 0, "cleared after the page",
           $sformatf("COPY_WINDOW 0 after a second write with the block idle after the test page: %0d of %0d trials missed",
                     reclear_misses, trial_count));
`ifdef COPY_WINDOW_PROBES
    report(stimulus_misses == 0, "stimulus",
           $sformatf("lane's stat_copy_window nonzero and unchanged from the clear to the end of the test page, one stat_error and no stat_done (error) or the reverse (clean end): %0d of %0d trials missed",
                     stimulus_misses, trial_count));
`else
    $display("%s stimulus not run: lane ports are probed only with COPY_WINDOW_PROBES", test_name);
`endif
    report(error_trials > 0 && error_misses == 0, "copy window after an error",
           $sformatf("lane's nibble 4 or 5 after far copies in a sub-block that ends in a decode error: %0d of %0d trials read otherwise",
                     error_misses, error_trials));
    report(clean_trials > 0 && clean_misses == 0, "copy window after a clean end",
           $sformatf("lane's nibble 4 or 5 after the same copies in a sub-block that ends without error: %0d of %0d trials read otherwise",
                     clean_misses, clean_trials));
    report(other_misses == 0, "other lanes",
           $sformatf("nibbles of the three lanes with near copies only 4 or 5 after the test page, their figure from the primer taken at the end of their sub-blocks: %0d of %0d trials read otherwise",
                     other_misses, trial_count));
    report(bench_errors == return_errors, "register port",
           $sformatf("every access acknowledged and closed within %0d reg_clk cycles: %0d errors", register_timeout,
                     bench_errors - return_errors));

    $display("%s: %0d passed, %0d failed", test_name, checks_passed, checks_failed);
    finish_run(checks_failed == 0);
  end

  task automatic finish_run(input bit passed);
    if (passed) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    if (!passed && !signoff_mode) begin
      $fatal(1, "%s failed", test_name);
    end
    $finish;
  endtask

  task automatic start_watchdog();
    fork
      begin
        #(TRIAL_LIMIT_NS * trial_count * period_ns);
        $display("%s FAIL watchdog: still running after %0.0f ns", test_name, TRIAL_LIMIT_NS * trial_count * period_ns);
        finish_run(1'b0);
      end
    join_none
  endtask

endmodule
