.. ======================================================================
.. plan.rst   design specification, floorplan and clocking of Kington-DCMP
.. ======================================================================

====================================
Kington-DCMP design specification
====================================

1 Design
========

Kington-DCMP is the page decompressor of one DDR5 channel of the memory
expander. A host request names the slot of a compressed 4 KB page and one
64-byte line of it. The block looks up the page header in its header cache,
fetches the four coded 1 KB sub-blocks, decodes them on four decoder lanes in
parallel and returns the 64 lines, the requested line first. It is built on
ASAP7 at 1.0 GHz as the top level ``dcmp`` with four instances of the hardened
partition ``dcmp_lane`` (``u_lane0`` to ``u_lane3``). It holds 34 SRAM macros,
ten in the top and six in each lane.

Data flows from east to west. Compressed beats enter from memory on the east
edge, pass through the fetch and steering logic in the spine and are written
into the input buffer of the lane that decodes their sub-block (lane ``k``
always decodes sub-block ``k``). Each lane parses tokens, copies literals and
matches into its history buffer at 8 bytes a cycle and drains every finished
line into the top's return buffer. Return ordering reads the lines out in host
order into the host return stage on the west edge.

Ports, registers, the compressed format and the transfer rules are given in
the Kington-DCMP interface specification. This document gives the units behind
them, their pipelines and the physical plan.

2 Formats
=========

The host request and return fields are those of the Kington-DCMP interface
specification, sections 3.1 and 3.2. The page header, the token layout and the
decode errors are those of its section 5, and the return order that of its
section 6. The lanes' ports and transfers are those of its sections 8 and 9.
None of these is repeated here.

3 Units of the top
==================

The top holds the units listed below. Each unit is one file, and every SRAM,
clock gate and synchronizer sits behind a wrapper. Flop counts are estimates
made before synthesis. The synthesized cells and flops of every unit are given
in section 3.9.

=====================  ===============================================  ==============================  ======
Unit                   Function                                         Macros                          Flops
=====================  ===============================================  ==============================  ======
request queue          registers the host request at the west edge,     none                            300
                       four entries, registered ``host_req_ready``
header cache           direct mapped, 256 sets, index slot address      ``fakeram_256x64`` (data),      530
                       bits 19:12, tag bits 47:20, valid bits in        ``fakeram7_256x32`` (tags)
                       flops, one-beat miss fill with id 4
dispatch               one command a lane a page, the requested         none                            220
                       line's sub-block fetched first
fetch and steering     fetch requests of at most 4 beats by credit,     none                            4,800
                       two-entry skid at the east edge, a four-beat
                       landing FIFO for each lane
return buffer          one page of lines, written by the drains on a    8 x ``fakeregfile_64x64``       570
                       fixed rotation, with the drain stage
return ordering        slot states, host order, slot release            none                            200
host return stage      three entries of 536 bits at the west edge       none                            1,608
register block         register map, counters, invalidation, error      none                            310
                       capture, ``reg_clk`` port flops
=====================  ===============================================  ==============================  ======

The top therefore holds about 8,500 flops. The landing FIFOs alone are 4,096
of them, which makes the top's own cell count the figure to watch against the
estimate of 15,000 cells.

3.1 Request queue
-----------------

``host_req_data`` and ``host_req_valid`` go straight into flops at the west
edge. The queue holds four requests of 58 bits (tag, slot address, requested
line) and offers them to the header cache in the order accepted.
``host_req_ready`` is the registered "not full" of the queue and is forced low
by the reset gate while ``rst_n`` is low.

3.2 Header cache
----------------

The cache is direct mapped with 256 sets. The index is slot address bits
19:12 and the tag is bits 47:20. The 64-bit header of a set is in
``fakeram_256x64`` and its tag in ``fakeram7_256x32``. The 256 valid bits are
flops that ``rst_n`` clears, because the macros keep their contents through a
reset and power up with any contents.

One request is looked up at a time. The lookup reads both macros on the edge
that issues it. On the next edge the macros' words and the set's valid flop
are registered together, and the cycle after that compares them. The edge at
which the valid flop is registered is the request's lookup in the sense of the
Kington-DCMP interface specification, section 7. The registered header word
is moved into the header register towards dispatch in the compare cycle,
because no later cycle may sample the macro's output. A hit passes it on. A
miss fetches one beat with ``mem_req_id`` 4 at the slot address, writes both
macros with the header when the beat arrives, passes the header to dispatch
and sets the valid flop.

No lookup is issued while a miss is open or while the header register is full.
A request behind a miss therefore looks up after the fill has been written,
and there is no bypass from the fill to a lookup. An invalidation of the set
being looked up, or of all sets, in any cycle after the lookup was issued, up
to and including the cycle in which the fill is written, marks the lookup as
raced. A raced fill still serves its own request and writes the macros, but
leaves the valid flop clear. An invalidation in the same cycle as a fill write
wins over the fill.

Software must have completed a page's rewrite in memory before it writes
``INVALIDATE`` for that page. The block relies on it, because a fetch issued
after the invalidation must read the new header.

3.3 Dispatch
------------

Dispatch takes a header from the header cache, checks it (header errors of the
Kington-DCMP interface specification, section 5.1) and sends one command to
each lane with the sub-block's length, the skip into its first beat, the raw
and error flags and, for the lane holding the requested line, that line. The
fetch of the requested line's sub-block is started first.

3.4 Fetch and steering
----------------------

The top holds 32 credits for each lane, one per beat of its input buffer. A
fetch request covers at most 4 beats and is issued only when the lane has a
credit for every one of them. Requests are rotated over the lanes that have
beats left, starting with the lane of the requested line. The first request of
a sub-block is followed at once by a second one for the same lane, so that a
lane opens with 6 beats and the lane of the requested line with 8.
``mem_rsp_*`` is registered into a two-entry skid buffer at the east edge, and
each beat is forwarded by ``mem_rsp_id`` to a four-beat landing FIFO of its
lane in the spine. ``mem_rsp_ready`` falls only while a beat waits for a full
landing FIFO.

The opening share gives each lane a lead on its input. While all four lanes
fetch, the rotation gives each of them 4 beats in 16 cycles, which is exactly
the rate at which a lane decodes literals, so a long opening literal run is
decoded from that lead. The beat that holds the start of a sub-block also
holds the end of the one before it and is fetched by both lanes, so 4 beats
may hold as few as 97 bytes of the sub-block. Six beats hold at least 161. The
lane of the requested line starts first and waits for every other lane's
opening share before its next one, which is why it opens with 8 beats. The
second request holds the next lane back by at most 4 cycles of the channel and
adds no beat to the page.

Each landing FIFO holds four beats because a lane writes a beat in two
cycles. With one beat of landing space a burst of 4 beats to one lane would
hold the memory channel for 7 cycles. Sparse pages of
about 88 beats then need 22 bursts of 7 cycles, which is 154 cycles against a
page time of 128. With four beats a burst lands in 4 cycles while the lane
empties its FIFO over the next 8, so 88 beats take 88 cycles of the channel.

3.5 Return buffer
-----------------

The return buffer holds one page in eight ``fakeregfile_64x64``. Column ``m``
holds bytes ``8m`` to ``8m+7`` of every line at word address equal to the
line number. A drain transfer of lane ``k`` in cycle ``t`` writes the column
pair ``2((t + k) mod 4)`` and ``2((t + k) mod 4) + 1``, so the four lanes use
all eight write ports in every cycle without an arbiter and never collide.
Each lane's drain bus is registered once in the spine before the buffer,
because the lanes sit far from the west end. Return ordering reads all eight
columns at one address in one cycle and passes the 512-bit line to the host
return stage.

3.6 Return ordering
-------------------

Every line slot is free, written or sent. A slot becomes written when the last
transfer of its line has been written, and sent when return ordering reads it
out. It becomes free in the cycle after the read, so the next page may write
it. Return ordering keeps the requested line, tag and error flags of the page
it is returning and of the next one, and reads the page's lines in host order
(the requested line, then the others in ascending order), each as soon as it
is written and the one before it has left.

``drain_free`` of a line is high while its slot is free and no transfer of
the line is on its way. The top counts a line as taken from its first drain
transfer, both at the lane's output and in the drain stage of the spine, so
``drain_free`` of the line is low at the lane within two cycles of the start
of the line and stays low until the line has been sent. A line takes four
cycles, so the lane always sees its own start of a line before it can start
the same line again. Without this a lane that finishes one page with line 63
and starts the next page with line 63 would read the stale high level and
overwrite a line that has not been sent. The return ordering model checks the
rule in its general form: a lane starts a line only after it has seen
``drain_free`` of that line low since it last started it.

3.7 Host return stage
---------------------

The stage holds three entries of 536 bits (512 data, 16 tag, 6 line, last
and error) against the west edge: a read entry, a skid entry and the output
entry, 1,608 flops in all. Return ordering issues a return-buffer read only
with one of three credits, which reserves an entry, and the read entry takes
the macro's data in the next cycle, so no macro has to hold its read data.
``host_rsp_*`` come straight from the output flops. The output flops form
eight groups, each enabled by ``host_rsp_ready`` and its own copy of the
valid flag, and the select between skid and read entry comes from a flop, so
``host_rsp_ready`` reaches only the eight group enables and five control
flops within its 320 ps.

3.8 Register block
------------------

The register map, counters, invalidation and error capture are in the ``clk``
domain. The four-phase port is in the ``reg_clk`` domain. ``reg_req`` crosses
into ``clk`` through a two-flop synchronizer and the core's acknowledge
crosses back through another. ``reg_ack`` and ``reg_rdata`` come from
``reg_clk`` flops and stay still while ``reg_ack`` is high.

3.9 Synthesized size
--------------------

The flow synthesizes each level flat, so most cells lose the name of their
unit. Each unit is therefore measured in a second synthesis that keeps every
module's boundary. ``scripts/unit_cells`` runs the flow's own ORFS synthesis
of the level, with its configuration, corner, threshold flavours, don't-use
list and mapping settings, in a scratch folder with ``SYNTH_HIERARCHICAL=1``
and ``SYNTH_MINIMUM_KEEP_SIZE=0`` added. It then counts the standard cells and
flops below each unit's instances, leaving out macros and lanes. Across a kept
boundary synthesis can neither share logic nor merge equal flops, so the sum
of the units comes out slightly above the flow's flat netlist. The table below
was generated by ``scripts/unit_cells`` from the RTL of release 1.1 (commit
095e333), and its last row is the flat netlist of that release build's
synthesis (run T31).

