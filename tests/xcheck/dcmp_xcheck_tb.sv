// ======================================================================
// dcmp_xcheck_tb.sv   four-state check of the control outputs after reset
// ======================================================================

`timescale 1ns/1ps

module dcmp_xcheck_tb;

  localparam logic [15:0] REG_ID    = 16'h000;
  localparam logic [15:0] REG_PAGES = 16'h00C;
  localparam logic [31:0] ID_VALUE  = 32'h4443_4D50;

  localparam logic [35:0] SLOT       = 36'h0_1234_5678;
  localparam logic [15:0] TAG        = 16'hA5C3;
  localparam int          FIRST_LINE = 37;

  localparam int  CORE_RESET_CYCLES     = 16;
  localparam int  REGISTER_RESET_CYCLES = 4;
  localparam int  READY_RISE_LIMIT      = 8;
  localparam int  REGISTER_TIMEOUT      = 100;
  localparam real RUN_LIMIT_NS          = 20000.0;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  logic clk;
  logic reg_clk;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #3.37;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------

  logic         rst_n;
  logic         reg_rst_n;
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
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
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
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------

  int errors;
  int unknown_samples;
  string   unknown_name [0:63];
  int      unknown_count [0:63];
  realtime unknown_first [0:63];
  int      unknown_names;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("dcmp_xcheck_tb: ERROR at %0t: %s", $realtime, message);
    end
  endfunction

  task automatic finish_run();
    for (int i = 0; i < unknown_names; i++) begin
      $display("dcmp_xcheck_tb: %s unknown in %0d samples from %0t on", unknown_name[i], unknown_count[i],
               unknown_first[i]);
    end
    $display("dcmp_xcheck_tb: %0d unknown samples, %0d errors", unknown_samples, errors);
    $display("dcmp_xcheck_tb: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

  initial begin
    #(RUN_LIMIT_NS);
    fail("run limit reached");
    finish_run();
  end

  // ------------------------------------------------------------------
  // Control outputs
  // ------------------------------------------------------------------

  // Checked from known_after clk cycles after the release of rst_n on,
  // and on reg_clk from the release of reg_rst_n on. The core port gates
  // are checked low from the assertion of rst_n on.
  int known_after;
  bit core_checks_on;
  bit register_checks_on;
  bit reset_checks_on;

  initial begin
    known_after = 0;
    void'($value$plusargs("known_after=%d", known_after));
  end

  function automatic void expect_known(input logic [511:0] value, input int width, input string name);
    logic [511:0] bits;
    bits = (value << (512 - width)) >> (512 - width);
    if ($isunknown(bits)) begin
      int slot;
      unknown_samples++;
      slot = 0;
      while (slot < unknown_names && unknown_name[slot] != name) begin
        slot++;
      end
      if (slot == unknown_names && slot < 64) begin
        unknown_name[slot]  = name;
        unknown_count[slot] = 0;
        unknown_first[slot] = $realtime;
        unknown_names++;
      end
      if (slot < 64) begin
        unknown_count[slot]++;
      end
      fail($sformatf("%s is %0h", name, bits));
    end
  endfunction

  always @(negedge clk) begin
    if (reset_checks_on) begin
      if (host_req_ready !== 1'b0 || host_rsp_valid !== 1'b0 || mem_req_valid !== 1'b0 || mem_rsp_ready !== 1'b0) begin
        fail($sformatf("rst_n low: host_req_ready %b host_rsp_valid %b mem_req_valid %b mem_rsp_ready %b",
                       host_req_ready, host_rsp_valid, mem_req_valid, mem_rsp_ready));
      end
    end
    if (core_checks_on) begin
      expect_known(host_req_ready, 1, "host_req_ready");
      expect_known(host_rsp_valid, 1, "host_rsp_valid");
      expect_known(host_rsp_last, 1, "host_rsp_last");
      expect_known(host_rsp_error, 1, "host_rsp_error");
      expect_known(mem_req_valid, 1, "mem_req_valid");
      expect_known(mem_rsp_ready, 1, "mem_rsp_ready");
      if (host_rsp_valid === 1'b1) begin
        expect_known(host_rsp_tag, 16, "host_rsp_tag");
        expect_known(host_rsp_line, 6, "host_rsp_line");
        if (host_rsp_error === 1'b0) begin
          expect_known(host_rsp_data, 512, "host_rsp_data");
        end
      end
      if (mem_req_valid === 1'b1) begin
        expect_known(mem_req_addr, 43, "mem_req_addr");
        expect_known(mem_req_beats, 5, "mem_req_beats");
        expect_known(mem_req_id, 3, "mem_req_id");
      end
    end
    if (register_checks_on) begin
      expect_known(reg_ack, 1, "reg_ack");
      if (reg_ack === 1'b1) begin
        expect_known(reg_rdata, 32, "reg_rdata");
      end
    end
  end

  // Partition outputs, every one from a flop
  always @(negedge clk) begin
    if (core_checks_on) begin
      check_lane(0, dut.u_lane0.cmd_ready, dut.u_lane0.in_ready, dut.u_lane0.in_credit, dut.u_lane0.drain_valid,
                 dut.u_lane0.drain_last, dut.u_lane0.drain_error, dut.u_lane0.stat_error, dut.u_lane0.stat_done,
                 dut.u_lane0.drain_line, dut.u_lane0.drain_pair);
      check_lane(1, dut.u_lane1.cmd_ready, dut.u_lane1.in_ready, dut.u_lane1.in_credit, dut.u_lane1.drain_valid,
                 dut.u_lane1.drain_last, dut.u_lane1.drain_error, dut.u_lane1.stat_error, dut.u_lane1.stat_done,
                 dut.u_lane1.drain_line, dut.u_lane1.drain_pair);
      check_lane(2, dut.u_lane2.cmd_ready, dut.u_lane2.in_ready, dut.u_lane2.in_credit, dut.u_lane2.drain_valid,
                 dut.u_lane2.drain_last, dut.u_lane2.drain_error, dut.u_lane2.stat_error, dut.u_lane2.stat_done,
                 dut.u_lane2.drain_line, dut.u_lane2.drain_pair);
      check_lane(3, dut.u_lane3.cmd_ready, dut.u_lane3.in_ready, dut.u_lane3.in_credit, dut.u_lane3.drain_valid,
                 dut.u_lane3.drain_last, dut.u_lane3.drain_error, dut.u_lane3.stat_error, dut.u_lane3.stat_done,
                 dut.u_lane3.drain_line, dut.u_lane3.drain_pair);
    end
  end

  function automatic void check_lane(input int lane, input logic cmd_ready, input logic in_ready, input logic in_credit,
                                     input logic drain_valid, input logic drain_last, input logic drain_error,
                                     input logic stat_error, input logic stat_done, input logic [3:0] drain_line,
                                     input logic [1:0] drain_pair);
    string prefix;
    prefix = $sformatf("u_lane%0d.", lane);
    expect_known(cmd_ready, 1, {prefix, "cmd_ready"});
    expect_known(in_ready, 1, {prefix, "in_ready"});
    expect_known(in_credit, 1, {prefix, "in_credit"});
    expect_known(drain_valid, 1, {prefix, "drain_valid"});
    expect_known(drain_last, 1, {prefix, "drain_last"});
    expect_known(drain_error, 1, {prefix, "drain_error"});
    expect_known(stat_error, 1, {prefix, "stat_error"});
    expect_known(stat_done, 1, {prefix, "stat_done"});
    if (drain_valid === 1'b1) begin
      expect_known(drain_line, 4, {prefix, "drain_line"});
      expect_known(drain_pair, 2, {prefix, "drain_pair"});
    end
  endfunction

  // ------------------------------------------------------------------
  // Page and memory
  // ------------------------------------------------------------------

  // Four coded sub-blocks of one token each: a literal, then a match of
  // 1023 bytes at offset 1, so sub-block k decodes to 1024 bytes of 8'h41 + k.
  logic [7:0] page [0:63];

  initial begin
    logic [63:0] header;
    header = 64'(16) | (64'(24) << 12) | (64'(32) << 24) | (64'(40) << 36);
    for (int i = 0; i < 64; i++) begin
      page[i] = 8'h00;
    end
    for (int i = 0; i < 8; i++) begin
      page[i] = header[8*i +: 8];
    end
    for (int k = 0; k < 4; k++) begin
      page[8 + 8*k + 0] = 8'h1F;
      page[8 + 8*k + 1] = 8'hFF;
      page[8 + 8*k + 2] = 8'hFF;
      page[8 + 8*k + 3] = 8'hFF;
      page[8 + 8*k + 4] = 8'hEF;
      page[8 + 8*k + 5] = 8'h41 + 8'(k);
      page[8 + 8*k + 6] = 8'h01;
      page[8 + 8*k + 7] = 8'h00;
    end
  end

  function automatic logic [255:0] beat_at(input logic [47:0] address);
    logic [255:0] beat;
    beat = '0;
    if (address[47:12] == SLOT) begin
      for (int i = 0; i < 32; i++) begin
        if (int'(address[11:0]) + i < 64) begin
          beat[8*i +: 8] = page[int'(address[11:0]) + i];
        end
      end
    end
    return beat;
  endfunction

  // Memory, answering every request in the order taken
  logic [47:0] pending_address [$];
  logic [2:0]  pending_id [$];
  int          fetches;

  always @(posedge clk) begin
    if (rst_n && mem_req_valid === 1'b1 && mem_req_ready) begin
      fetches++;
      for (int i = 0; i < int'(mem_req_beats); i++) begin
        pending_address.push_back({mem_req_addr, 5'b0} + 48'(32 * i));
        pending_id.push_back(mem_req_id);
      end
    end
    if (mem_rsp_valid && mem_rsp_ready === 1'b1) begin
      void'(pending_address.pop_front());
      void'(pending_id.pop_front());
    end
  end

  always @(negedge clk) begin
    mem_rsp_valid <= pending_address.size() > 0;
    mem_rsp_data  <= pending_address.size() > 0 ? beat_at(pending_address[0]) : '0;
    mem_rsp_id    <= pending_address.size() > 0 ? pending_id[0] : 3'd0;
  end

  // ------------------------------------------------------------------
  // Host returns
  // ------------------------------------------------------------------

  int returns;

  always @(posedge clk) begin
    if (rst_n && host_rsp_valid === 1'b1 && host_rsp_ready) begin
      int line;
      line = returns == 0 ? FIRST_LINE : (returns <= FIRST_LINE ? returns - 1 : returns);
      if (host_rsp_tag !== TAG || host_rsp_line !== 6'(line) || host_rsp_error !== 1'b0
          || host_rsp_last !== (returns == 63)) begin
        fail($sformatf("return %0d: tag %h line %0d error %b last %b, expected line %0d", returns, host_rsp_tag,
                       host_rsp_line, host_rsp_error, host_rsp_last, line));
      end else if (host_rsp_data !== {64{8'h41 + 8'(line / 16)}}) begin
        fail($sformatf("return %0d: data of line %0d is %h", returns, line, host_rsp_data[63:0]));
      end
      returns++;
    end
  end

  // ------------------------------------------------------------------
  // Register requester
  // ------------------------------------------------------------------

  task automatic register_read(input logic [15:0] address, output logic [31:0] read_data);
    int timeout;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = address;
    timeout   = 0;
    do begin
      @(posedge reg_clk);
      timeout++;
      if (timeout > REGISTER_TIMEOUT) begin
        fail($sformatf("no reg_ack for a read of %h", address));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    timeout = 0;
    do begin
      @(posedge reg_clk);
      timeout++;
      if (timeout > REGISTER_TIMEOUT) begin
        fail("reg_ack stays high");
        finish_run();
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic register_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register %h read %h, expected %h", address, value, expected));
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    int waited;
    $timeformat(-9, 3, " ns", 0);
    errors          = 0;
    unknown_samples = 0;
    unknown_names   = 0;
    returns         = 0;
    fetches         = 0;
    core_checks_on     = 0;
    register_checks_on = 0;
    reset_checks_on    = 0;

    // Every input known from time zero, both resets inactive
    rst_n          = 1'b1;
    reg_rst_n      = 1'b1;
    host_req_valid = 1'b0;
    host_req_data  = '0;
    host_rsp_ready = 1'b1;
    mem_req_ready  = 1'b1;
    mem_rsp_valid  = 1'b0;
    mem_rsp_data   = '0;
    mem_rsp_id     = '0;
    reg_req        = 1'b0;
    reg_write      = 1'b0;
    reg_addr       = '0;
    reg_wdata      = '0;
    scan_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;

    // Both resets asserted between edges, each for its minimum length
    #2.3;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #0.02;
    reset_checks_on = 1;
    fork
      begin
        repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
        #1.3;
        reg_rst_n = 1'b1;
        register_checks_on = 1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.3;
        rst_n           = 1'b1;
        reset_checks_on = 0;
        repeat (known_after) @(posedge clk);
        core_checks_on = 1;
      end
    join

    // Ports open within the limit after release
    waited = 0;
    while (host_req_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > READY_RISE_LIMIT) begin
        fail("host_req_ready not high within 8 cycles of release");
        finish_run();
      end
    end

    register_expect(REG_ID, ID_VALUE);

    // One request for line 37 of the page
    @(negedge clk);
    host_req_valid = 1'b1;
    host_req_data  = {TAG, SLOT, 6'(FIRST_LINE), 6'b0};
    do @(posedge clk); while (host_req_ready !== 1'b1);
    @(negedge clk);
    host_req_valid = 1'b0;
    host_req_data  = '0;

    wait (returns == 64);
    register_expect(REG_PAGES, 32'd1);
    repeat (20) @(posedge clk);
    $display("dcmp_xcheck_tb: %0d fetch requests, %0d returns", fetches, returns);
    finish_run();
  end

endmodule
