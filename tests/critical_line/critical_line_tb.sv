// ======================================================================
// critical_line_tb.sv   requested line first from lines held in error
// ======================================================================

`timescale 1ns/1ps

module critical_line_tb;

  localparam int  MAX_CASE_REQUESTS = 64;
  localparam int  REQUESTS          = 25;
  localparam int  IDLE_CYCLES       = 32;
  localparam int  PROGRESS_LIMIT    = 2000;
  localparam real RUN_LIMIT_NS      = 5.0e4;

  // A line leaves its lane in four transfers, so a requested line that
  // follows another line of its lane returns at least 4 cycles later.
  localparam int  LATENCY_SPREAD_LIMIT = 3;

  // Pages taken from the testbench's error case
  localparam int  PAGE_LANE3  = 0;
  localparam int  PAGE_LANE2  = 1;
  localparam int  PAGE_HEADER = 2;
  localparam int  PAGE_KINDS  = 3;

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  real period_ns;

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic checks_on;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(3.37);
    forever #5.0 reg_clk = ~reg_clk;
  end

  // ------------------------------------------------------------------
  // Design and memory channel
  // ------------------------------------------------------------------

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
    .reg_addr       (16'h0000),
    .reg_wdata      (32'h0000_0000),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  dcmp_tb_memory u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .checks_on     (checks_on),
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

  int error_count;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH ERROR %0t: %s", $realtime, message);
  endfunction

  function automatic int total_errors();
    return error_count + u_memory.error_count;
  endfunction

  task automatic finish_run();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop soon after the first error so that mutant runs stay short
  initial begin
    #(0.5);
    wait (total_errors() > 0);
    #(50 * period_ns);
    finish_run();
  end

  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog: run still going after %0.0f ns", RUN_LIMIT_NS));
    finish_run();
  end

  // ------------------------------------------------------------------
  // Pages and their lines
  // ------------------------------------------------------------------

  logic [31:0]  case_counts [2];
  logic [79:0]  case_requests [MAX_CASE_REQUESTS];
  logic [519:0] case_returns [MAX_CASE_REQUESTS*64];

  int           kind_page [PAGE_KINDS];
  logic [511:0] line_data [PAGE_KINDS][64];
  bit           line_error [PAGE_KINDS][64];

  // Error lines of each lane in the expected returns of one case request
  function automatic int lane_errors(input int request, input int lane);
    int count;
    count = 0;
    for (int index = 0; index < 64; index++) begin
      if (case_returns[request*64 + index][519] && int'(case_returns[request*64 + index][517:512]) / 16 == lane) begin
        count++;
      end
    end
    return count;
  endfunction

  // The first page whose errors match the kind: every line of lane 3
  // alone, every line of lane 2 alone, or every line from a header error
  function automatic bit page_fits(input int kind, input int request);
    int page;
    page = int'(case_requests[request][79:72]);
    case (kind)
      PAGE_LANE3: return u_memory.header_valid(page) && lane_errors(request, 0) == 0 && lane_errors(request, 1) == 0
                         && lane_errors(request, 2) == 0 && lane_errors(request, 3) == 16;
      PAGE_LANE2: return u_memory.header_valid(page) && lane_errors(request, 0) == 0 && lane_errors(request, 1) == 0
                         && lane_errors(request, 2) == 16 && lane_errors(request, 3) == 0;
      default:    return !u_memory.header_valid(page) && lane_errors(request, 0) == 16
                         && lane_errors(request, 1) == 16 && lane_errors(request, 2) == 16
                         && lane_errors(request, 3) == 16;
    endcase
  endfunction

  task automatic load_pages();
    int pages;
    int requests;
    int line;

    case_counts[0] = 0;
    case_counts[1] = 0;
    $readmemh("tests/cases/errors/count.hex", case_counts);
    pages    = int'(case_counts[0]);
    requests = int'(case_counts[1]);
    if (pages < 1 || pages > 64 || requests < 1 || requests > MAX_CASE_REQUESTS) begin
      fail($sformatf("case errors: %0d pages and %0d requests, outside what the bench holds", pages, requests));
      finish_run();
    end
    $readmemh("tests/cases/errors/requests.hex", case_requests, 0, requests - 1);
    $readmemh("tests/cases/errors/expected.hex", case_returns, 0, requests*64 - 1);
    u_memory.load_case("errors", pages);

    for (int kind = 0; kind < PAGE_KINDS; kind++) begin
      kind_page[kind] = -1;
      for (int request = requests - 1; request >= 0; request--) begin
        if (page_fits(kind, request)) begin
          kind_page[kind] = int'(case_requests[request][79:72]);
          for (int index = 0; index < 64; index++) begin
            line                   = int'(case_returns[request*64 + index][517:512]);
            line_error[kind][line] = case_returns[request*64 + index][519];
            line_data[kind][line]  = case_returns[request*64 + index][511:0];
          end
        end
      end
      if (kind_page[kind] < 0) begin
        fail($sformatf("case errors has no page of kind %0d", kind));
        finish_run();
      end
      $display("page kind %0d: page %0d of case errors, slot %h", kind, kind_page[kind],
               u_memory.page_slots[kind_page[kind]]);
    end
  endtask

  // ------------------------------------------------------------------
  // Requests
  // ------------------------------------------------------------------

  // The first request of each page misses the header cache. Requests
  // in one lane alternate between lines, so that a lane reading back
  // another command's requested line, or none, moves the return.
  int request_kind [REQUESTS] = '{
    PAGE_LANE3, PAGE_LANE2, PAGE_HEADER,
    PAGE_LANE3, PAGE_LANE3, PAGE_LANE3, PAGE_LANE3, PAGE_LANE3, PAGE_LANE3,
    PAGE_LANE2, PAGE_LANE2, PAGE_LANE2, PAGE_LANE2,
    PAGE_HEADER, PAGE_HEADER, PAGE_HEADER, PAGE_HEADER, PAGE_HEADER, PAGE_HEADER,
    PAGE_HEADER, PAGE_HEADER, PAGE_HEADER, PAGE_HEADER, PAGE_HEADER, PAGE_HEADER
  };

  int request_line [REQUESTS] = '{
    48, 32, 0,
    63, 55, 63, 48, 60, 51,
    47, 40, 32, 44,
    63, 15, 31, 47, 48, 0,
    16, 32, 60, 12, 27, 40
  };

  int     current;
  int     return_index;
  bit     offer_active;
  bit     request_open;
  longint cycle;
  longint accept_cycle;
  longint progress_cycle;
  int     latency [REQUESTS];
  bit     header_fetched [REQUESTS];

  function automatic string header_outcome(input int request);
    if (header_fetched[request]) begin
      return "fetched";
    end
    return "cached";
  endfunction

  function automatic logic [63:0] request_word(input int request);
    logic [63:0] word;
    word        = '0;
    word[63:48] = 16'hC700 | 16'(request);
    word[47:12] = u_memory.page_slots[kind_page[request_kind[request]]];
    word[11:6]  = 6'(request_line[request]);
    return word;
  endfunction

  // Line of return `index` in the order requested line, then ascending
  function automatic int line_at(input int requested, input int index);
    if (index == 0) begin
      return requested;
    end
    return (index - 1 < requested) ? index - 1 : index;
  endfunction

  function automatic void check_return(input int request, input int index);
    int          kind;
    int          line;
    logic [63:0] word;
    kind = request_kind[request];
    line = line_at(request_line[request], index);
    word = request_word(request);
    if (host_rsp_line != 6'(line) || host_rsp_error != line_error[kind][line] ||
        host_rsp_tag != word[63:48] || host_rsp_last != (index == 63) ||
        (!line_error[kind][line] && host_rsp_data != line_data[kind][line])) begin
      fail($sformatf("request %0d return %0d: expected line %0d error %0d tag %h last %0d, seen line %0d error %0d tag %h last %0d%s",
                     request, index, line, line_error[kind][line], word[63:48], index == 63,
                     host_rsp_line, host_rsp_error, host_rsp_tag, host_rsp_last,
                     (!line_error[kind][line] && host_rsp_data != line_data[kind][line]) ? ", data differs" : ""));
    end
  endfunction

  // ------------------------------------------------------------------
  // Host ports
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (checks_on && rst_n) begin
      if (host_req_valid && host_req_ready && offer_active) begin
        offer_active   = 0;
        request_open   = 1;
        accept_cycle   = cycle;
        progress_cycle = cycle;
      end

      if (mem_req_valid && mem_req_ready && mem_req_id == 3'd4 && request_open) begin
        header_fetched[current] = 1;
      end

      if (host_rsp_valid && host_rsp_ready) begin
        progress_cycle = cycle;
        if (!request_open) begin
          fail($sformatf("return of line %0d tag %h with no request open", host_rsp_line, host_rsp_tag));
        end else begin
          check_return(current, return_index);
          if (return_index == 0) begin
            latency[current] = int'(cycle - accept_cycle);
          end
          return_index++;
          if (return_index == 64) begin
            request_open = 0;
            return_index = 0;
          end
        end
      end

      if (request_open && cycle - progress_cycle > longint'(PROGRESS_LIMIT)) begin
        fail($sformatf("request %0d: no return for %0d cycles after %0d returns", current, PROGRESS_LIMIT,
                       return_index));
        progress_cycle = cycle;
      end
    end

    host_req_valid <= offer_active;
    host_req_data  <= offer_active ? request_word(current) : 64'h0;
  end

  task automatic send_request(input int request);
    current                 = request;
    header_fetched[request] = 0;
    return_index            = 0;
    offer_active            = 1;
    @(posedge clk);
    while (offer_active || request_open) begin
      @(posedge clk);
    end
    $display("request %0d: page %0d line %0d, header %s, first return %0d cycles after acceptance", request,
             kind_page[request_kind[request]], request_line[request],
             header_outcome(request), latency[request]);
    compare_latency(request);
    repeat (IDLE_CYCLES) @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // Latency of the requested line
  // ------------------------------------------------------------------

  // Every line of the requested line's sub-block is ready at once, so
  // the requested line leaves first and its return may not depend on
  // which line of the sub-block was requested. Requests are compared
  // within one page, lane and header cache outcome, each as soon as it
  // has returned.
  function automatic bit same_group(input int first, input int second);
    return request_kind[first] == request_kind[second] && request_line[first] / 16 == request_line[second] / 16 &&
           header_fetched[first] == header_fetched[second];
  endfunction

  function automatic void compare_latency(input int request);
    int spread;
    for (int earlier = 0; earlier < request; earlier++) begin
      spread = latency[request] - latency[earlier];
      if (same_group(request, earlier) && (spread > LATENCY_SPREAD_LIMIT || -spread > LATENCY_SPREAD_LIMIT)) begin
        fail($sformatf("page %0d lane %0d: requested line %0d returned after %0d cycles, line %0d after %0d, limit %0d apart",
                       kind_page[request_kind[request]], request_line[request] / 16, request_line[request],
                       latency[request], request_line[earlier], latency[earlier], LATENCY_SPREAD_LIMIT));
        return;
      end
    end
  endfunction

  task automatic report_latency();
    int lowest;
    int highest;
    int members;

    for (int request = 0; request < REQUESTS; request++) begin
      members = 0;
      for (int other = 0; other < REQUESTS; other++) begin
        if (same_group(request, other)) begin
          if (other < request) begin
            members = -1;
            break;
          end
          lowest  = (members == 0 || latency[other] < lowest) ? latency[other] : lowest;
          highest = (members == 0 || latency[other] > highest) ? latency[other] : highest;
          members++;
        end
      end
      if (members >= 2) begin
        $display("page %0d lane %0d, header %s: %0d requests, first return after %0d to %0d cycles",
                 kind_page[request_kind[request]], request_line[request] / 16,
                 header_outcome(request), members, lowest, highest);
      end
    end

    // The lane 3 comparison must have been made
    members = 0;
    for (int request = 0; request < REQUESTS; request++) begin
      if (request_kind[request] == PAGE_LANE3 && !header_fetched[request]) begin
        members++;
      end
    end
    if (members < 4) begin
      fail($sformatf("only %0d cached requests of the lane 3 page to compare", members));
    end
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin
    error_count    = 0;
    checks_on      = 1'b0;
    cycle          = 0;
    current        = 0;
    return_index   = 0;
    offer_active   = 0;
    request_open   = 0;
    accept_cycle   = 0;
    progress_cycle = 0;
    host_rsp_ready = 1'b1;
    rst_n          = 1'b1;
    reg_rst_n      = 1'b1;

    load_pages();

    // Both resets from a known edge, since the start state is random.
    // The design's assertions wait until the reset has reached every
    // register.
    $assertoff;
    #(1.0);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(42.0);
    $asserton;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    checks_on = 1'b1;
    repeat (8) @(posedge clk);

    for (int request = 0; request < REQUESTS; request++) begin
      send_request(request);
    end
    report_latency();
    $display("%0d requests returned in %0d cycles", REQUESTS, cycle);
    finish_run();
  end

endmodule