===================  =========================================================  ======  ======
Unit                 Instances                                                   Cells   Flops
===================  =========================================================  ======  ======
request queue        ``u_request_queue``                                         1,335     302
header cache         ``u_header_cache``                                          3,158     544
dispatch             ``u_dispatch``                                              1,171     255
command gate         ``u_command_gate``                                          1,191     136
fetch and steering   ``u_fetch``, ``u_response_skid``, four ``u_landing_fifo``  25,251   4,971
return buffer        ``u_return_buffer``                                        30,568   5,713
return ordering      ``u_return_order``                                         13,307   1,677
host return stage    ``u_host_return``                                           6,939   1,650
register block       ``u_register_block``, ``u_register_port``                   2,203     434
reset synchronizers  five ``dcmp_reset_sync``                                       30      10
top module           ``dcmp``, own cells                                            97      19
sum of units         10 macros and 4 lanes not counted                          85,250  15,711
flat netlist         the flow's synthesis                                       85,852  15,705
===================  =========================================================  ======  ======

The top's own logic is 85,852 cells with 15,705 flops. Release 1.0.2 had
44,366 cells and 9,075 flops, with the return buffer at 2,193 cells and 556
flops, return ordering at 2,186 and 337 and dispatch at 1,140 and 253. The
change of section 12.2 adds the ten line registers and their write and read
selects to the return buffer (5,120 flops), the free list, slot maps, counts
and grants to return ordering (1,340 flops) and the command gate with its
stagger (136 flops). The estimate of 45,000 cells no longer holds for release 1.1. The
sign-off counts logic cells with buffers and ties aside against at most
135,000, one and a half times the planned 90,000. Fetch and steering with
its four landing FIFOs is 30% of the top, the return buffer 36%.

The history rebank changed no unit of the top.

4 Units of the partition
========================

Each lane holds the units listed below. Flop counts are estimates, as in
section 3, and the synthesized counts are given in section 4.6.

=====================  ===============================================  ==============================  ======
Unit                   Function                                         Macros                          Flops
=====================  ===============================================  ==============================  ======
input buffer           1 KB circular buffer, even and odd words in      2 x ``fakeregfile_64x64``       150
                       separate banks, a beat written in two cycles,
                       one credit a freed beat
token parser           16 B window a cycle, one token header a cycle,   none                            660
                       command and literal FIFOs
copy engine            ``COPY_BYTES`` output bytes a cycle from up to   none                            900
                       four segments of which at most two are matches,
                       near-copy register of ``NEAR_BYTES``
read scheduler         one read a bank a cycle, each window's words     none                            600
                       read in its own cycle or the one before, with
                       four windows of lookahead
history buffer         two slots of one sub-block, words interleaved    4 x ``fakeregfile_64x64``       80
                       over four banks by word address modulo 4
line drain             takes each finished line from the output word    none                            1,900
                       stream, reads back only lines whose return
                       buffer slot was held
=====================  ===============================================  ==============================  ======

A lane therefore holds about 4,700 flops and six macros. The history's 512
flops are the fresh and kept word of each bank.

``COPY_BYTES`` is 8 and ``NEAR_BYTES`` is 64. The first synthesis kept the
copy width at 8, since a width of 4 halves the decode rate. ``NEAR_BYTES`` is
at least 8 x ``COPY_BYTES`` and at least 64. The four-bank history serves a
copy width of 8 only. At 16 bytes a stream of 10-byte far matches would need
4.8 words a cycle from 4 banks.

4.1 Input buffer
----------------

The buffer holds 32 beats. Even words go to one bank and odd words to the
other, so a 32-byte beat is written as two 16-byte halves in two cycles and
``in_ready`` is high at most every other cycle. A credit pulse is sent when
the parser has consumed a whole beat, or the part of it that holds input.

The parser's window holds two chunks, and three more wait in a queue behind
it; five chunks are held at most, counting those in flight from the banks.
The parser pops one chunk a cycle while it decodes. Chunks that hold no input
of any sub-block are never read: the second half of a sub-block's last beat
when its input ends in the first half, and the first chunk of a beat whose
sub-block starts at byte 16 or later (``cmd_skip``). The fetch passes the
first kind as soon as it reaches it. At the beat end it waits until the
parser holds the next command that reads input, and passes that command's
first chunk when ``cmd_skip`` is 16 or more, once the chunk has been written.
Past the beat end it waits again at the end of that command's input until
the parser has loaded it. That end is compared only then, because two
sub-blocks can span more than the 128 chunk indices. So at a sub-block's end the window and the queue hold the last
chunks of its input and then the new sub-block's first chunks, with nothing
between. Between sub-blocks the parser may drop both window chunks in one
cycle, and the window then takes the next two chunks that the queue and its
landing register hold. Each chunk carries whether its index is odd, and a
credit is sent for each second half of a beat that leaves the window or is
passed by the fetch; a credit that meets another in one cycle follows in the
next.

4.2 Token parser
----------------

The parser reads an aligned 16-byte window from the input buffer every cycle
and decodes one token header a cycle, with one cycle more for each extension
byte. It pushes commands (literal run, match offset, match length) and the
literal bytes into small FIFOs for the copy engine.

A sub-block ends in the cycle that takes its last literal run, or in a cycle
of its own after a last match. In that cycle the parser starts to drop the
chunks of the sub-block's input that are left in the window, two a cycle
while both are there; input left over after a match that fills the
sub-block is dropped in the same way. The next command loads in the end's
cycle when it is already held, reads input without being raw, and every
chunk left leaves in that cycle; the parser then moves to the command's
first chunk, which section 4.1 puts next in the window. Otherwise the parser
drops the rest in IDLE and loads the command there. Commands of raw, empty
or failed sub-blocks load in the cycle after the end, as before. On the
bank-pair streams the copy engine thus issues a sub-block's first window in
the cycle after the last window of the one before (section 13 b), and a
sub-block that opens with tokens spanning two chunks finds both in the
window (section 13 e).

4.3 Copy engine
---------------

The copy engine cuts the decoded stream into windows of ``COPY_BYTES`` output
bytes and writes one window a cycle. A window takes bytes from up to four
consecutive segments (literal runs and matches), of which at most two are
matches. With tokens of 8 bytes or more no window needs more, because a
window can hold the tail of one match, a whole literal run and the head of
the next match, or a whole short match between two literal runs. A window that
would need a third match ends before it and the third match starts the next
window, so shorter tokens are decoded correctly but below the rate.

The literal bytes of consecutive tokens lie next to each other in the literal
FIFO, so every literal byte of a window comes from its first 8 entries. A copy
with an offset of ``NEAR_BYTES`` or less is served from a register of the
latest ``NEAR_BYTES`` of output and needs no read. An offset that reaches into
the same window is resolved before the window is queued. A byte of the second
match may name a byte of the first match, which may name a literal byte of the
window, so the resolution has two levels and every byte ends on a literal, a
near register byte or a history byte. An offset below ``COPY_BYTES`` repeats
the bytes of the match's first period.

4.4 History buffer
------------------

The four ``fakeregfile_64x64`` hold both slots. Word ``w`` of slot ``s``
(bytes ``8w`` to ``8w + 7`` of the sub-block) lies in bank ``w mod 4`` at
address ``32s + floor(w / 4)``. A window writes at most two adjacent words,
which always lie in different banks, so each bank's write port takes at most
one word a cycle. Every read port belongs to the read scheduler, which lends a
port that the copy leaves idle to the line drain. Each bank's read data is
registered (the fresh word), and the fresh word of the cycle before is kept in
a second register (the kept word), so the merge sees the words that each bank
read in the window's own cycle and in the cycle before.

4.5 Line drain
--------------

The drain watches the write stage. It assembles each line of 64 bytes in one
of two line buffers, since a window can finish one line and start the next.
A line is finished when the window holding its byte 63 is written. It may
leave when its ``drain_free`` bit is set, the bit has been seen low since the
lane last started a line of that number, and the line of that number of an
older sub-block has left. It then leaves in four consecutive transfers, on the
column pair that the drain phase gives in each cycle. A line buffer is written
again at the earliest 8 cycles after its line was finished, so a finished line
that cannot start within 4 cycles is held. A finished line takes the port as
soon as the line on it ends, and a read-back line never starts while a
finished line waits.

A held line stays in its history slot. It is read back later, two words a
bank, on read ports that the copy leaves idle in that cycle, into a third line
buffer, and leaves under the same rule. Only lines of the oldest open
sub-block are read back, the requested line first when it is held, then the
others in ascending order, and only once their ``drain_free`` bit is set, so a
line that has been read back can always leave. A slot is free for the next
sub-block when all 16 of its lines have started.

Holds are part of normal operation. Return ordering sends a page's lines in
host order, so on back-to-back pages the return buffer slots of lanes 1 to 3
are freed later than their lines of the next page are decoded. On the
sustained workload, with every requested line position, the read-back keeps
each lane at 128 cycles a page. A stream that keeps one bank busy in every
cycle leaves that bank no idle port, so its held lines wait for the next
sub-block's literal opening (section 13).

When a sub-block ends in a decode error, the lines before the line that holds
the error position (section 6.5) leave with their data, from the stream or by
read-back. That line and every line after it leave with ``drain_error`` and no
read.

4.6 Synthesized size
--------------------

A lane of release 1.1 synthesizes to 58,186 cells with 8,017 flops in the
flow's flat netlist (run L23; release 1.0.2 had 56,228 and 7,870), against
the estimate of 38,000 cells made from the RTL of the first freeze, and
inside the cell limit of 76,000. The table below was generated by
``scripts/unit_cells`` from commit 095e333 in the way that section 3.9
describes, with the copy engine split into its instances. The sum of the
units is 4.2% above the flat netlist and holds 60 flops more.

