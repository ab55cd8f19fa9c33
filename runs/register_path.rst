.. ======================================================================
.. register_path.rst   register path mends and the top laid out again
.. ======================================================================

=====================================================================
Run record: register path mends (L24, T32, E21, S78, S79)
=====================================================================

1 Summary
=========

Two defects of the top's register path were mended in the RTL of commit
601fc28 (design review, R16-1 and R16-2). The register port could hang, or
acknowledge with read data part old and part new, when ``rst_n`` fell close
to a ``reg_clk`` edge during a transfer, and ``COPY_WINDOW`` lost the far
copies of a sub-block that ended in a decode error. Each defect has a
directed bench under ``tests/`` that fails on the RTL before the mend and
passes after it. The lane's RTL did not change. Both levels were built
again in the working checkout at commit 20a68c1 with ``make signoff
THREADS=8`` from an empty build folder, which is not the fresh clone that a
release needs.

2 Register port and the core reset
==================================

``core_ready`` is the output of the ``rst_n`` synchronizer on ``reg_clk``,
which clears both of its stages when ``rst_n`` falls, so it falls at any
time against ``reg_clk``. The port used it as data of 36 flops with no
``reg_clk`` flop in between. In ``WAIT`` the two state bits change in
opposite directions from it. The bench of ``tests/register_reset`` splits
the edge that the fall meets, every flop bit of the port taking its value
with or without the fall at random, over 1,600 trials in each phase. On the
RTL of commit 9b18788::

    register_reset FAIL bound: wait_ack_low hung 391 late 0 ack_in_reset 0, wait_ack_high hung 406 late 0 ack_in_reset 0, retry hung 374 late 0 ack_in_reset 0, most edges after release 6 6 6
    register_reset FAIL one value: wait_ack_low mixed 0 previous 0, wait_ack_high mixed 806 previous 0, retry mixed 0 previous 0
    register_reset FAIL handshake: wait_ack_low handshake 0 follow 0, wait_ack_high handshake 412 follow 0, retry handshake 0 follow 0

Every hang traced was the port in ``ACK`` with ``ack_q`` low. The first
mend tried, every flop of the port behind one more flop (``core_ready_q``),
failed the locked testbench's reset test, which holds that ``reg_ack``
never rises while ``rst_n`` is low::

    BENCH ERROR 9466.555 ns: reg_ack rose while rst_n was low (asserted at 9463.153 ns)

So the acknowledge flop also takes ``core_ready`` itself, on the edge that
enters ``ACK``, and ``ACK`` with the acknowledge low passes to ``RETRY``.
With 601fc28 the same bench passes every check, and 806 transfers of the
phase with the acknowledge high complete on the edge of the fall with the
value read before it, which section 2.1 of the interface specification now
allows::

    register_reset PASS bound: ... hung 0 late 0 ack_in_reset 0 (all phases), most edges after release 7 7 7
    register_reset PASS edge rule: wait_ack_low stale 0 before_kept 0 after_release 1600, wait_ack_high stale 0 before_kept 806 after_release 794, retry stale 0 before_kept 0 after_release 1600

The port now withdraws a waiting request on the second ``reg_clk`` edge
after the fall and passes a held transfer to the core on the fourth edge
after release, one edge later than before. The locked testbench
(``make bench``), the four-state run of the RTL and the directed return
tests (9 passed) pass on 601fc28.

3 COPY_WINDOW after a decode error
==================================

The register block took a lane's figure when it changed or on the lane's
``stat_done``, and ``stat_done`` pulses only for a sub-block that ends
without a decode error. The bench of ``tests/copy_window`` reads
``COPY_WINDOW`` after far copies in a sub-block that ends in a decode error,
once the register was cleared with the lane's figure unchanged. On 9b18788
the lane's nibble read 0 in every error trial, and 5 in every control trial
that ends cleanly::

    default FAIL copy window after an error: lane's nibble 4 or 5 after far copies in a sub-block that ends in a decode error: 12 of 12 trials read otherwise
    gate0_store1 FAIL copy window after an error: lane's nibble 4 or 5 after far copies in a sub-block that ends in a decode error: 12 of 12 trials read otherwise

The figure is now also taken on the lane's ``stat_error``, and both sets
pass on 601fc28 (0 of 12 trials read otherwise).

4 Layout of both levels (L24, T32, E21)
=======================================

The lane's RTL, constraints and flow are those of release 1.1's build, and
L24 repeated L23 stage for stage: placement at -3.0 ps, +18.3 ps after
global route and +0.3 ps after the final stage's 13 threshold swaps, with
the literal FIFO's push again the worst endpoint::

    vt_eco: before, setup -1.82 ps, hold 3.39 ps
    vt_eco: round 0, 13 swaps, setup 0.30 ps, hold 3.39 ps

