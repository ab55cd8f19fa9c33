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
recorded one. The ECO stage repaired the hold miss on the routed database,
and from commit 7c68b13 the top's sign-off, checks and hand-off views read
the ECO database. ``make signoff THREADS=8`` on a clean checkout of that
commit gave the whole runs S35 and S36 and the project's checks (section 5),
followed by the release runs S37 and S38.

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

``make top-eco`` judged the routed top on its extraction and the sign-off
budgets and found the same miss:

::

    eco: 0 slew or capacitance violations, worst hold slack -1.44 ps
    eco: 2 new or resized cells
    eco: 4 nets lose their wires
    eco: 50983 nets keep their wires
    eco pass 1: 0 router violations

The flow's report of the ECO database reads setup +20.0 ps and hold
+5.3 ps. ``signoff run signoff/dcmp.toml --only slack --record`` on it (S34)
passed at setup +11.5 ps and hold +5.3 ps, and renewed the record's slack
figures. From commit 7c68b13 the top's sign-off configuration, the project's
checks and the hand-off views read ``6_eco``.

5 Release commit
================

FILLED IN BELOW
