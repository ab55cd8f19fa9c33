.. ======================================================================
.. design_review.rst   faults found in the plan and their fixes
.. ======================================================================

=================================
Kington-DCMP design review
=================================

1 Findings on the plan
======================

The plan was worked through against the requirements on concrete cases before
design work began. Every finding below was shown with a failing case. Its fix
is part of the Kington-DCMP design specification, and the last column names
the testbench run (``+test=NAME``) or flow stage that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A lane with 32 credits gets one 32-beat fetch, returned on 32
       consecutive cycles. The lane takes 16 B a cycle, so about 14 beats have
       nowhere to go while ``mem_rsp_ready`` stays high.
     - high
     - Fetches of at most 4 beats by credit, rotated over the lanes, a
       two-entry skid at the east edge, landing space for each lane in the
       spine, and ``mem_rsp_ready`` allowed to fall outside reset.
     - ``+test=backpressure``
   * - 2
     - Back-to-back pages that all request line 63. A drain of 8 B a cycle
       that reads the active slot makes the next page's line 48 wait for this
       page's, and a page takes about 179 cycles.
     - high
     - Each lane drains only finished slots at 16 B a cycle, the requested
       line first, and the drains write column pairs on a fixed rotation. A
       page's lines have all left before the next page's drains start.
     - ``+test=workload`` (``page_cycles`` at most 128), ``+test=lines``,
       return ordering model
   * - 3
     - 304 literal bytes, then 8 B matches at offset 300. The copy engine reads
       both banks from cycle 38 to 127, so the requested line 8 cannot drain
       until cycle 128 and the drain trails by a page.
     - medium
     - The drain never reads the active slot (as in finding 2).
     - ``+test=workload``, ``+test=lines``
   * - 4
     - Match A at output 800 with offset 297 and match B at 812 with offset
       701. Output word 808 to 815 needs two words of the even bank in one
       cycle, and the stream runs at about 7.2 B a cycle.
     - high
     - Independent bank addresses, the previous read kept, and the next
       segment's first words fetched a cycle early on the free bank, within a
       round trip of 5 cycles.
     - read schedule cycle model, ``+test=far_pairs``, ``+test=workload``
       (``lane_bytes_per_cycle``, ``copy_window_cycles``)
   * - 5
     - With a copy width of 16, offsets 65 to 79 read history words that are
       written in the same cycle and return stale bytes.
     - medium
     - ``NEAR_BYTES`` at least 8 x ``COPY_BYTES`` and at least 64. A width
       above 8 is reviewed again before its RTL.
     - ``+test=offsets``
   * - 6
     - Three raw sub-blocks and a 1016 B coded one make a 4096-byte image
       whose last end offset wraps to 0, so a valid page returns errors.
     - medium
     - End offsets reach at most 4095, and a page that would need 4096 bytes
       is kept uncompressed by the expander.
     - ``+test=limits``
   * - 7
     - The valid bit lived in the tag macro, which reset does not clear. The
       first lookup after power-up reads X, and after a core reset a page
       rewritten meanwhile is served from its stale header.
     - high
     - The 256 valid bits are flops cleared by ``rst_n``.
     - ``+test=cache``, ``+test=resets``, the four-state reset simulation,
       header cache model
   * - 8
     - ``host_req_ready`` stays high for the synchronizer and fan-out edges
       after ``rst_n`` falls, so a request is accepted and lost. A register
       read during a core reset can be acknowledged with cleared data.
     - medium
     - Every ready and valid output is gated by the asynchronously asserted
       reset. ``reg_ack`` and ``reg_rdata`` come from ``reg_clk`` flops and
       hold while ``reg_ack`` is high, and a core reset never acknowledges
       wrong data.
     - ``+test=resets``, ``+test=registers``
   * - 9
     - About 880 nets must cross a 48 um spine at the return buffer, which
       has fewer usable horizontal tracks than that, because no signal
       crosses a lane east to west. The skid buffer was counted at 531 flops instead of 1,072.
     - high
     - A spine of 72 um with the return buffer in two rows of four, the host
       pins on the spine's west edge, and the skid counted at 2 x 536 flops.
     - top global route (overflow 0), floorplan check in CI
   * - 10
     - Three stacked 28 um macros take 84 um, and the halos and block ring
       need 88 to 92 um of an 88 um lane, leaving no rows at the pin edge.
     - medium
     - The lane is first sized 96 um high, and the top's outline is derived
       from the grown lane, the spine and the edge margin.
     - lane floorplan and placement runs

