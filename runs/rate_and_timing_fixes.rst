.. ======================================================================
.. rate_and_timing_fixes.rst   decode rate and top timing fixes
.. ======================================================================

==============================================
Run record: decode rate and top timing fixes
==============================================

1 Decode rate
=============

The sustained run missed both throughput goals (run S1): 129.2 cycles a page
against at most 128, and 7.82 bytes a cycle on the slowest lane against at
least 8. A probe in a copy of the lane showed two causes. The 31-byte literal
FIFO kept the parser only about 4 cycles ahead of the copy engine, which left
70 short windows at sub-block starts in 160 sub-blocks. The early fetch of a
far match's first words waited for four windows in flight, while the steady
state has three, so it almost never happened and 37 bank stalls remained.

The literal FIFO now holds 48 bytes (40 still left 2 short windows, and 64
gave the same figures for 1,500 more cells). The early fetch starts with three
windows in flight, and every window still issues in the next cycle, so the
round trip stays at 5 cycles or less.

===========================  =========  =========  ==========
Figure                       Run S1     Run S4     Goal
===========================  =========  =========  ==========
page_cycles                  129.2      128.0      at most 128
lane_bytes_per_cycle         7.82       7.94       at least 8
copy_window_cycles           5          5          at most 5
sparse_page_cycles           130.0      128.0      --
bank stalls in 160 blocks    37         4          --
lane cells at placement      34,695     37,582     50,000
lane WNS at placement        +38.9 ps   +37.4 ps   --
===========================  =========  =========  ==========

Four one-cycle stalls remain, on lanes 0 and 2. In three of them the bank
already holds two words of the window before, so the next match's first word
cannot be fetched early. In the fourth one bank needs three reads in two
cycles. A third word register per bank and a look-ahead of two windows would
remove them. This was not tried.

2 Top timing
============

Run T1 missed by 71.5 ps on ``host_rsp_ready`` and the host port gates (run
record "First placement of the top"). The host return stage now has a read
entry, a skid entry and an output entry. ``host_rsp_ready`` reaches eight
output-group enables, each group with its own valid copy, and five control
flops, and the 536-wide select comes from a flop. A return-buffer read is
issued only with a credit for its entry and is captured in the next cycle, so
the return path no longer needs the macro to hold its read data. The host and
memory port gates get reset synchronizers of their own, held beside their
pins during the timing-driven placement pass. The reset fan-out flops are
kept apart, since synthesis had merged ten of them into one.

=========================  =========  ==========
Figure                     Run T1     Run T2
=========================  =========  ==========
WNS at SS, placement       -71.5 ps   +18.2 ps
TNS at SS, placement       -28.2 ns   0
die                        258.624    273.600
                           x 272.448  x 272.448
cells at placement         42,896     44,289
=========================  =========  ==========

The die grew with the lane, from 118.854 to 126.36 um wide. Two placements of
the same netlist put the worst path at +18.5 ps and +3.7 ps, because the
placement stage does no timing repair and an undersized enable gate sets the
path, so the margin is thin until repair after the clock tree.

3 Found and not fixed
=====================

A copy of the testbench with a macro model that corrupts its read data while
the read enable is low still passes with the return buffer, but fails with
the lanes (11 data mismatches on the sustained run). The lanes rely on the
64x64 macro holding its read data between reads, which its views do not
promise. This is an open fault of the lane.
