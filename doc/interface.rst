.. ============================================================================
.. interface.rst
.. Kotare-CMP ports, formats, registers and resets
.. ============================================================================

==================================
Kotare-CMP Interface Specification
==================================

1. Overview
===========

Kotare-CMP takes four streams of trigger objects, codes each object against
the object of the same rank in the previous crossing of its stream, and
delivers the coded bits in 512-bit pages on one page stream. A 32-bit AHB-Lite
port on its own clock holds configuration and status.

This document gives everything that is seen at the ports and registers. A
testbench that follows it can decode every page back to the objects that were
sent. Internal structure is in the Kotare-CMP Design Specification.

All multi-bit values are little-endian: bit 0 is the least significant bit,
and bit 0 of a code is the first bit of the code in the stream.

2. Ports
========

2.1 Top level
-------------

The top level ``kotare_cmp`` has the following ports. N runs from 0 to 3.

=====================  =====  ======  =====  ===============================================
Port                   Dir    Width   Clock  Description
=====================  =====  ======  =====  ===============================================
``clk``                in     1       n/a    Core clock, 1.0 GHz, 1.2 GHz in release 2.0
``rst_n``              in     1       async  Core reset, active low
``inN_valid``          in     1       clk    Input stream N beat valid
``inN_ready``          out    1       clk    Input stream N ready, a register output
``inN_data``           in     128     clk    Slot 0 object in [63:0], slot 1 in [127:64]
``inN_keep``           in     2       clk    Slot valid mask, bit s for slot s
``inN_start``          in     1       clk    First beat of a crossing
``inN_crossing``       in     12      clk    Crossing number, read on start beats
``page_valid``         out    1       clk    Page beat valid
``page_ready``         in     1       clk    Page beat ready
``page_data``          out    256     clk    Page beat
``page_last``          out    1       clk    Second beat of a page
``hclk``               in     1       n/a    AHB-Lite clock, 250 MHz, asynchronous to clk
``hresetn``            in     1       hclk   AHB-Lite reset, active low
``hsel`` .. ``hresp``  n/a    n/a     hclk   AHB-Lite slave signals (section 8)
``scan_en``            in     1       clk    Scan shift enable, timed in shift mode from
                                             release 1.3 (section 11)
``scan_in``            in     24      n/a    Scan chain inputs, 20 bits before release 1.2
``scan_out``           out    24      n/a    Scan chain outputs, low in the RTL, 20 bits before
                                             release 1.2
=====================  =====  ======  =====  ===============================================

In functional mode ``clk`` runs at no more than its rated frequency, 1.0 GHz
in releases 1.0 to 1.4 and 1.2 GHz in release 2.0, and ``hclk`` at no more
than 250 MHz. ``clk`` must also run at least four times as fast as ``hclk``.
The rated clocks give ratios of 4 and 4.8. Every bound in this document
holds over this whole range, and section 9 gives the reset lengths in
cycles of both clocks where both matter. Other frequencies are not
supported.

2.2 Lane partition
------------------

Each lane ``cmp_lane`` (instances ``u_lane0`` to ``u_lane3``) has the
following ports. Every input and output is registered inside the lane.

======================  =====  ======  =====================================================
Port                    Dir    Width   Description
======================  =====  ======  =====================================================
``clk``                 in     1       Core clock
``rst_n``               in     1       Core reset, active low, synchronous to clk
``in_*``                n/a    n/a     Input stream, as ``inN_*`` at the top
``lane_valid``          out    1       A pair is sent on the link this cycle
``lane_ready``          in     1       One credit returned this cycle
``lane_data``           out    128     Pair: first word in [63:0], second in [127:64]
``lane_pair``           out    2       Pair position in the page, 0 to 3
``lane_close``          out    1       This pair closes the page
``cfg_flush``           in     1       Flush request, one cycle
``cfg_idle_limit``      in     16      Idle time before an idle close, cycles, 0 is off
``stat_objects``        out    32      Objects coded since reset, modulo 2^32
``stat_bits``           out    32      Coded bits since reset, modulo 2^32
``stat_escapes``        out    32      Escaped fields since reset, modulo 2^32
``scan_en``             in     1       Scan shift enable
``scan_in``             in     4       Scan chain inputs
``scan_out``            out    4       Scan chain outputs, low in the RTL
======================  =====  ======  =====================================================

