.. ======================================================================
.. release_1_1.rst   free-list return path and command gate
.. ======================================================================

=====================================================================
Run record: free-list return path and command gate (T16 on, S47 on)
=====================================================================

1 Summary
=========

Release 1.0.2 took 189.8 and 190.4 cycles a page on the two bank-pair
streams of the testbench's ``+test=short_tokens`` (run S38), because lines
held behind the host order waited for the return buffer slot of their line
number and were read back from the history only between sub-blocks. The
return path of release 1.1 gives slots from a free list of 74 (64 register
file words and ten line registers), and a command gate keeps the lanes'
lead at about 32 cycles (design specification, section 12.2). On the RTL of
commit 8e55945 all eleven testbench runs pass with both bank-pair figures at
128.0 (run S50). The top was then placed again on the reused lane (runs T16
to T20); T20 routed at -1,332.9 ps. With the header cache macros moved to
the spine's east end the top routed and closed (runs T22 and E14, sections 8
and 9), and the sign-off command's whole runs on that working build are in
section 10. A fresh clone of commit d0165a1 then ran ``make signoff`` and
the release runs (section 11), and a later tree stage brought the top's
clock skew from 82.3 ps to 73.2 ps on a working build (section 12).
Release 1.1 is not signed off (section 11). The lane's restart between
sub-blocks, the gate's stagger, the fix of a defect with left-over input
that release 1.0.2 shares, and a deeper input queue then brought long
bank-pair runs to 128 cycles a page on the RTL (section 13).

2 Before: held lines
====================

The held-line timeline of a ``bank_pair_far8`` page of release 1.0.1 is in
the design specification, section 13 (b). From the batch's second page lane 3
holds its lines 48 to 51 behind the host order, because their slots still
hold the first page's lines of the same numbers, and reads them back only
between sub-blocks. From the fifth page every line is held, and the pages
take 200 to 210 cycles.

3 Sizing the change
===================

The return path model (Kington-DCMP reference model, section 5) chose the
store and the gate, and the testbench corrected it twice.

=====================================  =============  =============  ====================================
RTL                                    far8           4_5            Notes
=====================================  =============  =============  ====================================
release 1.0.2 (run S38)                189.8          190.4          lines held, read back late
8 line registers, gate of 11 lines,    128.8          128.0          gate holds lane 0 to lanes 1 to 3
gate in two registers                                                from the second page
10 line registers, gate of 10 lines,   128.0          128.0          ``+test=resets`` fails (run S47),
gate in two registers                                                see below
10 line registers, gate of 10 lines,   128.0          128.0          all 11 runs pass (runs S48, S50)
``cmd_valid`` from the gate's flop
=====================================  =============  =============  ====================================

The first cause was not in the return path. Lanes 1 to 3 of
``bank_pair_far8`` and lane 1 of ``bank_pair_4_5`` begin each sub-block two
or three cycles after the last window of the one before, because the parser
drops the rest of the finished sub-block's last beat and, for a skip of 16
bytes or more, the new one's first chunk after it loads the command. Those
lanes run 129 and 130 cycles a sub-block (design specification, section
13 b). Release 1.0.2 showed the same intervals behind its held lines. With
eight registers the model needed a gate of 11 lines, which holds the lead
near 23 cycles, and the lanes of the far8 batch start 22 cycles apart and
drift by one a page, so the gate held lane 0 back from the second page on.
The model then gained the parser restart and reproduced 128.8. A gate of 10
lines allows a lead of about 32 cycles, which the batch does not reach, and
needs ten registers to absorb a trailing lane (section 12.2).

Run S47 failed ``+test=resets`` at 56495.5 ns: the testbench saw
``host_req_ready`` high at a clock edge with ``rst_n`` low. The testbench
drops ``rst_n`` at times drawn from a ``reg_clk`` of 10.03 ns, and here it
fell on the very ``clk`` edge at which the testbench samples the ports, so
the check read the port before the asynchronous reset had reached it. The
design's ports fall in the same time step. The RTL of S47 drove
``cmd_valid`` from a third flop after the count; with the gate's bit
selected straight from its flop the command reaches the lane a cycle
earlier, the testbench's later draws fall elsewhere, and all eleven runs
pass (S48). The race stays in the locked testbench and can be met again by
any change of the block's cycle timing.

4 Page figures before and after
===============================

The figures of the testbench and of the directed bench (``tests/directed``)
are listed below, before (runs S38 and S44, release 1.0.2) and after (runs
S48 and S50, and ``make check-directed`` at 8e55945).

===========================================  ==============  ==============
Figure                                       Release 1.0.2   Release 1.1
===========================================  ==============  ==============
``page_cycles`` (sustained run)              128.0           128.0
``sparse_page_cycles``                       128.0           128.0
``far_aligned_page_cycles``                  128.1           128.1
``bank_pair_far8_page_cycles``               189.8           128.0
``bank_pair_4_5_page_cycles``                190.4           128.0
every bytes-a-cycle figure (8)               8.00            8.00
directed FL2, ``bank_pair_far8``, lines      194.6 to 194.9  128.0 to 129.0
15 to 63, pages 3 to 10
directed FL2, ``bank_pair_4_5``, lines       192.8 to 195.8  128.0 to 130.0
15 to 63, pages 3 to 10
directed gate test (slow sub-block ahead     203.9 to 204.2  128.0 to 129.0
of bank-pair pages)
===========================================  ==============  ==============

