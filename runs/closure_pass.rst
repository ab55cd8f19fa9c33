.. ======================================================================
.. closure_pass.rst   upright spine macros, grid, fetch and second pass
.. ======================================================================

====================================================
Run record: second pass to GDS and sign-off runs
====================================================

1 Return buffer and spine
=========================

In run T4 the return buffer's eight ``fakeregfile_64x64`` lay on their side
along the spine's edges. Their signal pins, 96 nm apart on one long edge on
M4, then stood on an edge that M4 runs along, and the router could not reach
them. It did not converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26149.     (round 0)
   [INFO DRT-0199]   Number of violations = 7677.      (round 5)
   violation type: Lef58EolKeepOut  4521
   violation type: Metal Spacing    1506   srcs: ...u_column.read_data[42] ...read_data[43]

The macros now stand upright in two rows of four, each pair of columns facing
inward across a 7.84 um gap for its logic. Upright, they block M1 to M4 over
60 um of the spine's height instead of 20.7 um, which leaves 687 crossing
tracks in a 72 um spine against about 880 crossing nets (design
specification, section 7.3). The spine was therefore raised to 90.432 um
(1,023 tracks). Run T6 took the synthesis of run T4 through the new
floorplan to detailed routing on a scratch folder.

======================================  ============  ============
Figure                                  T4            T6
======================================  ============  ============
spine height                            72.0 um       90.432 um
router violations, round 0              26,149        15,002
router violations at the end            7,597 (10     0 (5 rounds)
                                        rounds)
global route overflow                   0             0
setup, hold at global route             --            +10.1 ps, +11.8 ps
utilization, cells and macros           78.5%         73.6%
clock skew at SS (placement estimate)   86.7 ps       49.3 ps
======================================  ============  ============

2 Power grid
============

The deck of sign-off run S11 found 126 M6 and 44 M7 shapes over the 640 nm
maximum width. They were the pads of pdngen's via stacks: M6 pads 0.94 um high
under the spine macros' 1 um M8 straps, and M7 pads 1.39 um wide under the
M9 straps where they meet the lanes' M6 pins. The spine macros now share one
macro grid whose M8 straps are 0.544 um wide, and the lanes' stacks are split
into single cuts at M7. On the grid of run T6 the widest M6 pad is 0.51 um
and the widest M7 pad 0.288 um.

The top's static drop of 3.0% (S11) came from the lanes' current entering
through those stacks. An estimate on the floorplan, with only the lanes' and
macros' power from S11 and the M9 straps as sources as in sign-off, gave the
figures below. It reproduced S11's 3.01% on the routed database of run T4.