===================  =============================================================  ======  =====
Unit                 Instances                                                       Cells  Flops
===================  =============================================================  ======  =====
input buffer         ``u_input.u_input_buffer``                                      5,762    945
token parser         ``u_token_parser``, ``u_token_check``, ``u_token_fifo``         4,654    326
literal FIFO         ``u_input.u_literal_fifo``                                      9,696    530
window planner       ``u_copy.u_plan``                                               4,609    399
window preparation   ``u_copy.u_prepare``                                            3,115      0
read scheduler       ``u_copy.u_schedule``                                           1,564     28
merge                ``u_copy.u_merge``                                              6,921      0
near copy            ``u_copy.u_near``                                               2,333    512
copy pipeline        ``u_copy``, own cells (window queue, access and merge stages)  12,486  3,055
history buffer       ``u_history``                                                     568    256
line drain           ``u_drain``                                                     8,187  1,893
requested line FIFO  ``u_first_fifo``                                                  518     93
status               ``u_status``                                                      241     40
lane module          ``dcmp_lane`` and ``u_input``, own cells                            5      0
sum of units         6 macros not counted                                           60,659  8,077
flat netlist         the flow's synthesis                                           58,186  8,017
===================  =============================================================  ======  =====

Most of the growth came with the history rebank, and the input buffer's
with release 1.1. The table below, generated by
``scripts/unit_cells --baseline 19a81ab``, puts each unit beside the same
unit of the RTL of the first freeze (commit 19a81ab), both synthesized by
today's flow. The first
freeze synthesizes to 37,304 cells flat, the figure that the estimate of
38,000 was made from.

==============  ==========  ======
Unit            At 19a81ab     Now
==============  ==========  ======
input buffer         3,660   5,762
token parser         4,529   4,654
literal FIFO         8,636   9,696
copy engine         21,178  31,028
history buffer         566     568
line drain             802   8,187
other                  765     764
sum of units        40,136  60,659
flat netlist        37,304  58,186
==============  ==========  ======

Three units grew, as follows.

- The copy engine grew by 9,850 cells. Its window queue holds the head window
  and four windows of lookahead for the read scheduler (1,640 flops), the
  planner computes every window figure for each possible last segment side by
  side, the merge takes one-hot source selects decoded a cycle ahead and
  copied for each byte (512 flops), and the read scheduler is new. The
  separate aligner and select of the first freeze are gone.
- The line drain grew from 802 to 8,187 cells and from 169 to 1,893 flops.
  It now assembles each line from the output word stream in two 512-bit line
  buffers and reads held lines back into a third, where before it only read
  finished slots from the history.
- The literal FIFO grew by 1,060 cells. It holds 64 bytes and is read
  through a pointer, where before it was a 48-byte shift register; release
  1.1 compares each byte's distance with the short-token and run counts
  apart (section 15).
- The input buffer grew from 3,660 to 5,762 cells and to 945 flops with
  release 1.1, which queues three chunks behind the parser's window and
  keeps the bounds of the held command (sections 4.1 and 13 e).

The token parser and the history buffer kept their size.

5 Pipelines and cycle budgets
=============================

5.1 History round trip
----------------------

The history round trip of a far copy is given in the table below. The base
pipeline takes 4 cycles and a word read one cycle ahead adds one, so a
write-back lands at most 5 cycles after the first read of its match.

=====  ====================================================================
Cycle  Step
=====  ====================================================================
0      read addresses of the window registered into the four banks
1      218 ps access, registered with no logic after it (the fresh word)
2      4:1 bank select of each part's two words from the fresh and kept
       words, byte select and merge with literals or near copy, registered
       as the output window
3      masked write into the history banks
=====  ====================================================================

The 4:1 bank select comes in cycle 2, after the access has been registered,
so the 218 ps access keeps the rest of cycle 1 as margin. At the slow corner
with the 10% derate the access takes about 240 ps, and cycle 2 holds the
select, the byte select and the setup of the output register. A source byte
more than ``NEAR_BYTES`` back was produced at least 8 windows earlier and
written at least 5 cycles before the window issues, so it is in the history
before any read of it.

5.2 Token boundary step
-----------------------

The parser's loop of header decode, run length and next header position closes
in one cycle. It works on the 16-byte window alone, and no literal byte is
shifted through it. Extension bytes add one cycle each.

5.3 Port budgets
----------------

The budgets at the ports are given in the table below. Uncertainty is 30 ps
for setup.

=================  =============  ========  ===================================================
Port group         External       Left      Structure
=================  =============  ========  ===================================================
host               650 ps         320 ps    ``host_rsp_*`` and ``host_req_ready`` from flops,
                                            ``host_rsp_ready`` and ``host_req_*`` into flops,
                                            at the west edge
memory             450 ps         520 ps    ``mem_req_*`` from flops, ``mem_rsp_*`` into the
                                            east skid
register port      4 ns           6 ns      ``reg_clk`` flops on both sides
=================  =============  ========  ===================================================

The host figure is 1000 - 650 - 30 ps, and it must cover the clock to output
time and the wire from the flop to the pin, so no logic is allowed on these
paths. The four lane drains converge on the return buffer, but the buffer's
read is registered into the host return stage, which sits against the pins.

6 Copy engine read schedule
===========================

6.1 Banks and words
-------------------

Window ``k`` holds decoded bytes ``p`` to ``p + n - 1`` of the sub-block,
with ``n`` at most 8. A far match part of the window whose first source byte
is ``s`` and which gives ``m`` bytes reads words ``floor(s / 8)`` to
``floor((s + m - 1) / 8)``, one or two adjacent words in different banks.
A window therefore needs at most two words of each bank, one from each of its
two match parts. The needs of a window are listed by bank when the window is
queued.

6.2 Read rule
-------------

Each bank performs one read a cycle. Window ``k`` issued in cycle ``c`` takes
its words from the fresh words (read in cycle ``c``) and the kept words (read
in cycle ``c - 1``). It may issue when no bank lacks more than one of its
words after the reads of cycle ``c - 1``, and each bank then reads the word
that is missing. A word read in cycle ``c`` serves window ``k`` as fresh and
window ``k + 1`` as kept, so a sequential copy reads each word once.

A bank that window ``k`` leaves idle reads a word of window ``k + 1`` early.
It prefers a word that window ``k + 2`` does not need (a word that it needs
too is better read in cycle ``c + 1``, where it serves both), and among equals
the first part's word. It takes no word whose early read would leave a later
window, among the next four, with two words of the bank missing. The choice
is a small search per bank over the words of the next four windows. It
depends on the queued windows only, so it is made in parallel with the
compare against the reads of the cycle before.

A window that finds two words of one bank missing waits one cycle, in which
every bank reads one of the window's missing words, and issues in the cycle
after. Such a cycle costs one window slot. No read is made more than one cycle
ahead of its window's issue, so the round trip of section 5.1 holds for every
offset and every order of reads.

6.3 Rate on tokens of 8 bytes or more
--------------------------------------

The two-bank history of the first pass failed with far matches of 10 to 15
bytes whose sources straddle three words, because 2.4 words a cycle were
needed and two banks give 2. Four banks give 4. The cycle model of the
schedule (``model/read_schedule.py``, run by ``make model-test``) plans
windows and schedules reads by the rules of section 6.2, checks that every
window finds its words and that no round trip exceeds 5 cycles, and reports
the slowest stream of each set. Its results with the lookahead of four
windows are given in the table below.

=====================================================  ========  ==========
Stream set                                             Streams   Slowest
=====================================================  ========  ==========
tokens of 8 B or more, literal runs from 0, matches    2,000     8.00 B
from 4, near and far offsets
4 literals and a 5-byte far match                      50        8.00 B
far matches of 8 to 17 B, each at all 8 alignments     400       8.00 B
8-byte far matches, every source at byte 7 of word 4q  20        8.00 B
4 literals and a 5-byte match, sources as above        20        8.00 B
10-byte far matches straddling three words             50        8.00 B
two alternating far matches of 4 to 17 B behind 0, 2   112,640   8.00 B
or 4 literals, every alignment and bank of both
=====================================================  ========  ==========

No stream of these sets makes a window wait. Without early reads the model
reads 6.24 bytes a cycle on the 10-byte matches and 7.64 on the random
tokens, which shows that the early read of section 6.2 carries the rate. With
the preference of section 6.2 a lookahead of one window already waits on none
of these streams. The RTL keeps four windows as margin against streams outside
these sets, at a cost of about 2,700 gates.

6.4 Overlapping copies
----------------------

An offset of 1 to 7 repeats the match's first period and is served from the
near-copy register and the window's own bytes. An offset of 8 to 64 reaches
into the near-copy register or the window's earlier bytes. An offset above 64
reads the history, whose words have been written at least 5 cycles before
they are read (section 5.1). No offset makes a window wait.

6.5 Decode errors
-----------------

The parser checks a token's header, literal run and input first, and its
match after its literals. A token that fails in the first checks is not
written, and its error position is the output position at which it starts. A
token whose match fails (an offset of 0, with upper bits set or reaching
before the sub-block, or a match past byte 1024) has its literals written, and
its error position is the first byte of the match. Input left over after a
last literal run puts the error position at that run's start. Input left over
after a match that fills the sub-block puts it at 1024, so no line carries the
error (section 13). The copy engine ends the sub-block at the error position
with a window of no bytes, and the drain marks the line that holds it and
every line after it (section 4.5). A header error (``cmd_error``) has the
error position 0.

Windows never cross the end of a sub-block. The first window of the next
sub-block starts at its byte 0 in the other slot.

7 Floorplan
===========

7.1 Lane
--------

The lane is a rectangle of 183.654 um by 95.04 um, an area of
17,454.5 um\ :sup:`2` against the outline goal of at most 17,455
um\ :sup:`2` (run L16). The outline is frozen at this size, since the top's
floorplan is built around it. Release 1.1's lane holds 1% more cell and
macro area, and starts at 53.5% utilization instead of 53.3%. Its core
lies 1.08 um inside every edge. Its pins sit on the south edge, which faces
the spine. The six ``fakeregfile_64x64``
(8.36 um by 28 um, pins on one long edge on M4) stand in two columns of three
against the west and east edges of the core, the west column in MY and the
east column in R0, so that both face the logic between them. From the pin
edge northward each column holds an input buffer bank, then two history banks,
banks 0 and 2 in the west column and banks 1 and 3 in the east, so the two
words of every window write lie in opposite columns. Every macro keeps a 2 um
halo. The parser sits behind the pin edge, and the copy engine, read scheduler
and drain fill the middle between the history banks. Routing stays on M1 to
M6, with signals on M2 and above and the clock on M4 and above.

