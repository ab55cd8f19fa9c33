.. ======================================================================
.. interface.rst   ports, registers and transfer rules of Kington-DCMP
.. ======================================================================

==========================================
Kington-DCMP interface specification
==========================================

1 Design
========

Kington-DCMP decompresses 4 KB pages for one DDR5 channel of the memory
expander. A host request names the slot of a compressed page and one line of
it. The block reads the page header, fetches the four 1 KB sub-blocks, decodes
them on four decoder lanes in parallel and returns all 64 lines of 64 bytes,
the requested line first. The top level is ``dcmp``. It holds four copies of
the hardened partition ``dcmp_lane`` (``u_lane0`` to ``u_lane3``), and lane
``k`` always decodes sub-block ``k``.

This document gives everything that is seen at the ports and registers. The
Kington-DCMP design specification gives the units behind them.

2 Clocks and resets
===================

The clocks and resets are listed in the table below.

==============  =========  ======================================================
Port            Period     Use
==============  =========  ======================================================
``clk``         1.000 ns   core clock, every unit except the register port
``reg_clk``     10.00 ns   register port, asynchronous to ``clk``
``rst_n``       --         core reset, active low, asynchronous assertion
``reg_rst_n``   --         register port reset, active low, asynchronous assertion
==============  =========  ======================================================

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock. The synchronizer's output falls with the reset
and closes the gates in front of the domain's ready and valid outputs within
1 ns of the assertion (section 2.4). The reset then reaches the domain's flops
as a synchronous reset through registered fan-out stages: every ``clk`` flop
that has a reset is cleared on the third ``clk`` edge after ``rst_n`` falls,
and every ``reg_clk`` flop of the register port on the second ``reg_clk`` edge
after ``reg_rst_n`` falls. ``rst_n`` also has a synchronizer of its own on
``reg_clk``, which tells the register port that the core is in reset.

The minimum assertion lengths are given below for every clock that a reset
reaches. Both resets may be asserted together or each alone, in any cycle,
and each clock must run while its reset is asserted.

=============  ==============  ====================  =====================================================
Reset          ``clk``         ``reg_clk``           Reason
=============  ==============  ====================  =====================================================
``rst_n``      16 cycles       more than 1 cycle     3 edges bring the reset to every ``clk`` flop, and
                                                     pipelines without a reset are flushed behind their
                                                     cleared valid flags within at most 8 more (design
                                                     specification, section 8.2); the register port must
                                                     see the core in reset on one ``reg_clk`` edge before
                                                     the core leaves it (section 2.1)
``reg_rst_n``  none            4 cycles              2 edges bring the reset to every flop of the
                                                     register port, with two cycles of margin; no
                                                     ``clk`` flop has this reset
=============  ==============  ====================  =====================================================

At the nominal clocks 16 ``clk`` cycles are longer than one ``reg_clk``
cycle, so 16 ``clk`` cycles meet both columns. In ``scan_mode`` the
synchronizers are bypassed from the pins, and both resets are held high while
the chains shift.

2.1 Core reset alone
--------------------

``rst_n`` clears the units of the ``clk`` domain as listed below. The SRAM
macros keep their contents through a reset, and so do data flops whose valid
flags are cleared.

====================  ==============================================  ======================================
Unit                  Cleared                                         Kept
====================  ==============================================  ======================================
request queue         entry count, pointers, ready flop               entry data
header cache          the 256 valid bits, lookup state, open miss     header and tag macros, so every lookup
                                                                      after the reset misses
dispatch, fetch       state, commands and the lanes' command          slot addresses
                      registers, page sequence numbers, beat
                      counts; 32 credits a lane
memory skid, FIFOs    valid flags, counts                             beat data
lanes                 every control flop                              input buffer and history macros
return buffer, order  drain stage valid flags, free list (all 74      line data in the macros and the line
                      slots free), slot maps, first-transfer counts,  registers
                      grants and reservations, page records and
                      their sequence numbers
host return stage     entry valid flags, line count                   entry data
register block        every register (section 4.2), the access        --
                      state, request synchronizer and acknowledge
====================  ==============================================  ======================================