Hold at the fast corner needs delay cells on about 850 macro inputs in each
lane and 1,250 in the top, roughly 2,000 and 3,000 added cells. This is
growth to plan for, not a fault of the plan.

2 Later cases
=============

The cases below were found after the plan was fixed, in the throughput
analysis of the lane, the memory path, the power analysis, the return
ordering model and runs of the RTL with stricter macro models and another
simulator.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 11
     - 256 literal bytes, then 10 B far matches with sources at bytes 7, 39,
       71 and 103 in turn. Each source straddles three words, two of them in
       the even bank, so two banks give about 5 B a cycle.
     - medium
     - Fixed by the four-bank history (section 3 below, R2).
     - ``+test=short_tokens`` (``far10_bytes_per_cycle``)
   * - 12
     - Tokens of 4 literals and a 5 B match. Some output words hold parts of
       three segments, so the two-segment merge writes 8, 5, 8 and 6 bytes in
       four cycles, about 6.75 B a cycle.
     - medium
     - Fixed by windows of up to four segments (section 3 below).
     - ``+test=short_tokens`` (``short_token_bytes_per_cycle``)
   * - 13
     - A burst of 4 beats to one lane with a one-beat landing register holds
       the memory channel for 7 cycles. Sparse pages of 88 beats then take
       154 cycles against 128.
     - high
     - A four-beat landing FIFO for each lane in the spine, so a burst lands
       in 4 cycles.
     - ``+test=backpressure`` (sparse pages, uninterleaved 4-beat bursts,
       ``sparse_page_cycles``)
   * - 14
     - The top's IR-drop analysis with the lanes as empty abstracts leaves out
       the current of four lanes, which flows through the top's grid.
     - high
     - Handled. The sign-off command loads each hardened block instance with
       its own run's full power, cells and macros, by default, and the design
       specification says so.
     - top IR-drop analysis at sign-off
   * - 15
     - A lane that ends page N with line 63 and starts page N+1 with line 63
       still sees ``drain_free`` high from before its own write, and
       overwrites page N's line 63 before it is sent.
     - high
     - The top counts a line as taken from its first drain transfer, so the
       lane sees ``drain_free`` of the line low before it can start it again.
     - return ordering model, ``+test=lines``
   * - 16
     - The sustained workload, whose far matches are often 9 to 15 bytes
       long. A match's head takes both banks in one cycle, and its tail's
       third word then collides with the next match's first word. With a
       31-byte literal FIFO the parser also ran only about 4 cycles ahead,
       so sub-block starts lost cycles. A page took 129.2 cycles.
     - medium
     - Fixed. A 48-byte literal FIFO brought the page to 128.0 cycles, and
       the four-bank history removed the last four stalls (8.00 bytes a
       cycle).
     - ``+test=workload`` (``page_cycles``, ``lane_bytes_per_cycle``)
   * - 17
     - A 64x64 macro model that corrupts its read data while its read enable
       is low. The return path passes, the lanes fail the sustained run with
       11 mismatches, because they rely on the macro holding its data.
     - medium
     - Fixed. A bank of the active slot with no new word to fetch reads its
       held word again while that word is valid, so the history register,
       loaded in every cycle, always takes a word in the cycle after its
       read. No flop is added.
     - every testbench run with that model, which is not yet in the
       repository
   * - 18
     - 256x64 and 256x32 macro models that corrupt their read data while
       their enable is low. On a header cache hit the header register took
       the read register's word one cycle after the compare, two cycles
       after the read, and dispatch received a wrong header. Eight of the
       eleven testbench runs failed.
     - high
     - Fixed. The header register is loaded in the compare cycle, and a miss
       overwrites it with the fill.
     - ``+test=cache`` and the other runs with those models, which are not
       yet in the repository
   * - 19
     - Icarus Verilog 13 (``-g2012``) stops on an enumerated state assigned
       from a conditional expression in the token parser and on a part
       select of a packed struct member in the copy engine.
     - low
     - Fixed. The state is assigned in separate branches and the select
       field is written as one concatenation. The design elaborates, the
       testbench does not (queues of structs, associative arrays).
     - Icarus elaboration of the design, outside sign-off
   * - 20
     - A page with a header error. Every return carries the error, so the
       lanes field of ``ERROR_INFO`` showed all four lanes, and the interface
       specification did not say what the field holds for that kind.
     - low
     - Fixed. The lanes field is zero for a header error, and the interface
       specification says so.
     - ``+test=errors``, which still ignores the lanes field for a header
       error

