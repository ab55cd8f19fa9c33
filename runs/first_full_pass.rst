.. ======================================================================
.. first_full_pass.rst   clock trees, routing and GDS of both levels
.. ======================================================================

=======================================================
Run record: first pass to GDS and whole sign-off runs
=======================================================

1 Outlines at RTL freeze
========================

The frozen RTL (commit 19a81ab) synthesizes to 6,116.8 um\ :sup:`2` of
cells and macros in the lane, which at 53% starting utilization gives a
lane of 126.468 um by 95.04 um (53.3% with taps). The top follows at
273.6 um by 272.448 um, with 10.044 um between the west and east lanes.

2 Lane clock tree
=================

The first tree on the pre-freeze netlist (run L6) hung each SRAM clock pin on
the nearest leaf buffer of the register tree. The leaf then carried the
macro's two clock pins and up to 23 um of wire, and the SRAMs were clocked
late:

.. code-block:: text

   clkbuf_leaf_250_clk/Y (BUFx8_ASAP7_75t_L)      52.2  205.9
   u_history...u_macro/wclk (fakeregfile_64x64)   37.3  243.2
   setup skew 103.27, 1600 hold buffers

Each SRAM now gets a clock buffer of its own beside its pins, fed by the net
that feeds the nearest leaf, so that it sits one level below the leaves like
the registers. A BUFx8 brought the SRAM pins to 230 ps and a BUFx16f to
210 ps against about 180 ps at the registers, with setup skew 68 ps and 1,269
hold buffers. Measured by ``scripts/clock_report`` on the routed lane of run
L7 with extracted parasitics, the registers span 163.7 to 182.1 ps at SS and
the SRAM pins reach 197.2 ps, a skew of 33.4 ps.

3 Fill, GDS and the stage outputs
==================================

The rows carry the implant of their cells' threshold voltage, so fill of one
flavour left gaps that the placer refused (``DPL-0050 No fillers found for
LVTN``). The fill list now holds the decaps and fillers of all three flavours.
KLayout infers the stream format from the file name, so the temporary GDS is
named ``6_final.tmp.gds``. A stage that fails after writing its database no
longer leaves that database behind, because make deletes the targets of a
failed rule.

4 Setup after extraction
========================

Routed and extracted, the lane missed setup although global routing, with
its repair, had closed it with the margin asked for.

======  ==================================  ============  =====================  ===========
Run     Setting                             Global route  Extracted WNS, TNS     Hold (FF)
======  ==================================  ============  =====================  ===========
L6      pre-freeze RTL, margin 10 ps        +11.1 ps      -10.0 ps, -62.8 ps     +8.7 ps
L7      frozen RTL, margin 10 ps            +10.5 ps      -38.0 ps, -2,056 ps    +9.3 ps
L8      frozen RTL, margin 40 ps            +39.0 ps      -19.7 ps, -552 ps      +10.5 ps
======  ==================================  ============  =====================  ===========

Every path among the worst starts at a merge select of the copy engine, which
one buffer drives to about 86 loads spread over the lane:

.. code-block:: text

   86  78.7  24.5   35.9  296.2 v place3420/Y (BUFx10_ASAP7_75t_SL)
    1   0.7 111.3  204.8  501.0 ^ _56056_/Y (NAND2x1_ASAP7_75t_SL)
   ...
   -19.7   slack (VIOLATED)

The estimates before routing put little delay on that wire, and extraction
puts 200 ps on its far end. The margin alone recovered half of it. Run L9
limits the fan-out to 24 in the flow's placement repair (not in the SDC), so
that the selects are buffered as a tree before the clock tree is built.

5 Timing repair on the routed database
======================================

A scripted ECO stage was tried on run L6: extract,
repair setup and hold on the extracted parasitics, legalize, remove the wires
of the nets on changed cells, route globally and in detail again. The repair
changed only six cells (``RSZ-0075 makeBufferedNet failed`` on the worst
driver), and the detailed router then reported pins not visited by their
guides on untouched nets and crashed. The script was removed again and
is not part of the flow. The last violations are left to the next pass.

6 Top
=====

A first top run on the lane's placed views (run T3) inserted 457 delay
buffers on the register tree, because a view written from a lane without a
clock tree carries the clock pin's whole load (2,228 fF) and a latency of
34 ns. Views from the routed lane give clock tree paths of 136 to 178 ps at
SS, and the same tree then needed one delay buffer.

Global routing then stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_header_cache.u_header_ram.u_macro/rd_out[0] (fakeram_256x64).
   [ERROR DRT-0073] No access point for u_header_cache.u_tag_ram.u_macro/rd_out[0] (fakeram7_256x32).

The header macros lay on their side (R90, R270), so their M4 pins stood on
an edge that M4 runs along, under an M4 obstruction that covers the whole
macro. Moving the power straps, shifting the macros by one track and
mirroring them left the error. Upright (R0 and MY) the pins were reached,
so both macros now stand upright in the middle of the spine, with a grid of
M5 and M8 straps of their own (run T4).

Routed with the return buffer's eight macros still on their side (run T4),
the detailed router was stopped after ten rounds with 7,597 violations, all
on M4 (4,524 end-of-line keep-outs, 1,507 end-of-line and 1,507 metal
spacing). They stood still from the fourth round on, and lie where the M4
pins of those macros, 96 nm apart, stand on an edge that M4 runs along, as
the header macros' pins did. Run T5 set the return buffer upright as well.
Its power grid stopped (``PSM-0069``), because M8 straps over a macro only
8.36 um wide reach no M9 strap of the 10.8 um pitch. With M8 straps across
the whole core instead, pdngen could not repair the rows west of the return
buffer (``PDN-0179 Unable to repair all channels`` on M2). The grid for
upright spine macros is the next pass.

7 Figures
=========

The project's own checks on the routed lane (run L9) and top (run T4) gave
the figures below.

==========================  ===========================================  =========
Check                       Figure                                       Result
==========================  ===========================================  =========
clock_report, lane, SS      skew 35.1 ps, insertion 197.7 ps,            pass
                            utilization 56.4%
clock_report, top, SS       skew 86.7 ps (80 allowed), insertion         fail
                            373.0 ps, utilization 78.5% (75 allowed)
slvt_share                  lane 16.7%, top own 0%, flat 12.8%           pass
scan_shift_sim, lane        2 chains of 2,087 flops, 4,174 of 4,174      pass
scan_shift_sim, top         16 chains, 25,773 of 25,773 scan flops;      pass
                            a first run failed on the two flops of
                            a reset synchronizer that the exemption
                            did not name
four_state_sim              RTL, and with the lane's final netlist       pass
flat_timing                 func setup -23 ps (5 paths) at SS, hold      fail
                            +5 ps at FF; 2,460 drivers not annotated
channel_widths              lanes 10.044 um apart; spine beside the      fail
                            header macros counted as 14.4 and 15.6 um
==========================  ===========================================  =========

The flat paths that fail run from the top's input steering into the input
buffer of ``u_lane2``, where the lane's own hold buffers on its inputs add
130 ps that the lane's view carries only as a setup time:

.. code-block:: text

   343.4 ^ _75440_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   1142.9 v u_lane2/hold5920/Y (BUFx2_ASAP7_75t_R)
   1227.9 v u_lane2/hold5921/Y (BUFx2_ASAP7_75t_R)
   1265.7 v u_lane2/u_input.u_input_buffer.beat_high[58]$_DFFE_PP_/D
   -23.4   slack (VIOLATED)

The whole sign-off runs are listed in the runs table (S7 to S10), and every
miss is listed in ``signoff/pending``.