Requests in flight are lost. A request whose returns had started ends without
its remaining returns and without ``host_rsp_last``, and ``host_rsp_valid``
and ``mem_req_valid`` fall without a transfer when ``rst_n`` is asserted. The
memory channel is reset with ``rst_n`` by the system, so no response to an
earlier fetch arrives after ``rst_n`` is released.

The register port keeps running on ``reg_clk``. Its copy of the core reset
falls at once and stays low until the second ``reg_clk`` edge after
``rst_n`` is released. The port's handshake takes the copy through one more
``reg_clk`` flop, so that its flops never split between two next states when
``rst_n`` falls close to an edge. ``reg_ack`` does not rise on an edge at
which the copy is low. A transfer waiting for the core withdraws its request
to the core on the second ``reg_clk`` edge after ``rst_n`` falls, and a
transfer that starts while the core is in reset is not passed to it. Both are
passed to the core once the port sees the core out of reset, and ``reg_ack``
then rises with data read after the reset. An access that the core performed
before the reset, but whose ``reg_ack`` had not risen, is therefore performed
a second time, which gives the same result for every register (section 4.2).
A transfer whose ``reg_ack`` had already risen is not affected, and neither is
one whose ``reg_ack`` rises on a ``reg_clk`` edge within 1 ns of the
assertion, which counts as made before the reset.

2.2 Register-port reset alone
-----------------------------

``reg_rst_n`` clears the register port's own flops on ``reg_clk``: its
handshake state, the request level towards the core, the acknowledge
synchronizer and the read data. ``reg_ack`` falls and ``reg_rdata`` reads zero
within 1 ns of the assertion. A transfer in progress is abandoned without
``reg_ack``. If the core had already taken its access, the access is still
performed, and the core closes its side of the handshake within 4 ``clk``
cycles of seeing the request withdrawn. No register is cleared, and decoding
goes on.

2.3 First cycle after reset
---------------------------

``host_req_ready`` and ``mem_rsp_ready`` rise on the fifth ``clk`` edge after
``rst_n`` is released, or on the sixth when the release meets an edge, and at
the latest 8 ``clk`` cycles after it. They stay high while there is space. A
request offered in the first cycle after release is accepted once
``host_req_ready`` is high. A register transfer held by the core reset is
passed to the core on the fourth ``reg_clk`` edge after release, and
``reg_ack`` rises three edges later.

After ``reg_rst_n`` is released, the register port takes its first request on
the fourth ``reg_clk`` edge. A request raised in the first ``reg_clk`` cycle
after release is then performed normally.

2.4 Ports during reset
----------------------

No port accepts or offers a transfer while the logic behind it is in reset.
Each handshake output is the AND of its unit's flop and a gate that the
asynchronously cleared synchronizer of its domain drives, as listed below. The
gate closes within 1 ns of the assertion, before the unit's flop is cleared,
and opens on the second edge after release, before the flop behind it can be
set again. A transfer on a clock edge within that 1 ns counts as made before
the reset.

============================  ===========================================  ===============================
Port                          Gate                                         Logic behind it
============================  ===========================================  ===============================
``host_req_ready``            ``rst_n`` synchronizer at the west edge      request queue
``host_rsp_valid``            ``rst_n`` synchronizer at the west edge      host return stage
``mem_req_valid``             ``rst_n`` synchronizer at the east edge      fetch
``mem_rsp_ready``             ``rst_n`` synchronizer at the east edge      memory skid and landing FIFOs
``reg_ack``, ``reg_rdata``    ``reg_rst_n`` synchronizer on ``reg_clk``    register port
``reg_req`` taken             ``rst_n`` synchronizer on ``reg_clk``,       register block
                              one ``reg_clk`` flop later
============================  ===========================================  ===============================

The register port's gate for ``reg_req`` is the flop behind the synchronizer,
so it closes on the first ``reg_clk`` edge after the assertion and opens on
the third after release (section 2.1).

The fields of the host return and of the fetch request have a meaning only
while their valid is high. ``host_rsp_last`` and ``host_rsp_error`` are 0
while ``host_rsp_valid`` is low, except in the first three ``clk`` cycles of a
core reset. ``host_rsp_data``, ``host_rsp_tag``, ``host_rsp_line``,
``mem_req_addr``, ``mem_req_beats`` and ``mem_req_id`` are undefined while
their valid is low, also after reset.

3 Ports of the top level
========================

