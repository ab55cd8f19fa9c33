.. ======================================================================
.. release_1_0_1.rst   top clock balance, ECO database and release 1.0.1
.. ======================================================================

====================================================================
Run record: top clock balance and release 1.0.1 (L16, T13, S32 on)
====================================================================

1 Summary
=========

Release 1.0 missed the project's clock check of the top by 0.2 ps (skew
80.2 ps against 80 at SS on run T12), and its top scan simulation had
passed only outside the release commit's whole run. The top's tree now
feeds each SRAM's clock buffer from the branch level whose arrival best
matches the registers' mean (commit 40ea24a). The top was rebuilt from the
tree (run T13): skew 71.3 ps. Its whole sign-off (S33) then found one hold
miss of 1.44 ps at FF on a scan stitch and a setup slack 21.5 ps below the
recorded one, and flat timing missed setup by 3.1 ps on a host input. The
ECO stage on the routed database closed both (runs E1 to E3, sections 4
and 5), and from commit 7c68b13 the top's sign-off, checks and hand-off
views read the ECO database. ``make signoff THREADS=8`` on a clean checkout
of commit a46b6ba, the release commit, gave the whole runs S37 and S38 and
passed every project check (section 6), followed by the release runs S39
and S40.

2 Cause of the skew miss and the fix
====================================

The top hangs each SRAM's clock pins on a ``BUFx16f`` of its own, fed by
the net that feeds the nearest leaf buffer. On run T12 that clocked the
ten SRAMs 10 to 42 ps after the mean of the registers at SS
(``make check-clocks-top`` on T12: SRAM pins 384.0 to 416.5 ps, registers'
mean 374.3 ps). The latest were the return buffer's first pair, both fed
from one leaf parent 15.7 and 18.7 um away, whose arrival at the tree stage
was 36 ps after the registers' mean already. With the lanes' earliest
registers at 336.4 ps (pin plus the smallest clock tree path of the lane's
view), the spread was 80.2 ps.