3 Review of the history rebank
==============================

The first pass decoded tokens of 4 literals and a 5-byte match at 6.74 bytes a
cycle and 10-byte far matches straddling three words at 5.57. The history was
rebanked over four banks, the merge widened to four segments and the drain
moved to the output stream. The revised plan was reviewed before the
specification was written (R1 to R4), and the specification was reviewed
once more by a reviewer who got only the requirements and the specification
(F1 to F12). The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - After an opening of 104 literals and an 8-byte match, 113 tokens of one
       8-byte far match, every source at byte 7 of a word 4q, read banks 0
       and 1 in every cycle. A drain of the previous slot on the same ports
       needs 32 more reads of each, so bank 0 needs 146 cycles of 128.
     - high
     - Partly fixed. The drain takes finished lines from the output stream,
       so the copy keeps 128 cycles a sub-block. Lines held behind the host
       order still need banks 0 and 1 for read-back, so these streams take
       189.8 and 190.4 cycles a page. Open (design specification, section 13
       b).
     - cycle model, two-bank streams; ``+test=short_tokens``
       (``bank_pair_far8_page_cycles``, ``bank_pair_4_5_page_cycles``)
   * - R2
     - The sustained run drew literal runs of 0 or 8 and more and matches of
       8 and more, so tokens of 4 literals and a 5-byte match never occurred.
     - medium
     - Partly fixed. The rate streams and the cycle model cover the whole
       class. The testbench's sustained workload still draws the narrower
       class.
     - cycle model (2,000 streams of the whole class);
       ``+test=short_tokens``
   * - R3
     - Tokens of 101 literals and a 4-byte match, then two 4-byte matches,
       put three matches into one window.
     - low
     - Fixed. A window ends before a third match, which starts the next.
     - copy engine unit runs of 4-byte far tokens; ``+test=offsets``
   * - R4
     - The plan's other sections still assumed a dedicated 16-byte drain.
     - low
     - Fixed. Sections 4.4, 4.5, 5.1 and 6 of the design specification
       describe the rebanked lane.
     - this review (F1 to F12)
   * - F1
     - On back-to-back pages the return buffer slots of lanes 1 to 3 are freed
       in host order after their next page's first lines are decoded, so
       holds are routine (lane 3 holds about 5 lines a page). A stream whose
       windows all read words 0 and 4 of bank 0 leaves no idle bank 0 port
       for their read-back.
     - high
     - Partly fixed. Holds are read back on idle ports, and the sustained
       workload and every rate stream stay at 128 cycles a page. A gate that
       started a sub-block only once its line 0 slot was free removed the
       holds but cost 143.6 cycles a page and was dropped. Streams that keep
       banks 0 and 1 busy take about 190 cycles a page; open.
     - ``+test=workload`` (``page_cycles`` 128.0), ``+test=short_tokens``;
       design specification, section 13 (b)
   * - F2
     - Reading back the requested line first without regard to slot order
       sends page P+1's line into the slot of page P's line of that number,
       or deadlocks a single read-back buffer.
     - high
     - Fixed. Only the oldest open sub-block's lines are read back, only once
       their free bit is set, and lines of one number leave in sub-block
       order.
     - drain unit runs (200,000 sub-blocks); ``+test=backpressure``
   * - F3
     - A read-back line and a just-finished line claim the drain port in the
       same cycle.
     - medium
     - Fixed. A finished line takes the port when the line on it ends, and no
       read-back line starts while one waits.
     - drain unit runs
   * - F4
     - A bad offset after 600 literals is found after the literals have been
       written, so lines at and after the specified error position leave with
       data.
     - medium
     - Fixed. The error position of a failing match is its first byte, after
       the token's literals, as the parser finds it.
     - ``+test=errors``, ``+test=offsets`` with the reference model's rule
   * - F5
     - The rate table of the read schedule was empty, and the early-read
       preference too loose to check.
     - medium
     - Fixed. The cycle model's results and the exact preference are in the
       design specification, section 6.
     - ``make model-test``
   * - F6
     - A round trip per match would be 17 cycles for a 100-byte far match.
     - low
     - Fixed. The round trip is per window, from the earliest read that the
       window uses to its write-back, at most 5.
     - ``copy_window_cycles``
   * - F7
     - Held lines before the error line were said to have been sent already.
     - low
     - Fixed. They leave with their data by read-back.
     - ``+test=errors``
   * - F8
     - Sections 7.1 and 11 and the flop table still described the two-bank
       history; the history's 512 flops were counted as 80.
     - low
     - Fixed in the flop table and sections 4 and 7.1. Section 15 lists the
       rebank.
     - this review
   * - F9
     - The interface set ``drain_free`` again when a line left on the host
       return, the plan in the cycle after its read from the return buffer.
     - low
     - Fixed. Both say the cycle after the read.
     - return ordering model
   * - F10
     - The host return stage was two entries in one table and three in
       another.
     - low
     - Fixed. Three entries, 1,608 flops.
     - this review
   * - F11
     - Four banks serve a copy width of 8 only.
     - low
     - Stated where the copy width is defined.
     - none needed
   * - F12
     - The end of a window at byte 1024 was not stated.
     - low
     - Fixed. Windows never cross the end of a sub-block.
     - copy engine unit runs