The top, on L24's views (run T32), placed at -23.4 ps (TNS -117.8 ps), on
the return buffer's free-list pop (``stage_slot``) through placement
buffers, where T31 had placed at -1.2 ps. The clock tree stage's repair
brought it to -2.2 ps and global route's to +9.8 ps with hold +12.0 ps and
no overflow. It routed with no violation at -6.5 ps before the final
stage's 8 threshold swaps and +0.4 ps after them. The ECO stage (E21)
reached its 35 ps margin on the stage's own timing (``final | ... |
34.997``) with 73 cells placed or resized and 186 threshold swaps, and the
detailed router ended its first pass with no violation. On the extracted
parasitics of the routed ECO database the top reads +19.3 ps setup, on a
return buffer register of column pair 2, and +5.1 ps hold::

    u_return_buffer.g_pair[2].store[8][9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1328.02 1308.74   19.28 (MET)
    g_lane[2].u_landing_fifo.entry[2][104]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  257.41  262.47    5.05 (MET)

=====================================  ==============  ==============
Stage, setup / hold at SS / FF         T31/E19         T32/E21
                                       (095e333)       (20a68c1)
=====================================  ==============  ==============
placement                              -1.2 / --       -23.4 / --
clock tree                             +5.7 / +8.8     -2.2 / +10.5
global route                           +4.4 / +9.3     +9.8 / +12.0
final (routed, after swaps)            +3.6 / +2.9     +0.4 / +4.8
ECO stage                              +27.4 / +5.2    +19.3 / +5.1
=====================================  ==============  ==============

5 Sign-off and project checks (S78 to S81)
==========================================

``make signoff`` ran the lane's whole sign-off beside the top's flow and
the top's after it. The lane read ``SIGNOFF PASS dcmp_lane: 29 passed``
(S78) with every figure as S74. The top's run S79 passed 29 checks and
failed the mutant check, whose draw had moved with the changed RTL::

    FAIL  mutants      1 of 2 items passed, 2523 s
            fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent)
            note: survivor 12 (all): rtl/top/dcmp_register_port.sv:49: u_register_port.core_ready_q stuck at 1
            note: survivor 29 (all): rtl/lane/dcmp_lane_status.sv:72: 'write_valid && write_end' stuck at 1, in the logic of u_lane1.u_status.stat_error

Survivor 12 moves a held transfer's acknowledge to the fourth or fifth
``reg_clk`` edge after release, where section 2.3 of the interface
specification gives the seventh, and no bench counted the edges. Survivor
29 holds lane 1's ``stat_error`` with the error flag of its last write, so
after a sub-block that ends in a decode error the top takes lane 1's figure
in every cycle and a clear of ``COPY_WINDOW`` while idle reads the old
figure back. Two extra benches of the top's configuration answer them:
``tests/register_reset/reset_timing_tb.sv`` counts the edges to the
acknowledge in eight reset cases, and ``tests/copy_window`` clears the
register a second time after each page and reads 0. Each prints ``BENCH
FAIL`` on its mutant in the mutant check's own build and ``BENCH PASS``
without it. The other survivors (15, 18, 25 and 33) are not answered. By
reading of the RTL, 18 and 33 change only a macro's read or chip enable
while its data is not used, which is not a proof, and 15 and 25 were not
studied.

S80, the top's whole run again, failed because the mutant check could not
build the copy window bench, which passed ``GATE_LINES`` and
``STORE_LINES`` to ``dcmp``; the mutated design has its parameters applied.
The bench now passes them only in its own runner's builds, and S81 ran
again on the same build.

S81 read ``SIGNOFF PASS dcmp: 30 passed`` with the lock compared::

    PASS  mutants      2 of 2 items passed, 2938 s
            note: all: 76.7% by the design's own bench alone, which is what binds at a release

So the top is signed off by the sign-off command on this working build,
with 26 of 30 mutants and 17 of 20 in control logic caught by the locked
testbench and the three extra benches together. By the locked testbench
alone it catches 23 of 30, below the bar of a release run, which was not
made. The project checks of ``make signoff`` gave ``15 passed, 2 failed``:
the top's sign-off S79 and the four-state simulation with the lane's
netlist, which did not end within its 1,800 s limit (design review,
R15-4). Flat timing passed at SS in ``func`` by 0.2 ps, where release
1.1's build had missed by 3.8 ps, because the ECO stage reached its whole
35 ps margin on E21. The top's clocks read skew 63.5 ps and insertion
425.8 ps at SS.

=====================================  ================  ================
Figure                                 T31/E19           T32/E21
=====================================  ================  ================
top setup / hold (sign-off)            +23.7 / +5.2 ps   +19.3 / +5.1 ps
flat setup at SS, ``func``             -3.8 ps           +0.2 ps
top clock skew / insertion at SS       79.1 / 446.5 ps   63.5 / 425.8 ps
static drop, top (VDD / VSS)           0.95% / 1.16%     0.95% / 1.16%
power, sustained workload at TT        392.7 mW          392.6 mW
top synthesized / placed cells         85,852 / 94,091   86,167 / 93,778
mutants, locked bench and extras       27 of 30          26 of 30
mutants, locked testbench alone        26 of 30          23 of 30
=====================================  ================  ================

Not run: a fresh clone, the release runs, and the four-state simulation
of the top's netlist (the lane's netlist run before it did not end).