3. Input Streams
================

A beat is transferred on a rising edge of ``clk`` where ``inN_valid`` and
``inN_ready`` are both high. ``inN_ready`` does not depend on ``inN_valid``.
A source must hold a beat stable while ``inN_valid`` is high and
``inN_ready`` is low.

A crossing is the sequence of beats from one beat with ``inN_start`` high up
to the next such beat. Objects arrive in falling transverse momentum, so the
rank of an object is its position in the crossing. Slot 0 holds the object
of even rank and slot 1 the next one.

``inN_keep`` must be 11 on every beat of a crossing but the last, which may be
11, 01 or 00. A beat that carries ``inN_start`` may also have ``inN_keep`` 00,
and then carries only the crossing marker. The value 10 is not allowed. A beat
with ``inN_keep`` 00 and ``inN_start`` low may come anywhere, produces no
bits, and is left out when the rule above is applied. Beats that break these
rules are accepted and never stall the stream, but the coded stream that they
give is not defined.

``inN_crossing`` is read only on start beats. Gaps and wraps in the crossing
number do not change the coding.

4. Object Coding
================

4.1 Fields
----------

An object has six fields, coded independently in the order of the table.

=============  ======  =====
Field          Bits    Width
=============  ======  =====
pt             15:0    16
eta            27:16   12
phi            39:28   12
quality        47:40   8
isolation      55:48   8
flags          63:56   8
=============  ======  =====

4.2 Reference object
--------------------

The reference of an object of slot s is the object of slot s at the same slot
index in the previous crossing of the same stream. The slot index of an object
counts the objects of its slot earlier in its crossing, from 0. The reference
is zero in every field when the previous crossing had no such object, when
the slot index is 64 or more, and when no crossing has started since the core
reset. Objects before the first start beat after a reset belong to a crossing
with no previous crossing, and they are the references of the first crossing
that starts.

Only the first 64 objects of each slot of a crossing are kept as references,
so a crossing of more than 128 objects codes the rest against zero.

4.3 Residual
------------

For a field of width w with value x and reference value r, the lane forms
d = (x - r) mod 2^w, reads d as a signed w-bit number, and maps it to the
unsigned w-bit residual z = 2d for d >= 0 and z = -2d - 1 for d < 0.

4.4 Golomb-Rice code and escape
-------------------------------

Each field is coded with a parameter k (section 4.5) and the escape threshold
E = 6. Let q = z >> k.

- If q < E, the code is q one bits, a zero bit, and then the k low bits of z,
  least significant first. Its length is q + 1 + k.
- If q >= E, the code is the escape: six one bits, a zero bit, and then the w
  bits of the raw field x, least significant first. Its length is 7 + w.

An object code is the codes of its six fields in the order of section 4.1.
It is at most 106 bits long.

4.5 Parameter adaptation
------------------------

The lane has two coding engines. Engine s codes every object of slot s, so
the engines never share state. Each engine keeps, for each field, a sum A and
a count N. After a core reset A = 0 and N = 1.

The parameter for an object is

- k = the smallest value in 0 to w - 1 for which N x 2^k >= A, or w - 1 if
  there is none.

After the field is coded, with an escape or without, the state is updated:

- A = A + z and N = N + 1,
- then, if N = 32, A = floor(A / 2) and N = 16.

The parameter of every object therefore comes from the state after all
earlier objects of the same slot since the reset, with no further delay. A
stays below 2^(w + 5).

4.6 Crossing marker
-------------------