The ``far_aligned`` figure is not moved by the change (design
specification, section 12). FL2 and the gate test stay failing at 129 and
130 cycles a page, with no line held, for the parser restart above.

5 Top cells by unit
===================

The units of the top at release 1.0.2, at commit 8e55945 and at release
1.1 (commit 095e333, the release build's synthesis) are listed below
(``scripts/unit_cells``, hierarchy kept). The command gate grew with its
stagger (design specification, section 12.2) and the return ordering by
101 cells; the other units are unchanged.

===================  =================  =================  =================
Unit                 1.0.2 cells/flops  8e55945            1.1 (095e333)
===================  =================  =================  =================
dispatch             1,140 / 253        1,171 / 255        1,171 / 255
command gate         --                 480 / 104          1,191 / 136
return buffer        2,193 / 556        30,568 / 5,713     30,568 / 5,713
return ordering      2,186 / 337        13,206 / 1,677     13,307 / 1,677
other units          39,006 / 7,930     39,013 / 7,930     39,013 / 7,930
flat netlist         44,366 / 9,075     85,415 / 15,673    85,852 / 15,705
===================  =================  =================  =================

6 Placement of the top
======================

Every run below reuses the routed lane of release 1.0.2 and the frozen
outline, spine and channels. Timing is at SS with ideal clocks.

=====  ==============================  ========  =========  =====  =================================================
Run    RTL and flow                    WNS (ps)  TNS (ps)   Util.  Worst paths
=====  ==============================  ========  =========  =====  =================================================
T16    8 registers, gate of 11         -157.1    -8,431     75%    80 endpoints in ``drain_free``: grants computed
                                                                   from the same cycle's arrivals (19 levels)
T17    10 registers, gate of 10,       -104.4    -977       76%    ``host_req_ready``, ``host_rsp_valid``: the
       grants from flops                                           ports' test-mode bypass placed 100 um away;
                                                                   ``drain_free`` -41.9
T18    3343af1                         -93.6     -2,225     76%    as T17; ``drain_free`` -61.7 from the page
                                                                   return through the 64-way requested-line lookup
T19    8e55945 (grant order from the   -62.5     -62.5      76%    ``host_req_ready`` only: its AND gate and
       cycle before, bypass held)                                  buffers 60 ps of wire from the pin
T20    50b3dd4 (gates in front of      -9.4      -9.6       76%    a lane's ``cmd_valid`` input, one host return
       the pins held)                                              flop (-0.2)
=====  ==============================  ========  =========  =====  =================================================

T17 was taken on to global route: no overflow after the router's extra
iterations (M2 33%, M3 28%, M4 31%), and the repair left only the two port
gates (-156.6 ps), which T19 and T20 then moved. Its clock tree gave a
register mean of 451 ps at SS, against 413.8 ps at release 1.0.2.

T20 went on through the clock tree (WNS -2.5 ps, 76.5% of the core with
the tree) to global route, which ended with no overflow, as listed below,
and a repaired setup WNS of -25.9 ps (80 endpoints, -28.5 ps in all, the
worst a lane's scan input). Before that repair the worst path was the
host return's read entry behind the line registers' read select, at
-216.7 ps. The tree's register mean rose to 451.8 ps, from 379.7 ps at
release 1.0.2, and the return buffer's stage registers reach 469 ps, over
the 450 ps planned (design specification, section 8).

The stage's hold repair then found 1,670 endpoints (worst -87.2 ps, scan
inputs of the landing FIFOs) and left -22.7 ps with 34 buffers. After the
incremental route that follows it and the antenna repair (no violation),
the stage's last report read -1,805.3 ps at SS (TNS -135,686 ps): lane 0's
``drain_free[11]`` input is driven through an ``INVx1`` that sees 114.5 fF
and a 1,805 ps edge, although it stands 31 um from the buffer that it
drives, and the return buffer's write data show the same (-1,441 ps). The
global route estimate of those nets after the incremental route is the
suspect; it was not diagnosed in this session, and detailed routing was
started on that database only to see whether the routed wires agree.

They do. The detailed router needed 40,492 violations in its first pass
(15,468 for release 1.0.2's T15) and ended with none, and the final stage's
extraction reads -1,332.9 ps setup (TNS -74,031 ps) and -0.9 ps hold, with
slews up to 3.9 ns on the same nets. The guides of lane 0's
``drain_free[11]`` net run from y 137 um to 285 um for two cells 31 um
apart, so the router detoured it around crowded tracks near the lanes'
spine edge. The ECO stage (run E8) resized 1,054 cells and split 43 loads
and left -944.4 ps on 465 endpoints, since sizing cannot shorten such a
route, and it was stopped while routing those nets again. The top needs
its spine and the line registers' placement reworked (design review,
R11-5) before it can close on this RTL.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1071569        359689           33.57%             0 /  0 /  0
    M3             1404811        403716           28.74%             0 /  0 /  0
    M4             1079654        345346           31.99%             0 /  0 /  0
    M5             1068480        102832            9.62%             0 /  0 /  0
    M6              789422        150942           19.12%             0 /  0 /  0
    M7              762065         15793            2.07%             0 /  0 /  0
    Total          6176001       1378318           22.32%             0 /  0 /  0

7 Mutants of the top
====================

The sign-off command's mutant check on the top's RTL caught 26 of 30 at
3343af1 (run S49), with mutant 33 set aside by the command, and 25 of 30 at
8e55945 in ``make ci`` from a fresh clone, twice, against a bar of 26. The
control draw caught 17 of 20 both times (bar 14). The survivors of the
draw over all modules were studied from the RTL and one mutated simulation.
None is a completed proof.

====  ==========================================  ===========================================
No.   Mutant                                      Finding
====  ==========================================  ===========================================
5     lane 3's requested-line FIFO steps its      observable as timing only: the FIFO's head
      write pointer by two                        names the wrong line, so lane 3 reads its
                                                  held lines back in another order; in
                                                  ``+test=backpressure`` the held requested
                                                  line 57 came back 7th and the run passed
                                                  (its latency check uses streamed lines).
                                                  A page whose lane-3 sub-block fails from
                                                  its first token, requesting line 63 after
                                                  another page, would show it; the locked
                                                  testbench has no such run
13    token check, bit 5 of the offset of a       equivalent by reading: the offset is
      token already in error                      changed only where the match length is
                                                  forced to 0, and no stage reads it there
16    a return buffer column read in every        equivalent by reading: the host return
      cycle                                       stage takes read data only in the cycle
                                                  after a read
23    header RAM clocked on the falling edge      equivalent by reading at the cycle: every
                                                  input comes from rising-edge flops and the
                                                  data is used a cycle later
33    tag RAM enabled in every cycle              equivalent by reading: writes set the
                                                  enable anyway, and a read without a lookup
                                                  is not used; the command set it aside at
                                                  3343af1 after a 0.3 s proof, and at
                                                  8e55945 the same proof stops at its 86 s
                                                  limit and, by hand, at 600 s
====  ==========================================  ===========================================

The only RTL change between the two commits adds three flops to return
ordering, and each of the command's proofs reads the whole design, so a
change anywhere changes the problem the proof solves. The bar stays open in
``signoff/pending``, since the locked testbench takes no new test.

8 The header cache moved east (T21 to T24)
==========================================

The global route congestion of T20 was read from the guides of its global
route stage, as the share of each layer's tracks that the guides of each
3.4 um square take. M3 reached 80 to 100% in the 13 um gap between the
return buffer's eastern column pair and the header cache's tag macro, and M3
and M4 reached 80 to 90% in the bands above and below the two header cache
macros (x 103 to 133 um), which block M1 to M4 over 42 um of the spine's
height. The line registers had spread east of the columns up to x 190 um,
and with the east lanes' drains (lane pins at x 266 to 278 um) all their
nets crossed the return buffer's east edge through those two bands. The
placement was also packed: at a target density of 0.75 the timing-driven
pass raised the target to 0.78 against a fill of 50%, left the spine east
of x 330 um nearly empty, and its own congestion estimate (RUDY) counted
36.6% of the routing tiles overflowed.

Two changes were tried side by side from T20's floorplan database, each
with its own build folder and pinned to its own cores.

=====  ===========================================  ==============================================
Run    Change                                       Result
=====  ===========================================  ==============================================
T21    target density 0.60                          placed at -6.0 ps, RUDY 34.2% of the tiles
                                                    overflowed; global routing needed 26 extra
                                                    rounds and was stopped
T22    header cache macros at strap step 54 (x      placed at -2.5 ps, RUDY 31.0%; global route
       319.5 um, east of the east lanes' pins),     with 13 extra rounds (15 on T20) in 2:56 (6:34
       target density 0.66                          on T20), 933,890 um of wire
=====  ===========================================  ==============================================

On T22 the setup repair at global route reached +9.9 ps. The hold repair
(815 endpoints, against 1,670 on T20) and the incremental route that
follows left -51.4 ps (TNS -6,141 ps): ``host_rsp_ready`` into the host
return stage, whose registers are clocked 43 ps before the registers'
mean, through two hold buffers on the shared fan-out (one of them a BUFx2
driving 13 loads at 105 ps of slew). No net detoured, and the guides' peak
use fell to 70 to 80% on M3 and M4 at the eastern column pair. Hold was
+4.4 ps. Detailed routing began with 29,551 violations (40,492 on T20) and
ended with none after six passes. The final stage's extraction read -29.7
ps and its threshold ECO swapped 340 cells to LVT for +5.13 ps setup and
-0.82 ps hold, the latter with the flow's 12 ps margin on the host and
memory inputs; on the budgets alone hold is +7.32 ps.

Two clock trees with larger buffers were built from T22's placement: BUFx16f
as root and in the buffer list (T23), and in addition clusters of at most
30 sinks within 40 um (T24). Their register means were 463.5 ps and 458.7
ps against T22's 440.6 ps, so T22's tree stands.

9 ECO stage on T22
==================

The ECO stage repairs setup to 35 ps above the budgets, since flat timing
reads the host inputs tighter than the top's own timing (``flow/top.mk``).
Its first three runs on T22 failed:

=====  ============================================  ===========================================
Run    ECO script                                    Outcome
=====  ============================================  ===========================================
E9     as released (threshold swaps, sizing, split   stopped at the first buffer move: RSZ-0074,
       loads, buffers)                               "found route to 1 pins, expected 3", on a
                                                     three-pin net of ``stage_slot[4]``
E10    E9 with the design routed globally again      the same
       before the repair
E11    without the buffer move                       setup repaired to +24.8 ps (286 cells
                                                     resized, 7 split loads); the detailed router
                                                     stopped at 90% of its first pass: DRT-1231,
                                                     ``u_return_order.map_slot[0][2]`` SE pin
                                                     "does not have access point"
E12    E11 with the changed cells legalized with     the same error at the same pin
       one site of padding
E13    E11 with threshold swaps kept in place and    the same error at the same pin
       their nets' wires kept
=====  ============================================  ===========================================

The pin had been routed in the whole design's detailed route, and pin
access found an access point for every pin in E12 and E13, so the router
fails on it only with the other nets' wires in place. E14 routes every
signal net again from its guide (``ECO_REROUTE_ALL``).

E14 repaired setup to +24.8 ps on the final stage's extraction (286 cells
resized, 214 of them by threshold, 7 split loads), routed every net again
and ended with no router violation after six passes (29,316 in the first).
Its own extraction reads the lines below: setup +26.56 ps, hold +6.49 ps on
the budgets, no slew, capacitance or antenna violation.