=============================================================  ==========
Grid                                                           Drop
=============================================================  ==========
T4 (M9 1.6 um, stacks drawn whole, rotated return buffer)       3.01%
upright return buffer, M9 1.6 um, stacks drawn whole            1.17%
the same, stacks split at M7                                    1.44%
the same, M9 straps 2.0 um wide (the deck's maximum)            1.34%
=============================================================  ==========

Fed instead at points on a 50 um pitch, the same estimate gave about 13%, so
the block's drop depends on a chip grid that contacts every M9 strap densely
(integration notes, section 4). The lane's own drop of 0.58% (S9) sat at its
register files, whose M5 straps stood every 2.16 um. At 1.08 um the same
estimate fell from 0.58% to 0.34%.

3 Lane run L10
==============

Run L10 is the lane from the frozen RTL with three flow changes: arrays
mapped to flops word by word before synthesis, port buffers at the ends of
the scan chains, and the register files' M5 straps every 1.08 um.

The sign-off command's RTL proof (S9) left 1,043 registers unmatched, with
names such as ``u_copy.u_aligner.fresh_tag[0][10]`` where the RTL has
``fresh_tag[1][4]``. Yosys's ``opt_mem_widen`` had merged the two words of
small arrays into one, and ``memory_share`` had padded others. A hook now
runs ``memory_map`` right after reading, so that every flop keeps its RTL
word. The netlist came out 1.2% smaller, and the lane 2.16 um narrower
(124.308 um).

=================================  ==============  ==============
Figure                             L9              L10
=================================  ==============  ==============
outline                            126.468 x 95.04 124.308 x 95.04
cells (without fill)               41,602          41,175
cell area (without macros, fill)   5,106 um2       5,005.5 um2
setup WNS at SS, extracted         +28.6 ps        +34.3 ps
hold at FF, extracted              +9.9 ps         +9.2 ps
router violations                  0               0
clock skew, insertion at SS        35.1, 197.7 ps  24.4, 188.8 ps
static drop (sign-off)             0.58%           passes (S13)
RTL proof (sign-off)               1,043 open      passes (S13)
=================================  ==============  ==============

4 Fetch opening share
=====================

The far-pair rate check found 129 cycles in lane 3 (the earlier record named
lane 2, a misreading of ``LANE_CYCLES_23``). A trace showed no window stall
in any lane. Lane 3 ran out of literals instead:

.. code-block:: text

   IN lane3 c=1976,1978,1980,1982 beats in   | next beats only at c=1992..1998
   PL lane3 c=1996 fire=0 lit_ok=0 lcount=1  take_a=8 pos=96   <- lost cycle

While all four lanes fetch, the rotation gives each 128 bytes in 16 cycles,
its literal rate, so a lane lives on its first share. That share was 4 beats,
of which the first is shared with the sub-block before, and held 99 bytes.
One more beat made it worse (130 cycles), because the token after the literal
run still came 16 cycles later. The first request of a sub-block is now
followed at once by a second one for the same lane: 2 beats, or 4 for the
requested line's lane, which starts first and waits longest for its next
share. On 120 generated pages whose sub-blocks open with 100 to 260 literals,
the lanes lost 512 cycles before the change and 18 after it; 8 pages still
have a lane at 129 or 130 cycles, which no bench run covers. First-line
latency moved by at most 2 cycles.

5 Testbench and mutants
=======================

On the lane's draw, the whole run with the new fetch (S12) caught 28 of 30
mutants but only 9 of 20 in control logic. The bench gained checks from the
specification: the copy window at most 5 cycles in every run and exactly 5 on
the far pairs, rate pages of near matches with an extension byte and of far
matches of 16 to 24 bytes, decode errors for a header that needs a byte past
the end and for output past 1,024 bytes, and a core reset in mid-decode
followed by pages that read the same history. Run S13 then caught 29 of 30
and 17 of 20. The survivors that remain are listed below.

=====  ==================================================  ===========================================
No.    Mutant                                              Why no run sees it
=====  ==================================================  ===========================================
99     end flag of plan entries past the valid count       written only where every push overwrites
                                                           it before a read
107    ``literals_error`` in the parser's run move         the registers it touches are reloaded by
                                                           the next command before use
110    early read of a next window's first B word          costs no cycle and no round trip on any
                                                           stream tried
12     reset of the lane's ``stat_error``                  the top never reads that output
=====  ==================================================  ===========================================

The top's own draw in run S17 caught 26 of 30 and 18 of 20 in control
logic, over the bars. The survivors below have no better test yet and were
not analysed in this pass.

=====  ==================================================  ===========================================
No.    Mutant                                              Remark
=====  ==================================================  ===========================================
10     bit 5 of the match offset pushed after a bad token  not analysed
12     a return buffer column read enable stuck at 1       not analysed
14     queue age compare of the copy engine inverted       not analysed
23     header macro clock inverted (RTL model)             not analysed
97     aligner's kept-word condition inverted              not analysed
101    register block window sample compare stuck at 0     not analysed
=====  ==================================================  ===========================================

Gate-level simulation in S13 failed one check on seed 3: a slow memory was
meant to stretch every lane's decode past 2,047 cycles, but with the larger
opening share lane 2 finished in 1,927. The memory gap went from 97% to 98%
(99% stopped the bench's progress watchdog).

6 Top runs T7 and T8
====================

Run T7 is the top on the views of run L10 with the fetch change. Its hold
margin is 25 ps, because the hold slack of a scan input's port path fell by
20 ps from global route to extraction in a first build. The router converged
with no violation. Its whole sign-off run S15 failed on five checks:

.. code-block:: text

   FAIL  slack   hold/func/SS: -0.002314 ns, scan_in[10] to g_lane[2].u_landing_fifo.entry[3][15]/SI
   FAIL  electrical   slew/func/SS: 9 pins over; worst _42008_/Y 0.3684 ns (at most 0.32)
   FAIL  ir      drop/VDD: 1.578 % at hold11978 (65.691, 128.25); drop/VSS: 1.6851 %
   FAIL  drc     rule/M7.W.5: 1012 of 'Min. vertical width of M7 : 44nm'
   FAIL  gatesim synth: dcmp_lane_first_fifo.sv:52: Assertion failed (seed 3, at 1.000 ns)

The M7.W.5 markers sat on the lanes' power stacks, whose cuts had been split
at M7 to keep the pads under the 640 nm maximum width. Split, the pads fell
under the 44 nm minimum, so each stack now takes two columns of cuts (pad
628 nm). The drop sat in the 7.84 um gaps between return buffer columns,
which held an M9 strap of one supply only. Run T8 widens the gaps to 13.24 um
so that each holds a strap of both supplies, and moves the tag macro onto the
same pattern. The assertion fired at the first clock edge, before the lanes'
reset, which arrives through a register stage, had reached them. The bench
now keeps the design's assertions off until both resets have been low for
42 ns.

=============================================  ============  ============
Figure                                         T7            T8
=============================================  ============  ============
setup at SS, flow's extraction                 +11.5 ps      +7.8 ps
hold at FF, flow's extraction                  -6.7 ps       +16.6 ps
router violations                              0             0
cells without fill                             63,601        63,763
utilization, cells and macros                  74.6%         74.6%
clock skew, insertion at SS (extracted)        --            59.9, 375.1 ps
static drop VDD, VSS (sign-off)                1.58%, 1.69%  2.08%, 1.53%
pins over the slew limit at SS                 9             7
=============================================  ============  ============

In run T8 the drop moved to the SRAM clock buffers (BUFx16f) that stand in
the same gaps next to the spine's north edge, and the macros-and-lanes
estimate of the grid gave 1.46% for the lanes alone. The seven slew pins each
drive one lane input pin from the spine over 18 to 27 fF of wire:

.. code-block:: text

   _41993_/Y   INVx1_ASAP7_75t_R   cmd_length[41] -> u_lane0/cmd_length[8]        wire 27.3 fF   484 ps
   _52886_/Y   AO21x1_ASAP7_75t_R  in_data[119]   -> u_lane2/in_data[119]          wire 21.3 fF   390 ps

The repair at global route, with a 10% slew margin, left these nets. A
scripted repair on the routed database was tried on run T7: with the routed
wires kept, the detailed router's first round reported over a million
violations, and it was stopped; the script was not kept. The help of the
sign-off command advises
removing every wire and routing again from the guides, which takes about as
long as the first routing.

7 Flat timing
=============

Flat timing across both levels on runs L10 and T8 misses setup by 54 ps at SS
on 4 paths into ``u_lane2``'s input buffer. They run through the slow lane
input pins above, and inside the lane through hold buffers that stand
between the pin and the lane's own port buffer, so the pin carries the lane's
internal wire. The lane's view, written without a driving cell, does not show
the cost of the slow slew. Hold is +10 ps at FF. The script now leaves out
drivers whose net reaches no load (clock tree dummy loads and unused inputs,
2,460 in run T4) and was seen to fail with the lane's SPEF left out (161,505
drivers with loads unannotated).

8 Sign-off runs of record
=========================

The last whole runs of both levels end as below (the tool's own lines).

.. code-block:: text

   SIGNOFF OPEN dcmp_lane (not signed off): 27 passed; open: goals; not applicable: frozen,
     antenna, rebuilt, levels, faults, record                                        (run S16)
   OPEN  electrical   11 of 13 items passed
   OPEN  ir           0 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  levels       0 of 1 items passed
   SIGNOFF OPEN dcmp (not signed off): 26 passed; open: ir, electrical, levels       (run S17)