Every start beat codes a crossing marker: seven one bits followed by the
12-bit crossing number, least significant first, 19 bits in all. No object
code begins with seven one bits, so a decoder that sees them where an object
code can begin has found a marker.

4.7 Coded stream
----------------

Each lane produces one stream of bits. For every accepted beat, in order, it
appends:

1. the crossing marker, if ``inN_start`` is high,
2. the object code of slot 0, if ``inN_keep[0]`` is high,
3. the object code of slot 1, if ``inN_keep[1]`` is high.

A decoder of one lane's stream expects a marker or a slot 0 object after a
marker or a slot 1 object, and a marker or a slot 1 object after a slot 0
object. A beat adds at most 19 + 106 + 106 = 231 bits.

4.8 Compression ratio
---------------------

The compression ratio of a stream is 64 bits times the number of objects,
divided by the length of its coded stream with markers included. Page headers
and the padding of early closes are not counted. A stream compresses 5:2 or
better when this ratio is at least 2.5.

5. Pages
========

5.1 Page layout
---------------

A page holds 512 bits as eight 64-bit words. Words 0 to 6 carry 448 payload
bits and word 7 is the header. Every page holds bits of one lane only. Payload
bit i of a page is bit (i mod 64) of word (i / 64).

The pages of one lane, taken in sequence order, hold its coded stream: the
first VALID_BITS payload bits of each page, joined in order, give the stream
exactly. Payload bits at and above VALID_BITS are zero. A code may run from
one page into the next.

5.2 Page header
---------------

Word 7 has the following fields. Unused bits are zero.

=======  ================  ============================================================
Bits     Field             Description
=======  ================  ============================================================
1:0      LANE              Lane that produced the page
2        FLUSH             Closed early by a flush request
3        IDLE              Closed early by the idle time (0 when FLUSH is 1)
4        FIRST_VALID       A marker or object code begins in this page
13:5     VALID_BITS        Payload bits that belong to the stream, 1 to 448
22:14    FIRST_OFFSET      Payload bit where the first such code begins, else 0
34:23    FIRST_CROSSING    Crossing number of the beat of that code, else 0
50:35    SEQUENCE          Page count of this lane since the core reset, modulo 2^16
63:51    n/a               Zero
=======  ================  ============================================================

A full page has VALID_BITS = 448, FLUSH = 0 and IDLE = 0. The crossing number
of a beat is the number of the last start beat at or before it, and 0 before
the first start beat after a reset. The first page of a lane after a reset has
SEQUENCE 0.

5.3 Page boundaries
-------------------

A lane closes its open page in three cases:

- the page is full (448 payload bits),
- a flush request for the lane takes effect (CTRL.FLUSH, section 8),
- no beat of the lane has reached the packing stage for IDLE_LIMIT cycles
  (section 8).

A flush or idle close takes effect between two beats, at the stage where the
lane packs codes, and closes the page only if it holds at least one stream
bit. The next code then begins at payload bit 0 of the lane's next page. A
flush request that finds the page empty is dropped. Which beats accepted
around a flush request fall before the close is not specified. The idle
time counts cycles in which no beat reaches that stage (a beat held there by
backpressure is not idle), and restarts at each beat, including a beat with
no bits. The close happens after exactly IDLE_LIMIT such cycles. It never
closes an empty page, and it happens once for each pause. A new IDLE_LIMIT
applies to the pause in progress, counted from its start, so a limit below
the length of the pause so far closes the page at once. A flush request
takes priority over an idle close in the same cycle, and a close in the
same cycle as a beat acts before that beat.

5.4 Page stream
---------------

Pages leave on ``page_data`` as two beats. Beat 0 holds words 3 to 0 (word 0
in [63:0]) and beat 1 holds words 7 to 4, with ``page_last`` high. The
handshake is valid and ready: a beat moves on a rising edge of ``clk`` where
``page_valid`` and ``page_ready`` are high, and ``page_valid``, ``page_data``
and ``page_last`` stay stable while ``page_valid`` is high and ``page_ready``
is low.