::

    eco: 0 slew or capacitance violations, worst hold slack 7.32 ps, worst setup slack 5.13 ps
    [INFO RSZ-0045] Inserted 7 buffers, 7 to split loads.
    [INFO RSZ-0051] Resized 286 instances: 72 up, 0 up match, 0 down, 214 VT
    eco: 63 new or resized cells, 202 threshold swaps kept in place with their wires
    [INFO DRT-0199]   Number of violations = 29316.
    [INFO DRT-0199]   Number of violations = 0.
    worst slack max 26.56
    worst slack min 6.49

10 Sign-off runs on the working build
=====================================

The sign-off command ran on the build of T22 and E14, with the lane of
release 1.0.2 (identical GDS). S51 (top, commit 4834aa9) passed 26 checks
and failed ``levels``: the lane's report in the build was release 1.0.2's,
and the command counts the top's changed RTL files against it. Its mutant
check caught 25 of 30 (open). S52 ran the lane's whole sign-off at commit
9347949 and passed (27 checks). S53 ran the top's again at the same commit,
with the extra bench of ``tests/critical_line`` in its coverage and mutant
checks: it caught 26 of 30 and 17 of 20, passed 27 checks and failed
``levels`` ("no run of its own has judged this GDS") and ``record``
(109.9 mW, the top without its lanes), because S52 had emptied the lane's
report folder when S53 started a minute later. S54, run again at commit
3dfd636 with the lane's report in place, reads SIGNOFF PASS with 29 checks
passed: setup +23.3 ps, hold +7.6 ps, static drop 1.15%, 391.8 mW with the
lanes. These runs are on a working build, not on ``make signoff`` from a
fresh clone, and no release run was made.