4 Review of the free-list return buffer
=======================================

Release 1.1 is to give return buffer slots out from a free list (design
specification, sections 12.1 and 12.2). The change was reviewed twice before
its RTL: first the plan (FL1 to FL3), then the specification of the change
with its two models, by a reviewer who had no part in it and got only the
requirements, the specification, the change and the released RTL (R11-1 to
R11-6). The RTL of the change (design specification, section 12.2) carries
the fixes below, and the directed tests named are in the directed bench
(``tests/directed``, ``make check-directed``), run on that RTL with the
outcomes given.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - FL1
     - Checked where it cannot refuse a line, the reservation lets four
       lanes that see their bits high in one window start four lines for
       three free slots; with lane 0 still owing two lines of page N and
       three slots free, lanes 1 to 3 take all three and return ordering
       deadlocks.
     - high
     - Reserve on the grant: next-page bits in at most F - U lanes, each
       holding one slot until its start is seen or three cycles after its
       bits fall.
     - ``return_free_list`` in ``make model`` and its variant without the
       reservation, which fails; directed tests D1 (lane 0 owing lines 14
       and 15 behind three fast lanes) and FL1 pass, with no next-page start
       beyond F - U
   * - FL2
     - With the requested line last in its sub-block (15, 31, 47, 63) a
       page stays whole until about cycle 137, and two or three lines of
       the next page are held and read back late.
     - medium
     - Grant freed slots in the next page's host order, with ten line
       registers as slots 64 to 73 of the free list and the command gate of
       R11-1.
     - ``return_model.py`` in ``make model-test``; the testbench's
       bank-pair batches read 128.0. Directed test FL2 failed on 5 of 8
       batches at 129.0 to 130.0 cycles a page, with no line held, because
       those lanes began each sub-block two or three cycles after the last
       (design specification, section 13 b). With the lane's restart and
       the gate's stagger of section 5 it passes, every batch at 128.0
   * - FL3
     - After a long host stall a lane starts lines of page N+2 while page N
       is returned, and a model of two pages would accept a bit raised for
       a line with no slot map.
     - low
     - The model queues a third page and lets a lane hold a line while it
       takes its next command; bits for a page after the next stay low.
     - ``return_free_list`` and its variant with bits for page N+2, which
       fails; directed test D3 passes its checks, but with the gate no lane
       takes page N+2's command during the stall, so that state is not
       reached in RTL
   * - R11-1
     - The store of two lines a lane meets 128 cycles only at the
       testbench's lane stagger (0, 10, 17, 22 cycles) with one requested
       line repeated or evenly spread. Pages requesting 48, then 31 and 47
       in turn give 178.5 cycles a page (``bank_pair_4_5``: 189.2), a
       trailing lane 26 cycles behind gives 194.0, and one 137-cycle
       sub-block ahead of bank-pair pages gives 203.5 with no recovery,
       where unlimited slots give 128.
     - high
     - The command gate of section 12.2 bounds the lanes' lead at about 32
       cycles (a lane's command of page N+1 waits until every lane has
       started 10 lines of page N), and ten line registers absorb it.
     - ``return_model.py`` in ``make model-test`` with the gate and its
       latency: 0 of 115 cases miss for a latency of 7 to 24 cycles, about
       10 in RTL; directed gate test (the model's five slow sub-block
       cases) holds the lead at 33 cycles and holds no line, and reads 128.0
       or 129.0 cycles a page, for the lane restart of FL2
   * - R11-2
     - One slot reserved per granted lane is safe only because the decision
       of the cycle in which a first transfer reaches the top counts it.
       With one more register on ``drain_valid`` the cycle model stops with
       a next-page line in the slot that a returning line needs. No
       protocol model checks the grant pipeline with its latencies.
     - medium
     - The RTL counts a start in the cycle after it arrives and gives the
       arriving lane no next-page bit in its arrival cycle, since a start
       leaves F - U - H unchanged (section 12.2). Assertions check F at
       least U + H and no more starts in a cycle than free slots.
     - Cycle-level Murphi model ``return_grant_pipeline`` in ``make model``
       (Kington-DCMP protocol models, section 6) with its failing variants;
       the RTL assertions run in every testbench run
   * - R11-3
     - The line store is in no protocol model, and the specification does
       not say whether a grant survives the page switch or whether a line
       takes the register of its grant or of its page. One mix of the two
       writes a register that holds a line not yet read.
     - medium
     - The line registers are slots of the one free list, taken at the
       first transfer like any slot, so no grant names a register; every
       grant ends when the returning page has been returned (section 12.2).
     - Both Murphi models cover the registers as slots; directed test D5
       passes (starts one to three cycles after a page's last read into the
       slot it freed, macro slot and line register, and into a line
       register one to three cycles before it)
   * - R11-4
     - The interface specification still gives the released rules for
       ``drain_free`` (sections 9.3, 7.4, 8) and no reset state for the
       free list, slot maps, grants or line registers (section 2.1), so a
       testbench written from it would flag correct behaviour.
     - medium
     - Sections 2.1, 7.4, 8, 9.1 and 9.3 give the rules of release 1.1.
     - The directed bench's ``drain_free`` and gate monitors are written
       from them. Directed test RST resets the core in four trials while
       the page being returned holds 9 or 10 whole lines in the line
       registers (stalled host or slow host, alone or with ``reg_rst_n``)
       and passes its checks: ports low in reset, nothing returned from
       before it, every one of the 74 slots written again after it, and
       three pages after it returned whole (Kington-DCMP directed return
       tests, section 4.1). It resets at four points of a page only.
       The interface specification's reset table gave 72 free slots and
       now gives 74
   * - R11-5
     - The stores' place and read path are not shown. At the return buffer
       880 crossing nets use 1,023 tracks (section 7.3), so 512 more nets
       from stores east of the read entry need 1,392; west of the buffer
       the region would be about 150% full.
     - medium
     - The line registers sit at the column pairs on their write buses,
       with the read select at each pair, so no net crosses the spine.
     - Top run T20 on the RTL of the change: 76% of the core, no global
       route overflow, but the routed top read -1,332.9 ps from nets that
       detoured around the header cache macros, which stood in the return
       buffer's crossing, and around a placement packed at 78%. With the
       macros at the spine's east end and a target density of 0.66 (design
       specification, section 7.2), run T22 routed without a violation and
       its ECO stage E14 closed at +26.6 ps setup and +6.5 ps hold (run
       record of release 1.1, sections 6, 8 and 9)
   * - R11-6
     - Return ordering's own growth (slot maps, free vector, page counts,
       about 1,200 flops) is left out of the area figure (about 73.7%, not
       73%), and five rules are unstated: allocation of up to four slots
       in one cycle, finding a first transfer from ``drain_last``, the key
       of the grant order, the timing of the slot map lookup for the read
       address, and F - U less the reservations still held.
     - low
     - The rules are in section 12.2's table. Return ordering has 1,672
       flops and the return buffer about 5,200, and the top's first
       placement covers 76% of its core, over the 75% planned.
     - Directed bench slot ownership monitor in every test (four lanes
       starting in one window in FL1); area open against the 75% plan

