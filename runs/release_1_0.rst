.. ======================================================================
.. release_1_0.rst   clean rebuild and release 1.0
.. ======================================================================

=============================================================
Run record: clean rebuild and release 1.0 (L15, T12, S25 on)
=============================================================

1 Summary
=========

The build machine was replaced, so every result was rebuilt from an empty
build folder. ``make signoff THREADS=8`` on a clean checkout of commit
0c4310a built the lane (run L15) and the top (run T12) to GDS and their
views, and ran the whole sign-off of each level (runs S25 and S26) and the
project's checks. The lane's sign-off passed. The top's passed every check
but ``record``, because ``runs/signoff.csv`` still held the setup slack of
run T10. A whole run with ``--record`` at commit c23a249 (S27) renewed the
top's figures, and the bench of that commit catches two more of the lane's
mutants (section 4). Commit dccb388 adds the renewed figures. It is the
release commit, and ``make signoff THREADS=8`` on its clean checkout gave
runs S28 and S29, followed by the release runs S30 and S31.

2 Reproducibility
=================

The lane's flow is deterministic at a fixed thread count. Run L15 gave the
same figures as run L14 in every stage, its sign-off S25 the same figures as
S21 (setup +5.664 ps, hold +1.756 ps, drop 0.341%, 70.43 mW), and its layout
picture is identical byte for byte.

The top of run T12 equals run T11 through the clock tree (50,079 logic
cells, setup +1.0 ps and hold +9.8 ps in the flow) and differs from global
route on, where T12 placed 136 hold buffers and T11 none. The database of
T11 was lost with the machine, so the cause is not established. Both meet
timing with margin.

=====================================  ==================  ==================
Figure                                 T11                 T12
=====================================  ==================  ==================
setup / hold after the tree (flow)     +1.0 / +9.8 ps      +1.0 / +9.8 ps
hold buffers at global route           0                   136
setup / hold at global route (flow)    +6.0 / +8.7 ps      +6.9 / +4.9 ps
global route overflow                  0                   0
router violations                      0                   0
setup / hold in the final stage        +23.0 / +1.3 ps     +18.3 / +3.4 ps
setup / hold at sign-off               +34.3 / +1.3 ps     +33.0 / +3.4 ps
                                       (S24, timing only)  (S26)
=====================================  ==================  ==================

3 Sign-off of the rebuilt levels
================================

S25 on L15 ended ``SIGNOFF PASS dcmp_lane: 28 passed``. S26 on T12 ended as
below, with every other check passing (setup +33.0 ps at SS, hold +3.4 ps at
FF, static drop 1.15%, 373.3 mW with the lanes, 0 DRC):

::

    FAIL  record       28 of 29 items passed, 0 s
            fail setup_slack_ns: 0.033042, recorded as 0.008135 (within 0.02)
    SIGNOFF FAIL dcmp (not signed off): 28 passed; failed: record; ...

The recorded figure was that of run T10, before the corrected lane views
moved the top's setup slack by 25 ps. Run S27 renewed the record.

4 Mutants
=========

The bench of commit c23a249 runs the held requested line check a second
time right after a core reset, with four pages behind one 600-cycle host
stall: line 57 of the second page must return within 16 cycles of the
previous page's last line. It returns after 4 cycles on the RTL and after
45 with lane mutant 10 or 16, which the lane's draw now catches (28 of 30,
16 of 20 in control logic). The bench's 11 runs take 22 s together.

Each mutant that survives is listed below with the reason. Those marked
equivalent behave exactly as the design for every input sequence.

========  =======  ==================================================================
Draw      Mutant   Reason
========  =======  ==================================================================
lane      12       ``stat_error`` loses its reset. The top reads no lane's
                   ``stat_error`` (design specification, section 13 c), so no port
                   shows it. Not equivalent at the lane's own boundary.
lane      25       The push of slot 0 writes ``entry_first`` of entry 4 instead of
                   5. Entries 1 to 7 only ever receive 1, so from the simulator's
                   all-ones start nothing changes. From a zero start one window
                   sample after power-up could differ, which no run shows.
lane      93, 96   The early-read compare of bank 3 takes word 1 as covered
                   whenever word 0 is. Issue and data are checked against the
                   real reads, so only speed could change. The project's read
                   schedule model with the fault gave identical reads and issue
                   cycles on 20,228 streams of the specified classes. Not proven
                   equivalent.
lane      104      The extra write reaches an entry at or above the new
                   ``entry_count``. Every read is limited below ``entry_count``
                   and a push rewrites an entry before it is used. Equivalent.
lane      106      Bank 1's write enable stuck high writes with a zero byte mask,
                   which leaves the word unchanged, and a read in that cycle
                   returns the old word either way. Equivalent.
top       13       A failing match is pushed with length 0, so only literal
                   segments are made, whose stored offset is never read.
                   Equivalent.
top       15       Extra return buffer reads are never sampled; read data is
                   taken only in the cycle after a send, when both designs have
                   read the same word. Equivalent.
top       22       The header RAM's inputs come from rising-edge flops and hold
                   for the whole cycle, so its falling edge samples what the next
                   rising edge would, and its output is used two edges after the
                   read. Equivalent.
top       34       ``record_valid`` needs ``record_space``, and both it and
                   ``count`` come from ``count_next``, so ``count == 4`` never
                   meets ``record_valid`` and ``write_shift[3]`` stays 0.
                   Equivalent.
========  =======  ==================================================================

Both draws pass their bars. Attempts that aimed at line 15 in lane 0 and at
mutant 25 caught nothing and were dropped, because lane 0's slots free about
48 cycles before the previous page ends.

5 Release commit
================

