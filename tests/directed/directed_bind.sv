// ======================================================================
// directed_bind.sv   binds the directed monitor into dcmp
// ======================================================================

// The lane side is read at the partition's ports, whose names are fixed.
// The return buffer's write and read ports are internal names of the top.
// DIRECTED_RELEASE_1_0 selects those of release 1.0.2, whose slot is the
// line number.
//
// DIRECTED_FAULT gives the monitor a wrong view, which one check must
// report: 1 shows every write of lane 2 into an odd slot as one into the
// even slot below, 2 adds 4 to GATE_LINES, 3 shows lane 1's drain_free
// always high, 4 hides 8 slots, and 5 keeps the slots' lines through a
// core reset.

`ifndef DIRECTED_FAULT
`define DIRECTED_FAULT 0
`endif

`define DIRECTED_LANES(port) '{u_lane0.port, u_lane1.port, u_lane2.port, u_lane3.port}
`define DIRECTED_FREE '{u_lane0.drain_free, u_lane1.drain_free | {16{`DIRECTED_FAULT == 3}}, u_lane2.drain_free, \
                        u_lane3.drain_free}
`define DIRECTED_SLOT_FAULT(pair) ~7'(`DIRECTED_FAULT == 1 && u_return_buffer.select[pair][2])
`define DIRECTED_HIDDEN ((`DIRECTED_FAULT == 4) ? 8 : 0)
`define DIRECTED_GATE_FAULT ((`DIRECTED_FAULT == 2) ? 4 : 0)

`ifdef DIRECTED_RELEASE_1_0

bind dcmp directed_monitor #(
  .SLOTS       (64 - `DIRECTED_HIDDEN),
  .GATE_LINES  (-1),
  .RESET_FREES (`DIRECTED_FAULT != 5)
) u_directed_monitor (
  .clk          (clk),
  .rst_n        (rst_n),
  .drain_valid  (`DIRECTED_LANES(drain_valid)),
  .drain_line   (`DIRECTED_LANES(drain_line)),
  .drain_pair   (`DIRECTED_LANES(drain_pair)),
  .drain_last   (`DIRECTED_LANES(drain_last)),
  .drain_free   (`DIRECTED_FREE),
  .cmd_valid    (`DIRECTED_LANES(cmd_valid)),
  .cmd_ready    (`DIRECTED_LANES(cmd_ready)),
  .write_enable ('{u_return_buffer.g_pair[0].write_enable, u_return_buffer.g_pair[1].write_enable,
                   u_return_buffer.g_pair[2].write_enable, u_return_buffer.g_pair[3].write_enable}),
  .write_slot   ('{{1'b0, u_return_buffer.g_pair[0].write_address} & `DIRECTED_SLOT_FAULT(0),
                   {1'b0, u_return_buffer.g_pair[1].write_address} & `DIRECTED_SLOT_FAULT(1),
                   {1'b0, u_return_buffer.g_pair[2].write_address} & `DIRECTED_SLOT_FAULT(2),
                   {1'b0, u_return_buffer.g_pair[3].write_address} & `DIRECTED_SLOT_FAULT(3)}),
  .read_enable  (send),
  .read_slot    ({1'b0, send_line})
);

`else

bind dcmp directed_monitor #(
  .SLOTS       (64 + STORE_LINES - `DIRECTED_HIDDEN),
  .GATE_LINES  (GATE_LINES + `DIRECTED_GATE_FAULT),
  .RESET_FREES (`DIRECTED_FAULT != 5)
) u_directed_monitor (
  .clk          (clk),
  .rst_n        (rst_n),
  .drain_valid  (`DIRECTED_LANES(drain_valid)),
  .drain_line   (`DIRECTED_LANES(drain_line)),
  .drain_pair   (`DIRECTED_LANES(drain_pair)),
  .drain_last   (`DIRECTED_LANES(drain_last)),
  .drain_free   (`DIRECTED_FREE),
  .cmd_valid    (`DIRECTED_LANES(cmd_valid)),
  .cmd_ready    (`DIRECTED_LANES(cmd_ready)),
  .write_enable ('{u_return_buffer.g_pair[0].write_enable | u_return_buffer.g_pair[0].store_enable,
                   u_return_buffer.g_pair[1].write_enable | u_return_buffer.g_pair[1].store_enable,
                   u_return_buffer.g_pair[2].write_enable | u_return_buffer.g_pair[2].store_enable,
                   u_return_buffer.g_pair[3].write_enable | u_return_buffer.g_pair[3].store_enable}),
  .write_slot   ('{u_return_buffer.g_pair[0].write_slot & `DIRECTED_SLOT_FAULT(0),
                   u_return_buffer.g_pair[1].write_slot & `DIRECTED_SLOT_FAULT(1),
                   u_return_buffer.g_pair[2].write_slot & `DIRECTED_SLOT_FAULT(2),
                   u_return_buffer.g_pair[3].write_slot & `DIRECTED_SLOT_FAULT(3)}),
  .read_enable  (send),
  .read_slot    (send_slot)
);

`endif