The reviewer found sound the 2 + 2 cycle latencies against the released RTL,
one reservation a granted lane given exactly those latencies, the fall of a
bit after each start (the lane updates its armed state in every cycle), the
absence of deadlock in the rules as given, slot reuse against the read
entry's capture, the column rotation with line registers, the untouched
320 ps ``host_rsp_ready`` path, the flop and scan budgets, and the cycle
model's reproduction of the figures of section 12.1.

5 Review of the lane restart and the gate stagger
=================================================

Release 1.1's lane loads its next command in the cycle that ends a
sub-block and drops input chunks two a cycle between sub-blocks, and the
command gate offers a page to the lanes one behind the other (design
specification, sections 4.1, 4.2 and 12.2). The change was reviewed by a
reviewer who had no part in it and got the requirements, both
specifications and the change. The reviewer ran the testbench's
``errors``, ``limits``, ``workload`` and ``resets`` tests and 160 pages of
its own, whose sub-blocks end on a match that fills them, valid or bad,
with monitors of the chunk accounting, the drops and the gate's offers. No
fault was shown. The hazards found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R13-1
     - ``command_load`` now comes from the late ends of HEADER and
       LITERALS and selects about 70 flops, and the drop count of the end
       cycle adds a bit after it, ahead of ``advance_two`` and the window
       selects. The parser's margin is not known.
     - medium
     - None before layout. Both outcomes of the drop count can be prepared
       if the lane's routed timing shows a parser path.
     - Lane build of the change (run record of release 1.1, section 13)
   * - R13-2
     - The testbench loads a command in a HEADER end cycle once in four
       tests and never with ``abort``, so the new branches are barely
       exercised and a mutant there would likely survive.
     - medium
     - A bench of sub-blocks that end on a filling match, with assertions
       on the chunk accounting and the drops.
     - ``tests/restart`` (``make check-restart``)
   * - R13-3
     - A command is offered a cycle later than before, also where no lane
       is ahead, because the gate's release is a flop. The gate latency of
       the return path model grows from 10 to 11.
     - low
     - None. The interface specification gives the offer one cycle after
       the gate opens.
     - ``return_model.py`` with a stagger of 7 meets 128.5 in all 120 cases
       at L of 10, 11 and 12
   * - R13-4
     - A lane one line behind lanes that have finished the page before
       waits 14 cycles behind them, and it can be the lane of the next
       page's requested line, whose return is then about 6 cycles late.
       Lanes level at the gate's opening start up to 21 cycles apart.
     - low
     - None. The page rate is not changed, and the requested line's latency
       has no bound in the specifications.
     - None
   * - R13-5
     - The interface specification gave no rule for the stagger or for the
       load in the end cycle, and still said that commands of consecutive
       pages follow without a gap.
     - low
     - Interface specification, section 9.1 gives both.
     - Directed gate monitor (the gate rule holds with the stagger)
   * - R13-6
     - The lane's floorplan keeps its outline and starts at 53.5%, not 53%.
     - low
     - The outline is the specification's outline goal of at most 17,455
       um\ :sup:`2`, frozen at 53% at RTL freeze (design specification,
       section 7.1), and the top is built around it.
     - Lane build of the change, whose floorplan reports 53.5%


