// ======================================================================
// directed_tb.sv   directed tests of the return path of dcmp
// ======================================================================

`timescale 1ns/1ps

`ifndef DIRECTED_FAULT
`define DIRECTED_FAULT 0
`endif

module directed_tb;

  import directed_pkg::*;

  localparam int  MAX_REQUESTS      = 128;
  localparam int  MAX_TRIALS        = 40;
  localparam int  TRIAL_WORDS       = 8;
  localparam int  PROGRESS_LIMIT    = 5000;
  localparam int  WAIT_LIMIT        = 4000;
  localparam real PAGE_CYCLES_LIMIT = 128.5;
  localparam int  RESET_CYCLES      = 16;
  localparam real REGISTER_RESET_NS = 40.0;

  // DIRECTED_FAULT gives the bench a wrong view of a core reset: 6 counts
  // a request offered in its last cycle as lost in it, and 7 sees its
  // release one clk edge late
  localparam bit  OFFER_LOST_FAULT  = `DIRECTED_FAULT == 6;
  localparam int  LATE_RELEASE      = (`DIRECTED_FAULT == 7) ? 1 : 0;

  // ------------------------------------------------------------------
  // Clocks, reset and design
  // ------------------------------------------------------------------

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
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
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  dcmp dut (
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
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (16'h0),
    .reg_wdata      (32'h0),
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
  int    checks_unreached;
  int    bench_errors;

  function automatic void report(input bit passed, input string check, input string detail);
    if (passed) begin
      checks_passed++;
    end else begin
      checks_failed++;
    end
    $display("%s %s %s: %s", test_name, passed ? "PASS" : "FAIL", check, detail);
  endfunction

  // A stimulus whose intended state the design never entered. The
  // test's checks still ran, but proved nothing about that state.
  function automatic void unreached(input string check, input string detail);
    checks_unreached++;
    $display("%s UNREACHED %s: %s", test_name, check, detail);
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

    // Requests are accepted in file order, so request i is page i of the
    // monitor's count
    for (int request = 0; request < request_count; request++) begin
      requested_line[request] = int'(request_words[request][11:6]);
    end
  endtask

  function automatic int trial(input int index, input int word);
    return int'(signed'(trial_words[TRIAL_WORDS*index + word]));
  endfunction

  // ------------------------------------------------------------------
  // Host ports
  // ------------------------------------------------------------------

  localparam int HOST_READY    = 0;
  localparam int HOST_STALL    = 1;
  localparam int HOST_PERIODIC = 2;

  longint cycle;
  longint progress_cycle;
  int     host_mode;
  int     host_period;
  int     host_burst;
  longint host_phase;

  int     offer_queue [$];
  bit     offer_active;
  int     offer_request;
  int     outstanding [$];
  int     return_index;
  int     returns_checked;
  int     return_errors;
  longint completion_cycle [MAX_REQUESTS];
  longint first_return_cycle [MAX_REQUESTS];
  bit     completed [MAX_REQUESTS];

  // Requests lost in a core reset, and the clk edges since its release
  bit     reset_grace;
  int     release_edges;
  int     returns_lost;
  int     stale_returns;
  bit     lost [MAX_REQUESTS];
  int     accept_edge [MAX_REQUESTS];

  initial begin
    cycle          = 0;
    progress_cycle = 0;
    host_mode      = HOST_READY;
    host_period    = 1;
    host_burst     = 1;
    host_phase     = 0;
    offer_active   = 0;
    return_index   = 0;
    reset_grace    = 0;
    release_edges  = 0;
    returns_lost   = 0;
    stale_returns  = 0;
    host_req_valid = 1'b0;
    host_req_data  = '0;
    host_rsp_ready = 1'b0;
  end

  function automatic void check_return(input int request, input int index);
    logic [519:0] expected;
    string        data_note;
    expected  = expected_returns[64*request + index];
    data_note = (host_rsp_data != expected[511:0]) ? ", data differs" : "";
    returns_checked++;
    if (host_rsp_line != expected[517:512] || host_rsp_error != expected[519]
        || host_rsp_tag != request_words[request][63:48] || host_rsp_last != (index == 63)
        || (!expected[519] && host_rsp_data != expected[511:0])) begin
      return_errors++;
      bench_error($sformatf("request %0d return %0d: expected line %0d error %0d tag %h last %0d, seen line %0d error %0d tag %h last %0d%s",
                            request, index, expected[517:512], expected[519], request_words[request][63:48],
                            index == 63, host_rsp_line, host_rsp_error, host_rsp_tag, host_rsp_last, data_note));
    end
  endfunction

  function automatic bit stale_return();
    for (int request = 0; request < request_count; request++) begin
      if (lost[request] && host_rsp_tag == request_words[request][63:48]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A transfer on the first edge after rst_n falls lies within the port
  // gates' 1 ns, so it counts as made before the reset
  always @(posedge clk) begin
    cycle <= cycle + 1;
    release_edges = rst_n ? release_edges + 1 : -LATE_RELEASE;
    if (rst_n || reset_grace) begin
      if (host_rsp_valid && host_rsp_ready) begin
        progress_cycle = cycle;
        if (returns_lost > 0 && stale_return()) begin
          stale_returns++;
        end
        if (outstanding.size() == 0) begin
          return_errors++;
          bench_error($sformatf("return of line %0d tag %h with no request outstanding", host_rsp_line,
                                host_rsp_tag));
        end else begin
          check_return(outstanding[0], return_index);
          if (return_index == 0) begin
            first_return_cycle[outstanding[0]] = cycle;
          end
          return_index++;
          if (return_index == 64) begin
            completion_cycle[outstanding[0]] = cycle;
            completed[outstanding[0]]        = 1;
            void'(outstanding.pop_front());
            return_index = 0;
          end
        end
      end
      if (host_req_valid && host_req_ready) begin
        progress_cycle = cycle;
        accept_edge[offer_request] = release_edges;
        outstanding.push_back(offer_request);
        offer_active = 0;
      end
    end
    reset_grace = 0;

    if (!offer_active && offer_queue.size() > 0) begin
      offer_request = offer_queue.pop_front();
      offer_active  = 1;
      if (outstanding.size() == 0) begin
        progress_cycle = cycle;
      end
    end
    host_req_valid <= offer_active;
    host_req_data  <= offer_active ? request_words[offer_request][63:0] : 64'h0;

    case (host_mode)
      HOST_STALL:    host_rsp_ready <= 1'b0;
      HOST_PERIODIC: host_rsp_ready <= ((cycle + 1 - host_phase) % longint'(host_period)) < longint'(host_burst);
      default:       host_rsp_ready <= 1'b1;
    endcase
  end

  function automatic bit host_idle();
    return offer_queue.size() == 0 && !offer_active && outstanding.size() == 0;
  endfunction

  // ------------------------------------------------------------------
  // Traffic tasks
  // ------------------------------------------------------------------

  bit hung;

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic send(input int first, input int count);
    for (int request = first; request < first + count; request++) begin
      completed[request] = 0;
      offer_queue.push_back(request);
    end
  endtask

  // Every request returned, or no progress for PROGRESS_LIMIT cycles
  task automatic wait_idle();
    while (!host_idle() && !hung) begin
      @(posedge clk);
      if (cycle - progress_cycle > longint'(PROGRESS_LIMIT)) begin
        hung = 1;
        bench_error($sformatf("no request or return for %0d cycles: %0d requests outstanding, return %0d of the first",
                              PROGRESS_LIMIT, outstanding.size(), return_index));
      end
    end
    wait_clk(40);
  endtask

  task automatic wait_first_return(input int request);
    while (first_return_cycle[request] < 0 && !hung) begin
      @(posedge clk);
      if (cycle - progress_cycle > longint'(PROGRESS_LIMIT)) begin
        hung = 1;
        bench_error($sformatf("request %0d never returned its first line", request));
      end
    end
  endtask

  // Returns `index` of request `request` taken, or the request done
  task automatic wait_returns(input int request, input int index);
    while (!hung && !completed[request] && !(outstanding.size() > 0 && outstanding[0] == request
                                              && return_index >= index)) begin
      @(posedge clk);
      if (cycle - progress_cycle > longint'(PROGRESS_LIMIT)) begin
        hung = 1;
        bench_error($sformatf("request %0d stopped at return %0d", request, return_index));
      end
    end
  endtask

  // Lanes other than `behind` have finished their 16 lines of `page`, and
  // `behind` at least 14
  task automatic wait_page_written(input int page, input int behind, output bit reached);
    int waited;
    waited  = 0;
    reached = 0;
    while (!reached && waited < WAIT_LIMIT && !hung) begin
      @(posedge clk);
      waited++;
      reached = 1;
      for (int lane = 0; lane < 4; lane++) begin
        if (lines_finished[page][lane] < ((lane == behind) ? 14 : 16)) begin
          reached = 0;
        end
      end
    end
    wait_clk(8);
  endtask

  task automatic set_host(input int mode, input int period = 1, input int burst = 1, input int phase = 0);
    host_mode   = mode;
    host_period = period;
    host_burst  = burst;
    host_phase  = cycle + longint'(phase);
  endtask

  function automatic real page_cycles(input int first, input int count, input int skip);
    return real'(completion_cycle[first + count - 1] - completion_cycle[first + skip - 1]) / real'(count - skip);
  endfunction

  function automatic string intervals(input int first, input int count);
    string text;
    text = "";
    for (int request = first + 1; request < first + count; request++) begin
      text = {text, $sformatf(" %0d", completion_cycle[request] - completion_cycle[request - 1])};
    end
    return text;
  endfunction

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  // One trial of D1, D3, D5 and FL1. With a lane behind, the memory holds
  // back that lane's input so that it owes its last two lines of the
  // trial's first page, and the host stalls from the first return until
  // the other lanes have finished that page. Otherwise the host stalls
  // for a fixed time after the first return. The host then takes `burst`
  // lines every `period` cycles, and the held input follows `delay`
  // cycles later.
  int stimulus_misses;
  int stall_decoding;

  task automatic run_trial(input int index);
    int first;
    int behind;
    int delay;
    bit reached;
    int starts_before;
    int least_before;

    first  = trial(index, 0);
    behind = trial(index, 2);
    delay  = trial(index, 4);
    if (behind >= 0) begin
      u_memory.hold_lane   = behind;
      u_memory.hold_page   = int'(request_words[first][79:72]);
      u_memory.hold_beat   = trial(index, 3);
      u_memory.hold_active = 1;
    end
    starts_before = next_page_starts;
    least_before  = least_space;
    least_space   = 1 << 30;
    set_host(HOST_READY);
    send(first, trial(index, 1));
    wait_first_return(first);
    set_host(HOST_STALL);
    if (behind >= 0) begin
      wait_page_written(first, behind, reached);
      if (!reached || lines_finished[first][behind] != 14) begin
        stimulus_misses++;
        $display("%s trial %0d: lane %0d finished %0d lines of page %0d when the host resumed", test_name, index,
                 behind, lines_finished[first][behind], first);
      end
    end else begin
      wait_clk(trial(index, 5));
    end
    if (test_name == "D3") begin
      report_stall(index, first);
    end
    set_host(HOST_PERIODIC, trial(index, 6), trial(index, 7));
    wait_clk(delay);
    u_memory.hold_active = 0;
    wait_idle();
    $display("%s trial %0d: lane %0d behind, host %0d of %0d cycles, %0d next-page starts, least F - U before one %0d",
             test_name, index, behind, trial(index, 7), trial(index, 6), next_page_starts - starts_before,
             least_space);
    least_space = (least_before < least_space) ? least_before : least_space;
  endtask

  task automatic test_trials();
    stimulus_misses = 0;
    stall_decoding  = 0;
    for (int index = 0; index < trial_count; index++) begin
      run_trial(index);
    end
    if (test_name == "D1" || test_name == "D5" || test_name == "FL1") begin
      report(stimulus_misses == 0, "stimulus",
             $sformatf("lane behind owed exactly its last two lines when the host resumed, %0d trials missed",
                       stimulus_misses));
    end
    if (test_name == "D3" && stall_decoding == 0) begin
      unreached("page N+2 decoded during the stall",
                "no lane had taken the command of page N+2 at the end of any stall, so the bits were checked with page N+2 not yet decoded");
    end
    if (test_name == "D5") begin
      $display("%s least cycles from a read to the next write of its slot: macro slots %0d, line registers %0d",
               test_name, least_write_gap[0], least_write_gap[1]);
      report(reuse_after_end[0] > 0 && reuse_after_end[1] > 0, "reuse after a page's last read",
             $sformatf("starts 1 to 3 cycles after the page's last read freed their slot: %0d into macro slots, %0d into line registers",
                       reuse_after_end[0], reuse_after_end[1]));
      report(start_before_end[1] > 0, "stored start before a page's last read",
             $sformatf("next-page lines started into a line register 1 to 3 cycles before the page's last read: %0d (macro slots %0d)",
                       start_before_end[1], start_before_end[0]));
    end
  endtask

  // D3: what the lanes hold at the end of the host stall
  function automatic void report_stall(input int index, input int first);
    int decoding;
    decoding = 0;
    for (int lane = 0; lane < 4; lane++) begin
      decoding += (command_cycle[first + 2][lane] >= 0) ? 1 : 0;
    end
    stall_decoding += decoding;
    $display("%s trial %0d: at the end of the %0d-cycle stall, lines of page N+1 started by lane %0d %0d %0d %0d, lanes that have taken page N+2 %0d",
             test_name, index, trial(index, 5), lane_started_of(first + 1, 0), lane_started_of(first + 1, 1),
             lane_started_of(first + 1, 2), lane_started_of(first + 1, 3), decoding);
  endfunction

  function automatic int lane_started_of(input int page, input int lane);
    return dut.u_directed_monitor.lane_started[page][lane];
  endfunction

  // D2: requests for lines 63 and 0, then eight more, host always ready
  task automatic test_rule_of_fall();
    int  first;
    int  count;
    real figure;
    first = trial(0, 0);
    count = trial(0, 1);
    set_host(HOST_READY);
    send(first, count);
    wait_idle();
    figure = page_cycles(first, count, 2);
    $display("%s page intervals:%s", test_name, intervals(first, count));
    report(!hung && figure <= PAGE_CYCLES_LIMIT, "page cycles",
           $sformatf("%0.1f cycles a page over pages 3 to %0d, limit %0.1f", figure, count, PAGE_CYCLES_LIMIT));
  endtask

  // D4: requests for lines 63 and 0, the host ready one cycle in three
  // while page N's last eight lines are read, then other periods
  task automatic test_withdrawn_grant();
    int    first;
    string withdrawn_note;
    for (int index = 0; index < trial_count; index++) begin
      first = trial(index, 0);
      set_host(HOST_READY);
      send(first, 2);
      wait_returns(first, 53);
      set_host(HOST_PERIODIC, trial(index, 3), 1, trial(index, 2));
      wait_returns(first, 64);
      set_host(HOST_READY);
      wait_idle();
      $display("%s trial %0d: host ready 1 cycle in %0d, phase %0d, page N+1 returned %0d, lane grants %0d, withdrawn %0d, within two cycles %0d",
               test_name, index, trial(index, 3), trial(index, 2), completed[first + 1], grants, withdrawn_grants,
               short_grants);
    end
    if (short_grants == 0) begin
      withdrawn_note = (withdrawn_grants == 0) ? "none withdrawn"
                       : $sformatf("%0d withdrawn, the shortest after %0d cycles", withdrawn_grants, shortest_withdrawn);
      unreached("withdrawn grant", $sformatf("no lane grant of %0d was withdrawn within two cycles of rising (%s), so no hang after one could be provoked",
                                             grants, withdrawn_note));
    end else begin
      report(1, "withdrawn grant", $sformatf("%0d lane grants withdrawn within two cycles of rising, with no next-page start",
                                             short_grants));
    end
  endtask

  // FL2: back-to-back bank-pair pages requesting one of lines 15, 31, 47
  // and 63, the lane of that line last in the first page's stagger
  task automatic test_last_lines();
    string streams [2];
    int    first;
    int    count;
    int    misses;
    real   figure;
    streams = '{"bank_pair_far8", "bank_pair_4_5"};
    misses  = 0;
    for (int index = 0; index < trial_count; index++) begin
      first = trial(index, 0);
      count = trial(index, 1);
      set_host(HOST_READY);
      send(first, count);
      wait_idle();
      figure = page_cycles(first, count, 2);
      misses += (hung || figure > PAGE_CYCLES_LIMIT) ? 1 : 0;
      $display("%s %s line %0d: %0.1f cycles a page over pages 3 to %0d, intervals%s", test_name,
               streams[trial(index, 2)], trial(index, 3), figure, count, intervals(first, count));
    end
    report(misses == 0, "page cycles",
           $sformatf("%0d of %0d batches above %0.1f cycles a page", misses, trial_count, PAGE_CYCLES_LIMIT));
  endtask

  // Gate: one 137-cycle sub-block ahead of bank-pair pages
  task automatic test_gate();
    int  first;
    int  count;
    int  misses;
    int  lead;
    real figure;
    misses = 0;
    for (int index = 0; index < trial_count; index++) begin
      first = trial(index, 0);
      count = trial(index, 1);
      set_host(HOST_READY);
      send(first, count);
      wait_idle();
      figure = page_cycles(first, count, 5);
      lead   = 0;
      for (int page = first + 5; page < first + count; page++) begin
        lead = (page_lead[page] > lead) ? page_lead[page] : lead;
      end
      misses += (hung || figure > PAGE_CYCLES_LIMIT) ? 1 : 0;
      $display("%s line %0d lead %0d slow %0d: %0.1f cycles a page over pages 6 to %0d, largest lane lead %0d cycles, intervals%s",
               test_name, trial(index, 2), trial(index, 3), trial(index, 4), figure, count, lead,
               intervals(first, count));
    end
    report(misses == 0, "page cycles",
           $sformatf("%0d of %0d batches above %0.1f cycles a page", misses, trial_count, PAGE_CYCLES_LIMIT));
  endtask

  // ------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------

  // rst_n is asserted and released 0.3 ns after a clk edge, away from
  // the edge at which the ports are sampled
  localparam real RESET_PHASE_NS  = 0.3;
  localparam real GATE_CLOSE_NS   = 1.0;
  localparam real FLAGS_RESET_NS  = 3.0;
  localparam int  READY_EDGE      = 5;
  localparam int  FILL_CYCLES     = 300;
  localparam int  FILL_LIMIT      = 800;
  localparam int  MACRO_SLOTS     = 64;

  bit      reset_watch;
  realtime reset_time;
  realtime register_reset_time;
  int      port_errors;
  int      host_ready_edge;
  int      memory_ready_edge;

  initial begin
    reset_watch         = 0;
    reset_time          = -1.0e9;
    register_reset_time = -1.0e9;
    port_errors         = 0;
  end

  function automatic void port_error(input string message);
    port_errors++;
    bench_error(message);
  endfunction

  // Handshake outputs between clk edges, where they have settled
  always @(negedge clk) begin
    if (reset_watch) begin
      if (((!rst_n && $realtime - reset_time > GATE_CLOSE_NS) || (rst_n && release_edges < READY_EDGE))
          && (host_req_ready || host_rsp_valid || mem_req_valid || mem_rsp_ready)) begin
        port_error($sformatf("%s: host_req_ready %0d host_rsp_valid %0d mem_req_valid %0d mem_rsp_ready %0d",
                             rst_n ? $sformatf("clk edge %0d after rst_n was released", release_edges)
                                   : $sformatf("%0.1f ns after rst_n fell", $realtime - reset_time),
                             host_req_ready, host_rsp_valid, mem_req_valid, mem_rsp_ready));
      end
      if (!host_rsp_valid && (host_rsp_last || host_rsp_error)
          && !(!rst_n && $realtime - reset_time < FLAGS_RESET_NS)) begin
        port_error($sformatf("host_rsp_last %0d host_rsp_error %0d with host_rsp_valid low, rst_n %0d", host_rsp_last,
                             host_rsp_error, rst_n));
      end
      if (!reg_rst_n && $realtime - register_reset_time > GATE_CLOSE_NS && (reg_ack || reg_rdata != 0)) begin
        port_error($sformatf("%0.1f ns after reg_rst_n fell: reg_ack %0d reg_rdata %h", $realtime - register_reset_time,
                             reg_ack, reg_rdata));
      end
      if (rst_n && host_ready_edge < 0 && host_req_ready) begin
        host_ready_edge = release_edges;
      end
      if (rst_n && memory_ready_edge < 0 && mem_rsp_ready) begin
        memory_ready_edge = release_edges;
      end
    end
  end

  // Whole lines in the line registers now, and those of the page being
  // returned
  int    held_lines;
  int    held_returning;
  string held_first;

  function automatic void note_held_lines();
    int page;
    page           = dut.u_directed_monitor.read_count / 64;
    held_lines     = 0;
    held_returning = 0;
    held_first     = "none";
    for (int slot = MACRO_SLOTS; slot < dut.u_directed_monitor.SLOTS; slot++) begin
      if (dut.u_directed_monitor.owned[slot] && dut.u_directed_monitor.owner_transfers[slot] == 4) begin
        held_lines++;
        if (dut.u_directed_monitor.owner_page[slot] == page) begin
          if (held_returning == 0) begin
            held_first = $sformatf("slot %0d line %0d", slot, dut.u_directed_monitor.owner_line[slot]);
          end
          held_returning++;
        end
      end
    end
  endfunction

  // Requests in flight are lost, and the monitor counts pages from the
  // reset on, so its page 0 becomes request `next`
  function automatic void drop_requests(input int next);
    for (int index = 0; index < outstanding.size(); index++) begin
      lost[outstanding[index]] = 1;
      returns_lost += 64 - ((index == 0) ? return_index : 0);
    end
    if (offer_active) begin
      lost[offer_request] = 1;
      returns_lost += 64;
    end
    foreach (offer_queue[index]) begin
      lost[offer_queue[index]] = 1;
      returns_lost += 64;
    end
    outstanding.delete();
    offer_queue.delete();
    offer_active = 0;
    return_index = 0;
    for (int page = 0; page < MAX_PAGES; page++) begin
      requested_line[page] = (next + page < request_count) ? int'(request_words[next + page][11:6]) : 0;
    end
  endfunction

  // rst_n for its minimum of 16 clk cycles, with reg_rst_n for its own
  // 4 reg_clk cycles when `register_port` is set. Requests `next` on are
  // offered from the last cycle of the reset when `offer` is set.
  task automatic core_reset(input bit register_port, input int next, input int count, input bit offer);
    @(posedge clk);
    #(RESET_PHASE_NS);
    note_held_lines();
    reset_time        = $realtime;
    host_ready_edge   = -1;
    memory_ready_edge = -1;
    rst_n             = 1'b0;
    reset_grace       = 1;
    if (register_port) begin
      reg_rst_n           = 1'b0;
      register_reset_time = $realtime;
      fork
        begin
          #(REGISTER_RESET_NS);
          @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
      join_none
    end
    set_host(HOST_READY);

    @(posedge clk);
    @(negedge clk);
    drop_requests(next);
    #(reset_time + real'(RESET_CYCLES - 1) - $realtime);
    if (offer) begin
      send(next, count);
      if (OFFER_LOST_FAULT) begin
        lost[next]   = 1;
        returns_lost += 64;
      end
    end
    #(reset_time + real'(RESET_CYCLES) - $realtime);
    rst_n          = 1'b1;
    progress_cycle = cycle;
  endtask

  // Point 1 is a read of a line register, point 2 a write into one, each
  // seen between edges so that the reset follows the edge that makes it
  task automatic wait_reset_point(input int point);
    int waited;
    bit seen;
    if (point == 0) begin
      wait_clk(FILL_CYCLES);
      return;
    end
    waited = 0;
    seen   = 0;
    while (!seen && waited < WAIT_LIMIT && !hung) begin
      @(negedge clk);
      waited++;
      if (point == 1) begin
        seen = dut.u_directed_monitor.read_enable && dut.u_directed_monitor.read_slot >= MACRO_SLOTS;
      end else begin
        for (int pair = 0; pair < 4; pair++) begin
          seen |= dut.u_directed_monitor.write_enable[pair]
                  && dut.u_directed_monitor.write_slot[pair] >= MACRO_SLOTS;
        end
      end
    end
  endtask

  // RST: lines of the returning page held in the line registers, a core
  // reset in the middle of that page, then pages that need every slot
  task automatic test_reset();
    string points [3];
    string resets;
    int    first;
    int    earlier;
    int    later;
    int    gap;
    int    point;
    int    returns_before;
    int    returning;
    int    waited;
    int    filled;
    int    written;
    bit    register_port;
    bit    valid_at_reset;
    bit    reached;
    bit    ready_right;
    bit    filled_right;
    int    misses;
    int    ready_misses;
    int    fill_misses;
    points       = '{"after 300 cycles", "after a line register's read", "after a write into a line register"};
    misses       = 0;
    ready_misses = 0;
    fill_misses  = 0;
    reset_watch  = 1;

    for (int index = 0; index < trial_count; index++) begin
      first         = trial(index, 0);
      earlier       = trial(index, 2);
      later         = trial(index, 1) - earlier;
      point         = trial(index, 5);
      register_port = trial(index, 6) != 0;
      gap           = trial(index, 7);

      set_host(HOST_READY);
      send(first, earlier);
      wait_returns(first, trial(index, 3));
      if (trial(index, 4) == 0) begin
        set_host(HOST_STALL);
      end else begin
        set_host(HOST_PERIODIC, trial(index, 4), 1);
      end
      wait_reset_point(point);
      returns_before = return_index;
      returning      = (outstanding.size() > 0) ? outstanding[0] : -1;
      reached        = returning == first && return_index > 0;
      valid_at_reset = host_rsp_valid;
      core_reset(register_port, first + earlier, later, gap == 0);
      reached &= held_returning > 0;

      if (gap > 0) begin
        wait_clk(gap);
        send(first + earlier, later);
      end
      wait_first_return(first + earlier);
      set_host(HOST_STALL);
      waited = 0;
      while (most_held < dut.u_directed_monitor.SLOTS && waited < FILL_LIMIT && !hung) begin
        @(posedge clk);
        waited++;
      end
      filled  = most_held;
      written = slots_used;
      set_host(HOST_READY);
      wait_idle();

      ready_right  = host_ready_edge == READY_EDGE && memory_ready_edge == READY_EDGE
                     && (gap > 0 || accept_edge[first + earlier] == host_ready_edge + 1);
      filled_right = filled == dut.u_directed_monitor.SLOTS && written == dut.u_directed_monitor.SLOTS;
      misses       += reached ? 0 : 1;
      ready_misses += ready_right ? 0 : 1;
      fill_misses  += filled_right ? 0 : 1;
      resets = register_port ? "rst_n and reg_rst_n" : "rst_n alone";
      $display("%s trial %0d: %s %s at return %0d of request %0d, host_rsp_valid %0d; %0d whole lines in line registers, %0d of the returning page (first %s)",
               test_name, index, resets, points[point], returns_before,
               returning, valid_at_reset, held_lines, held_returning, held_first);
      $display("%s trial %0d: host_req_ready and mem_rsp_ready high from edges %0d and %0d after release, request %0d %s on edge %0d, then %0d slots held at once and %0d written",
               test_name, index, host_ready_edge, memory_ready_edge, first + earlier,
               (gap == 0) ? "offered from the first cycle, accepted" : $sformatf("offered %0d cycles later, accepted", gap),
               accept_edge[first + earlier], filled, written);
      if (!reached) begin
        unreached("line register held at the reset",
                  $sformatf("trial %0d: %0d lines of the returning page in line registers, return %0d of request %0d, the trial's first %0d",
                            index, held_returning, returns_before, returning, first));
      end
    end
    reset_watch = 0;

    report(misses == 0, "stimulus",
           $sformatf("a whole line of the returning page in a line register at the reset, in the middle of the page: %0d of %0d trials missed",
                     misses, trial_count));
    report(port_errors == 0, "ports in reset",
           $sformatf("handshake outputs low from 1 ns after the assertion to the fourth clk edge after release, flags low with no valid, reg_ack and reg_rdata low in a register-port reset: %0d errors",
                     port_errors));
    report(ready_misses == 0, "first cycle after reset",
           $sformatf("host_req_ready and mem_rsp_ready high from the fifth clk edge after release, and a request offered in the first cycle accepted on the next: %0d of %0d trials missed",
                     ready_misses, trial_count));
    report(stale_returns == 0, "no return from before the reset",
           $sformatf("%0d returns of requests lost in a reset, %0d returns lost", stale_returns, returns_lost));
    report(reset_slot_errors == 0 && reset_reuses > 0, "slots free after reset",
           $sformatf("%0d first transfers after a reset into slots that held a line at it, %0d of them into a slot still held",
                     reset_reuses, reset_slot_errors));
    report(fill_misses == 0, "free list whole after reset",
           $sformatf("%0d slots held at once and written after each reset: %0d of %0d trials short", dut.u_directed_monitor.SLOTS,
                     fill_misses, trial_count));
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  function automatic string gate_detail();
    if (dut.u_directed_monitor.GATE_LINES < 0) begin
      return "the design has no GATE_LINES parameter";
    end
    return $sformatf("GATE_LINES %0d, %0d commands of a later page checked, %0d errors, least lines started at a gated command %0d",
                     dut.u_directed_monitor.GATE_LINES, gate_commands, failures[CHECK_GATE], gate_least_lines);
  endfunction

  initial begin
    string folder;
    string hang_note;
    string lost_note;

    checks_passed = 0;
    checks_failed    = 0;
    checks_unreached = 0;
    bench_errors     = 0;
    hung          = 0;
    clear();
    if (!$value$plusargs("test=%s", test_name) || !$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "usage: +test=NAME +cases=FOLDER");
    end
    load_case({folder, "/", test_name});
    for (int request = 0; request < MAX_REQUESTS; request++) begin
      first_return_cycle[request] = -1;
    end
    $display("%s: %0d requests in %0d trials", test_name, request_count, trial_count);

    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        #(REGISTER_RESET_NS);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join_none
    wait_clk(RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk(10);
    progress_cycle = cycle;

    case (test_name)
      "D1", "D3", "D5", "FL1": test_trials();
      "D2":        test_rule_of_fall();
      "D4":        test_withdrawn_grant();
      "FL2":       test_last_lines();
      "GATE":      test_gate();
      "RST":       test_reset();
      default:     $fatal(1, "unknown test %s", test_name);
    endcase

    // Checks of every test
    hang_note = hung ? ", block hung" : "";
    lost_note = (returns_lost > 0) ? $sformatf(", %0d lost in resets", returns_lost) : "";
    report(!hung && return_errors == 0 && returns_checked + returns_lost == 64*request_count && u_memory.error_count == 0,
           "returns", $sformatf("%0d of %0d returns checked against the reference model, %0d wrong, %0d memory errors%s%s",
                               returns_checked, 64*request_count, return_errors, u_memory.error_count, lost_note,
                               hang_note));
    report(failures[CHECK_SLOTS] == 0, "slot ownership",
           $sformatf("%0d writes and %0d reads against the slots' owners, %0d errors, %0d lines in slots 64 and up",
                     writes, reads, failures[CHECK_SLOTS], stored_lines));
    report(failures[CHECK_SPACE] == 0, "next-page starts within F - U",
           $sformatf("%0d next-page starts, least F - U before one %0d, most lanes starting in 4 cycles %0d, %0d errors; lane grants %0d, withdrawn before a start %0d, %0d of them within two cycles",
                     next_page_starts, least_space, lanes_in_window, failures[CHECK_SPACE], grants, withdrawn_grants,
                     short_grants));
    report(failures[CHECK_FALL] == 0, "drain_free low between starts",
           $sformatf("%0d starts, %0d without a low drain_free since the last start of the line", starts,
                     failures[CHECK_FALL]));
    report(failures[CHECK_LATER] == 0, "no bit for a page after the next",
           $sformatf("%0d cycles or starts with a line of a page after the next one", failures[CHECK_LATER]));
    if (test_name == "GATE") begin
      report(dut.u_directed_monitor.GATE_LINES >= 0 && failures[CHECK_GATE] == 0 && gate_commands > 0, "gate",
             gate_detail());
    end else if (dut.u_directed_monitor.GATE_LINES >= 0) begin
      report(failures[CHECK_GATE] == 0, "gate", gate_detail());
    end else begin
      $display("%s SKIP gate: %s", test_name, gate_detail());
    end

    $display("%s: %0d passed, %0d failed, %0d unreached", test_name, checks_passed, checks_failed, checks_unreached);
    if (checks_failed != 0) begin
      $fatal(1, "%s failed", test_name);
    end
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("%s FAIL watchdog: still running after 2,000,000 cycles", test_name);
    $fatal(1, "watchdog");
  end

endmodule