=====================================  ===============  ===============
Figure                                 T15/E7 (1.0.2)   T22/E14 (1.1)
=====================================  ===============  ===============
setup slack at SS (sign-off)           +18.6 ps         +23.3 ps
hold slack at FF (sign-off)            +3.1 ps          +7.6 ps
power with the lanes (estimate)        373.3 mW         391.6 mW
standard cell area (sign-off)          7,259.8 um²      13,095.4 um²
synthesized cells                      44,366           85,415
routed wire                            500,508 um       780,110 um
utilization, cells and macros          71.4%            76.6%
=====================================  ===============  ===============

The release 1.0.2 column gives the slack and power of its run S44 and the
area, cells and wire that ``runs/signoff.csv`` held at that release; the
release 1.1 column those of run S51.


11 Fresh-clone run of commit d0165a1 (L18, T25, E15, S55 to S58)
==================================================================

A fresh clone of commit d0165a1 with an empty build folder ran
``make signoff THREADS=8`` in one go, followed by ``signoff run --release``
at both levels. The lane (L18) is identical to release 1.0.2's L17 in every
netlist and DEF from synthesis to the final stage; only the extraction's
date line differs. The top (T25) is identical to T22 through placement,
and its tree stage mirrored one cell more (47,556 against 47,555), as the
tree stage's dependence on the build folder's path predicts. Global route
read -51.7 ps (T22: -51.4 ps), detailed routing ended with no violation,
the final stage read +0.5 ps setup and +1.1 ps hold after 470 threshold
swaps, and the ECO stage (E15) closed it at +25.5 ps setup and +7.8 ps hold
with no router violation (84 cells placed or resized, 325 swapped, 5 split
loads). So the ECO stage has now closed a third tree.

