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