``make signoff THREADS=8`` on a clean checkout of commit dccb388 reused
every flow stage of runs L15 and T12, whose inputs' content had not
changed, and ran both whole sign-offs and the project's checks. The release
runs followed on the same databases, each in a folder of its own.

======  =========================  ===============================================
Run     Level and kind             Verdict
======  =========================  ===============================================
S28     ``dcmp_lane``, whole       ``SIGNOFF PASS dcmp_lane: 28 passed``
S29     ``dcmp``, whole            ``SIGNOFF PASS dcmp: 29 passed``
S30     ``dcmp_lane``, release     ``SIGNOFF PASS dcmp_lane: 28 passed``
S31     ``dcmp``, release          ``SIGNOFF PASS dcmp: 29 passed``
======  =========================  ===============================================

In the clean checkout the lock check had no locked copy to compare with
and read N/A. It passed at both levels in the working copy, whose limits
files are those of the release commit.

The project's checks of the same run are listed below.

=========================  ==================================================
Check                      Result at dccb388 (runs L15, T12)
=========================  ==================================================
macro shapes               pass on 36 netlists and DEFs of both levels
lane scan shift            pass: 2 chains, 7,870 scan flops, 716 s
top scan shift             failed: ``vvp timed out after 3600 s`` at about
                           cycle 4,700 of 4,918, while three sign-off runs
                           shared the machine; see below
four-state                 pass on the RTL, with the lane's netlist and on
                           the top's netlist (161 s)
bench with read data lost  pass, 11 runs (355 s)
flat timing                pass in both modes at SS and FF: setup +6 ps
                           (func, SS), hold +3 ps (FF)
SLVT share                 pass: lane 13.0%, top own 0%, flat 10.8%
lane clocks                pass: skew 31.0 ps, insertion 216.3 ps at SS
top clocks                 failed: skew 80.2 ps against 80 at SS, insertion
                           416.5 ps, utilization 71.4%
channel widths             pass: 10.458 um
=========================  ==================================================

The run ended ``10 passed, 2 failed``, counting the two whole sign-off runs
and the ten checks.

The top's clock check misses by 0.2 ps. The extremes are a lane register,
taken at its pin plus the smallest clock tree path of the lane's view
(336.4 ps), and an SRAM clock pin of the spine (416.5 ps), while the top's
registers alone spread over 63.5 ps. Run T11 passed at 75.0 ps, so the
spread moved with the hold buffers of global route or the tree's later
repair. No fix has been tried yet, and the item stands in the pending list.

The top's scan simulation shifts 4,918 cycles through the whole top with
the lanes inside, at 80 to 120 cycles a minute in Icarus, which is close to
its one-hour limit even on an idle machine. Commit 0218330 raises the limit
to three hours. Run alone with that limit on the same netlists, the check
passed:

::

    scan flops 40545, on chains 40545, plain flops 10 (10 matching 'reset_sync|reset_reg_sync'), shifted 4918 cycles, compile 34 s, simulation 3500 s
    scan_shift_sim PASS: build/dcmp/6_final.v, 3551 s



6 Report excerpts of run T12
============================

The lane's paths and congestion are those of run L14
(``excerpts_l14_t10.rst``), since L15 repeats it exactly. The top's worst
paths in ``func`` mode, from the sign-off command's reports of run S26, are
listed below. The top times each lane by its Liberty view, and the output
budget counts from the mean clock latency of the top's registers.

=====  =====  =====================================  =====================================  ========
Level  Check  Startpoint                             Endpoint                               Slack
=====  =====  =====================================  =====================================  ========
top    setup  ``u_host_reset_sync.second_stage_n``   ``host_rsp_valid`` (650 ps output      +33.0 ps
       (SS)                                          budget)
top    setup  ``_75567_``, a spine register          ``u_lane2`` input pin                  +34.5 ps
       (SS)
top    hold   ``drain_phase[1][1]`` (scan path)      ``u_response_skid.landing_data[10]``   +3.4 ps
       (FF)                                          SI
top    hold   ``u_register_block.info_tag[6]``       ``u_register_block.window_previous``   +3.5 ps
       (FF)                                          ``[0][2]``
=====  =====  =====================================  =====================================  ========

The top's worst setup path, as the report gives it (SS, ns, clock tree
buffers left out):

::

    Startpoint: u_host_reset_sync.second_stage_n$_DFF_PN0_
    Endpoint: host_rsp_valid (output port clocked by clk)
       0.4085 ^ u_host_reset_sync.second_stage_n$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
       0.4774 v u_host_reset_sync.second_stage_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
       0.5160 v place14927/Y (BUFx6f_ASAP7_75t_R)
       0.5711 v _51607_/Y (AO21x2_ASAP7_75t_R)
       0.6051 v place12828/Y (BUFx6f_ASAP7_75t_R)
       0.6314 ^ _74483_/Y (NOR2x1_ASAP7_75t_R)
       0.6780 ^ output895/Y (BUFx2_ASAP7_75t_R)
       0.6798 ^ host_rsp_valid (out)
      -0.6500    0.7128   output external delay
       0.7128   data required time
       0.0330   slack (MET)

The global router's final congestion report of run T12 is given below, with
no overflow on any layer.

======  ==========  ==========  ==========
Layer   Resource    Demand      Usage
======  ==========  ==========  ==========
M2      1,110,864   256,179     23.06%
M3      1,404,811   237,352     16.90%
M4      1,079,654   198,401     18.38%
M5      1,068,480   81,317      7.61%
M6      789,422     71,450      9.05%
M7      762,065     8,077       1.06%
total   6,215,296   852,776     13.72%
======  ==========  ==========  ==========