For each SRAM buffer the tree stage now tries the leaf's parent and up to
three levels above it, times each on the placement's parasitics, and keeps
the level whose arrival at the SRAM's clock pins lies closest to the mean
arrival of the registers on the same tree (``CTS_SRAM_BALANCE``, top only;
the lane keeps the leaf's parent). The stage's lines for the first pair
(SS, with the derates, ps):

::

    cts: clkbuf_sram_2 balanced on clknet_5_8_0_clk_regs, 441.0 ps against a register mean of 442.0 ps (tried clknet_7_35__leaf_clk_regs 478.3, clknet_5_8_0_clk_regs 441.0, clknet_4_4_0_clk_regs 411.7, clknet_3_2_0_clk_regs 392.1)
    cts: clkbuf_sram_3 balanced on clknet_5_8_0_clk_regs, 445.2 ps against a register mean of 442.0 ps (tried clknet_7_35__leaf_clk_regs 480.0, clknet_5_8_0_clk_regs 445.2, clknet_4_4_0_clk_regs 408.2, clknet_3_2_0_clk_regs 387.7)

Eight of the ten moved one level up; the header cache's two kept their
leaf's parent.

===================================  ======================  ======================
Clock check of the top at SS         T12                     T13
===================================  ======================  ======================
skew                                 80.2 ps (fail)          71.3 ps
insertion delay                      416.5 ps                412.8 ps
SRAM clock pins                      384.0 to 416.5 ps       369.2 to 406.8 ps
registers                            346.0 to 409.5 ps,      348.5 to 412.8 ps,
                                     mean 374.3 ps           mean 378.3 ps
lanes (pin plus min and max path)    336.4 to 396.5 ps       341.5 to 402.0 ps
skew at FF                           60.1 ps                 64.3 ps
===================================  ======================  ======================

Since ``cts.tcl`` is shared, the lane was run again from its tree (run
L16) with the balance off. Its tree database was identical byte for byte,
every stage's figures equalled those of L15, and its four views were
identical byte for byte, so the top was not rebuilt on them.

3 Run T13
=========

=====================================  ==================  ==================
Figure (flow's own reports)            T12                 T13
=====================================  ==================  ==================
setup / hold after the tree            +1.0 / +9.8 ps      +4.9 / +9.8 ps
hold buffers at the tree               1                   322
hold buffers at global route           136                 0
setup / hold at global route           +6.9 / +4.9 ps      -9.7 / +11.0 ps
global route overflow                  0                   0
router violations                      0                   0
setup / hold in the final stage        +18.3 / +3.4 ps     +20.0 / -3.1 ps
cells named ``hold*`` at the end       2,316               2,074
=====================================  ==================  ==================

The hold figures of the final stage include the flow's 12 ps margin on the
host and memory inputs; T13's -3.1 ps is the host input ``host_rsp_ready``,
+8.9 ps on its budget. The setup miss at global route was on the same input
into ``u_host_return.host_rsp_data``, whose capture registers are clocked
about 40 ps before the mean arrival that the input budget counts from;
detailed routing and extraction took it to +20.0 ps (T12 gained 11.4 ps
between the same two stages). The congestion at global route:

======  ==========  ==========  ==========
Layer   Resource    Demand      Usage
======  ==========  ==========  ==========
M2      1,110,862   255,510     23.00%
M3      1,404,811   237,430     16.90%
M4      1,079,654   200,799     18.60%
M5      1,068,480   80,862      7.57%
M6      789,422     69,485      8.80%
M7      762,065     7,081       0.93%
total   6,215,294   851,167     13.69%
======  ==========  ==========  ==========

4 Whole run at 40ea24a and the ECO database
===========================================

``make signoff THREADS=8`` on a clean checkout of commit 40ea24a gave
``SIGNOFF PASS dcmp_lane: 28 passed`` (S32, every figure as S28) and, on
T13's final database:

::

    FAIL  slack        37 of 39 items passed, 176 s
            fail hold/func/FF: -0.001439 ns (at least 0), u_header_cache.valid_bits[219]$_SDFFE_PP0P_/QN to g_lane[2].u_landing_fifo.entry[2][247]$_DFFE_PP_/SI; 1 of 20074 endpoints miss, by 0.001439 ns in all
            fail hold/shift/FF: -0.001439 ns (at least 0), u_header_cache.valid_bits[219]$_SDFFE_PP0P_/QN to g_lane[2].u_landing_fifo.entry[2][247]$_DFFE_PP_/SI; 1 of 20072 endpoints miss, by 0.001439 ns in all
    FAIL  record       28 of 29 items passed, 0 s
            fail setup_slack_ns: 0.011511, recorded as 0.033042 (within 0.02)
    SIGNOFF FAIL dcmp (not signed off): 27 passed; failed: slack, record; ...

(S33; static drop 1.15%, 373.3 mW with the lanes, 0 DRC). The worst setup
path is now the host input ``host_rsp_ready`` into
``u_host_return.host_rsp_data[115]`` (+11.5 ps), in place of the reset
synchronizer's output path of T12 (+33.0 ps). That run was stopped after
S33; its remaining project checks ran on a database that was then replaced.

``make top-eco`` (run E1) judged the routed top on its extraction and the
sign-off budgets and found the same miss:

::

    eco: 0 slew or capacitance violations, worst hold slack -1.44 ps
    eco: 2 new or resized cells
    eco: 4 nets lose their wires
    eco: 50983 nets keep their wires
    eco pass 1: 0 router violations

The flow's report of E1 reads setup +20.0 ps and hold +5.3 ps.
``signoff run signoff/dcmp.toml --only slack --record`` on it (S34) passed
at setup +11.5 ps and hold +5.3 ps and renewed the record's slack figures.
From commit 7c68b13 the top's sign-off configuration, the project's checks
and the hand-off views read ``6_eco``.

5 Flat timing and the ECO's setup margin
========================================

The flat timing check of the whole run at 40ea24a, before it was stopped,
failed on T13's final database at SS in ``func``: setup -3.1 ps on four
endpoints, all from the host input ``host_rsp_ready`` into
``u_host_return.host_rsp_data``. The top's sign-off read the same path
+11.5 ps. Both time the input from 650 ps after the mean clock arrival of
the registers, which is 397.0 ps in the top's own timing, where each lane is
its Liberty view, and 411.6 ps in flat timing, which counts the lanes'
31,000 registers, clocked later than the top's own. The capture registers
are clocked at 367.5 ps. The path, as flat timing gives it (ps):

::

      411.6  411.6   clock network delay (propagated)
      650.0 1061.6 ^ input external delay
        3.9 1065.5 ^ host_rsp_ready (in)
       25.1 1090.6 ^ input60/Y (BUFx6f_ASAP7_75t_L)
       63.5 1154.2 ^ _57412_/Y (AO21x2_ASAP7_75t_R)
       63.1 1217.2 ^ place12338/Y (BUFx5_ASAP7_75t_L)
       53.0 1270.2 ^ hold17925/Y (BUFx2_ASAP7_75t_R)
       14.8 1285.1 v _57454_/Y (NOR2x1_ASAP7_75t_R)
       36.8 1321.9 v _57455_/Y (AO21x1_ASAP7_75t_R)
      367.5 1367.5   clock network delay (propagated)
      -30.0 1337.5   clock uncertainty
      -18.6 1318.9   library setup time
       -3.1   slack (VIOLATED)

The ECO stage therefore repairs setup too, to a margin above the budgets.
The ECO session, which reads the flow's extraction, timed that path at
+20.0 ps, 8.5 ps above the sign-off, so the margin is 35 ps.

========  ==========================================  =======================  ==============
ECO run   Repair                                      Sign-off setup / hold    Flat setup
========  ==========================================  =======================  ==============
E1        hold to 3 ps                                +11.5 / +5.3 ps (S34)    -3.1 ps
E2        setup to 35 ps, then hold to 3 ps with no   -5.8 / +5.3 ps (S35)     not run
          setup margin
E3        setup to 35 ps, then hold to 3 ps keeping   +20.5 / +5.3 ps (S36)    +6 ps (func, SS)
          the 35 ps
========  ==========================================  =======================  ==============

In E2 the setup repair made 19 cells faster (16 of them by threshold
voltage), and the hold repair then put a buffer (27 ps) behind the
``host_rsp_ready`` input buffer, which every path from that input passes.
E3 keeps the setup margin while it repairs hold; its hold repair found
three endpoints under 3 ps, placed no cell, and left the worst at +3.8 ps
in the ECO session (+5.3 ps in sign-off). Its detailed route of 40 nets
finished its first pass with no violation. Flat timing of E3 passed in both
modes at both corners (func: setup +6 ps at SS, hold +5 ps at FF).

This leaves a known weakness: the top's flow and its sign-off count the
port budgets from a mean that leaves out the lanes' registers, so they read
the top's input and output paths up to about 15 ps easier than flat timing
does. Only the ECO's margin and the flat timing check cover it.

6 Release commit
================

``make signoff THREADS=8`` on a clean checkout of commit a46b6ba reused every
flow stage of runs L16 and T13 and of ECO run E3, whose inputs' content had
not changed, and ran both whole sign-offs and the project's checks. The
release runs followed on the same databases, each in a folder of its own,
with four threads each.

======  =========================  ===============================================
Run     Level and kind             Verdict
======  =========================  ===============================================
S37     ``dcmp_lane``, whole       ``SIGNOFF PASS dcmp_lane: 28 passed``
S38     ``dcmp``, whole            ``SIGNOFF PASS dcmp: 29 passed``
S39     ``dcmp_lane``, release     ``SIGNOFF PASS dcmp_lane: 28 passed``
S40     ``dcmp``, release          ``SIGNOFF PASS dcmp: 29 passed``
======  =========================  ===============================================

S37 gave every figure of S28. S38: setup +20.5 ps at SS, hold +5.3 ps at FF,
static drop 0.961% (6.73 mV at ``clkbuf_sram_7``) on VDD and 1.153%
(8.07 mV in ``u_lane2``) on VSS, 373.3 mW with the lanes, clock latency
369.9 ps and skew 62.6 ps at SS, coverage 99.2% of lines and 98.6% of
branches, mutants 26 of 30 and 20 of 20. Every figure lay within the record.
In the clean checkout the lock check had no locked copy to compare with
and read N/A.

=========================  ==================================================
Check                      Result at a46b6ba (runs L16, T13, E3)
=========================  ==================================================
macro shapes               pass on 38 netlists and DEFs of both levels
lane scan shift            pass: 2 chains, 7,870 scan flops, 603 s
top scan shift             pass: 16 chains, 40,545 scan flops, 3,733 s
four-state                 pass on the RTL, with the lane's netlist (106 s)
                           and on the top's netlist (132 s)
bench with read data lost  pass, 11 runs (117 s)
flat timing                pass in both modes at SS and FF: setup +6 ps
                           (func, SS), hold +5 ps (FF)
SLVT share                 pass: lane 13.0%, top own 0%, flat 10.8%
lane clocks                pass: skew 31.0 ps, insertion 216.3 ps at SS
top clocks                 pass: skew 71.3 ps, insertion 412.8 ps at SS,
                           utilization 71.3%; 64.3 ps at FF
channel widths             pass: 10.458 um
=========================  ==================================================

The run ended ``12 passed, 0 failed``, counting the two whole sign-off runs
and the ten checks.

7 Report excerpts of run E3
===========================

The top's worst paths from the sign-off command's reports of run S38:

=====  =====  =====================================  =====================================  ========
Level  Check  Startpoint                             Endpoint                               Slack
=====  =====  =====================================  =====================================  ========
top    setup  ``host_rsp_ready`` (650 ps input       ``u_host_return.host_rsp_data[57]``    +20.5 ps
       (SS)   budget)
top    setup  ``host_rsp_ready``                     ``u_host_return.host_rsp_data[50]``    +20.7 ps
       (SS)
top    hold   ``u_register_block.cycles_max[0][1]``  ``u_register_block.cycles_sample``     +5.3 ps
       (FF)   (scan path)                            ``[0][2]`` SI
top    hold   ``u_header_cache.valid_bits[191]``     ``u_header_cache.valid_bits[182]``     +5.5 ps
       (FF)   (scan path)                            SI
=====  =====  =====================================  =====================================  ========

The lane's paths and congestion are those of run L14
(``excerpts_l14_t10.rst``), since L16 repeats it exactly. The congestion of
run T13 at global route is in section 3.