The macros are placed as listed below. Each origin is the lower-left corner
from the die's south-west corner, and its y is rounded up to the 0.048 um M4
pitch, so that every macro pin lands on an M4 track.

===========================================  ======  ===========  ===================
Macro                                        Column  Orientation  Origin (um)
===========================================  ======  ===========  ===================
``u_input.u_input_buffer.u_bank_even``       west    MY           (1.080, 5.808)
``u_input.u_input_buffer.u_bank_odd``        east    R0           (174.214, 5.808)
``u_history.g_bank[0].u_bank``               west    MY           (1.080, 35.808)
``u_history.g_bank[1].u_bank``               east    R0           (174.214, 35.808)
``u_history.g_bank[2].u_bank``               west    MY           (1.080, 65.808)
``u_history.g_bank[3].u_bank``               east    R0           (174.214, 65.808)
===========================================  ======  ===========  ===================

The height is set by the macro columns, as derived in the table below. The
north macros end at y = 93.808 um, 0.152 um below the core edge, because
their origins are rounded to the M4 pitch.

===================================================  ==========
Item                                                 Height
===================================================  ==========
rows at the pin edge for the port flops, 10 rows     2.70 um
halo between the rows and the first macro            2.00 um
three stacked macros with two 2 um gaps              88.00 um
core, 92.70 um rounded up to 344 rows of 0.27 um     92.88 um
edge margin, both edges, 2 x 1.08 um                 2.16 um
die                                                  95.04 um
===================================================  ==========

The width follows from the area of the synthesized netlist, after its flops
have been swapped to scan flops and with the six macros included, at 53%
starting utilization over the 92.88 um core height. The floorplan of run L16
read ``cells and macros 8932.4 um2, core 181.494 x 92.880 um, die 183.654 x
95.040 um``, and the table below repeats its arithmetic.

======================================================  ==================
Step                                                    Value
======================================================  ==================
56,228 standard cells, 7,870 of them scan flops         7,527.96 um\ :sup:`2`
six macros of 8.36 um by 28 um                          1,404.48 um\ :sup:`2`
cells and macros                                        8,932.44 um\ :sup:`2`
core area at 53%, 8,932.44 / 0.53                       16,853.66 um\ :sup:`2`
core width, 16,853.66 / 92.88                           181.456 um
core width rounded up to 3,361 sites of 0.054 um        181.494 um
die width, 181.494 + 2 x 1.08                           183.654 um
======================================================  ==================

The core of 16,857.2 um\ :sup:`2` starts at 53.0% utilization, and at 53.3%
once the 1,047 tap cells and 688 end caps are in. The height did not change
with the history rebank, but the width did. The RTL of the first freeze
synthesized to 37,304 cells and 6,012.3 um\ :sup:`2` of cells and macros,
which gave a lane 124.308 um wide (run L10). The four-bank history, its read
scheduler and the drain that takes lines from the output stream raised the
netlist to 56,228 cells (section 4), so the lane grew 59.346 um wider (run
records "The rebanked lane", section 2, and "Closure of the rebanked lane and
top", section 1).

The 463 signal pins sit on M5 on the south edge, two M4 tracks (0.096 um)
apart, with 0.192 um between groups. They run from x = 67.068 um to
114.012 um (46.944 um), near the middle of the 160.774 um that the macro
columns and their halos leave free (x = 11.440 um to 172.214 um). The
floorplan script's fit check reserves 49.54 um for them, because it counts
each group gap in addition to the pin pitch. From west to east they are
ordered drain, status, command, clock, reset and scan, then input beats, so
the drain pins face the top's return buffer and the input pins face fetch and
steering.

7.2 Top
-------

The top is a rectangle of 388.224 um by 290.88 um, an area of
112,926.6 um\ :sup:`2` against the outline goal of at most 112,927
um\ :sup:`2` (run T13). Its core lies 0.216 um inside the west and east edges
and 0.540 um, two rows, inside the south and north edges, so that the outer
rails and their vias stay inside the die. A spine 90.432 um high runs west to
east through its middle, from y = 100.224 um to 190.656 um. Two lanes stand
north of it in orientation R0 (``u_lane0`` west, ``u_lane1`` east) and two
south in orientation MX (``u_lane2`` west, ``u_lane3`` east), each with its
pin edge against the spine. The channels between the west and east lanes are
10.458 um wide, below the 12 um limit. Rows are kept in the spine and the two
channels only, because rows in the edge margins beside the lanes drew logic
away from its nets and their rails met no strap of one supply.

From west to east the spine holds the host pins and the host return stage,
the request queue, the return buffer, return ordering and dispatch, the fetch
and steering logic, and the header cache macros with the memory pins. The register block
sits at the spine's south edge above the south channel, and the four landing
FIFOs spread over the spine east of the return buffer. The register port,
clock, reset and scan pins enter on the south edge through the channel
between ``u_lane2`` and ``u_lane3``. Signals route up to M7, and the grid uses
M8 and M9.

The return buffer's eight macros stand upright in two rows of four along the
spine's north and south edges, about 2 um inside them. The columns are set
out on the 5.4 um pitch of the M9 straps, which is counted from the middle of
the channels, at steps 0, 4, 6 and 10 of that pitch. Even columns (MY) have their pins east and odd
columns (R0) west, so each pair faces inward across a 13.24 um gap that holds
its logic, and the pairs stand back to back 2.44 um apart. Every gap spans an
M9 strap of each supply, since the gap's rails meet the straps only there.
With 7.84 um gaps, which held a strap of one supply only, the static drop
reached 1.58% on VDD and 1.69% on VSS (run T7, run record "Second pass to
GDS and sign-off runs", section 6). The two header cache macros stand upright in the middle of
the spine's height at its east end, east of the east lanes' pins. The tag
macro stands on strap step 54 with its pins west, and the data macro 3.976 um
east of it with its pins east. Up to release 1.0.2 they stood on step 14,
just east of the return buffer. On the release 1.1 RTL the line registers
and the east lanes' drains cross that place to the return buffer, and the
macros took 42 um of the spine's height out of M1 to M4 there: global
routing crowded M3 and M4 above and below them to 80 to 100% of the tracks
and detoured nets around them (run T20). At step 54 only the memory nets
pass them (run T22). Every spine macro is set across one VDD and one VSS strap of the M9
grid (section 10.2).

The spine macros are placed as listed below (run T13, the header cache
from run T22).

===========================================  ===========  ==========================================
Macros                                       Orientation  Origins (um)
===========================================  ===========  ==========================================
return buffer, pairs 0 and 1 (north row)     MY, R0       (27.888, 160.608), (49.488, 160.608),
                                                          (60.288, 160.608), (81.888, 160.608)
return buffer, pairs 2 and 3 (south row)     MY, R0       (27.888, 102.240), (49.488, 102.240),
                                                          (60.288, 102.240), (81.888, 102.240)
header cache tags, ``fakeram7_256x32``,      R0           (319.488, 124.416)
8.36 um by 42 um
header cache data, ``fakeram_256x64``,       MY           (331.824, 124.416)
16.72 um by 42 um
===========================================  ===========  ==========================================

The outline is derived in the table below from the floorplan script's edge
margin of 5 um, channel of 10 um and spine of 90 um (section 7.3). Every edge
and lane origin is rounded up to a 0.576 um grid, a multiple of the M1 to M7
track pitches, so that the lanes' pins stay on the top's tracks.

=========================================  ==================================================
Dimension                                  Derivation
=========================================  ==================================================
west lanes' west edge, 5.184 um            5 um margin rounded up to the grid
east lanes' west edge, 199.296 um          5.184 + 183.654 + 10 = 198.838 um rounded up,
                                           so the channel is 10.458 um
width, 388.224 um                          199.296 + 183.654 + 5 = 387.950 um rounded up,
                                           so the east margin is 5.274 um
spine, 90.432 um                           south lanes end at 5.184 + 95.04 = 100.224 um, and
                                           100.224 + 90 = 190.224 um rounds up to 190.656 um
height, 290.88 um                          190.656 + 95.04 + 5 = 290.696 um rounded up,
                                           so the north margin is 5.184 um
=========================================  ==================================================

The width is therefore 5.184 + 183.654 + 10.458 + 183.654 + 5.274 um and
the height 5.184 + 95.04 + 90.432 + 95.04 + 5.184 um. The 5 um margin keeps
the lanes' 2 um halo and the ends of the M9 straps inside the die.

The 1,039 signal pins are placed by side as listed below (run T13). The west
and east pins stay within the spine and the south pins within the south
channel, each 0.5 um clear of the lane corners, at least two tracks apart.

=======  ===============================================  =====  ==========================  ==================
Side     Ports                                            Pins   Span (um)                   Layers
=======  ===============================================  =====  ==========================  ==================
west     ``host_*``, 66 of the request, 538 of the        604    y = 101.648 to 190.092      M4 (357), M6 (247)
         return
east     ``mem_*``                                        314    y = 103.116 to 188.816      M4 (153), M6 (161)
south    ``reg_*``, ``clk``, ``rst_n``, ``reg_clk``,      121    x = 189.420 to 198.732      M5 (48), M7 (73)
         ``reg_rst_n``, ``scan_*``
=======  ===============================================  =====  ==========================  ==================

7.3 Spine height
----------------

No signal can cross a lane from east to west, because the lanes use M1 to M6
and M7 runs north to south. Every east-west net therefore passes through the
spine, and the spine's height is set by the count of crossing nets, about 880
at the return buffer, more than by its cells. The horizontal layers in the
spine are M4 (48 nm pitch) and M6 (64 nm pitch). The return buffer's upright
macros block M1 to M4 along the north and south edges over
2 x (28 + 2) = 60 um, so M4 is open over ``H - 60`` um and M6 over the whole
height ``H``. Half of these tracks are left to local nets, pin access and the
power via stacks, so the crossing nets get
``((H - 60) / 0.048 + H / 0.064) / 2`` tracks. At ``H`` = 90.432 um that is
1,023 tracks, of which the 880 crossing nets take 86%. At 72 um it would be
687 tracks, fewer than the nets.

The macros stand upright because their pins, 96 nm apart on one long edge on
M4, can be reached only along M4. Laid on their side in a 72 um spine, which
blocked M1 to M4 over only 20.7 um, the same pins stood on an edge that M4
runs along, and the router left 7,597 spacing violations at them after 10
rounds (run T4).

All 604 host pins (66 of the request, 538 of the return) sit on the spine's
west edge, on M4 and M6 at two tracks apart, which offers about 1,600 places
on 90 um. The host return stage of 3 x 536 = 1,608 flops stands directly
behind them.

8 Clocks and resets
===================

8.1 Clocks
----------

``clk`` (1.000 ns) drives every flop except the register port's
request/acknowledge flops, which run on ``reg_clk`` (10 ns, asynchronous). The
two domains meet only at the register port's synchronizers. Clock gates use
the ICG cell behind a wrapper, with the test enable on ``scan_en``. The clock
tree of the top is built with the lanes as hardened blocks, and each lane's
``clk`` pin is a sink whose insertion delay comes from the lane's own run.

The tree is built from BUFx4 to BUFx12f cells on M4 to M6 (lane) or M4 to M7
(top), with its wires estimated on M5. SRAM clock pins are taken off the
clock net before the tree is built, because the tree builder would give the
SRAMs a shorter tree of their own. Each SRAM is then clocked by a BUFx16f of
its own beside its pins, fed by the net that feeds the nearest leaf buffer,
so that it is clocked at about the depth of its registers. At the top that
level alone clocked the SRAMs 10 to 42 ps after the mean of the registers at
SS (run T12), and the return buffer's first pair, 16 to 19 um from its feed,
set the top's skew at 80.2 ps. The top's tree therefore tries, for each
SRAM buffer, the feed net and up to three levels above it, timed on the
placement's parasitics, and keeps the level whose arrival at the SRAM's
clock pins lies closest to the mean arrival of the registers on the same
tree (``CTS_SRAM_BALANCE``). On run T13 that put the SRAM clock pins at 369
to 407 ps against a register mean of 378 ps, and the top's skew at 71.3 ps.
The lane keeps the leaf's parent. The read clock
(``rclk``) of each history bank is the exception. It is fed through three
BUFx2 (RVT) ahead of its own BUFx16f and arrives 70 ps (planned) to 97 ps
(measured on run L14) after the mean of the other sinks at SS, which the read schedule's address paths into ``raddr`` and
``ren`` take as useful skew (their setup slack was -67 ps at placement of run
L12). The read data is registered with no logic after it (section 5.1), so
the later access costs nothing. Placement sees the 70 ps as ideal latency on
those pins. These four pins are judged by their offset from the mean of the
other sinks, 30 to 130 ps at every corner, and are left out of the skew and
insertion-delay figures below. They are left out of the lane's Liberty views
too. A view's largest clock tree path is that of the latest other sink
(195.9 ps at SS on run L14 against 272.5 ps with the read clocks), because
the top's tree balances each lane pin on it, and on the late read clock it
clocked the lanes' registers 50 to 100 ps ahead of the top's (run T10).

Each view's input setup and hold figures carry the 5% derates and, for
setup, a 100 ps input edge, which the view sets as the inputs'
``max_transition``. The timing model writer leaves both out, which made the
lane's inputs up to 29 ps easier at the top than in flat timing on run T10.
The records of runs T10 and T11 give the figures. The targets at SS
are listed in the table below and measured on the routed databases with
extracted parasitics. A lane's registers count at the top with the arrival at
the lane's ``clk`` pin plus the lane's own insertion delay.

=====================================  =========  =========
Figure at SS                           Lane       Top
=====================================  =========  =========
skew between clock pins                60 ps      80 ps
largest insertion delay                250 ps     450 ps
cells and macros over the core         75%        78%
=====================================  =========  =========

The top's utilization target was 75% up to release 1.0.2, whose routed
top reached 71.4% (run E7). Release 1.1 adds the line registers and the
grant state to the same frozen outline: 15,603 register sinks instead of
9,075, and 76.6% of the core with its cells placed and repaired (run T22,
13,261 um\ :sup:`2` of standard cells, 5,713 of them in flops). 75% would
leave 11,543 um\ :sup:`2`, less than the release's flops and logic before
any buffer. The target was therefore raised to 78% for release 1.1, which
leaves 1.4 points of the core to the ECO stage; the top routes without a
violation at 76.6% (runs T22 and E14). The tree gained a level for the
added sinks. On the routed top of run E14 its largest insertion delay was
410.7 ps at SS (against 413.8 ps at release 1.0.2), within the 450 ps
target, but its skew was 82.3 ps, over the 80 ps target: the tree
balances each lane pin on the lane's longest clock tree path, which put
every lane register at or before the top registers' mean (328 to 372 ps
against 354 to 408 ps), and the return buffer's pair 3 macros were
clocked at up to 410.7 ps. Two trees with BUFx16f as root and in the
buffer list, one of them with clusters of 30 sinks, came out 18 to 23 ps
later at the tree stage (runs T23 and T24), and were not taken on.

The tree stage therefore now takes each lane's ``clk`` pin through one BUFx2
(RVT) placed outside the lane beside the pin (``CTS_BLOCK_LATE_*``), and
gives a register that the tree builder hung on a branch net, one level above
the leaves, a leaf buffer of its own (``CTS_BRANCH_SINK_BUFFER``; one
register on E14, 23 ps earlier than any other register of the top). A rule
that fed each SRAM's buffer from the latest level not after the register
mean (run T27, with the lane delay) loaded the level-5 nets with the SRAM
buffers and clocked the host return registers 14 ps later at global route,
which cost 15 ps of hold on the host inputs, and was dropped. On the final
stage's extraction of trial run T28 (the tree stage above on T22's
placement) the lanes' registers come at 378.5 to 423.9 ps at SS, the top's
at 353.2 to 405.1 ps and the SRAM clock pins at 350.6 to 394.2 ps: skew 73.3
ps, largest insertion delay 423.9 ps; after its ECO stage (run E16) 73.2 ps
and 423.5 ps, with setup at +26.6 ps and hold at +6.4 ps in the flow's
extraction. The delay cell adds about 24 ps on the placement's parasitics
and about 50 ps routed, so the lanes now come last; a smaller delay would
centre them. No fresh-clone build has made this tree yet (Kington-DCMP
runs).