::

    vt_eco: before, setup -41.30 ps, hold 7.76 ps
    vt_eco: round 0, 470 swaps, setup 0.45 ps, hold 1.12 ps
    eco: 84 new or resized cells, 325 threshold swaps kept in place with their wires
    [INFO DRT-0199]   Number of violations = 29030.
    [INFO DRT-0199]   Number of violations = 0.
    worst slack max 25.52
    worst slack min 7.79

The sign-off command read SIGNOFF PASS at both levels in the same run: S55
(lane, 29 checks with the lock) and S57 (top, 30 checks with the lock):
setup +26.2 ps, hold +7.7 ps, static drop 0.95% and 1.15%, 391.8 mW with the
lanes, mutants 26 of 30 and 17 of 20 with the extra bench, coverage 99.2%
and 98.6%, both bank-pair goals at 128.

The project checks of the same run read ``12 passed, 1 failed``: scan shift
through every chain (top 47,143 scan flops, 3,519 s; lane 7,870, 612 s),
four-state, read-hold, flat timing (setup +6 ps func SS, hold +8 ps FF,
shift mode passes), SLVT (flat 9.4%), channels (10.458 um), macro shapes
(38) and the clocks of both levels pass. The top's clock check passes on
this tree: skew 78.6 ps at SS against 80 ps (E14's tree of the same
placement read 82.3 ps), insertion 407.8 ps, utilization 76.6%. The one
failure is the directed bench, with its listed misses FL2 (5 of 8 batches
above 128.5 cycles a page) and the gate test (3 of 5), section 13 b of the
design specification. ``make signoff`` took 4 h 15 min (10:13 to 14:28).

::

    clock_report: slow clk: 15629 sinks, insertion delay min 329.2 max 407.8 mean 373.9 ps, skew 78.6 ps
    clock_report:   registers: 15603 sinks, min 330.4 max 406.6 mean 373.9 ps, skew 76.2 ps
    clock_report:   SRAM clock pins: 18 sinks, min 347.4 max 407.8 mean 379.5 ps, skew 60.5 ps
    clock_report:   block registers (pin + min and + max clock tree path): 8 sinks, min 329.2 max 371.8 mean 350.6 ps, skew 42.6 ps
    clock_report: pass slow clk skew 78.6 ps, at most 80.0

The release runs followed on the same build. S56 (lane) reads SIGNOFF PASS
with 29 checks. S58 (top) reads SIGNOFF FAIL: 29 checks passed and the
mutant check failed, since at a release the extra bench does not count and
the locked testbench alone catches 25 of 30 (83.3% against 85%; 17 of 20 in
control logic, which passes). The survivors are those of section 7:
mutant 5, which only the extra bench catches, and 13, 16, 23 and 33. So
release 1.1 is not signed off.

::

    FAIL  mutants      1 of 2 items passed, 2439 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    SIGNOFF FAIL dcmp (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

12 Clock skew trials (T26 to T28, E16)
======================================

E14's skew of 82.3 ps at SS came from two ends of the spread: every lane
register at or before the top registers' mean, because the tree balances
each lane's pin on the lane's longest clock tree path (lanes 328 to 372
ps, top registers 354 to 408 ps), and the return buffer's pair 3 macros at
up to 410.7 ps. One register, ``u_register_block.window_sample[3][0]``,
hung on a branch net one buffer level above the leaves, came at 330.5 ps,
23 ps before any other register of the top. The trials were built by hand
from T22's placement, with the tree stage's script of the trial and the
make rules' settings, and judged first at global route with the flow's own
estimate of the routed parasitics written out for the project's clock
report. On that estimate T22 read 97.0 ps (lanes 370.4 to 425.3 ps, top
registers 388.2 to 467.4 ps), against 82.3 ps on the extracted E14.

=====  ===================================  ====================================================
Run    Tree stage                           Outcome
=====  ===================================  ====================================================
T26    each lane pin behind two BUFx2       lanes 48 ps later on the placement's parasitics,
       (RVT); SRAM feed at the latest       about twice the planned shift; stopped at the tree
       level not after the register mean    stage
T27    as T26 with one BUFx2                global route -1.1 ps setup, -15.1 ps hold on
                                            ``host_rsp_ready``: the SRAM buffers fed from
                                            level-5 nets loaded them, and the host return
                                            registers came 14 ps later (register skew 93.6 ps
                                            against 79.2 ps on T22); stopped
T28    one BUFx2 at each lane pin, SRAM     tree stage -31.9 ps hold at the host inputs, since
       feed as before, a leaf buffer for    the port budgets' reference register moved (446 ps
       the register on a branch net         against 439 ps at SS); global route -5.6 ps setup,
                                            +1.3 ps hold, no overflow; routed with no
                                            violation; final +2.6 ps and +1.1 ps; skew 73.3 ps
                                            on the final stage's extraction
