// ======================================================================
// register_reset_shadow.sv   register port that misses the core reset
// ======================================================================

`timescale 1ns/1fs

`ifndef REGISTER_RESET_FAULT
`define REGISTER_RESET_FAULT 0
`endif

`define REGISTER_PORT register_reset_tb.dut.u_register_port

module register_reset_shadow (
  input logic hold,
  input logic held_ready
);

  // Same inputs as the design's port, apart from core_ready while held
  logic        core_ready;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        request_level;
  logic        access_write;
  logic [13:0] access_address;
  logic [9:0]  access_wdata;

  assign core_ready = hold ? held_ready : register_reset_tb.dut.core_ready_reg;

  dcmp_register_port u_port (
    .reg_clk        (`REGISTER_PORT.reg_clk),
    .rst_n          (`REGISTER_PORT.rst_n),
    .core_ready     (core_ready),
    .reg_req        (`REGISTER_PORT.reg_req),
    .reg_write      (`REGISTER_PORT.reg_write),
    .reg_addr       (`REGISTER_PORT.reg_addr),
    .reg_wdata      (`REGISTER_PORT.reg_wdata),
    .ack_q          (ack_q),
    .rdata_q        (rdata_q),
    .request_level  (request_level),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .core_ack       (`REGISTER_PORT.core_ack),
    .core_rdata     (`REGISTER_PORT.core_rdata)
  );

  // ------------------------------------------------------------------
  // Flops of the port
  // ------------------------------------------------------------------

  // Every flop of dcmp_register_port and its acknowledge synchronizer.
  // run_register_reset refuses a port that assigns any other name, and
  // defines REGISTER_RESET_READY_FLOP when the port has core_ready_q.
  localparam int FLOP_BITS = 2 + 1 + 1 + 32 + 1 + 14 + 10 + 2
`ifdef REGISTER_RESET_READY_FLOP
                             + 1
`endif
                             ;

  function automatic logic [FLOP_BITS-1:0] design_flops();
    return {
`ifdef REGISTER_RESET_READY_FLOP
            `REGISTER_PORT.core_ready_q,
`endif
            2'(`REGISTER_PORT.state), `REGISTER_PORT.request_level, `REGISTER_PORT.ack_q,
            `REGISTER_PORT.rdata_q, `REGISTER_PORT.access_write, `REGISTER_PORT.access_address,
            `REGISTER_PORT.access_wdata, `REGISTER_PORT.u_ack_sync.first_stage,
            `REGISTER_PORT.u_ack_sync.data_out};
  endfunction

  function automatic logic [FLOP_BITS-1:0] shadow_flops();
    return {
`ifdef REGISTER_RESET_READY_FLOP
            u_port.core_ready_q,
`endif
            2'(u_port.state), u_port.request_level, u_port.ack_q, u_port.rdata_q, u_port.access_write,
            u_port.access_address, u_port.access_wdata, u_port.u_ack_sync.first_stage,
            u_port.u_ack_sync.data_out};
  endfunction

  // core_ready as the handshake's next state takes it
  function automatic logic handshake_ready();
`ifdef REGISTER_RESET_READY_FLOP
    return `REGISTER_PORT.core_ready_q;
`else
    return `REGISTER_PORT.core_ready;
`endif
  endfunction

  // The enum type of the port is not visible here, so a state is written
  // as the member that many steps after the first
  task automatic write_design(input logic [FLOP_BITS-1:0] flops);
    logic [1:0] state;
`ifdef REGISTER_RESET_READY_FLOP
    {`REGISTER_PORT.core_ready_q, state, `REGISTER_PORT.request_level, `REGISTER_PORT.ack_q,
     `REGISTER_PORT.rdata_q, `REGISTER_PORT.access_write, `REGISTER_PORT.access_address,
     `REGISTER_PORT.access_wdata, `REGISTER_PORT.u_ack_sync.first_stage,
     `REGISTER_PORT.u_ack_sync.data_out} = flops;
`else
    {state, `REGISTER_PORT.request_level, `REGISTER_PORT.ack_q, `REGISTER_PORT.rdata_q,
     `REGISTER_PORT.access_write, `REGISTER_PORT.access_address, `REGISTER_PORT.access_wdata,
     `REGISTER_PORT.u_ack_sync.first_stage, `REGISTER_PORT.u_ack_sync.data_out} = flops;
`endif
    `REGISTER_PORT.state = `REGISTER_PORT.state.first();
    for (int step = 0; step < int'(state); step++) begin
      `REGISTER_PORT.state = `REGISTER_PORT.state.next();
    end
  endtask

  task automatic write_shadow(input logic [FLOP_BITS-1:0] flops);
    logic [1:0] state;
`ifdef REGISTER_RESET_READY_FLOP
    {u_port.core_ready_q, state, u_port.request_level, u_port.ack_q, u_port.rdata_q, u_port.access_write,
     u_port.access_address, u_port.access_wdata, u_port.u_ack_sync.first_stage,
     u_port.u_ack_sync.data_out} = flops;
`else
    {state, u_port.request_level, u_port.ack_q, u_port.rdata_q, u_port.access_write, u_port.access_address,
     u_port.access_wdata, u_port.u_ack_sync.first_stage, u_port.u_ack_sync.data_out} = flops;
`endif
    u_port.state = u_port.state.first();
    for (int step = 0; step < int'(state); step++) begin
      u_port.state = u_port.state.next();
    end
  endtask

  // ------------------------------------------------------------------
  // Edge that the reset meets
  // ------------------------------------------------------------------

  task automatic follow();
    write_shadow(design_flops());
  endtask

  // Called just after the edge. Each bit keeps the design's value, which
  // saw the fall of core_ready, or takes the shadow's, which did not.
  // Without apply the bits are only counted.
  logic [FLOP_BITS-1:0] written;

  // The split as the nets of the top read it, one time step later
  function automatic bit split_held();
    logic [FLOP_BITS-1:0] seen;
    seen = design_flops();
    seen[60:12] = {register_reset_tb.dut.request_level, register_reset_tb.dut.port_ack_q,
                   register_reset_tb.dut.port_rdata_q, register_reset_tb.dut.access_write,
                   register_reset_tb.dut.access_address};
    seen[11:0]  = {register_reset_tb.dut.access_wdata, `REGISTER_PORT.u_ack_sync.first_stage,
                   `REGISTER_PORT.ack_sync};
    return seen == written;
  endfunction

  task automatic split(input bit apply, output int differing, output int taken);
    logic [FLOP_BITS-1:0] seen;
    logic [FLOP_BITS-1:0] missed;
    logic [FLOP_BITS-1:0] choice;
    seen   = design_flops();
    missed = shadow_flops();
    for (int bit_index = 0; bit_index < FLOP_BITS; bit_index++) begin
      choice[bit_index] = apply ? 1'($urandom_range(1)) : 1'b0;
    end
    differing = $countones(seen ^ missed);
    taken     = $countones((seen ^ missed) & choice);
    if (register_reset_tb.trace) begin
      $display("SPLIT %0t seen %h missed %h choice %h", $realtime, seen, missed, choice);
    end
    written = (seen & ~choice) | (missed & choice);
    write_design(written);
    follow();

    // Fault 3 reads ack_q back against the value not written
    if (`REGISTER_RESET_FAULT == 3) begin
      written[59] = ~written[59];
    end
  endtask

endmodule

`undef REGISTER_PORT
