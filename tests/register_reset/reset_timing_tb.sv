// ======================================================================
// reset_timing_tb.sv   register reads held by the core reset
// ======================================================================

`timescale 1ns/1ps

module reset_timing_tb;

  localparam logic [31:0] ID_VALUE     = 32'h4443_4D50;
  localparam int          ACK_EDGE     = 3;
  localparam int          RELEASE_EDGE = 7;
  localparam int          EDGE_LIMIT   = 16;
  localparam int          CASES        = 8;
  localparam real         RUN_LIMIT_NS = 2.0e4;

  // Samples are taken this long after a reg_clk edge, once its flops
  // have settled and away from every clk edge of the 1 ns clock.
  localparam real         SETTLE_NS    = 0.05;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  real period_ns;

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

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
  // Design
  // ------------------------------------------------------------------

  logic         host_req_ready;
  logic         host_rsp_valid;
  logic [511:0] host_rsp_data;
  logic [15:0]  host_rsp_tag;
  logic [5:0]   host_rsp_line;
  logic         host_rsp_last;
  logic         host_rsp_error;
  logic         mem_req_valid;
  logic [42:0]  mem_req_addr;
  logic [4:0]   mem_req_beats;
  logic [2:0]   mem_req_id;
  logic         mem_rsp_ready;
  logic         reg_req;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  // Host and memory stay idle, so only the register path moves
  dcmp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .host_req_valid (1'b0),
    .host_req_ready (host_req_ready),
    .host_req_data  (64'h0),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (1'b1),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_line  (host_rsp_line),
    .host_rsp_last  (host_rsp_last),
    .host_rsp_error (host_rsp_error),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (1'b0),
    .mem_req_addr   (mem_req_addr),
    .mem_req_beats  (mem_req_beats),
    .mem_req_id     (mem_req_id),
    .mem_rsp_valid  (1'b0),
    .mem_rsp_ready  (mem_rsp_ready),
    .mem_rsp_data   (256'h0),
    .mem_rsp_id     (3'd0),
    .reg_req        (reg_req),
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

  // ------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------

  int error_count;
  bit checks_on;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH ERROR %0t: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog: run still going after %0.0f ns", RUN_LIMIT_NS));
    finish_run();
  end

  // ------------------------------------------------------------------
  // Port rules
  // ------------------------------------------------------------------

  always @(posedge reg_ack) begin
    if (checks_on && !rst_n) begin
      fail("reg_ack rose while rst_n is low");
    end
    if (checks_on && !reg_req) begin
      fail("reg_ack rose with reg_req low");
    end
  end

  // ------------------------------------------------------------------
  // Requester
  // ------------------------------------------------------------------

  // Edges counted from a start time, the first reg_clk edge after it
  // being edge 1. Returns the edge whose sample shows reg_ack high, or 0.
  task automatic count_to_ack(output int ack_edge);
    ack_edge = 0;
    for (int edge_count = 1; edge_count <= EDGE_LIMIT; edge_count++) begin
      @(posedge reg_clk);
      #(SETTLE_NS);
      if (reg_ack) begin
        ack_edge = edge_count;
        return;
      end
    end
  endtask

  task automatic check_ack(input string name, input int ack_edge, input int expected_edge, input string counted);
    if (ack_edge == 0) begin
      fail($sformatf("%s: no reg_ack within %0d reg_clk edges %s", name, EDGE_LIMIT, counted));
    end else if (ack_edge != expected_edge) begin
      fail($sformatf("%s: reg_ack on edge %0d %s, expected edge %0d", name, ack_edge, counted, expected_edge));
    end else if (reg_rdata != ID_VALUE) begin
      fail($sformatf("%s: reg_rdata %h with reg_ack, expected ID %h", name, reg_rdata, ID_VALUE));
    end else begin
      $display("%s: reg_ack on edge %0d %s, reg_rdata %h", name, ack_edge, counted, reg_rdata);
    end
  endtask

  // Four-phase close, then the port's gap before the next request
  task automatic close_transfer(input string name);
    if (!reg_ack) begin
      reg_req = 1'b0;
      repeat (8) @(posedge reg_clk);
      return;
    end
    @(posedge reg_clk);
    #(2.5);
    reg_req = 1'b0;
    @(posedge reg_clk);
    #(SETTLE_NS);
    if (reg_ack) begin
      fail($sformatf("%s: reg_ack still high on the first edge that sees reg_req low", name));
    end
    repeat (6) @(posedge reg_clk);
  endtask

  // Read of ID with the core running, taken on the first edge after the
  // raise
  task automatic plain_read(input string name);
    int ack_edge;
    @(posedge reg_clk);
    #(3.1);
    reg_req = 1'b1;
    count_to_ack(ack_edge);
    check_ack(name, ack_edge, ACK_EDGE + 1, "after the raise");
    close_transfer(name);
  endtask

  // ------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------

  // Holds rst_n low for at least 16 clk cycles, then releases it the
  // given time after a reg_clk edge. A raise_ns below 0 raises reg_req
  // between that edge and the release.
  task automatic hold_and_release(input real release_ns, input real raise_ns);
    realtime fall_time;
    fall_time = $realtime;
    if (raise_ns >= 0.0) begin
      #(raise_ns);
      reg_req = 1'b1;
    end
    while ($realtime < fall_time + 16.0 * period_ns + 1.0) begin
      @(posedge reg_clk);
    end
    if (raise_ns < 0.0) begin
      #(release_ns / 2.0);
      reg_req = 1'b1;
      #(release_ns / 2.0);
    end else begin
      #(release_ns);
    end
    if (reg_ack) begin
      fail("reg_ack high at the release of rst_n");
    end
    rst_n = 1'b1;
  endtask

  // Read started in core reset
  task automatic held_read(input string name, input real fall_ns, input real raise_ns, input real release_ns);
    int ack_edge;
    @(posedge reg_clk);
    #(fall_ns);
    rst_n = 1'b0;
    hold_and_release(release_ns, raise_ns);
    count_to_ack(ack_edge);
    check_ack(name, ack_edge, RELEASE_EDGE, "after release");
    close_transfer(name);
  endtask

  // Read waiting for the core at the fall
  task automatic waiting_read(input string name, input int fall_edge, input real fall_ns, input real release_ns);
    int ack_edge;
    @(posedge reg_clk);
    #(3.1);
    reg_req = 1'b1;
    @(posedge reg_clk);
    repeat (fall_edge) @(posedge reg_clk);
    #(fall_ns);
    if (reg_ack) begin
      fail($sformatf("%s: reg_ack high before rst_n falls", name));
    end
    rst_n = 1'b0;
    hold_and_release(release_ns, 0.0);
    count_to_ack(ack_edge);
    check_ack(name, ack_edge, RELEASE_EDGE, "after release");
    close_transfer(name);
  endtask

  // ------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------

  // Times in ns after a reg_clk edge. reg_clk edges fall 0.37 ns past a
  // whole ns and clk edges on whole and half ns, so the offsets also move
  // the fall and release against clk.
  typedef struct {
    bit  waiting;
    int  fall_edge;
    real fall_ns;
    real raise_ns;
    real release_ns;
  } reset_case_t;

  reset_case_t cases [CASES] = '{
    '{0, 0, 2.15, 0.8,  1.25},
    '{0, 0, 6.9,  9.9,  4.4},
    '{0, 0, 4.1,  -1.0, 8.05},
    '{0, 0, 8.6,  15.3, 6.9},
    '{1, 0, 0.35, 0.0,  2.6},
    '{1, 0, 7.75, 0.0,  9.35},
    '{1, 1, 4.4,  0.0,  5.55},
    '{1, 2, 8.4,  0.0,  0.7}
  };

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin
    error_count = 0;
    checks_on   = 1'b0;
    reg_req     = 1'b0;
    rst_n       = 1'b1;
    reg_rst_n   = 1'b1;

    // Both resets from a known edge, since the start state is random
    $assertoff;
    #(1.0);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(45.0);
    $asserton;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (6) @(posedge reg_clk);
    checks_on = 1'b1;

    plain_read("plain read");
    for (int index = 0; index < CASES; index++) begin
      if (cases[index].waiting) begin
        waiting_read($sformatf("case %0d waiting, fall %0.2f ns after edge %0d of the transfer, release +%0.2f ns",
                               index, cases[index].fall_ns, cases[index].fall_edge, cases[index].release_ns),
                     cases[index].fall_edge, cases[index].fall_ns, cases[index].release_ns);
      end else begin
        held_read($sformatf("case %0d held, raise %s, release +%0.2f ns", index,
                            cases[index].raise_ns < 0.0 ? "just before release" :
                            $sformatf("%0.2f ns after fall", cases[index].raise_ns), cases[index].release_ns),
                  cases[index].fall_ns, cases[index].raise_ns, cases[index].release_ns);
      end
      plain_read($sformatf("case %0d plain read after", index));
    end
    finish_run();
  end

endmodule