E16    ECO stage on T28                     +26.6 ps setup, +6.4 ps hold, no router violation;
                                            skew 73.2 ps, largest insertion delay 423.5 ps,
                                            utilization 76.6%
=====  ===================================  ====================================================

The clock report on E16's extraction (project check ``check-clocks-top``'s
script on the trial's database):

::

    clock_report: slow clk: 15629 sinks, insertion delay min 350.3 max 423.5 mean 371.9 ps, skew 73.2 ps
    clock_report:   registers: 15603 sinks, min 353.1 max 405.7 mean 371.8 ps, skew 52.5 ps
    clock_report:   SRAM clock pins: 18 sinks, min 350.3 max 394.0 mean 373.0 ps, skew 43.8 ps
    clock_report:   block registers (pin + min and + max clock tree path): 8 sinks, min 377.7 max 423.5 mean 400.5 ps, skew 45.8 ps
    clock_report: pass slow clk skew 73.2 ps, at most 80.0

The BUFx2 adds about 24 ps on the placement's parasitics but about 50 ps
on the routed layout, so the lanes now come last (up to 423.5 ps); a
smaller delay would centre them. The tree stage of T28 is the one
committed after d0165a1 (flow/common/cts.tcl, flow/top.mk; design
specification, section 8.1). It was made in a build folder of its own, so
a fresh clone will build another tree, and no fresh clone of that commit
has been built yet.

The tree stage's hold at the host inputs (T28) shows that the port
budgets' reference, the one register whose arrival is closest to the mean
at both corners, can move by several ps when the tree changes anywhere.
Global route repaired it here; it is listed as a weakness.

13 Lane restart, gate stagger and left-over input (L19, T29, E17)
=================================================================

The fresh-clone run of section 11 left the directed tests FL2 and GATE
failing at 129 and 130 cycles a page on long bank-pair runs. Traced with
the return path monitors on the directed bench, every lane loaded its next
command in IDLE, the cycle after the sub-block's end (a literal run on these
streams), and then dropped the chunks left in the last beat and the one
below the new start one a cycle before its first header. The return path
model, whose restart follows that rule, put the lanes' own bound at 129 and
130. The lane was therefore changed (design specification, sections 4.1,
4.2 and 13 b), in four steps, each run on the directed bench's FL2 and GATE
tests and the testbench.

==========================================  ==============================  ==============================
Step                                        FL2, 8 batches                  GATE, 5 cases
==========================================  ==============================  ==============================
release 1.1 candidate d0165a1               128.0 to 130.0, 5 fail          128.0 to 129.0, 3 fail
load at a HEADER end, two-chunk drops from  128.0 to 129.0, 5 fail          128.0 to 129.0, 3 fail
a deep window only
load at a LITERALS end too, drops from the  128.0 in all                    128.0 to 156.6, 1 fail
end cycle, two-chunk drops from any full
window
gate stagger by fetch order                 128.0 in all                    128.0 in all; testbench
                                                                            ``bank_pair_4_5`` 129.8
gate stagger by lines started (b92753c)     128.0 in all                    128.0 in all
==========================================  ==============================  ==============================

With the lanes at 128 cycles a sub-block, a lane held back for 74 cycles by
the directed bench's memory channel made the gate hold the three others,
which then began every later page in the same cycle. With requested line
63 their lines waited for slots behind the lead lane's in host order and
were read back, and the block settled at 156.6 cycles a page. The released
lanes at 129 drifted apart again. The gate now offers a page to the lanes
7 cycles apart, first to those that have started more lines of the page
before (design specification, section 12.2).

An independent review of the change found no fault and six hazards
(design review, section 5). Its finding R13-2, that the testbench barely
reaches the new load cycles, led to the lane restart bench
(``tests/restart``). Its first pages made the design fail: lane 3 returned
lines 53 to 63 of a page in error with no data, and the drain's assertions
fired. The cause is older than the change. Input left over after a match
that fills a sub-block gave a decode error at byte 1024, which the 10-bit
write position wraps to line 0, so while lines of the sub-block were still
held the drain marked every line held and in error. The RTL of release
1.0.2 fails the same way on the bench's ``held_end`` pages::

    BENCH ERROR 1281.500 ns: case limits request 2 return 56: expected line 56 error 0 tag f002 last 0, seen line 56 error 1 tag f002 last 0, data differs

The parser now ends such a sub-block cleanly (commit da6ff34). On that RTL
the testbench's ``short_tokens`` case read 7.94 bytes a cycle against the
lane's goal of 8: its sub-blocks open with a literal run that spans two
chunks, the window held one chunk for two cycles after the drops, and the
copy, which now starts a cycle earlier, lost a cycle inside the sub-block
(129-cycle decodes in 1 to 5 sub-blocks a lane). A planner rule that held a
window short of 8 bytes for want of segments did not help, because the
first window had already gone. A queue of four chunks behind the window
instead of two (commit c5a07d7) brought every figure back, but the lane's
floorplan check then failed::

    check_floorplan: FAIL utilization at the floorplan is 55.0%, target 53% +/- 2 points

