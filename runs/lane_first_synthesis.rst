.. ======================================================================
.. lane_first_synthesis.rst   first synthesis and placement of the lane
.. ======================================================================

=========================================
Run record: first synthesis of the lane
=========================================

1 Result
========

The first synthesis of the complete lane RTL at ``COPY_BYTES`` = 8 gave 35,406
cells (run L1). Later syntheses of the same RTL as it was completed gave
between 34,785 and 36,657. The plan expected about 25,000, and the
specification's planned size is 50,000.

The generic-gate breakdown below was taken from the Yosys run of L4.

==========================================  ========
Unit                                        Share
==========================================  ========
copy engine (merge, plan, aligner, near)    57%
of which the two-segment merge              26%
literal FIFO                                16%
token parser                                13%
input buffer                                7%
==========================================  ========

2 Choice of the copy width
==========================

The copy width stays at 8. A width of 4 would bring the lane nearer 25,000
cells, but it halves the decode rate, and the specification's throughput of
8 bytes a cycle a lane needs a width of 8 or more. A width above 8 would grow
the lane further and needs the banking and the drain rate reworked. The lane
outline grows instead, from the planned 90 um to 118.854 um at 53% starting
utilization, and the top grows with it to 258.624 um.

3 Placement runs
================

The runs that decided something are listed below, each at SS with 5% OCV,
the 10% macro derate and 30 ps uncertainty, and ideal clocks.

=======  ================  ======  ================  ===================  =================  =====
Run      RTL               Cells   Outline (um)      WNS/TNS global       WNS/TNS placed     SLVT
=======  ================  ======  ================  ===================  =================  =====
L1       first complete    35,406  120.2 x 95.04     -584 ps / -507 ns    stopped            --
L2       17:10             35,756  120.366 x 95.04   -6.1 ps / -77 ps     -1.4 ps / -1.8 ps  14.8%
L3       17:27             36,757  123.768 x 95.04   +35.8 ps / 0         +26.0 ps / 0       15.0%
L4       17:58             34,695  118.854 x 95.04   +44.5 ps / 0         +38.9 ps / 0       14.5%
=======  ================  ======  ================  ===================  =================  =====

Run L1 missed by 584 ps because placement chained 17 buffers on the
4,000-pin ``scan_en`` net to meet 1 ns on a static signal. In the flow's own
timing mode, which leaves ``scan_en`` free so that shift paths get hold
repair, paths from ``scan_en`` now carry a multicycle of 10 (setup) and 9
(hold). ``scan_en`` changes only between shift cycles of 10 ns, and the sign-off
modes time it exactly, in functional mode held at 0 and in shift mode at
10 ns. The sign-off modes contain no such exception.

Before repair the worst path was the parser's position to its remaining-input
and remaining-literal counters (-55 ps). After repair the nearest paths are the
parser's byte offset into the input buffer's window and the copy engine's
history read address (+25 to +39 ps).

4 Not checked
=============

Hold at placement reads -8 ps with ideal clocks and was not repaired at this
stage. The clock tree, routing and the static IR drop are not run yet. An
estimate of the lane's own drop by analyze_power_grid, at SS with an activity
of 0.2 and the macros at their Liberty power (about 5.4 mW, not the specified
1.2 mW), read 0.59% against the lane's 0.5% share after the M5 strap pitch was
halved to 2.7 um. It is an estimate, not sign-off.