8.2 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock. The synchronizer output clears the port gates
at once, so every ready and valid output of the domain is low before any clock
edge. The reset is then distributed as a synchronous reset through registered
fan-out stages (two for ``rst_n``, one for ``reg_rst_n``), because ASAP7 scan
flops have no asynchronous reset. A lane's ``rst_n`` port is the output of the
top's fan-out, so it is synchronous to ``clk``.

The minimum lengths are those of the Kington-DCMP interface specification,
section 2. ``rst_n`` needs 16 ``clk`` cycles. The synchronizer (2 cycles) and
the fan-out stages (2 cycles) bring the reset to every flop that has one.
Pipelines whose data flops have no reset (skid buffers, landing FIFOs, the
drain stage) are then flushed behind their cleared valid flops, and the RTL
keeps each of them at 8 stages or fewer, which leaves 4 cycles of margin.
``reg_rst_n`` needs 4 ``reg_clk`` cycles, for its synchronizer (2) and
fan-out stage (1) with one cycle of margin.

What each domain sees when the other resets alone is given in the Kington-DCMP
interface specification, sections 2.1 and 2.2. Behind it the crossing works as
follows. When ``rst_n`` is asserted alone, the core's request synchronizer and
acknowledge flop are cleared, and the ``reg_clk`` side sees the core's ready
fall, withdraws a waiting request and raises it again once the core has left
reset and its acknowledge is seen low, so the core performs the access after
its reset. The core's ready is the output of a synchronizer that is cleared
asynchronously, so the register port takes it through one ``reg_clk`` flop
(``core_ready_q``) before its state, request level and read data capture use
it. Only the acknowledge flop also takes the synchronizer's output, on the
edge that enters ``ACK``, so that ``reg_ack`` never rises while the core is in
reset. When that flop stays low, the port passes from ``ACK`` to ``RETRY``.
Every combination of the values that these two flops take on the edge of the
fall ends in a completed transfer. When ``reg_rst_n`` is asserted alone, the ``reg_clk`` side drops its request and the
core closes its side of the handshake when it sees the request low. A new
request after ``reg_rst_n`` is passed to the core only once the synchronized
acknowledge of the core is low, so it cannot be taken as acknowledged by the
previous transfer.

In ``scan_mode`` the reset synchronizers are bypassed from the pins.

9 Scan
======

Scan chains are inserted after synthesis by the project's own script and kept
within one clock. The chains are listed in the table below, with their
assignment to ``scan_in`` and ``scan_out`` given in the Kington-DCMP interface
specification, section 3.

=================  ======  ===========  ===========  ==============
Domain             Chains  Clock        Scan flops   Flops a chain
=================  ======  ===========  ===========  ==============
each lane          2       ``clk``      4,174        2,087
top                7       ``clk``      9,011        1,287 or 1,288
register port      1       ``reg_clk``  66           66
=================  ======  ===========  ===========  ==============

The counts are those of the frozen RTL's scan-stitched netlists. The plan's
estimates were 2,100 flops in a lane and 8,000 in the top. The lanes' chains
are the longest, so a shift at 100 MHz takes about 21 us. Every flop is on a chain except the flops
of the reset synchronizers, which need an asynchronous clear that no ASAP7
scan flop has. No chain ends on the first stage of a synchronizer, because the
``scan_out`` wire and pin would load that flop and take resolution time from
it.

10 Power
========

10.1 IR-drop budget
-------------------

The static IR-drop limit of 2% per rail is shared as 1.5% for the top and 0.5%
inside each lane, because the drops of the two levels add. At 0.70 V this is
10.5 mV for the top and 3.5 mV for a lane. The macro power in the analysis
is the sign-off command's, taken from each macro's Liberty view at the
sustained workload's activity. The macro models are abstract, so the macro
share of every drop figure is an estimate.

Each lane's analysis covers its cells and its six macros. The top's analysis
loads each lane instance with that lane run's full power, cells and macros,
which is the sign-off command's default for a hardened block. The lanes'
current is thus part of the top's drop and is not left out.

10.2 Grid
---------