Pages are sent in the order in which they were closed. The pages of one lane
are therefore sent in sequence order, and pages of different lanes may
interleave only at page boundaries.

In release 2.0, while ``page_ready`` stays high with n pages waiting, their 2n
beats are sent in 2n cycles, whatever the cycle in which ``page_ready`` rose.
In releases 1.0 to 1.4 a page register takes the next read only from the cycle
after its beat 1 is accepted, and reads use even cycles (section 7). After
``page_ready`` rises with pages waiting, ``page_valid`` is therefore low for
one cycle if beat 1 of the first page sent is accepted in an even cycle, and
one beat is sent every cycle from then on. The pages, their order and their
content are the same in every release.

The block holds at most 256 pages. Backpressure on ``page_ready`` holds the
input streams only once no free page is left (FREE_PAGES 0), with one
exception in release 2.0: while ``page_ready`` stays low with beat 1 of a
page on offer and another page waiting, the even cycles of the bank
schedule go to the page reader (section 7), and the lanes write in their
odd cycles alone, 64 bits a cycle each. A lane whose stream then codes to
more than that, a stream at full rate that compresses worse than 2:1, is
held by ``inN_ready`` before the block is full. While the block is full, the
lanes hold their input streams by ``inN_ready``, and no bit is lost.

6. Lane Link
============

The link from a lane to the page merger carries one pair of words a cycle at
most and uses credits. After a core reset the lane holds four credits. It
sends a pair by asserting ``lane_valid`` for one cycle, which costs a credit,
and it sends only while it holds a credit. The merger asserts ``lane_ready``
for one cycle for each pair that leaves its buffer for that lane, which gives
a credit back.

A lane sends the pairs of a page in position order, positions 0 to 3. Pairs
0 to 2 carry payload words 2p and 2p + 1. Pair 3 carries payload word 6 in
[63:0] and the lane's part of the header in [127:64] (every field but LANE
and SEQUENCE, which the merger fills in).

A pair is one of three kinds:

- complete: both of its payload words are final,
- partial (``lane_close`` low, not complete): it holds the bits that the lane
  has so far, zero above them, and is sent again, complete or as a larger
  partial pair, at the same position,
- closing (``lane_close`` high): always position 3, the last pair of the page.

On an early close the lane sends the rest of the page as zero pairs, so the
closing pair is still pair 3. A partial pair never closes a page.

The lane sends a partial pair when its staging buffer is empty and the oldest
bits that it has not yet sent have waited four cycles.

7. Page Merger
==============

The merger writes each lane's pairs, in the order sent, into the banks. A
page occupies one address in all eight banks, word w in bank w. Bank pair p
is banks 2p and 2p + 1, and pair position p of a page is written to bank
pair p.

Bank access follows a fixed schedule. Its cycles are counted from the end of
the core reset, and the first cycle after the reset is cycle 0. On even cycles
the page reader may read one whole page. In release 2.0 it may also read a
page into the register that offers beat 1 of another page, and keeps the read
only if that beat is accepted in the same cycle; a read that is not kept still
takes its even cycle, and the page stays at the head of the queue. On odd
cycle 2j + 1 lane L owns bank pair (L + j) mod 4. A slot whose owner has no
pair for that bank pair, and an even cycle with no page to read, go to another
lane whose oldest pair is for that bank pair, in rotating priority. A lane's
pairs are written strictly in the order that the lane sent them, so a later
send at the same position always overwrites an earlier one.

A page is closed when its closing pair is written, and its index then joins
the queue of pages to be sent. The header is written with the closing pair,
with LANE and SEQUENCE from the merger. A page is freed when its beat 1 is
accepted on the page stream.

The following table gives the outcome wherever two requests can meet on one
resource.

======================================  =========================================================
Requests                                Outcome
======================================  =========================================================
Two lanes, one bank pair, one slot      The owner writes. Other lanes wait for an owned or free
                                        slot. No pair is dropped.