and a queue of three read 7.94 again. The queue went back to two, so the
RTL of this landing is that of da6ff34, and the figure stays at 7.94 as
known limit (e) of the design specification: the lane's sign-off goal of 8
fails on it. The figures of the testbench on each RTL are listed below.

============================================  =========  =========  =========  =========
Figure                                        S57        b92753c    da6ff34    c5a07d7
                                              (d0165a1)
============================================  =========  =========  =========  =========
``page_cycles`` (sustained)                   128.0      128.0      128.0      128.0
``sparse_page_cycles``                        128.0      128.0      128.0      128.0
``far_aligned_page_cycles``                   128.1      128.0      128.0      128.0
``bank_pair_far8_page_cycles``                128.0      128.0      128.0      128.0
``bank_pair_4_5_page_cycles``                 128.0      128.0      128.0      128.0
``short_token_bytes_per_cycle``               8.00       7.94       7.94       8.00
every other rate                              8.00       8.00       8.00       8.00
FL2 and GATE, directed bench                  2 fail     pass       pass       pass
============================================  =========  =========  =========  =========

The ``far_aligned_page_cycles`` figure's lost cycle before the fifth page's
sub-block (design specification, section 12) is gone with the restart.

The top's mutants on the RTL of da6ff34 reached 26 of 30 with the locked
testbench alone, against 25 at d0165a1 and b92753c: the command set
survivor 33 (the tag RAM's enable held high) aside after a 0.36 s proof,
whose search at b92753c and d0165a1 stopped undecided at its 86 s limit.
Raising the configuration's ``patience`` from 4 to 32 on d0165a1 left
those limits (20 s and 86 s of CPU) unchanged and the survivors the same,
so it was not kept.

The layout of the change was built on working builds only. The lane of
b92753c (run L19, before the last two lane commits) kept its frozen
outline at 53.5% starting utilization and routed with no violation at +7.7
ps setup and +7.9 ps hold in the flow's final report (CTS +14.1 ps, global
route +11.6 ps; L18 signed off at +5.7 ps). The top on L19's views (run T29) placed at
+2.3 ps, reached -1.3 ps after its clock tree, +0.3 ps after global route
with no overflow, and routed with no violation at +4.3 ps and +2.4 ps
before its ECO stage. The ECO stage (E17) first stopped at the global
route of its changed nets::

    eco: 192 nets lose their wires
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

although the first global route had left no overflow. The stage now lets
that incremental route end with congestion, as the detailed router
resolves it, and fails instead on router violations left after its last
pass, which it did not check before (the recipe's lines, run by hand on a
router report with one violation, end with ``eco: 1 router violations
after the last pass`` and exit 1). E17 then routed with no violation in
its first pass, at +26.6 ps setup and +3.6 ps hold, with the top's clock
skew at 67.8 ps and its largest insertion delay at 434.7 ps at SS
(``check-clocks-top``; 80 ps and 450 ps allowed).

14 Chunks between sub-blocks (L20, S66)
=======================================

The lane's ``short_token_bytes_per_cycle`` read 7.94 on da6ff34 (section 13).
A trace of lane 3 on ``+test=short_tokens`` showed where the cycle went. At
the end of a sub-block the parser dropped the rest of the last beat and the
chunk below a new start of 16 or more (three chunks), and the window then
held one chunk for two cycles. The first token (12 literals and a 4-byte
match, 15 bytes of input from offset 5) spanned two chunks, so the parser
took its header, then the literals in two pieces, over three cycles. The
parser is no faster than the copy on these 8-byte tokens, so its lead of
five to six segments ran out, and the planner issued windows of 1 and 7
bytes::

    cycle  parser            window  planner
    1539   end, load         2       8 bytes, 6 segments
    1540   drop chunk 0      1       8 bytes
    1541   header only       1       8 bytes
    1542   literals, part 1  1       8 bytes
    1543   literals, part 2  2       8 bytes, last window of the sub-block
    1544   short tokens      2       8 bytes, 1 segment
    1545                     2       1 byte
    1546                     2       7 bytes

The trials below were each run on ``+test=short_tokens``, with a lane's
worst decode time in cycles.

==============================================================  ===================  ===================
Trial                                                           Lanes 0 to 3         Figure
==============================================================  ===================  ===================
da6ff34 (two chunks queued)                                     129 129 129 129      7.94
planner of ten segments instead of eight                        128 129 129 129      7.94
three chunks dropped in the end cycle, two queued               129 129 129 129      7.94
three chunks dropped in the end cycle, three queued             128 128 129 129      7.94
chunks between sub-blocks never read, two queued                128 128 129 128      7.94
chunks between sub-blocks never read, three queued (31f38e1)    128 128 128 128      8.00
==============================================================  ===================  ===================