The lanes set the top's grid. Each draws about 61.6 mW (run S16), about
88 mA a rail at 0.7 V, which the drop analysis puts into the middle of each
of the lane's M6 power pins, 18 stripes a rail 0.288 um high across the lane.
That current then runs along M6 at about 1.3 ohm a micrometre to the nearest
via stack. On the earlier grid (2 um M9 straps, a VDD and VSS pair every
10.8 um) a lane's middle sat 0.1 um from a strap of one rail and 5.4 um from
the other, and the lanes alone dropped 1.26% to 1.51%. With M6 taken as
ideal they dropped 0.2%, and with V6 to V8 taken as ideal 0.7%, so the
distance along M6 to the stacks sets the drop. The grid therefore has an M9
strap of each rail every 5.4 um, 1.6 um wide and 1.1 um apart, placed a
quarter pitch either side of each lane's middle, which the script finds from
the lanes' instance boxes. Every lane pin stripe then meets a stack of its
rail within 1.35 um of the middle, and every row end in the gaps of the return
buffer meets one within 2.7 um (7.3 um before, where the SRAM clock buffers
dropped 2.08%). Straps 2 um wide at this pitch left pdngen unable to repair
the channels (PDN-0179). The drop became 0.90% on VDD and 0.91% on VSS (run
C2), against the top's share of 1.5%. Via stacks join
the straps to the spine's rails, with two cuts a stack so that M3, M5 and M7
keep most of their tracks, and to each lane's M6 power pins, where the stacks
are split into single cuts at M7 so that no M7 pad is wider than the deck's
640 nm. Each spine macro
has M5 straps on a 2.16 um pitch over its M4 supply bars and M8 straps
0.544 um wide that join them to the M9 pair crossing it. With M8 straps 1 um
wide, the M6 pads of those stacks broke the deck's maximum width (run T4).

The analysis feeds each M9 strap along its whole length, the sign-off
command's default for a block's supply pins. The Kington-DCMP integration
notes, section 4, state what this assumes of the chip grid.

11 The memory release
=====================

The memory release withdraws ``fakeregfile_128x64``, on which the history,
input and return buffers were first planned. Every buffer is rebanked onto
``fakeregfile_64x64`` at the same latency and the same bytes a cycle: the
history slots and input buffer as even and odd word banks, the return buffer
as eight columns of 8 bytes. The project's build script makes a run-time copy
of the ASAP7 platform outside the repository, without the withdrawn shape's
LEF, Liberty, model and GDS and with the project's own model of
``fakeregfile_64x64``. A project script checks that no level's netlist or DEF
instantiates the withdrawn shape.

12 Throughput
=============

Each lane writes 8 decoded bytes a cycle on tokens of 8 bytes or more, so a
1 KB sub-block takes 128 cycles, a page takes 128 cycles with the four lanes in
parallel, and the block sustains 32 bytes a cycle. The largest image of 4095
bytes is 128 beats, which the memory channel delivers in 128 cycles at one
beat a cycle, so on such pages memory back-pressure or a header miss lengthens
the page. The lane rates hold when the memory returns beats in the order of
the fetches. Beats of other ids served first can delay a lane's input, and its
decode time, by a few cycles. Each line leaves its lane as soon as it is
decoded, or is read back from the history while the lane goes on decoding
(section 4.5).

The testbench measures the figures below on the RTL of section 15 (all eleven
runs pass). The rates are the slowest lane's.

=====================================  ========  =====================================
Figure                                 Measured  Testbench run
=====================================  ========  =====================================
``page_cycles``                        128.0     ``+test=workload``
``lane_bytes_per_cycle``               8.00      ``+test=workload``
``copy_window_cycles``                 5         ``+test=workload``
``short_token_bytes_per_cycle``        8.00      ``+test=short_tokens``
``far10_bytes_per_cycle``              8.00      ``+test=short_tokens``
``sparse_page_cycles``                 128.0     ``+test=backpressure``
=====================================  ========  =====================================

The ``far_aligned_page_cycles`` figure of ``+test=short_tokens`` reads
128.1 (run S44). It counts 20 intervals from the batch's second page,
because the register writes that clear the lane counters end after that
page has returned, and the 2,561 cycles between those two last returns
include one cycle that lane 0 loses before the fifth page's sub-block, with
no slot or read-back wait (traced with the return path monitors on the RTL
of release 1.0.2). From the first page the figure would read 128.0. No line
of the batch waits for a slot, and the return path model gives 128.0 over
this window under both slot schemes, so the free list of release 1.1 is not
expected to move the figure.

12.1 Return buffer slots from a free list
-----------------------------------------

For release 1.1 the return buffer slots are given out from a free list, so
that a line no longer waits for the slot of its line number (known limit (b),
section 13). A line takes any free slot at its first transfer, and return
ordering keeps the slot of every line of the page that it returns and of the
next page. The lane and its interface are unchanged, and the top sets
``drain_free`` of each line by the page that the lane's next line of that
number belongs to, as listed below. F is the number of free slots and U the
number of lines of the returning page that have no slot yet.

====================  ===========================================================
Next line's page      ``drain_free``
====================  ===========================================================
returning page        high while no transfer of the line is on its way, because
                      F is never below U
next page             high in the lanes that hold a grant, at most F - U of them,
                      and low while a transfer of the line is on its way
later page            low
====================  ===========================================================

In every case the bit is low for at least one cycle after each start of its
line is seen, even where the lane's next line of that number may start at
once, because a lane starts a line only after it has seen the bit low since
it last started that line (section 14).

A lane starts a line on the ``drain_free`` decided two cycles before, and the
top sees the first transfer two cycles after the start. A lane with a grant
therefore holds one slot from the decision that raises its bits until its
first transfer arrives, or for two more decisions after its bits fall, and the
counts change in the cycle in which the first transfer arrives. Grants go to
the lanes in the next page's host order. The host return stage lets three
lines leave in four cycles while the host is ready, so a page takes about 85
cycles to leave once its requested line has left.

