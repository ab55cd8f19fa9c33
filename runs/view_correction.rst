.. ======================================================================
.. view_correction.rst   lane timing views and top closure, run T11
.. ======================================================================

==================================================
Run record: lane views and top closure (T11)
==================================================

1 Summary
=========

Run T10 left the top with a hold miss of 0.87 ps on two host input paths,
flat timing 20.5 ps short of setup into ``u_lane2``, 514 hold buffers, and
its own clock check 141.3 ps over skew. All four came from the lane's
Liberty views and the budgets of the top's input ports, not from the top's
logic. Run T11 builds the same RTL and floorplan on corrected lane views
with a flow-only hold margin on the host and memory inputs. Its sign-off
timing and every project check pass. The lane's layout is that of run L14;
only its views were written again.

=====================================  ==================  ==================
Figure                                 T10                 T11
=====================================  ==================  ==================
setup / hold after the tree (flow)     +13.1 / +9.8 ps     +1.0 / +9.8 ps
setup / hold at global route (flow)    +14.3 / +11.0 ps    +6.0 / +8.7 ps
hold buffers (tree, global route)      321, 193            1, 0
router violations                      0                   0
setup / hold in the final stage        +8.1 / -7.8 ps      +23.0 / +1.3 ps
setup / hold at sign-off               +8.1 / -0.87 ps     +34.3 / +1.3 ps
flat setup / hold (both modes)         -20.5 / -8.2 ps     +6 / +1 ps
top clock skew / insertion at SS       141.3 / 492.5 ps    75.0 / 414.1 ps
logic cells after the tree             48,770              50,079
=====================================  ==================  ==================

The flow figures of T11 include the 12 ps hold margin of section 4 on the
host and memory inputs, and the sign-off figures come from a timing-only
sign-off run on T11 (``--only slack,clocks,electrical,sdc,constrained,
corners,parasitics``).

2 What the lane views left out
==============================

The lane's views are written by OpenSTA's ``write_timing_model``, one
corner a session. Timing one pin both ways showed three gaps. The model
ignores every ``set_timing_derate``: a copy written with the late derates
raised to 1.5 was identical to the first, byte for byte. Each input's setup
and hold is one figure, computed for a sharp edge at the pin. The largest
clock tree path is the latest clock pin in the lane, which is a history
bank's read clock, about 90 ps late by design.

For ``in_data[113]`` at SS the view gave a setup of 117.7 ps against the lane
clock pin. Flat timing of the same path, read from its arrival and the lane's
own clock latency, implied 146.9 ps. The derates account for 21 ps of the
difference (5% late on 285 ps of data path, 5% early on 188 ps of clock
path), and the 183 ps edge that the top gave the pin for the rest.

3 Corrections written into the views
====================================

In the same session that writes a view, each input is timed inside the lane
from an ideal clock edge at ``clk``, with and without the derates, and its
setup and hold figures grow by the difference of its worst slack. The setup
side is timed with a 100 ps input edge, and the view limits every input to
that edge with ``max_transition``, so that the top's repair keeps each lane
pin within what its figures assume. The largest clock tree path becomes the
latest clock pin other than the four history read clocks.

=========================  ============  ============  ============
Correction                 SS            TT            FF
=========================  ============  ============  ============
median setup growth        39.3 ps       --            --
largest setup growth       157.5 ps      111.4 ps      92.5 ps
                           (scan_en)
largest hold growth        24.1 ps       17.3 ps       13.4 ps
largest clock tree path    272.5 to      --            --
(rise)                     195.9 ps
=========================  ============  ============  ============

The largest clock tree path decided most. The top's tree balances each lane
pin on it, so on T10 the lanes' registers were clocked 50 to 100 ps ahead of
the top's, which cost setup into the lanes and added the hold buffers on the
paths out of them. With the lanes balanced on their registers, the tree and
global route stages of T11 placed 1 hold buffer where T10 placed 514.

4 Host and memory input hold
============================

On T10 the two missing paths ran from ``host_req_data[31]`` into capture
registers clocked about 50 ps after the mean arrival that the port budget
counts from, and they lost 12 ps from global route to extraction. Flow
sessions now time the host and memory inputs 12 ps earlier
(``FLOW_PORT_HOLD_MARGIN`` in the top's rules). Sign-off and the project's
checks read the budget unchanged.

5 ECO stage on the routed top
=============================

``make top-eco`` was run on T11 as a test of the stage (4 threads). It
judges the routed top on its extraction and the sign-off budgets, found no
slew or capacitance miss and a worst hold slack of 1.34 ps against its
3 ps margin, placed 2 hold buffers, took 4 nets off their wires, and the
detailed router finished its first pass with no violation in about 12
minutes. The flow's final report of the ECO database read setup +23.0 ps and
hold +3.5 ps. A pass that leaves router violations is now run again from the
final database with the nets of those violations routed as well; that path
has not been needed yet. Since T11 meets timing without it, the ECO database
is not used for sign-off.

6 Project checks on T11
=======================

=============================  ===============================================
Check                          Result on T11 (lanes of L14)
=============================  ===============================================
flat timing                    pass in ``func`` and ``shift`` at SS and FF;
                               setup +6 ps (func, SS), hold +1 ps (FF)
top clocks                     pass: skew 75.0 ps and insertion 414.1 ps at
                               SS, utilization 71.4%
four-state, top netlist        pass (108 s), after the flop models were given
                               a 10 ps clock-to-output step (section 7)
bench with read data lost      pass, all 11 runs (410 s in all)
=============================  ===============================================

7 Four-state run of the top's netlist
=====================================

The miss of T10 (16 bytes of ``host_rsp_data`` unknown) was a race of the
simulation. Every cell model had zero delay, and the top's tree reaches the
return buffer's select flops through 17 buffers, while lane 0's drain flops
sit behind 7. At one edge a select flop took lane 0's value of the next
cycle, so pair 1 of lines 0 to 15 was written at the wrong address, and the
return later read a register-file word that had never been written. Flop
and latch models now switch one 10 ps step after the clock. With that the
run passes, its register-file traffic equals that of the RTL top with the
lane's netlist, and an unknown planted on the lanes' stage data still fails
it.

8 Bench with read data lost
===========================

``read_hold_sim`` compiled the whole design's C++ as one unit at ``-Os`` and
had not finished in an hour, and a build at ``-O1`` was stopped after 42
minutes on one file. Split into groups at ``-O0`` the build takes minutes,
and the check passed with all 11 runs in 410 s.
