.. ======================================================================
.. top_first_placement.rst   first placement of the top level
.. ======================================================================

=========================================
Run record: first placement of the top
=========================================

1 Result
========

Run T1 placed the top with the four lanes as abstracts written from the lane's
placed database (run L4). It missed the placement target of -50 ps.

====================================  ======================================
Item                                  Run T1
====================================  ======================================
top synthesis                         42,572 cells (38,568 without buffers
                                      and ties), 9,049 flops, no SLVT
die                                   258.624 x 272.448 um, spine 72.0 um,
                                      channels 10.152 um
placed                                42,896 cells, 6,426 um², 43% of rows
scan chains                           7 x about 1,282 flops on clk, 66 on
                                      reg_clk
WNS / TNS at SS, placement            -71.5 ps / -28.2 ns
global route probe                    0 overflow, M4 31%, M6 17%, WNS -70.6 ps
====================================  ======================================

2 Cause
=======

All 542 failing endpoints lie on two RTL structures. Register-to-register
paths inside the top met with +115 ps.

1. ``host_rsp_ready`` arrives 650 ps into the cycle, so 320 ps are left, and it
   drove the enables of about 540 flops of the host return stage through
   logic (-71 ps).
2. The reset gates of ``host_rsp_valid`` and ``host_req_ready`` were fed from
   the core reset synchronizer in the spine through the ``scan_mode`` mux and a
   long wire (-54 ps and -20 ps against the 320 ps budget).

3 Fix
=====

The host return stage is rebuilt so that ``host_rsp_ready`` feeds only a few
flops, with the wide selects driven from registered state, and the port gates
of the west edge get a reset synchronizer of their own placed beside the host
pins. The re-run is recorded in the runs table.

4 Floorplan decisions
=====================

The return buffer and header cache macros lie rotated (R90 north, R270 south)
along the spine's edges with their pins toward its middle. This blocks M1 to
M4 over 17 um of the spine height instead of the 56 um that upright macros
would take, which the 880 crossing nets need. The edge margins beside the
lanes carry no rows, because the placer spread logic there, far from its nets,
in a trial. Detailed-route pin access on the rotated macros is not proven yet.

The M9 straps (1.6 um, 10.8 um pitch) reach the rails through via stacks two
cuts wide. M8 straps (1.0 um) are drawn only over the lanes and the SRAMs,
because an M8 layer in the core grid stops pdngen with PDN-0179. The static
IR drop of the top was not analysed in this run.