The return path model (Kington-DCMP reference model, section 5) follows the
lanes' copy schedules and drains, the slots, return ordering and the host
return stage in every cycle, on the testbench's streams. On the released
design it gives 189.6 and 190.4 cycles a page for the two bank-pair batches,
against 189.8 and 190.4 measured, and the 193 held lines that the trace of
section 13 counts in the ``bank_pair_far8`` batch. The model leaves out a
one-cycle gap between two sub-blocks of lane 1 in that batch, which accounts
for the 0.2 cycle. Each of the requested lines 15, 31, 47 and 63 is run on 16
back-to-back pages of each stream with each lane leading, because the lanes
keep the stagger of their first page (0, 10, 17 and 22 cycles, the requested
line's lane first). The figures below are the slowest of each group, in cycles
a page, with the limit at 128.5.

============================================  ========  =========  ============  ============  ==========
Streams                                       Released  Free list  Store of 1    Store of 2    Copy ports
                                                                   line a lane   lines a lane
============================================  ========  =========  ============  ============  ==========
bank-pair batches                             190.4     133.4      130.2         127.6         128.4
sustained run (``workload``)                  128.0     128.0      128.0         128.0         127.9
bank-pair, lines 15, 31, 47, 63 back to back  201.7     201.7      199.3         128.0         128.0
sustained, lines 15, 31, 47, 63 back to back  128.1     128.0      128.0         128.0         128.0
cases missing the limit, of 54                36        17         11            0             0
longest sub-block decode, cycles              128       128        128           128           138
============================================  ========  =========  ============  ============  ==========

The free list alone misses on the bank-pair streams whenever the requested
line is the last of a sub-block whose lane trails the leading lane by 17 or 22
cycles, and on the ``bank_pair_4_5`` batch, whose fifth page requests line 31
10 cycles behind lane 0 and holds three lines of the sixth. For example, on back-to-back ``bank_pair_far8`` pages requesting line
63 with lane 0 leading, page N stays whole in the buffer until line 63 has
been read, 33 cycles after lane 0 starts page N+1. No slot is free before the
deadlines of lines 0 to 2, 16, 17, 32 and 33 of page N+1, so the grant order
cannot help and all seven are held. They are read back only between
sub-blocks, the same lines of page N+2 wait behind them, and the page period
settles at 200.8 cycles. A store of one line a lane in the spine (about 2,048
flops) still misses 11 cases, because the leading lane needs room for up to
three lines. A store of two lines a lane (about 4,096 flops) meets the limit
on all 54 cases, and a shared store of 8 lines does as well, while one of 4
lines misses 3. Read-back that takes ports from the copy meets the page
limit, but it stretches a sub-block to as much as 138 cycles, which the
testbench's lane rate check of the bank-pair batches fails at 128, and it
changes the signed-off lane. ``make model-test`` runs the free list with a
two-line store a lane. Whether that store and its read path to the host return
stage fit the frozen top outline and its 320 ps host timing has not been
checked.

12.2 Shared line store and command gate
---------------------------------------

The review of the change (Kington-DCMP design review, section 4, R11-1) found
that a store of two lines a lane holds 128 cycles a page only at the
testbench's lane stagger. The return path model therefore gained 61 cases off
that stagger (a trailing lane up to 64 cycles behind, mixed requested lines, a
137-cycle sub-block), of which that store misses 53, and once lines are held
the page period does not recover. Release 1.1 instead keeps the lanes within
a bounded lead with a command gate, and gives the free list ten more slots
held in line registers beside the return buffer's macros.

The free list has 74 slots. Slots 0 to 63 are the register files' word
addresses, and slots 64 to 73 are ten line registers (``STORE_LINES``). Each
column pair keeps its 16 bytes of the stored lines (1,280 flops a pair) next
to its two macros and writes them from the pair's own write bus, so the store
adds no net across the spine. A read of a stored line selects, at each pair,
the line register in place of the macros' read data, with the select
registered at the read, and the read entry of the host return stage takes
either in the cycle after the read. A slot is free again in the cycle after
its read, and a line register is written at the earliest two cycles after the
read, so the captured data never changes under the read entry.

The lane's sub-block commands pass through a one-entry register a lane in the
top. Dispatch loads the fetch of a sub-block when it moves the command into
that register, as it did on the lane's accept before, so the input is fetched
as early as in release 1.0.2. The register offers the command of page N+1 to
its lane only once every lane has started at least ``GATE_LINES`` (10) of the
16 lines of page N (first transfers seen at the top, lines read back from the
history included), or page N has been returned. The first page after an idle
block is therefore not gated. A lane's K-th line starts 8 K + 3 cycles after
its sub-block begins and reaches the top 2 cycles later. The count is
registered, the gate is registered from it, and ``cmd_valid`` is the gate's
bit of the command's page, so the lane sees the command 2 cycles after the
K-th start arrives. It issues its first window about 8 cycles after taking a
command (its parser loads a command 11 cycles before the sub-block's first
history write at the least, in the testbench's ``+test=short_tokens``). In
the terms of the return path model (Kington-DCMP reference model, section 5),
whose gate opens in the cycle after the arrival, the latency L is therefore
about 10, and the lanes' lead settles at 122 - 8 K - L cycles, about 32.

Once a gate is open, it offers the page's commands one lane after another,
7 cycles apart (``STAGGER``). A lane waits 7 cycles for each lane ahead of
it, that is, each lane that has started more lines of page N, or as many and
comes earlier in page N+1's fetch order from the requested line's lane. The
page that follows a returned page is offered at once. Lanes that run one
behind the other take their commands in the order in which they need them,
so the wait costs nothing. Lanes that the gate has held level with each other
leave it one behind the other, as the fetch would have started them. Without
the stagger a lane held back for 74 cycles on the bank-pair streams brought
the three others level, and with the lanes at 128 cycles a sub-block they
stayed level. Every line but the lead lane's then waited for its slot
behind the lead lane's lines in host order and was read back, and the block
settled at 156.6 cycles a page (directed gate test, requested line 63). A
stagger by fetch order alone, ignoring the lanes' progress, held the lead
lane of the ``bank_pair_4_5`` batch and read 129.8 cycles a page in the
testbench and in the return path model.

The return path model follows each lane's parser restart (section 13 b). With
the parser of release 1.0.2 it judged each case against its lanes' own bound,
the cycles a page of the slowest lane with every sub-block begun as early as
its parser allows (129 and 130 on the bank-pair streams). With ten line
registers and a gate of 10 lines no case of the 115 exceeded its bound by more
than 0.5 for every L from 7 to 26, and both testbench batches printed 128.0
for L from 6 to 16. With the lane's restart of section 4.2 and the gate's
stagger, every case of the 120 meets 128.5 cycles a page at L of 10, the five
added ones holding a lane back for 74 cycles on its second page. Eight
registers and a gate of 11 lines were built first. They held the lead near
23 cycles, and on the ``bank_pair_far8`` batch, whose lanes start 22 cycles
apart and drift by a cycle a page, the gate held lane 0 from the second page
on, and the batch read 128.8 cycles a page in the testbench and in the model.
Eight registers with a gate of 10 lines meet the cases only at L of 15 and
16, since lines are held again behind a trailing lane below that, so the
store grew to ten.

The rules of the slots and the grants are listed below. F is the number of
free slots, U the number of lines of the returning page without a slot, and H
the number of grants held.

===============================  ===============================================================
Item                             Rule
===============================  ===============================================================
first transfer                   the first ``drain_valid`` of a lane after reset or after its
                                 ``drain_last``; it takes a slot in the cycle in which it
                                 reaches the top
allocation                       up to four first transfers in one cycle; lane 0 takes the
                                 lowest free slot, lane 1 the lowest one left, lane 2 the
                                 highest and lane 3 the highest one left, which are distinct
                                 because no more lines start than slots are free
counts                           F, U, H and the gate's counts take a first transfer in the
                                 cycle after it arrives; a start changes none of F - U - H, and
                                 in the cycle of its arrival its lane gets no next-page bit
slot map                         slot, written and error bit of every line of the returning
                                 page and the next one, kept in two banks by page parity; a
                                 bank is cleared at its page's last read
page of a lane's next line       count of first transfers of each line of each lane relative to
                                 the returning page (0, 1 or 2), lowered when a page returns
``drain_free``, returning page   high unless a transfer of the line is on its way (F is never
                                 below U)
``drain_free``, next page        high in a lane that holds a grant, unless a transfer of the
                                 line is on its way
``drain_free``, later pages      low
grant                            a lane with a line of the next page to start, whose record
                                 is present, is granted while F - U - H is at least one; a
                                 granted lane holds one slot until its next-page start arrives
                                 or the returning page has been returned
grant order                      the lane of the next page's requested line first while that
                                 line waits, then the lanes in ascending order (the next page's
                                 host order)
read address                     the slot of the next line to send is looked up in the slot map
                                 a cycle ahead, as its written bit is
gate                             a lane's command of page N+1 is offered once every lane has
                                 started ``GATE_LINES`` lines of page N or page N has been
                                 returned
gate stagger                     once the gate is open, 7 cycles for each lane ahead (more lines
                                 of page N started, or as many and earlier in fetch order); at
                                 once when page N has been returned
===============================  ===============================================================

The plan let a grant end three cycles after its bits fall. A grant never
falls in the RTL before its start or the page's return, and the return path
model, run with a check for such a fall on all 115 cases, found none, so the
RTL has no such timer and an assertion checks that no grant is held by a
lane with no next-page line to start. Assertions in the RTL check F = the
free list's count, F at least U + H, no more starts in a cycle than free
slots, every allocated slot free and not holding an unread line, no slot
taken by two lanes, every read slot owned, every start of the returning or
next page, every next-page start under a grant, and no ``drain_free`` bit of
a page after the next. Each was seen to fire on a broken copy of the RTL.

The lane changes only in its parser's restart between sub-blocks (sections
4.1 and 4.2), and its ports are those of release 1.0.2. Return ordering
grows from 337 to 1,672 flops and the return buffer from 556 to about 5,200
with its line registers (section 3.9). The top's placed cells cover 76% of
its core on the first placement (85,161 um\ :sup:`2`), against 71.4% at release
1.0.2 and the 75% planned (section 8).

13 Known limits
===============

Limits (a), (c) and (d) are open. Limits (b) and (e) were removed in release
1.1, and their records are kept here. Limit (e) came with the removal of (b)
and went before the release.

(a) A token shorter than 8 bytes can put a third match into a window, which is
then cut before it, so streams of such tokens decode below the rate. The
testbench decodes 4-byte far matches correctly in ``+test=offsets`` and
``+test=far_pairs`` but does not measure their rate.

(b) In release 1.0.2 a lane began a sub-block one cycle after the last window
of the one before it only when its parser had no input chunk left to drop.
The parser loaded the next command in the cycle after the sub-block's end,
about 10 cycles before the last history write, and issued the first window 8
cycles later, plus one cycle for each 16-byte chunk that it dropped after the
load (the rest of the finished sub-block's last beat, and the new sub-block's
first chunk when ``cmd_skip`` is 16 or more). On the two streams of the
review's case R1, whose sub-blocks all have one coded length and end on a
literal run, lanes 1 to 3 of ``bank_pair_far8`` therefore began a sub-block
every 129 cycles and lane 1 of ``bank_pair_4_5`` every 130, although each
decodes in 128. Over the testbench's six-page batches the command gate of
section 12.2 let the lanes drift, and both figures read 128.0, but on long
runs of these streams the block returned a page every 129 or 130 cycles
(directed test FL2), 31.8 or 31.5 bytes a cycle. The sustained run was not
affected, because its parser finishes 7 to 23 cycles before the copy.

Release 1.1 loads the command in the end's own cycle and drops the chunks two
a cycle from that cycle on (section 4.2), so at most one cycle of drops
follows the load, and every lane of both streams begins a sub-block every 128
cycles. With the lanes at the rate, the command gate needs its stagger
(section 12.2).

Release 1.0.2 had a larger loss on the same streams, which release 1.1
removes. A stream whose far sources keep a history bank busy in every cycle
leaves that bank no idle read port. Lines held behind the host order were
then read back only between sub-blocks, and a lane waited before its next
sub-block, so the streams took 189.8 and 190.4 cycles a page (run S38).

The held lines of the second page of the ``bank_pair_far8`` batch (requested
line 40) are listed below. They were traced in ``+test=short_tokens`` with the
return path monitors of ``tests/return_trace`` at commit f87da7a, whose RTL is
that of release 1.0.1. Cycles count from the page's first write in lane 0, and
lanes 1 to 3 start 11, 18 and 23 cycles later. A line is held when it has not
started 4 cycles after it is finished. Its return buffer slot is that of the
same line of the first page, which the lane sees free 3 cycles after that line
is sent.

====  ====  ========  ====  ================  ======  =======  ====
Line  Lane  Finished  Held  Old line sent     Picked  Started  Sent
====  ====  ========  ====  ================  ======  =======  ====
32    2     25        29    30                30      145      158
48    3     30        34    52                35      150      178
49    3     38        42    53                151     158      180
50    3     46        50    54                159     278      286
51    3     54        58    56                279     284      292
====  ====  ========  ====  ================  ======  =======  ====

The copy reads banks 0 and 1 from the 9th to the 122nd cycle after a
sub-block's first write, so each held line is picked at once but its reads of
those banks wait. Lane 2 reads line 32 back when its sub-block ends, and lane 3
reads lines 48 and 49 back between its sub-blocks. Lines 50 and 51 wait for
the end of the next sub-block, and the page's last line leaves at cycle 292
instead of about 160. The six pages of the batch are summarized below.

====  =========  ========  ===================  ===========================
Page  Requested  Interval  Held lines, lanes    Slot waits (cycles), lanes
                           0 to 3               0 to 3
====  =========  ========  ===================  ===========================
1     0                    0, 0, 0, 0           0, 0, 0, 0
2     40         236       0, 0, 1, 4           0, 0, 0, 0
3     55         200       0, 0, 1, 16          0, 0, 0, 0
4     12         204       8, 9, 11, 15         0, 0, 0, 9
5     33         210       16, 16, 16, 16       0, 0, 0, 88
6     54         99        16, 16, 16, 16       34, 39, 51, 76
====  =========  ========  ===================  ===========================

A line of the next sub-block may not start before the line of the same number
of the sub-block before it, so the held lines of one page hold the same lines
of the next, and their slots stay taken by the page before. From the fifth page
every line is held, and each lane waits for its older history slot until its
held lines have been read back on the idle banks. The last page leaves
quickly because no page follows it. The ``bank_pair_4_5`` batch takes the same
course, with intervals of 236, 201, 205, 211 and 99 cycles.

(c) Input left over after a match that fills the sub-block gives the error
position 1024, so no line of the page carries ``host_rsp_error``. The
register block counts errors from the lines returned, so such a page is
neither counted in ``ERRORS`` nor recorded in ``ERROR_INFO``. In release 1.1
the lane's parser ends such a sub-block as a clean one and drops the input
left over, so the lane gives no ``stat_error`` pulse for it either.

Up to commit b92753c the parser flagged a decode error at byte 1024 there,
which the 10-bit write position wraps to line 0. When lines of the sub-block
were still held for want of a return buffer slot, the drain then marked
every line of the sub-block held and in error, those that had left
included. The held lines came back in error with no data and the lines that
had left were sent again. The lane restart bench found this on a page that
the testbench asks again behind a host stall (Kington-DCMP lane restart
bench). Release 1.0.2 has the same parser and the same defect.

(d) A sub-block that opens with a long literal run is decoded only as fast as
its input arrives. While all four lanes fetch, each receives 128 bytes every
16 cycles, which equals its decode rate on literals, so such a run is decoded
from the lead of the opening share (section 3.4). When the memory channel has
been idle and all four sub-blocks open with literal runs longer than that lead
covers, a lane can still lose one or two cycles.

(e) With the restart of section 4.2 as first built (commit da6ff34), a lane
began a sub-block in the cycle after the last window of the one before,
although the parser still dropped the rest of the last beat and a first
chunk below a start of 16 or more, and the input buffer, two chunks deep
behind the window, refilled the window only after those drops. When the new
sub-block's first tokens spanned the window's second chunk, the parser took
them in three cycles instead of one, the copy engine's planner ran out of
segments and issued a window of fewer than 8 bytes, and 1 to 5 sub-blocks a
lane of the testbench's ``+test=short_tokens`` took 129 cycles:
``short_token_bytes_per_cycle`` read 7.94 against the lane's goal of 8 (8.00
in release 1.0.2). A queue of four chunks read 8.00 but raised the lane's
utilization at the floorplan to 55.0%, outside the floorplan target of
53% +/- 2 points in the frozen outline; a queue of three read 7.94, and a
planner of ten segments instead of eight did not help, since the parser is
no faster than the copy on these tokens. Release 1.1 never reads the chunks
between sub-blocks (section 4.1), which gives the queue up to two chunks of
the next sub-block more, and queues three chunks behind the window: all
eleven testbench runs read every rate at 8.00. The lane's utilization at the
floorplan is 54.6% (54.3% without the tap cells), and 54.8% once the literal
FIFO's write changed for timing (section 15). Either change alone left a lane
of ``+test=short_tokens`` at 129 cycles.