Every data interface is valid/ready. A transfer happens on a rising edge of its
clock when valid and ready are both high. A valid output is held, with its data
unchanged, until the transfer, except when its domain's reset is asserted
(section 2.1). ``host_req_valid`` and ``host_req_data`` may change before the
transfer, and only a transferred request is taken. The ports are listed below
with the clock that they are timed against.

===========================  =====  =====  ============  ===================================================
Port                         Dir    Width  Clock         Description
===========================  =====  =====  ============  ===================================================
``clk``                      in     1      --            core clock
``rst_n``                    in     1      asynchronous  core reset
``reg_clk``                  in     1      --            register-port clock
``reg_rst_n``                in     1      asynchronous  register-port reset
``host_req_valid``           in     1      ``clk``       request valid
``host_req_ready``           out    1      ``clk``       request accepted, from a flop
``host_req_data``            in     64     ``clk``       request (section 3.1)
``host_rsp_valid``           out    1      ``clk``       return valid
``host_rsp_ready``           in     1      ``clk``       return accepted
``host_rsp_data``            out    512    ``clk``       one decoded line, byte ``i`` in bits ``8i+7:8i``
``host_rsp_tag``             out    16     ``clk``       tag of the request
``host_rsp_line``            out    6      ``clk``       line number within the page
``host_rsp_last``            out    1      ``clk``       last of the 64 returns of a request
``host_rsp_error``           out    1      ``clk``       the line could not be decoded (section 5.3)
``mem_req_valid``            out    1      ``clk``       fetch request valid
``mem_req_ready``            in     1      ``clk``       fetch request accepted
``mem_req_addr``             out    43     ``clk``       address of the first 32-byte beat, bits 47:5
``mem_req_beats``            out    5      ``clk``       number of beats; the block issues 1 to 4
``mem_req_id``               out    3      ``clk``       0 to 3 for lane data, 4 for a header
``mem_rsp_valid``            in     1      ``clk``       data beat valid
``mem_rsp_ready``            out    1      ``clk``       data beat accepted, from a flop
``mem_rsp_data``             in     256    ``clk``       one beat, byte ``i`` in bits ``8i+7:8i``
``mem_rsp_id``               in     3      ``clk``       id of the request the beat belongs to
``reg_req``                  in     1      ``reg_clk``   register request (four-phase)
``reg_write``                in     1      ``reg_clk``   1 for a write
``reg_addr``                 in     16     ``reg_clk``   byte address, bits 1:0 ignored
``reg_wdata``                in     32     ``reg_clk``   write data, bits 30:9 ignored
``reg_ack``                  out    1      ``reg_clk``   register acknowledge
``reg_rdata``                out    32     ``reg_clk``   read data, valid while ``reg_ack`` is high
``scan_mode``                in     1      static        test mode: reset synchronizers bypassed
``scan_en``                  in     1      static        scan shift enable
``scan_in``                  in     16     see below     scan chain inputs
``scan_out``                 out    16     see below     scan chain outputs
===========================  =====  =====  ============  ===================================================

In functional operation ``scan_mode`` and ``scan_en`` are 0 and ``scan_in`` is
ignored. Chains ``0`` to ``7`` belong to the lanes (lane ``k`` owns chains
``2k`` and ``2k+1``), chains ``8`` to ``14`` to the top's ``clk`` flops and
chain ``15`` to the ``reg_clk`` flops. Each chain's ``scan_in`` and
``scan_out`` are timed against its own clock.

3.1 Host request
----------------

=========  =======================================================
Bits       Field
=========  =======================================================
63:48      tag, returned with every line of the request
47:12      page slot address (byte address bits 47:12)
11:6       requested line, 0 to 63
5:0        reserved, ignored
=========  =======================================================

The request queue holds four requests. Requests are served and returned in the
order accepted.

3.2 Host return
---------------

Each request gives exactly 64 returns, one for each line, in the order of
section 6. ``host_rsp_last`` is 1 on the 64th. Returns of two requests never
interleave. ``host_rsp_tag`` repeats the request's tag. While
``host_rsp_error`` is 1 the data of that return is undefined.

3.3 Memory fetch
----------------