Page read and lane write, one bank      Cannot happen: reads use even cycles, owned writes odd.
                                        A free even cycle goes to a lane only when no read is
                                        issued in it.
Partial pair and its later send         Both written at the same place, in order; the later wins.
Closing pair and later pairs of a lane  The next page's pair 0 waits until a free page is ready
                                        for the lane. Nothing is written into a closed page.
Flush request and traffic               The close falls between two beats (section 5.3).
                                        No bit is lost or repeated.
Flush request during an early close     Acts on the next page, and is dropped if that page is
                                        empty when it takes effect.
Flush request and full page together    A flush that takes effect with the beat that would fill
                                        the page closes the page before that beat. A flush just
                                        after the page filled finds an empty page and is dropped.
Idle close and flush request together   FLUSH is set and IDLE is clear.
Credit return and pair send, one cycle  Both take effect; the lane never holds more than four
                                        credits.
======================================  =========================================================

8. AHB-Lite Registers
=====================

8.1 Transfers
-------------

The slave takes an address phase when ``hsel``, ``hready`` and ``htrans[1]``
are high. Only word transfers are supported: a transfer with ``hsize`` other
than 010 gets the ERROR response and has no effect. ``haddr[1:0]``,
``hburst`` and ``hprot`` are ignored, so bursts act as single transfers.