14 Protocol models
==================

Two Murphi models check the return ordering with slot reuse across pages and
the header cache's miss fill racing an invalidation, for ownership, data,
order and deadlock. They are run by ``make model`` and described, with what
they leave out, in the Kington-DCMP protocol models, sections 2 and 3. The
rules that they required are listed in the table below, and each is part of
the section named.

==============================================================  ===========
Rule                                                            Section
==============================================================  ===========
a line counts as taken from its first drain transfer, so a      3.6
lane sees ``drain_free`` of the line low before it can start
it again
a slot is freed in the cycle after its line is read out         3.6
the header cache's lookup is the edge at which the valid flop   3.2
is registered with the macros' words
an invalidation from the cycle after the lookup is issued       3.2
through the cycle of the fill write leaves the set invalid,
and wins over a fill in the same cycle
software completes a page's rewrite in memory before it writes  3.2
``INVALIDATE``
no lookup is issued while a miss is open or the header          3.2
register is full, and there is no bypass from the fill
==============================================================  ===========

A third model checks return ordering with the free list of release 1.1
before its RTL, at two lanes of two lines, four slots and three pages in
flight (Kington-DCMP protocol models, section 4). Besides the reservation on
the grant it needs three rules. A ``drain_free`` bit falls for at least one
cycle after each start of its line is seen, even when the lane's next line
of that number is granted at once, because otherwise the lane never sees the
bit low, never starts that line and return ordering deadlocks. Bits of lines
whose next start belongs to a page after the next one stay low, since that
page has no slot map. A reservation ends three cycles after its bit falls,
even when the lane never saw the bit high. ``make model`` checks that the
model fails without the reservation, without the fall and with bits for the
later page.

A fourth model checks the grants cycle by cycle with the block's latencies
and the counting of section 12.2, in which a first transfer counts in the
cycle after it arrives and its lane gets no next-page bit in the arrival
cycle (Kington-DCMP protocol models, section 6). It fails with one more
register on the first transfer's path to the top, without the withheld bits
in the arrival cycle, and with a reservation of a withdrawn grant that ends
two cycles after its bits fall. The RTL never withdraws a grant, so the
last rule holds there without a timer.

15 RTL freeze
=============

The RTL was first frozen at commit 19a81ab. The lane's history, copy engine
and drain were then rebuilt for the decode rate (sections 4.3 to 4.5 and 6),
and the RTL was frozen again at commit e7b29c2, once the rebanked lane placed
within 5% of the period at SS (run L13, -4.6 ps, against -72.1 ps in run L12).
Every change to the RTL after the first freeze needs a reason from a report,
a review or a failing test, and is listed in the table below with it.

=====================================  ==========================================  =============================================
File                                   Change                                      Reason
=====================================  ==========================================  =============================================
``dcmp_fetch.sv``                      opening share of 6 beats a lane, 8 for the  failing rate check of ``+test=far_pairs``,
                                       requested line's lane (section 3.4)         129 cycles in lane 3
``dcmp_lane_plan.sv``,                 windows of up to four segments, read        7.94 bytes a cycle on the sustained run,
``dcmp_lane_prepare.sv``,              scheduler, history over four banks, merge   6.74 on short tokens and 5.57 on far
``dcmp_lane_schedule.sv``,             with a 4:1 bank select, drain from the      matches straddling three words (runs S16,
``dcmp_lane_copy.sv``,                 output stream                               S17; design review, section 3)
``dcmp_lane_merge.sv``,
``dcmp_lane_history.sv``,
``dcmp_lane_drain.sv``,
``dcmp_lane.sv``
``dcmp_lane_plan.sv``,                 segment lengths held at 9 kept in the       placement 76.9 to 80.9 ps short at SS on the
``dcmp_lane_copy.sv``                  queue, prepared window registered before    planner loop and the prepare stage (runs P1,
                                       the queue                                   L11)
``dcmp_literal_fifo.sv``,              literal FIFO read by pointer; one-hot       placement 72.1 ps short at SS on the literal
``dcmp_lane_merge.sv``,                merge source selects decoded a cycle ahead  FIFO's shift, the merge's bank select
``dcmp_lane_copy.sv``,                 and copied per byte; window figures         fan-out and the planner's literal check
``dcmp_lane_plan.sv``                  computed for every last segment in          (run L12)
                                       parallel
``dcmp_register_block.sv``             copy window sampled from bits 2 and 0       8 spine registers untimed behind the lane's
                                                                                   tied-off bits 1 and 3 (early sign-off of
                                                                                   the top)
``dcmp.sv``                            ``reg_req`` gated by the synchronized       a request could start in the first
                                       register-port reset                         ``reg_clk`` cycle of ``reg_rst_n``
                                                                                   (found while writing the reset rules of
                                                                                   the interface specification)
``dcmp_return_order.sv``,              release 1.1: return buffer slots from a     goals ``bench_bank_pair_far8_page_cycles``
``dcmp_return_buffer.sv``              free list of 74 (ten line registers at      and ``bench_bank_pair_4_5_page_cycles`` at
                                       the column pairs), slot maps, grants of     189.8 and 190.4 against 128 (run S38;
                                       F - U - H in host order (section 12.2)      known limit (b) of release 1.0.2)
``dcmp_command_gate.sv`` (new),        release 1.1: command register a lane,       held lines without recovery off the
``dcmp_dispatch.sv``, ``dcmp.sv``      offered once every lane has started 10      testbench's lane stagger (design review,
                                       lines of the page before                    R11-1; return path model, 53 of 61 cases)
``dcmp_token_parser.sv``,              release 1.1: next command loaded in the     directed test FL2 at 129 and 130 cycles a
``dcmp_input_buffer.sv``,              sub-block's end cycle, chunks dropped two   page on long bank-pair runs against 128
``dcmp_lane_input.sv``                 a cycle between sub-blocks (section 4.2)    (known limit (b))
``dcmp_command_gate.sv``,              release 1.1: gate offers a page to the      directed gate test at 156.6 cycles a page
``dcmp_return_order.sv``, ``dcmp.sv``  lanes 7 cycles apart by their progress      once the lanes run at the rate (section
                                       (section 12.2)                              12.2)
``dcmp_token_parser.sv``               release 1.1: input left over after a        held lines returned in error and lines sent
                                       filling match ends the sub-block cleanly    twice in the lane restart bench (known
                                                                                   limit (c))
``dcmp_input_buffer.sv``,              release 1.1: chunks between sub-blocks      goal ``bench_short_token_bytes_per_cycle``
``dcmp_token_parser.sv``,              never read (fetch bounds from the           at 7.94 against 8 after the restart change
``dcmp_lane_input.sv``                 parser), three chunks queued behind the     (known limit (e))
                                       window, credits by chunk index parity
                                       (sections 4.1 and 4.2)
``dcmp_input_buffer.sv``               release 1.1: the end of the held            lane hung on two long sub-blocks whose
                                       command's input compared only once the      indices wrapped (design review, R14-1)
                                       fetch has passed the beat end
``dcmp_literal_fifo.sv``               release 1.1: each byte's write compares     lane setup -10.5 ps at SS after routing,
                                       its distance from the write pointer with    on the parser's literal push into the
                                       the short-token and the run counts apart,   FIFO (run L21)
                                       and the push selects after the compares
=====================================  ==========================================  =============================================

The outlines follow from synthesis, as sections 7.1 and 7.2 derive them. The
lane's was set by the floorplan script from the synthesized cell and macro
area at 53% starting utilization, and the top's from the lane's. Release 1.1
keeps both outlines of release 1.0.2. The outlines of
the earlier RTL were 124.308 um by 95.04 um for the lane and 269.568 um by
290.88 um for the top (runs L10 and T8). The rebanked lane of the second
freeze is 183.654 um by 95.04 um (runs L13 and L14), and the top built on it
is 388.224 um by 290.88 um with 10.458 um channels (runs T9 and T10).