A fetch request reads ``mem_req_beats`` consecutive 32-byte beats from byte
address ``{mem_req_addr, 5'b0}``. The block issues requests of 1 to 4 beats.
The memory returns every beat of a request, in order, with the request's id.
Requests with the same id are answered in the order they were issued. Beats of
requests with different ids may interleave in any way. A header request (id 4)
is one beat at the page slot address. The block issues a request of id 0 to 3
only when lane ``k``'s input buffer has space reserved for every beat of it, so
``mem_rsp_ready`` falls only while a beat waits for a lane, for at most 2
cycles in a row.

4 Register port
===============

4.1 Handshake
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
holds them until ``reg_ack`` is high, lowers ``reg_req`` and waits for
``reg_ack`` low before the next request. The port takes a request on the first
``reg_clk`` edge that sees ``reg_req`` high once the previous transfer has
closed, and samples the fields on that edge. ``reg_ack`` rises only while
``reg_req`` is high and falls only after ``reg_req`` is low. ``reg_ack`` and
``reg_rdata`` come from ``reg_clk`` flops, and ``reg_rdata`` does not change
while ``reg_ack`` is high. ``reg_rdata`` is zero after a write.

The access itself is performed in the ``clk`` domain, after the request has
passed a two-flop synchronizer. At the nominal clocks a transfer runs as
listed below, counted in ``reg_clk`` edges from the edge that takes the
request.

=====  ==========================================================================
Edge   Event
=====  ==========================================================================
0      request taken, fields sampled
0-1    access performed in the ``clk`` domain, within 6 ``clk`` cycles of edge 0
3      ``reg_ack`` rises with ``reg_rdata``
4+     ``reg_ack`` falls on the first edge that sees ``reg_req`` low
6+     next request taken, on the first edge after ``reg_ack`` has fallen and not
       before edge 6
=====  ==========================================================================

4.2 Register map
----------------

Addresses are byte addresses. Reads of an unmapped address return 0 and writes
to it are ignored. Both are acknowledged. Every register is in the ``clk``
domain and is cleared by ``rst_n``. ``reg_rst_n`` clears none of them.

=======  ====================  ====  ===========  ==================================================
Offset   Name                  Type  Reset        Contents
=======  ====================  ====  ===========  ==================================================
0x000    ``ID``                RO    0x4443_4D50  block identifier
0x004    ``STATUS``            RO    0            requests accepted and not yet returned whole
0x008    ``INVALIDATE``        WO    --           invalidates one header cache set or all of them
0x00C    ``PAGES``             WC    0            pages read out whole, wraps at 2^32
0x010    ``HITS``              WC    0            header cache hits, wraps at 2^32
0x014    ``MISSES``            WC    0            header cache misses, wraps at 2^32
0x018    ``ERRORS``            WC    0            pages with at least one error return, wraps at 2^32
0x01C    ``ERROR_INFO``        RW1C  0            first error since cleared
0x020    ``COPY_WINDOW``       WC    0            largest history round trip taken from each lane
                                                  since cleared
0x024    ``LANE_CYCLES_01``    WC    0            largest decode time of one sub-block since
                                                  cleared, lanes 0 and 1
0x028    ``LANE_CYCLES_23``    WC    0            the same for lanes 2 and 3
=======  ====================  ====  ===========  ==================================================

The types are the following. RO: writes are ignored. WO: reads return 0. WC: a
write of any value clears the register, and reads have no side effect.
RW1C: a write with bit 31 set clears the whole register, and any other write
is ignored. Because no read has a side effect and every write either clears
or invalidates, an access performed twice (section 2.1) gives the same result.

The fields of the registers are given below. Bits not listed read 0 and are
ignored when written.

==================  ==========  =======================================================================
Register            Bits        Field
==================  ==========  =======================================================================
``STATUS``          0           an accepted request is not yet returned whole
``STATUS``          3:1         further such requests, held at 7
``INVALIDATE``      7:0         set to invalidate (slot address bits 19:12), when bit 8 is 0
``INVALIDATE``      8           1: invalidate all 256 sets
``ERROR_INFO``      15:0        tag of the request
``ERROR_INFO``      27:24       lanes in error, bit ``24+k`` for lane ``k``; zero for kind 1
``ERROR_INFO``      30:28       kind (table below)
``ERROR_INFO``      31          valid
``COPY_WINDOW``     4k+3:4k     lane ``k``: the largest figure taken since cleared. A lane's figure is
                                the round trip of its latest far copy since reset, 4 or 5 cycles
                                (design specification, section 5.1), and 0 before the first. Only
                                bits 2 and 0 of a lane's figure are sampled.
``LANE_CYCLES_01``  10:0        lane 0, held at 2047
``LANE_CYCLES_01``  26:16       lane 1, held at 2047
``LANE_CYCLES_23``  10:0        lane 2, held at 2047
``LANE_CYCLES_23``  26:16       lane 3, held at 2047
==================  ==========  =======================================================================

A request counts in ``STATUS`` from the cycle after its transfer at the host
port until the cycle after the transfer of its 64th return. A lookup counts in
``HITS`` or ``MISSES`` when it is decided. A page is counted in ``PAGES``
when its 64th return is read out of the return buffer, and at the same time
in ``ERRORS`` and ``ERROR_INFO`` if one of its returns carries
``host_rsp_error``. That is at least 2 ``clk`` cycles before the 64th return
can be transferred at the host port, and longer while the host holds
``host_rsp_ready`` low.

The decode time of a sub-block is the number of cycles from its first decoded
write into the history buffer to its last, both included. A lane that decodes
8 bytes in every cycle takes 128 cycles. A lane's round trip is taken when it
changes and at the end of each of its sub-blocks, and a decode time at the end
of each sub-block that ends without a decode error.

The error kinds in ``ERROR_INFO`` are listed below.

======  ===========================================
Kind    Cause
======  ===========================================
1       header error (section 5.1)
2       decode error in one or more lanes (section 5.3)
======  ===========================================

5 Compressed page format
========================

5.1 Header
----------

The compressed image starts at the 4 KB-aligned page slot. Its first 8 bytes
are the header, little endian.

=========  ===========================================================
Bits       Field
=========  ===========================================================
11:0       ``end0``, end of sub-block 0 from the slot base, exclusive
23:12      ``end1``
35:24      ``end2``
47:36      ``end3``
51:48      raw flag of sub-block 0 to 3 (bit ``48+i`` for sub-block ``i``)
63:52      reserved, zero
=========  ===========================================================

Sub-block 0 starts at byte 8 and sub-block ``i+1`` at ``end_i``. Its length is
``end_i - start_i``. The header is in error, and every line of the page is
returned with ``host_rsp_error``, when any of the following holds:

- an end offset is below its sub-block's start;
- a raw sub-block is not exactly 1024 bytes long;
- a coded sub-block is longer than 1024 bytes;
- bits 63:52 are not zero.

An image is at most 4095 bytes. A page whose image would need 4096 bytes or
more is stored uncompressed by the expander and never reaches the block, and
its header cannot be written without error.

5.2 Tokens
----------

A raw sub-block is 1024 bytes copied as they are. A coded sub-block is a
sequence of tokens, each laid out as follows:

1. the header byte, literal run in bits 7:4 and match length minus 4 in
   bits 3:0;
2. if the literal nibble is 15, extension bytes that each add 0 to 255 to the
   run, the last one below 255;
3. if the match nibble is 15, extension bytes for the match length in the same
   way;
4. the literal bytes;
5. a 2-byte little-endian match offset, 1 to 1023, whose upper 6 bits are zero,
   omitted in the last token.

The match copies ``length`` bytes, byte by byte, from ``offset`` bytes back in
the decoded output of the same sub-block, so that an offset below the length
repeats a pattern. The last token is the one whose literals bring the output to
exactly 1024 bytes, and its match nibble is ignored. Decoding ends as soon as
the output reaches exactly 1024 bytes, and the input must then end exactly at
the sub-block's end. A match that ends at byte 1024 therefore ends the
sub-block too, and any byte after its offset is input left over.

Because a match copies bytes already decoded, the first token of a sub-block
needs at least one literal, and an offset above 1020 is never valid.

5.3 Decode errors
-----------------

A sub-block is in decode error when any of the following holds:

- a match offset is 0, reaches before the first byte of the sub-block, or has
  a nonzero upper bit;
- the output would pass 1024 bytes;
- a token reads past the sub-block's end;
- the output reaches 1024 bytes with input bytes left over, or the input ends
  before it does.

Decoding stops at the error position of the first fault found. A token whose
match fails (an offset fault, or a match past 1024 bytes) has its literals
decoded, and its error position is the first byte of the match. For every
other fault it is the output position at which the failing token starts. Input
left over after a last literal run gives that run's start, input left over
after a match that fills the sub-block gives 1024, and input that ends early
gives the output reached. The lines of the sub-block that end before it are
returned with their decoded data, because they leave the lane as soon as they
are decoded. The line that holds the error position and every later line of
the sub-block are returned with ``host_rsp_error``. A header error gives every
line of the page ``host_rsp_error``. The other sub-blocks of the page are
returned normally. A page with at least one error return is counted in
``ERRORS`` and recorded in ``ERROR_INFO`` (section 4.2). Input left over after
a match that fills the sub-block puts the error position at 1024, so no line
carries the error, and the page is neither counted in ``ERRORS`` nor recorded
in ``ERROR_INFO``.

6 Return order
==============

The returns of one request leave in this order:

1. the requested line;
2. the other 63 lines in ascending line number.

A line leaves once it has been decoded and written to the return buffer and
every line before it in this order has left. The block accepts no other order,
so the order is fully defined for every page and every requested line.

7 Requests that meet
====================

Software that rewrites a compressed page in memory must complete the
rewrite before it writes ``INVALIDATE`` for the page's set. A request for the
page from the start of its rewrite until ``reg_ack`` of that write rises
returns its 64 lines with undefined data and error flags. The tables below
give the outcome wherever two requests can meet on one address or resource,
and say where the order is free.

7.1 Host requests and the header cache
--------------------------------------

The header cache looks up one request at a time, in the order accepted. A
lookup reads the header and tag macros on the edge that issues it and takes
the set's valid bit on the next edge, which is the lookup in the sense of this
section. No lookup is issued while a miss is open or while the looked-up
header waits for dispatch, and a fill is never bypassed to a lookup. An
invalidation below is one of the request's set or of all sets, and it counts
from the cycle in which the register block passes it to the cache.

================================================  ======================================================
Case                                              Outcome
================================================  ======================================================
two host requests for one page                    served and returned one after the other, in the order
                                                  accepted, without interleaving; the second hits on the
                                                  header that the first read or fetched, unless an
                                                  invalidation came between
two requests for different pages of one set       the second looks up after the first is done, misses
                                                  on the tag, and its fill replaces the set's header
                                                  and tag
request for a set whose header is being fetched   the request waits in the queue and looks up the cache
                                                  after the fill has been written
invalidation of the set before the lookup         the lookup misses, and its fill leaves the set valid
invalidation after the lookup, up to its fill     the request uses its own header, the cached one on a
                                                  hit and the fetched one on a miss; a miss's fill
                                                  writes the macros but leaves the set invalid; an
                                                  invalidation in the cycle of the fill write wins
invalidation after the fill write                 the set is invalid and later lookups miss
``INVALIDATE`` write against a host request       the order is free, because the two arrive on different
                                                  clocks; the invalidation is in effect before
                                                  ``reg_ack`` of its write rises, so every lookup after
                                                  that misses, also for a request accepted earlier and
                                                  still queued
header fetch and lane fetch in one cycle          the header fetch is issued first
================================================  ======================================================

7.2 Register accesses and traffic
---------------------------------

The register block performs one access at a time, and the four-phase
handshake keeps two accesses from overlapping. No read has a side effect. An
access is performed in one ``clk`` cycle, and the outcomes below hold for an
event in that cycle. Which ``clk`` cycle an access falls in is free, since the
request crosses from ``reg_clk``.

================================================  ======================================================
Case                                              Outcome
================================================  ======================================================
read of a counter in the cycle that it counts     returns the count before the event, and the event is
                                                  counted (``PAGES``, ``HITS``, ``MISSES``, ``ERRORS``)
write to a counter in the cycle that it counts    the counter is cleared and the event counted, so it
                                                  reads 1
``ERROR_INFO`` cleared as an error is counted     the new page's error is recorded
error while ``ERROR_INFO`` is valid               ``ERROR_INFO`` keeps the first error, and ``ERRORS``
                                                  counts the page
``COPY_WINDOW`` cleared as a figure is taken      the register is cleared, and the lane's figure is lost
                                                  until it changes or the lane's sub-block ends
``LANE_CYCLES_*`` cleared as a time is taken      the register is cleared, and that sub-block's decode
                                                  time is not recorded
``STATUS`` read while requests come and go        returns the state at the access (section 4.2)
================================================  ======================================================

7.3 Memory
----------

The table below gives the outcomes at the memory ports.

================================================  ======================================================
Case                                              Outcome
================================================  ======================================================
fetch requests in a row                           ``mem_req_valid`` is low for at least one cycle after
                                                  each transfer, so at most one request is made in two
                                                  cycles
beats of different ids                            accepted in any interleaving and steered by id
beat of a lane whose landing FIFO is full         waits at the head of the east skid, every later beat
                                                  waits behind it, header beats included, and
                                                  ``mem_rsp_ready`` falls while the skid is full; no
                                                  beat is dropped or reordered
beat of id 4 with no header fetch open            accepted and dropped
beat of id 5, 6 or 7                              accepted and dropped
================================================  ======================================================

7.4 Return path and host back-pressure
--------------------------------------

The table below gives the outcomes on the return path.

================================================  ======================================================
Case                                              Outcome
================================================  ======================================================
returns of two requests                           never interleave
next page's line meets the line being returned    the next page's line takes any free slot of the return
                                                  buffer; a lane starts it only while it holds a grant,
                                                  and no line of a later page starts (section 9.3)
host holds ``host_rsp_ready`` low                 ``host_rsp_valid`` and the return stay unchanged. No
                                                  line is read out while the three entries of the host
                                                  return stage are taken, so the lanes hold their
                                                  finished lines in the history. A lane stops decoding
                                                  when both of its history slots hold lines not yet
                                                  sent. Its input buffer then fills and its fetches stop
                                                  with its credits, and commands, lookups and finally
                                                  ``host_req_ready`` stop. No line is dropped or
                                                  reordered, and ``mem_rsp_ready`` is not held low by
                                                  it, because every fetched beat has space reserved.
                                                  Decoding resumes when ``host_rsp_ready`` is high
                                                  again.
================================================  ======================================================

7.5 Resets
----------

The table below gives the outcome of a reset that meets a transfer. The
details are those of section 2.

================================================  ======================================================
Case                                              Outcome
================================================  ======================================================
host request offered as ``rst_n`` is asserted     not accepted
``rst_n`` during a host request or return         the request and its remaining returns are lost, and
                                                  ``host_rsp_valid`` falls
``rst_n`` during a fetch or data beat             the fetch is lost and ``mem_req_valid`` falls; no beat
                                                  arrives after reset
``rst_n`` during a register transfer              the access is performed after reset, again if it was
                                                  performed before, unless ``reg_ack`` had already risen
                                                  or rises on an edge within 1 ns of the assertion
``reg_rst_n`` during a register transfer          the transfer is abandoned; an access that the core had
                                                  taken is still performed
================================================  ======================================================

8 Ports of the partition
========================

The partition ``dcmp_lane`` is placed four times. All its ports are on
``clk``. Its reset ``rst_n`` is the top's synchronized core reset, so it is
synchronous to ``clk``. Every output except ``scan_out`` comes from a flop.

===========================  =====  =====  ===================================================
Port                         Dir    Width  Description
===========================  =====  =====  ===================================================
``clk``                      in     1      core clock
``rst_n``                    in     1      synchronous reset, active low
``cmd_valid``                in     1      sub-block command valid
``cmd_ready``                out    1      command accepted
``cmd_length``               in     11     input length in bytes, 0 to 1024
``cmd_skip``                 in     5      bytes to drop at the start of the first beat
``cmd_raw``                  in     1      the sub-block is raw
``cmd_error``                in     1      header error: decode nothing, return 16 error lines
``cmd_first``                in     5      bit 4 set: the requested line is in this sub-block,
                                           bits 3:0 its line within the sub-block
``in_valid``                 in     1      input beat valid
``in_ready``                 out    1      input beat accepted
``in_data``                  in     256    one 32-byte beat
``in_credit``                out    1      one beat of input buffer space freed (one-cycle pulse)
``drain_phase``              in     2      column pair that this lane may write in this cycle
``drain_free``               in     16     the lane may start its next line of each number
``drain_valid``              out    1      drain transfer valid
``drain_line``               out    4      line within the sub-block
``drain_pair``               out    2      column pair: bytes ``16p`` to ``16p+15`` of the line
``drain_data``               out    128    the 16 bytes
``drain_last``               out    1      fourth and last transfer of the line
``drain_error``              out    1      the line is in decode error (section 5.3)
``stat_copy_window``         out    4      history round trip of the latest far match, cycles
``stat_error``               out    1      one-cycle pulse: a decode error was found
``stat_decode_cycles``       out    11     decode time of the last sub-block (section 4.2)
``stat_done``                out    1      one-cycle pulse: a sub-block was decoded, and
                                           ``stat_decode_cycles`` holds its decode time
``scan_en``                  in     1      scan shift enable
``scan_in``                  in     2      scan chain inputs
``scan_out``                 out    2      scan chain outputs
===========================  =====  =====  ===================================================

9 Partition transfers
=====================

9.1 Commands
------------

A command describes one sub-block. The lane accepts a command while it decodes
the previous one. The top fetches a sub-block's input before it offers the
command, and offers the command of page N+1 only once every lane has started
at least ``GATE_LINES`` (10) of its lines of page N, or page N has been
returned. Once that holds, the top offers the page's commands 7 cycles apart
for each lane ahead of the lane: one that has started more lines of page N, or
as many and comes earlier in page N+1's fetch order from the requested line's
lane. A lane with none ahead, and every lane when page N has been returned, is
offered its command one cycle after the gate opens, and no lane waits more
than 22 cycles. A lane therefore leads the last one by a bounded number of
cycles, and on valid pages whose sub-blocks decode in 128 cycles the commands
of consecutive pages still follow without a gap. A command with ``cmd_error``
or a length of 0 reads no input.

A lane loads a command that it holds in the cycle that ends the sub-block
before, unless the command is raw, has ``cmd_error`` or a length of 0, and
such commands load in the cycle after. Input of the sub-block before that
is left over after its output is full is dropped first, two chunks a cycle,
and a command that reads input loads once the last of it leaves.

9.2 Input beats
---------------

The beats of a command follow each other in address order. The first beat's
first ``cmd_skip`` bytes and the bytes after ``cmd_skip + cmd_length`` in its
last beat are dropped. The beats of the next command follow directly. The
number of beats of a command is ``ceil((cmd_skip + cmd_length) / 32)``, up to
33. The input buffer holds 32 beats (1 KB). After reset the top holds 32
credits for each lane. It takes one for each beat that it fetches and gets one
back on each ``in_credit`` pulse. The lane raises ``in_ready`` at most every
other cycle, since it writes a beat in two cycles.

9.3 Drain
---------

A line leaves the lane as soon as it is decoded, when its ``drain_free`` bit
is set. A line whose bit is clear at that time is held in the lane's history
and leaves later, once the bit is set. Held lines leave the requested line
first, when it is held, and then in ascending order. Lines of one number leave
in sub-block order, so a line is never sent ahead of the line of the same
number of an earlier sub-block. A lane starts a line only after it has seen
the bit low since it last started a line of that number, so it never acts on
a stale bit.

The top sets each bit by the page that the lane's next line of that number
belongs to, as listed below. The bit is low while a transfer of the line is
on its way, from the first transfer at the lane's output until the line is
written, and for at least one cycle after each first transfer reaches the top.

====================  ==========================================================
Next line's page      ``drain_free``
====================  ==========================================================
returning page        high
next page             high while the lane holds a grant of a return buffer slot
later pages           low
====================  ==========================================================

A line takes four transfers in four consecutive cycles. The top drives
``drain_phase`` of lane ``k`` with ``(t + k) mod 4`` from a free-running cycle
counter ``t``, so it advances by one in every cycle. The ``drain_pair`` of
each transfer equals ``drain_phase`` in the cycle of the transfer, which the
lane predicts from the phase it saw before, since its output is registered.
The four lanes therefore write different column pairs of the return buffer in
every cycle. ``drain_error`` is the same on the four transfers of a line. It is
set on the lines of a sub-block from the one that holds the error position on
(section 5.3), and those transfers carry no data.