Addresses 0x000 to 0x0FF are in the ``hclk`` domain and complete with no wait
state, except as section 9.2 gives after ``hresetn``. Addresses 0x100 to
0xFFF are in the ``clk`` domain and are carried by the register bridge.
A read has at most five wait states (``hreadyout`` low) while the bridge
crosses, and a write at most five in releases 1.0 to 1.4 and six in release
2.0. The transfer then ends with OKAY, or with ERROR when the core domain
is in reset (section 9). An unmapped address reads zero, ignores writes and
ends with OKAY (after the bridge's wait states, above 0x0FF). ERROR is the
usual two-cycle response.

The bounds follow from the bridge's two synchronizers. A request leaves the
slave at the first ``hclk`` edge after the address phase, except that a
release 2.0 write takes its data at that edge and sends its request at the
second (section 9.2). The core side takes the request, performs the access
and returns the acknowledge within 6 ``clk`` cycles, crossing delays
included, which is at most 1.5 ``hclk`` cycles at a ratio of 4 or more. The
acknowledge is therefore sampled cleanly by the second ``hclk`` edge after
the request, leaves its second stage at the third, and ``hreadyout`` is high
again from the fourth. That is the fifth edge after the address phase, or
the sixth for a 2.0 write. A core reset that stops the acknowledge is seen
by the slave no later, so the ERROR response also starts by that edge.

8.2 Register map
----------------

The registers are listed below. Reset values apply after the reset of their
own domain.

======  ==============  ======  ==========  ===================================================
Offset  Name            Access  Reset       Description
======  ==============  ======  ==========  ===================================================
0x000   ID              RO      0x4B430003  Bits 31:16 0x4B43, the block. Bits 15:0 the
                                            register map's revision: 1 in release 1.0
                                            (0x4B430001), 2 in releases 1.1 to 1.3,
                                            3 from release 1.4.
0x004   SCRATCH         RW      0x00000000  Free for software, hclk domain
0x008   BRIDGE          RO      n/a         Bit 0 CORE_RESET: the core domain is in reset
0x100   CTRL            WO      n/a         Bits 3:0 FLUSH: write 1 to request a flush of
                                            lane N. Reads zero.
0x104   IDLE_LIMIT      RW      0x00000040  Bits 15:0: idle close time in cycles, 0 is off
0x108   STATUS          RO      n/a         Bits 8:0 FREE_PAGES, bits 24:16 QUEUED_PAGES
0x10C   PAGES_SENT      RO      0x00000000  Pages whose beat 1 was accepted, modulo 2^32
0x110   LANE0_OBJECTS   RO      0x00000000  ``stat_objects`` of lane 0
0x114   LANE0_BITS      RO      0x00000000  ``stat_bits`` of lane 0
0x118   LANE0_ESCAPES   RO      0x00000000  ``stat_escapes`` of lane 0
0x11C   LANE0_STALLS    RO      0x00000000  From release 1.1: ``clk`` cycles in which
                                            ``in0_valid`` is high and ``in0_ready`` is low,
                                            modulo 2^32 in releases 1.1 to 1.3 and held at
                                            0xFFFFFFFF from release 1.4. Reads zero in
                                            release 1.0.
0x120   LANE1_OBJECTS   RO      0x00000000  Lanes 1 to 3 follow at a stride of 0x10
======  ==============  ======  ==========  ===================================================

A read of a ``clk``-domain register takes the whole 32-bit value at one
``clk`` edge m, between the transfer's address phase and its response. The
lane counters are read through two register stages, so they lag the stream by
at most 10 ``clk`` cycles from the beat's acceptance. A beat accepted at edge
e passes stages 0 to 7 at edges e to e + 7, is counted in the lane at e + 8
and in the top's copy at e + 9, so a value taken at edge m counts every beat
accepted at or before edge m - 10. A beat that backpressure holds in the lane
(section 10) is counted later by the cycles for which it is held. LANEn_BITS
counts markers and object codes, and no padding. QUEUED_PAGES counts closed
pages that have not been freed, including a page that is being sent.
FREE_PAGES counts pages that are neither queued nor held by a lane. Each lane
holds its open page and one prepared page, so FREE_PAGES reads 248 at rest.
STATUS and PAGES_SENT lag their events by one or two cycles.

LANEn_STALLS (from release 1.1) counts how long the link receiver of lane N
was held off: each rising edge of ``clk`` at which ``inN_valid`` is high and
``inN_ready`` is low adds one, whether or not the beat is later taken. In
releases 1.1 to 1.3 the count wraps modulo 2^32. From release 1.4 it
saturates: an edge that would add one to 0xFFFFFFFF leaves it at
0xFFFFFFFF, and the counter holds that value until the core reset clears it.
At 1 GHz a counter that stalls on every edge reaches the limit after about
4.3 s. The counters are in the ``clk`` domain and are read through the
register bridge like the lane counters. They behave as follows.

- Lag: the value taken at edge m holds the stall edges up to m - 2. A read
  never returns a mix of two counts.
- Core reset: the counters are cleared by the core reset. Let r be the first
  rising edge of ``clk`` at which ``rst_n`` is high and meets the setup time.
  Edges r and r + 1 never count, although ``inN_ready`` is low at them. From
  r + 2 on, every edge at which ``inN_ready`` is still held low after the
  release (section 9.1) counts where ``inN_valid`` is high. ``rst_n`` is
  asynchronous, so a release within the setup and hold window of an edge can
  move r by one edge.
- AHB reset: ``hresetn`` leaves the counters counting, and a saturated
  counter saturated. A read that it abandons has no effect on them.
- A lane that is held off by ``page_ready``, or by a stream that compresses
  worse than 5:2, counts every edge that its source offers a beat and waits.

Software tells the register maps apart by ID bits 15:0. Revision 2 adds
LANEn_STALLS to revision 1 and changes no other register. Revision 3 keeps
every register of revision 2 and changes only the meaning of LANEn_STALLS
at its limit: it saturates at 0xFFFFFFFF where revision 2 wraps to zero. So
LANEn_STALLS is present where that field is 2 or more, and a monitor may
read 0xFFFFFFFF as "at least 2^32 - 1 stall cycles" only where it is 3 or
more. Releases 1.2 and 1.3 change no register, so they keep revision 2.

Core-domain registers occupy 0x100 to 0x1FF. The gaps between them and every
address from 0x200 up read zero. Writes to read-only registers are ignored
and end with OKAY. Bits that no field names read zero, and writes to them
are ignored.

9. Resets
=========

9.1 Core reset
--------------

``rst_n`` may be asserted and released at any time. It must stay low for at
least 32 ``clk`` cycles and at least 6 ``hclk`` cycles. At the rated clocks
32 ``clk`` cycles are 8 ``hclk`` cycles at 1.0 GHz and 6.7 at 1.2 GHz, so
the first rule implies the second, which governs only with a slower
``hclk``. Within that time every register of the ``clk`` domain is reset,
including the core side of the register bridge, and the AHB side learns of
the reset and clears its request to the core side before the core side
leaves reset.

``inN_ready`` and ``page_valid`` are low at every rising edge of ``clk`` from
the eighth after ``rst_n`` falls. The AHB side sees the core reset at most
four ``hclk`` cycles after ``rst_n`` falls, and sees its end at most four
``hclk`` cycles after ``rst_n`` rises. In each case the change passes the
two ``clk`` stages of the core reset synchronizer and reaches the AHB side
within one ``hclk`` cycle at a ratio of 4 or more, is sampled cleanly
within one more, and leaves the second ``hclk`` stage one cycle later, at
the fourth rising edge of ``hclk`` at the latest. The AHB side then clears
its request at the fifth edge, and the minimum of 6 ``hclk`` cycles keeps
the core side in reset until that has reached it. While the core domain is
in reset:

- ``inN_ready`` and ``page_valid`` are low, so no beat is accepted or sent,
- every page, pair and coding state is discarded, the free list is full, and
  the sequence counts, the lane counters and IDLE_LIMIT return to their reset
  values,
- a transfer to 0x100 to 0xFFF ends with ERROR and has no effect,
- a transfer to 0x000 to 0x0FF completes normally.

A transfer to the core domain that is waiting when the core reset reaches the
AHB side ends with ERROR. The write may or may not have taken effect before
the reset. A read that the core has completed before the reset returns its
true value with OKAY, or ERROR, never another value with OKAY.

After ``rst_n`` rises, the input streams become ready within 8 cycles. A
beat offered in the first cycle after the release waits for ``inN_ready``.
BRIDGE.CORE_RESET reads 0 in every transfer whose address phase is at or after
the fourth rising edge of ``hclk`` after ``rst_n`` rises, and the first
core-domain transfer whose address phase comes after the AHB side has seen the
end of the reset completes normally.

9.2 AHB reset
-------------

``hresetn`` is asserted at any time and released synchronously to ``hclk``,
as AHB-Lite requires. It must stay low for at least 8 ``hclk`` cycles. While
it is low, ``hreadyout`` is high and ``hresp`` is low, SCRATCH returns to zero,
and both sides of the register bridge return to idle. A transfer in progress
is abandoned. A core-domain write that it abandons may or may not take
effect, with the data that was written. The core domain keeps its
configuration and keeps compressing, and no page is lost.

In release 2.0 the slave takes a write's data at the first ``hclk`` edge of
its data phase and makes the bridge request at the second. ``hresetn`` low
at either edge stops that step straight from the pin, as it stops a write
to SCRATCH. A fall before the second edge therefore abandons the write with
no effect, and a write whose request was made carries the data taken at the
first edge, a whole cycle before the fall, whatever ``hwdata`` does after
it. At the request edge the pin stops only the request itself, and the
request's address and direction are taken whatever the pin does. A fall at
that edge therefore makes either no request or one with the transfer's own
address, direction and data, so a read never becomes a write and a write
never reaches another register. No request is made while ``hresetn`` is
low. Releases 1.0 to 1.4 differ here, as their release notes give (Known
Faults).

The slave's own synchronized reset ends two ``hclk`` cycles after
``hresetn`` rises, at the second rising edge of ``hclk`` at which
``hresetn`` is high. A transfer whose address phase comes before the
synchronized reset has ended, at either of those two edges, is captured,
held with ``hreadyout`` low until then, and then completes normally. The hold
adds two wait states to a transfer taken at the first edge and one to a
transfer taken at the second. ``hreadyout`` and ``hresp`` follow ``hresetn``
in the same cycle that it falls.

9.3 Both resets
---------------

The two resets may overlap in any way. Each still obeys its own minimum
length, and the state after both have ended is the reset state of the whole
block.

The AHB side follows the core reset while ``hresetn`` is asserted as at any
other time. After ``hresetn`` is released, each transfer therefore sees the
core reset as section 9.1 gives. While the AHB side sees the core reset,
BRIDGE.CORE_RESET reads 1 and a core-domain transfer ends with ERROR and has
no effect. A core-domain write sent after the AHB side has seen the end of
the core reset takes effect once and ends with OKAY. Releases 1.0 to 1.4
differ here, as their release notes give (Known Faults).

10. Performance
===============

Each lane accepts one beat a cycle while its coded stream keeps up. With
all four streams at full rate, crossings of 48 objects back to back, each
stream compressing 5:2 or better over its whole length, with statistics
that do not change along it, and ``page_ready`` high, the block accepts 8
objects a cycle with no stall. Otherwise the lanes stall by ``inN_ready``,
and no object is lost or repeated.

When no other lane is writing, the last bit of an object accepted in cycle 0
is written into a bank by cycle 20. A page filled by a beat accepted in
cycle 0 is offered on ``page_data`` by cycle 26 when no other lane writes
and no page waits ahead of it, in every release. Its closing pair is written
by cycle 20, and the page joins the ready queue in cycle 21, heads it in
cycle 23, is read in cycle 23 or 24 because reads use even cycles, and shows
on ``page_data`` two cycles after the read.

With all four lanes at full rate, each lane writes a pair only in a slot
that it owns or that is free, so a pair can wait up to three owned slots for
its bank pair, and neither bound applies.

11. Scan
========

Every flip-flop is a scan flip-flop with a synchronous reset. ASAP7 scan
flip-flops have only an inverting output, so a chain may invert its data.
In the RTL the scan outputs are low and the scan inputs are unused. Shift
runs at up to 100 MHz on ``clk`` and ``hclk`` with ``scan_en`` high, and the
two clocks are driven in phase at the ports. The spare flops of release 1.3
are on no chain.

The top's chains are given in the following table. Release 1.2 adds chains
20 to 23 and spreads the top's ``clk`` flops over seven chains in place of
three. The polarity of each chain follows from the final netlist and is
listed in the release notes.

======  ========  ==========================  ==============  ============
Chain   Clock     Holds                       Flops, 1.0/1.1  Flops, 1.2
                                                              to 2.0
======  ========  ==========================  ==============  ============
0-15    ``clk``   lane N owns 4N to 4N+3      986 or 987      986 or 987
16-18   ``clk``   the top's ``clk`` flops     2,285 / 2,329   998
19      ``hclk``  the top's ``hclk`` flops    114             114
20-23   ``clk``   the top's ``clk`` flops     absent          998 or 999
======  ========  ==========================  ==============  ============

A full load takes as many shift cycles as the longest chain holds: 2,329 in
release 1.1 and 999 in releases 1.2 to 2.0.

A shift overwrites every register, the counters of LANEn_STALLS and the
AHB domain's registers included. After a shift, ``rst_n`` and ``hresetn``
must both be asserted, each for its minimum length (section 9), before the
block is used again.

``scan_en`` must change only while both clocks are stopped, or at least one
shift period (10 ns) before the next edge of either clock. A capture cycle
pulses one of ``clk`` and ``hclk``, because paths between the two domains'
registers are not timed.

Release 1.3 times ``scan_en`` in shift mode as an input on ``clk`` with a
budget of 0 to 4 ns, at every SE pin of the flops and clock gates of both
domains and of the lanes, at SS and FF. The ``hclk`` domain's SE pins are
timed against ``clk`` on the in-phase rule above. Releases 1.0 to 1.2 hold
``scan_en`` constant in both modes and do not time its change.