6 Review of the skipped input chunks
====================================

Release 1.1's lane input buffer never reads the chunks between sub-blocks,
and the parser moves to the next command's first chunk as it loads it
(design specification, sections 4.1 and 4.2). The change of commit 31f38e1
was reviewed by a reviewer who had no part in it and got the requirements,
both specifications and the change. The reviewer wrote a bench of the
lane's input stage that drives commands, beats and credits and checks every
literal byte, every token and the credits, and ran it on two directed cases
and on random seeds, the lane restart bench on new seeds, and a timing
query of the placed lane (run L20). Its random mode drew the same command
every time, which was found and corrected when the bench became the project's
lane input bench. One fault was shown, and it is fixed in the RTL. The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R14-1
     - The fetch stopped wherever its chunk index equalled the end of the
       held command's input. Two sub-blocks of 62 chunks or more span more
       than the 128 indices, so with a command of 1,040 bytes whose output
       fills early and the next command of 1,024 bytes held two cycles
       after the load, the compare met the fetch at chunk 2 of the current
       sub-block. The parser waited for that chunk and the lane hung, with
       one credit back for 33 beats.
     - high
     - The end of the held command's input is compared only once the fetch
       has passed the current beat end (flop ``next_entered``; design
       specification, section 4.1).
     - Lane input bench (``tests/lane_input``, ``make check-lane-input``):
       its two wrap cases and all 200 random seeds hang on 31f38e1 and
       pass now
   * - R14-2
     - The stop index chains an 11-bit and two 7-bit adds from the held
       command's length before the compare that drives the input banks'
       read enable: 19 cells, +132.5 ps at SS on the placed lane with ideal
       clocks.
     - low
     - None before the routed lane shows the path. The chunk count can be
       registered when the command is accepted.
     - Lane sign-off timing
   * - R14-3
     - No check bounds the owed credits. The 2-bit sum would wrap with three
       owed and two more falling together. No sequence owing two was found.
     - low
     - The restart bench asserts that at most one credit is owed.
     - ``tests/restart`` check ``credits owed``, seen to fail with fault 5

