// ======================================================================
// register_reset_tb.sv   core reset meeting a waiting register transfer
// ======================================================================

`timescale 1ns/1fs

`ifndef REGISTER_RESET_FAULT
`define REGISTER_RESET_FAULT 0
`endif

module register_reset_tb;

  localparam logic [15:0] ID_ADDRESS     = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0004;
  localparam logic [31:0] ID_VALUE       = 32'h4443_4D50;
  localparam logic [31:0] STATUS_RESET   = 32'h0000_0000;
  localparam int          RESET_CYCLES   = 16;
  localparam int          FILL_CYCLES    = 64;
  localparam int          TRANSFER_EDGES = 8;
  localparam int          SEARCH_EDGES   = 12;
  localparam int          HANG_EDGES     = 64;
  localparam int          MIN_DIFFERENCE = 8;

  // A transfer held by the core reset is passed to the core on the fourth
  // reg_clk edge after release and acknowledged three edges later. Fault 2
  // asks for one edge less.
  localparam int ACK_EDGES = (`REGISTER_RESET_FAULT == 2) ? 6 : 7;

  // Edges, counted from the fall of rst_n, on which reg_ack may rise with
  // the value read before the reset. Edge 1 is the one that the fall
  // meets, within 1 ns of the assertion. Fault 1 allows none.
  localparam int BEFORE_EDGES = (`REGISTER_RESET_FAULT == 1) ? 0 : 1;

  localparam int WAIT_LOW  = 0;
  localparam int WAIT_HIGH = 1;
  localparam int RETRY     = 2;
  localparam int PHASES    = 3;

  // Port states, in the order of the port's enum
  localparam logic [1:0] PORT_WAIT  = 2'd1;
  localparam logic [1:0] PORT_RETRY = 2'd2;

  // ------------------------------------------------------------------
  // Clocks and design
  // ------------------------------------------------------------------

  // reg_clk edges sit 250 fs off the 0.5 ns grid of clk, so no reg_clk
  // edge, reset edge or flop split shares a time step with a clk edge.
  // A stretch of one low phase sets a new phase between the clocks.
  logic    clk;
  logic    reg_clk;
  real     stretch;
  realtime next_rise;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    stretch = 0.0;
    #3.00025;
    forever begin
      reg_clk = 1'b1;
      #5.0;
      reg_clk   = 1'b0;
      next_rise = $realtime + 5.0 + stretch;
      #(5.0 + stretch);
      stretch = 0.0;
    end
  end

  int edges;

  initial begin
    edges = 0;
  end

  always @(posedge reg_clk) begin
    edges <= edges + 1;
  end

  logic         rst_n;
  logic         reg_rst_n;
  logic         host_req_valid;
  logic         host_req_ready;
  logic [63:0]  host_req_data;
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
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  // The memory never takes a fetch and the host never takes a return, so
  // every accepted request stays outstanding and STATUS holds still
  dcmp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_data  (host_req_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (1'b0),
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

  logic hold_ready;
  logic held_ready;

  register_reset_shadow u_shadow (
    .hold       (hold_ready),
    .held_ready (held_ready)
  );

  // Port state on every falling edge, with +trace
  bit trace;

  always @(negedge reg_clk) begin
    if (trace) begin
      $display("TRACE %0t edge %0d rst_n %0d ready %0d state %0d level %0d ack_sync %0d%0d ack_q %0d rdata %h reg_req %0d reg_ack %0d core_ack %0d",
               $realtime, edges, rst_n, dut.core_ready_reg, 2'(dut.u_register_port.state),
               dut.u_register_port.request_level, dut.u_register_port.u_ack_sync.first_stage,
               dut.u_register_port.u_ack_sync.data_out, dut.u_register_port.ack_q, dut.u_register_port.rdata_q,
               reg_req, reg_ack, dut.core_ack);
    end
  end

  // ------------------------------------------------------------------
  // Counts
  // ------------------------------------------------------------------

  // Every count is an array by phase. Verilator 5.046 printed a scalar
  // int that only the trial task writes as its initial value.
  int trials [PHASES];
  int unreached [PHASES];
  int weak_status [PHASES];
  int hung [PHASES];
  int late [PHASES];
  int ack_in_reset [PHASES];
  int mixed [PHASES];
  int previous_data [PHASES];
  int stale [PHASES];
  int handshake_errors [PHASES];
  int follow_errors [PHASES];
  int before_kept [PHASES];
  int after_release [PHASES];
  int most_release_edges [PHASES];
  int split_trials [PHASES];
  int split_bits [PHASES];
  int split_taken [PHASES];
  int split_errors [PHASES];
  int status_least [PHASES];
  int status_most [PHASES];
  int report_lines;

  function automatic string phase_name(input int phase);
    case (phase)
      WAIT_LOW:  return "wait_ack_low";
      WAIT_HIGH: return "wait_ack_high";
      default:   return "retry";
    endcase
  endfunction

  function automatic void note(input int phase, input string message);
    if (report_lines < 20) begin
      report_lines++;
      $display("NOTE %0t %s %s", $realtime, phase_name(phase), message);
    end
  endfunction

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  task automatic reset_both();
    @(negedge reg_clk);
    rst_n          = 1'b0;
    reg_rst_n      = 1'b0;
    reg_req        = 1'b0;
    host_req_valid = 1'b0;
    repeat (5) @(negedge reg_clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (6) @(negedge reg_clk);
  endtask

  task automatic fill_requests(output int accepted);
    accepted = 0;
    @(posedge clk);
    #0.2;
    host_req_valid = 1'b1;
    for (int cycle = 0; cycle < FILL_CYCLES; cycle++) begin
      @(posedge clk);
      if (host_req_ready) begin
        accepted++;
      end
      #0.2;
      host_req_data = {16'(accepted), 36'(64 + 4 * accepted), 6'(accepted), 6'd0};
    end
    host_req_valid = 1'b0;
  endtask

  // Four-phase read driven on the falling edge of reg_clk
  task automatic register_read(input logic [15:0] address, output logic [31:0] data, output bit good);
    int start;
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_wdata = 32'h0;
    reg_addr  = address;
    reg_req   = 1'b1;
    start     = edges;
    while (!reg_ack && edges - start < TRANSFER_EDGES) begin
      @(negedge reg_clk);
    end
    good    = reg_ack;
    data    = reg_rdata;
    reg_req = 1'b0;
    @(negedge reg_clk);
    good &= !reg_ack;
    repeat (2) @(negedge reg_clk);
  endtask

  task automatic register_reset_pulse();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (5) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
  endtask

  // State of the port on the falling edge before the edge to be split.
  // In RETRY, variant 0 is the first edge with the core out of reset and
  // variant 1 the edge that would leave for WAIT, which is the same edge
  // in a port without core_ready_q.
  function automatic bit reached(input int phase, input int variant);
    logic [1:0] state;
    logic       ack_sync;
    logic       first_stage;
    state       = 2'(dut.u_register_port.state);
    ack_sync    = dut.u_register_port.u_ack_sync.data_out;
    first_stage = dut.u_register_port.u_ack_sync.first_stage;
    case (phase)
      WAIT_LOW:  return state == PORT_WAIT && !ack_sync && first_stage == 1'(variant);
      WAIT_HIGH: return state == PORT_WAIT && ack_sync;
      default:   return state == PORT_RETRY && dut.core_ready_reg
                        && (variant == 0 || (u_shadow.handshake_ready() && !ack_sync));
    endcase
  endfunction

  task automatic seek(input int phase, input int variant, output bit found);
    int start;
    start = edges;
    found = 0;
    while (!found && edges - start < SEARCH_EDGES) begin
      @(negedge reg_clk);
      found = reached(phase, variant);
    end
  endtask

  bit split_enabled;
  bit released;
  int release_edge;

  task automatic hold_core_reset();
    repeat (RESET_CYCLES) @(posedge clk);
    #0.3;
    rst_n        = 1'b1;
    release_edge = edges;
    released     = 1;
  endtask

  // ------------------------------------------------------------------
  // Trial
  // ------------------------------------------------------------------

  task automatic trial(input int phase);
    int          accepted;
    int          variant;
    bit          good;
    bit          found;
    logic [31:0] status_before;
    logic [31:0] data;
    logic [31:0] held_data;
    real         lead;
    int          fall_edge;
    int          ack_edge;
    int          differing;
    int          taken;
    int          rank;
    int          release_edges;
    bit          ack_released;
    bit          failed;

    trials[phase]++;
    stretch = real'($urandom_range(9999)) / 1000.0;
    reset_both();
    fill_requests(accepted);

    register_read(STATUS_ADDRESS, status_before, good);
    if (!good || status_before == STATUS_RESET || $countones(status_before ^ ID_VALUE) < MIN_DIFFERENCE) begin
      weak_status[phase]++;
      note(phase, $sformatf("STATUS read %h after %0d requests, transfer closed %0d", status_before, accepted, good));
    end
    if (int'(status_before) < status_least[phase]) begin
      status_least[phase] = int'(status_before);
    end
    if (int'(status_before) > status_most[phase]) begin
      status_most[phase] = int'(status_before);
    end
    register_read(ID_ADDRESS, data, good);
    if (!good || data != ID_VALUE) begin
      weak_status[phase]++;
      note(phase, $sformatf("ID read %h before the reset, transfer closed %0d", data, good));
    end

    // STATUS read caught by the reset
    @(negedge reg_clk);
    reg_addr = STATUS_ADDRESS;
    reg_req  = 1'b1;
    variant  = $urandom_range(1);
    released = 0;
    if (phase == RETRY) begin
      seek(WAIT_LOW, variant, found);
      if (found) begin
        #(real'($urandom_range(4000, 1000)) / 1000.0);
        rst_n = 1'b0;
        hold_core_reset();
        released = 0;
        seek(RETRY, $urandom_range(1), found);
      end
    end else begin
      seek(phase, variant, found);
    end
    if (!found) begin
      unreached[phase]++;
      note(phase, $sformatf("port state %0d not reached", 2'(dut.u_register_port.state)));
      reg_req = 1'b0;
      return;
    end

    // The fall meets the next rising edge of reg_clk
    u_shadow.follow();
    held_ready = dut.core_ready_reg;
    hold_ready = 1'b1;
    lead       = real'($urandom_range(999, 1)) / 1000.0;
    #(next_rise - lead - $realtime);
    rst_n = 1'b0;
    fork
      hold_core_reset();
    join_none
    @(posedge reg_clk);
    #0.000001;
    fall_edge = edges;
    u_shadow.split(split_enabled, differing, taken);
    hold_ready = 1'b0;
    #0.000001;
    if (!u_shadow.split_held()) begin
      split_errors[phase]++;
      note(phase, "the split flops do not read back at the top's nets");
    end
    if (differing > 0) begin
      split_trials[phase]++;
      split_bits[phase]  += differing;
      split_taken[phase] += taken;
    end

    // reg_req held until reg_ack
    ack_edge     = -1;
    ack_released = 0;
    while (ack_edge < 0 && !(released && edges - release_edge >= HANG_EDGES)) begin
      @(negedge reg_clk);
      if (reg_ack) begin
        ack_edge     = edges;
        ack_released = released;
        data         = reg_rdata;
      end
    end
    rank = ack_edge - fall_edge + 1;

    failed = 0;
    if (ack_edge < 0) begin
      hung[phase]++;
      failed = 1;
      note(phase, $sformatf("no reg_ack %0d edges after release, %0d of %0d split bits from the shadow",
                            HANG_EDGES, taken, differing));
      register_reset_pulse();
    end else begin
      release_edges = ack_released ? ack_edge - release_edge : 0;
      if (ack_released) begin
        after_release[phase]++;
        if (release_edges > most_release_edges[phase]) begin
          most_release_edges[phase] = release_edges;
        end
        if (release_edges > ACK_EDGES) begin
          late[phase]++;
          failed = 1;
        end
      end else if (rank > BEFORE_EDGES) begin
        ack_in_reset[phase]++;
        failed = 1;
      end

      if (data == STATUS_RESET) begin
      end else if (data == status_before && rank <= BEFORE_EDGES) begin
        before_kept[phase]++;
      end else if (data == status_before) begin
        stale[phase]++;
        failed = 1;
      end else if (data == ID_VALUE) begin
        previous_data[phase]++;
        failed = 1;
      end else begin
        mixed[phase]++;
        failed = 1;
      end
      if (failed) begin
        note(phase, $sformatf("reg_ack on edge %0d after the fall, %0d after release, data %h (before %h), %0d of %0d split bits from the shadow",
                              rank, release_edges, data, status_before, taken, differing));
      end

      // reg_rdata still while reg_ack is high, reg_ack low on the first
      // edge that sees reg_req low
      held_data = data;
      repeat ($urandom_range(2)) begin
        @(negedge reg_clk);
        if (!reg_ack || reg_rdata != held_data) begin
          handshake_errors[phase]++;
          note(phase, $sformatf("reg_ack %0d reg_rdata %h while reg_req held after the acknowledge of %h",
                                reg_ack, reg_rdata, held_data));
        end
      end
      reg_req = 1'b0;
      @(negedge reg_clk);
      if (reg_ack) begin
        handshake_errors[phase]++;
        note(phase, "reg_ack still high on the first edge that saw reg_req low");
        register_reset_pulse();
      end
      wait (released);
    end
    reg_req = 1'b0;

    // Next transfer without a reg_rst_n of its own, unless one was needed
    repeat (2) @(negedge reg_clk);
    register_read(ID_ADDRESS, data, good);
    if (!good || data != ID_VALUE) begin
      follow_errors[phase]++;
      note(phase, $sformatf("next read of ID gave %h, transfer closed %0d", data, good));
    end
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin
    int trials_per_phase;
    int seed;
    int order [$];
    string line;

    rst_n          = 1'b0;
    reg_rst_n      = 1'b0;
    reg_req        = 1'b0;
    reg_write      = 1'b0;
    reg_addr       = 16'h0;
    reg_wdata      = 32'h0;
    host_req_valid = 1'b0;
    host_req_data  = 64'h0;
    hold_ready     = 1'b0;
    held_ready     = 1'b0;
    report_lines   = 0;
    released       = 0;
    release_edge   = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      trials[phase]             = 0;
      unreached[phase]          = 0;
      weak_status[phase]        = 0;
      hung[phase]               = 0;
      late[phase]               = 0;
      ack_in_reset[phase]       = 0;
      mixed[phase]              = 0;
      previous_data[phase]      = 0;
      stale[phase]              = 0;
      handshake_errors[phase]   = 0;
      follow_errors[phase]      = 0;
      before_kept[phase]        = 0;
      after_release[phase]      = 0;
      most_release_edges[phase] = 0;
      split_trials[phase]       = 0;
      split_bits[phase]         = 0;
      split_taken[phase]        = 0;
      split_errors[phase]       = 0;
      status_least[phase]       = 32'h7fff_ffff;
      status_most[phase]        = 0;
    end

    if (!$value$plusargs("trials=%d", trials_per_phase)) begin
      trials_per_phase = 10;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    split_enabled = !$test$plusargs("no_split");
    trace         = $test$plusargs("trace");
    $display("register_reset seed %0d, %0d trials a phase, split %0s, fault %0d", seed, trials_per_phase,
             split_enabled ? "on" : "off", `REGISTER_RESET_FAULT);

    for (int index = 0; index < trials_per_phase * PHASES; index++) begin
      order.push_back(index % PHASES);
    end
    order.shuffle();
    foreach (order[index]) begin
      trial(order[index]);
    end

    for (int phase = 0; phase < PHASES; phase++) begin
      line = $sformatf("RESULT phase=%s trials=%0d unreached=%0d weak_status=%0d hung=%0d late=%0d",
                       phase_name(phase), trials[phase], unreached[phase], weak_status[phase], hung[phase],
                       late[phase]);
      line = {line, $sformatf(" ack_in_reset=%0d mixed=%0d previous=%0d stale=%0d handshake=%0d follow=%0d",
                              ack_in_reset[phase], mixed[phase], previous_data[phase], stale[phase],
                              handshake_errors[phase], follow_errors[phase])};
      line = {line, $sformatf(" before_kept=%0d after_release=%0d most_release_edges=%0d", before_kept[phase],
                              after_release[phase], most_release_edges[phase])};
      line = {line, $sformatf(" split_trials=%0d split_bits=%0d split_taken=%0d split_errors=%0d",
                              split_trials[phase], split_bits[phase], split_taken[phase], split_errors[phase])};
      line = {line, $sformatf(" status_least=%0d status_most=%0d", status_least[phase], status_most[phase])};
      $display("%s", line);
    end
    $display("register_reset done at %0t", $realtime);
    $finish;
  end

endmodule