The last lane at 129 with two chunks queued began a sub-block with both
chunks of the old input still in the window and a new sub-block whose first
tokens took 15 bytes a cycle, so the third chunk of the new input arrived a
cycle late. With three queued it is there. The input buffer of commit
31f38e1 never reads the chunks between sub-blocks and queues three chunks
behind the window (design specification, sections 4.1 and 4.2). The first
build passed a beat's unused second half only together with the next
command's first chunk, so at the end of a run each lane kept one credit
back (restart bench, ``2714 beats, 2713 credits``); the fetch now passes it
as soon as it reaches it. The two trials of the table that never read those chunks
ran on that first build.

On 31f38e1 all eleven testbench runs pass with every rate at 8.00 and every
page figure at 128.0 (run S66, ``--only lock,design,bench`` on a working
build: ``PASS bench 15 of 15 items passed``), the directed bench passes its
nine tests with the two stimuli of its section 6 unreached, as before, the
lane restart bench passes its three runs with the new checks, and the
four-state RTL simulation passes. The lane of that commit on a working
build (run L20) starts at 54.3% utilization in its frozen outline (54.6%
with the tap cells, 53.5% on da6ff34), and placed at -9.8 ps setup at SS::

    floorplan: width at 53% would be 185.970 um, frozen at 181.494 um, starting utilization 54.3%
    floorplan: utilization 54.6% with taps
    report: setup WNS -9.8 ps, TNS -124.0 ps at SS

15 Lane timing after the input change (L21, L22, S70)
======================================================

A fresh clone of 31f38e1 was built with ``make signoff THREADS=8`` as a
trial of the layout (runs L21, T30, E18). Its top, on L21's views, routed
with no violation and no overflow (+3.7 ps after 110 threshold swaps), and
its ECO stage closed it in one pass at +19.4 ps setup and +5.9 ps hold in
the stage's timing. Its lane's whole sign-off (run S73) failed ``slack`` and
``record``, and the run was stopped for this landing while it wrote the
top's views, before the top's sign-off. Its lane placed as the working build's
L20 did, to the picosecond, then reached -2.7 ps after its clock tree,
-12.7 ps after global route and, routed with no violation, -10.5 ps setup
and +6.7 ps hold at SS in the final stage, whose threshold swaps changed
nothing::

    vt_eco: before, setup -10.51 ps, hold 6.66 ps
    vt_eco: round 0, 37 swaps, setup -10.51 ps, hold 6.66 ps

Every failing path runs from the parser's ``byte_offset`` into the literal
FIFO's bytes (``u_input.u_literal_fifo.stored[213]`` and its neighbours),
through 28 cells that are all SLVT already. On L19 the same endpoints had
+11.0 ps. The push count there selects between the short-token count and
the run count, late, and then meets 64 compares of each byte's distance from
the write pointer. The top's ECO script, run by hand on L21's final
database with a setup margin of 10 ps, resized 42 cells, swapped 81 and
split 3 loads, and its own timing still read -9.1 ps before the incremental
route, which was not run.

Commit 4370eae compares each byte's distance with both counts apart, so
that the late push selects after the compares (design specification,
section 15). The lane of that RTL on a working build (run L22) compares with
L21 as below.

===============================  ==============  ==============
Stage, setup at SS               L21 (31f38e1)   L22 (4370eae)
===============================  ==============  ==============
utilization at the floorplan     54.6%           54.8%
placement                        -9.8 ps         -3.0 ps
clock tree                       -2.7 ps         +10.1 ps
global route                     -12.7 ps        +23.4 ps
final (routed, after swaps)      -10.5 ps        +4.9 ps
hold, final                      +6.7 ps         +3.8 ps
===============================  ==============  ==============

L22 routed with no violation and read -13.3 ps before its final stage's
threshold swaps, which took 8 cells of the literal FIFO's paths to SLVT::

    vt_eco: before, setup -13.34 ps, hold 3.77 ps
    vt_eco: round 0, 8 swaps, setup 4.93 ps, hold 3.77 ps

The literal FIFO still holds the worst endpoint (``stored[35]``, +4.9 ps),
so that path keeps little margin. The lane's stages repeat exactly across
checkouts at one thread count (run record "Divergence at the tree stage and
release 1.0.2"), so a fresh clone of 4370eae at 8 threads is expected to
give L22's lane.

On that RTL the testbench passes all eleven runs with every figure at
128.0 and 8.00 (run S70), the lane input bench passes its 203 runs and the
lane restart bench its three. The utilization at the floorplan is 0.2
points inside the target of 53% +/- 2.

The whole sign-off of the lane on L22's working build (run S71) passed 28
checks and failed ``record`` only, since the input change moved two of the
figures that ``runs/signoff.csv`` holds by more than 2%::

    fail cell_area_um2: 8458.8, recorded as 8269.5 (within 165)
    fail synth_cells: 58186, recorded as 56228 (within 1.12e+03)

Both were then written to ``runs/signoff.csv`` with the command's
``--record`` option on the same build. The whole sign-off run again on that build
(run S72) read ``SIGNOFF PASS dcmp_lane: 29 passed``, with the lock compared.
It is a working build, not a release build. The run read setup +4.9 ps and hold
+3.8 ps, 70.8 mW and a static drop of 0.34%, mutants 26 of 30 and 16 of 20
and coverage 99.1% and 97.6%.