7 Findings of the release build of release 1.1
==============================================

The release build of commit 095e333 (Kington-DCMP runs L23, T31, E19 and
S74 to S77; run record "Free-list return path and command gate", section
16) showed four weaknesses. They were found in its results and reports,
not by a separate reviewer.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R15-1
     - The top's flow and sign-off time the host inputs from a register at
       the mean clock arrival of the top's own registers (414.1 ps); flat
       timing from the mean of every register, the lanes' included
       (441.6 ps), since the lanes' clock pins pass one BUFx2 (section
       8.1 of the design specification). The 27.5 ps between them exceeds
       what the ECO stage reaches of its 35 ps margin, and
       ``host_rsp_ready`` into ``u_host_return.host_rsp_data`` misses by
       3.8 ps in flat timing.
     - high (blocks the release)
     - Open. Either the top's budgets count from the flat reference, or the
       ECO stage reaches its margin on that input's cone (its threshold
       swap did not take SLVT cells when they were given, run E20).
     - ``make check-flat-timing``, failing on E19 (-3.8 ps) and passing
       on E21 (+0.2 ps), where the ECO stage reached its whole margin
   * - R15-2
     - ``tests/restart/run_restart``, ``tests/lane_input/run_lane_input``
       and the restart case generator refused any work folder inside the
       checkout, and the make rules give ``build/checks``, so ``make
       check-restart`` and ``make check-lane-input`` ran nothing and failed
       in every checkout.
     - high (blocks the release)
     - Fixed in commit c6a607f: only a folder inside the checkout but
       outside its build folder is refused.
     - Both benches pass by hand into the build folder on 095e333's RTL,
       and in ``make signoff`` on the build of 20a68c1; a folder under
       ``tests/`` is refused
   * - R15-3
     - The lane's clock tree stage depends on the checkout's folder, as the
       top's does: one cell's orientation differed between the working
       build's L22 and the release build's L23, and global route's repair
       then diverged. The lane closed at +4.9 ps on L22 and at +0.3 ps on
       L23, on the literal FIFO's push, whose cells were all SLVT already on
       L21.
     - medium
     - Open. Another checkout can give a lane that misses setup; the path
       can be given a register stage or its compare split further.
     - Lane sign-off ``slack`` (S74)
   * - R15-4
     - The four-state simulation of the top's RTL with the lane's final
       netlist did not end within 1,800 s (94 s on d0165a1's lane): the
       lane's netlist never finished the bench's page.
     - high (blocks the release)
     - Open. The cause is the pessimism of a gate netlist with unknown
       inputs, not a state that a chip can reach. At 173.5 ns the D input
       of lane 2's planner position bit 1 reads unknown from 16 flops of
       two planner entries that have no reset and were never written. Its
       cone of 683 nets, evaluated over all 65,536 values of those 16
       flops, is constant 0, and the unknown comes from five gates where it
       splits and meets again (an OA211x2 with two unknown inputs that are
       never both 1, for example). The planner uses an entry only below its
       count, which is reset. The synthesized and the scan-swapped netlists
       of the current build behave identically, net for net, and both
       hang, so the scan swap is not the cause, and the earlier pass of a
       synthesized netlist is unexplained. Loading every flop that is still
       unknown with 0, with 1 or with random values during reset makes the
       run pass on the floorplan and final netlists, and it still fails
       with ``scan_en`` unknown and with the reset of the planner's entry
       count removed. That load, run with each fill, is the planned change
       to the check.
     - ``make check-four-state``, failing on L23's netlist; runs by hand
       with the scan flops loaded (run record "Free-list return path and
       command gate", section 16)

8 Findings in the register path
===============================

Two defects of the top's register path were found after the release build
of release 1.1, both by reasoning on the RTL and then shown in simulation.
A third weakness, of the memory skid, was found by reasoning while the
interface specification's bound on ``mem_rsp_ready`` was checked. The
lane's RTL is not affected.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R16-1
     - The register port used the output of the ``rst_n`` synchronizer on
       ``reg_clk``, which is cleared asynchronously, as data of its two
       state bits, the request level, the acknowledge and the 32 read data
       enables. When ``rst_n`` falls close to a ``reg_clk`` edge in
       ``WAIT``, the flops can take different values, and one outcome is
       ``ACK`` with the acknowledge low and the request level high, in
       which the port waits for ``reg_req`` to fall and the requester for
       ``reg_ack``. With the acknowledge synchronized high, ``reg_ack`` can
       rise with read data part old and part new. The port's flops are not
       reset by ``rst_n``, so the split outlives the core's reset.
     - high
     - Fixed. The handshake takes the synchronizer's output through one
       ``reg_clk`` flop (``core_ready_q``). The acknowledge flop alone also
       takes the output itself, on the edge that enters ``ACK``, because
       ``reg_ack`` must never rise while ``rst_n`` is low; when it stays
       low, ``ACK`` passes to ``RETRY``. Every combination of the two
       flops' values ends in a completed transfer (design specification,
       section 8.2). The port withdraws a waiting request one edge later
       than before, and passes a held transfer to the core on the fourth
       ``reg_clk`` edge after release (interface specification, sections
       2.1 and 2.3). Every other asynchronously cleared synchronizer
       output that is used as data (the core reset into the register
       block's capture, and the four port gates into the request queue,
       fetch, memory skid and host return stage) feeds only ``clk`` flops
       that the same reset clears on the third ``clk`` edge after it
       falls, so a split there does not outlive the reset.
     - ``tests/register_reset`` (``make check-register-reset``), fails on
       the RTL of commit 9b18788; its extra bench ``reset_timing_tb.sv``
       counts the edges to the acknowledge after the reset
   * - R16-2
     - ``COPY_WINDOW`` took a lane's figure when it changed or on the
       lane's ``stat_done``, which pulses only for a sub-block that ends
       without a decode error. After a clear, far copies in a sub-block
       that ends in a decode error, with the lane's figure equal to the one
       from before the clear, left the lane's nibble at 0.
     - medium
     - Fixed. The figure is also taken on the lane's ``stat_error``. The
       decode times are still taken on ``stat_done`` alone (interface
       specification, section 4.2).
     - ``tests/copy_window`` (``make check-copy-window``, and an extra
       bench of the top's sign-off), fails in 24 of 24 error trials on the
       RTL of commit 9b18788
   * - R16-3
     - The memory skid raises its ready flop while its spare entry is full
       and its head is held, and a beat accepted in that cycle would be
       lost. It cannot happen in this design, because a lane takes a beat
       every other cycle while its landing FIFO holds one, so the head is
       never held two cycles in a row.
     - low
     - None. A change to the landing FIFO or to a lane's input ready must
       keep that bound.
     - none
