.. ============================================================================
.. specification.rst
.. Kotare-CMP design specification, floorplan and clocking
.. ============================================================================

===============================
Kotare-CMP Design Specification
===============================

1. Design
=========

Kotare-CMP is the lossless compressor for Level-1 scouting trigger objects
on ASAP7 at a 1.0 GHz core clock. Four lanes each accept a 128-bit
valid/ready stream of two 64-bit objects a beat, code every field against the
object of the same rank in the previous crossing, and pack the codes into a
stream of 64-bit words. The top merges the four word streams into 512-bit
pages in eight single-port banks and sends each page as two 256-bit beats to
the readout DMA. A 32-bit AHB-Lite port on its own clock holds configuration
and status. What is seen at the ports is specified in the Kotare-CMP
Interface Specification.

The block is built as two levels, given in the following table.

==============  =========  =====================================  ==========================================
Level           Instances  Contents                               Macros
==============  =========  =====================================  ==========================================
``cmp_lane``    4          Coding engines, packers, link           2 fakeregfile_128x64, 2 fakeregfile_64x64
``kotare_cmp``  1          Page merger, banks, registers, bridge   8 fakeram_256x64
==============  =========  =====================================  ==========================================

The lane is hardened once and placed four times as ``u_lane0`` to
``u_lane3``. ``ENGINES``, the number of coding engines in a lane, is 2, so a
lane codes a whole beat each cycle.

2. Lane
=======

2.1 Pipeline
------------

The lane runs one beat a cycle. Stages 0 to 7 advance together under one
registered enable, and the stages after 7 run freely. The stages are listed
below.

=====  ==============================================================================
Cycle  Work
=====  ==============================================================================
0      Input register with a second entry, so ``in_ready`` is a register. Slot
       index counters, reference half and valid counts.
1      Reference read and current-object write, issued together.
2      Reference data registered after the macro output, zeroed where not valid.
3      Field split, modulo difference and zigzag, per field and engine.
4      Golomb-Rice parameter, field code, length and escape, and the state update.
5, 6   Object packer: six field codes and the marker into one code per slot.
7      Lane bit-pointer update, page position, header tracking, early close.
8      Lane shifter into the word accumulator, and the output buffer.
9      Pair forming and the staging FIFO, or its bypass when empty.
10     Link output register.
11     Top link register.
12     Bank write.
=====  ==============================================================================

2.2 Reference memories
----------------------

Each slot has a fakeregfile_128x64 split into two halves of 64 words. The
current crossing writes one half and reads the other, and the halves swap at
every start beat. The read and the write are issued in the same stage, so a
crossing that follows a short one reads every word at least one cycle after
it was written, and the two never address the same half. The read data is
registered before the subtract, because the macro's 218 ps read delay and a
64-bit subtract do not fit one cycle with the wire to the engines.

2.3 Coding engines
------------------

Engine s codes the objects of slot s. For each field it keeps the sum A and
the count N of interface section 4.5. The sum is a one-cycle loop. The
parameter for the next object is computed from the updated state and
registered with it, so the code of stage 4 starts from a registered k.

2.4 Lane packer
---------------

The bit pointer holds the bit count of the partial word. Each cycle it adds
the lengths of both codes, and its carry-out gives the words completed, 0 to
4. This is the only one-cycle loop of the packer. The shift of the codes by
the pointer happens in the next stage, outside the loop.

Completed words enter a 16-word output buffer, which takes up to four words a
cycle and gives one pair a cycle to the staging FIFO. The enable of stages 0
to 7 is cleared for the next cycle when more than eight words wait after the
cycle's drain. When the drain stops, the beats in stages 7 and 8 can still
add four words each, so the buffer never holds more than 16 words. At full
rate on a 5:2 stream, a crossing start brings two beats of up to 256 bits,
and the buffer absorbs them without a stall.

The two fakeregfile_64x64 form one staging FIFO of 64 pairs, one word of a
pair in each macro. Word 7 of every page is the header, so a page is exactly
four pairs, and pairs never straddle pages. The lane sends its partial pair
when the staging FIFO is empty and the oldest unsent bits have waited four
cycles.

2.5 Latency
-----------

Without contention, an object accepted in cycle 0 reaches the accumulator in
cycle 8. Its bits leave the accumulator by cycle 12, as a complete pair or as
a partial pair after the four-cycle wait, and are written into a bank by
cycle 16 to 20.

3. Page Merger
==============

The eight banks are fakeram_256x64, so the page buffer holds 256 pages. The
bank schedule is fixed (interface section 7), so the bandwidth of a lane
never depends on arbitration. A lane that fills a page without pause writes
its pairs 0 to 3 in consecutive owned slots.

The free list is a 256-bit map with a two-level search, 16 groups of 16
pages, which keeps one free page prepared for each lane. The ready queue is a
first-in first-out list of 256 page indices in flip-flops.

The page reader holds two 512-bit page registers, four beats in all, and
reads a page on an even cycle only, because the banks' read data lasts only
until the next odd cycle writes. It captures the data in the cycle after the
read, and the page shows on ``page_data`` two cycles after the read. A read
goes into the register to be filled next, when that register is empty or is
offering its second beat. The read commits, and takes the page from the
ready queue, when the register is empty or the second beat is accepted in
the same cycle; otherwise its data is not captured and the page stays at the
head of the queue for the next even cycle. A register whose second beat is
accepted on an even cycle is so refilled in that cycle, and while
``page_ready`` stays high and pages are waiting, the stream sends one beat
every cycle in either phase of the bank schedule. The banks' enables and
the lanes' write slots depend only on registers, and ``page_ready`` reaches
only the commit, which feeds flip-flop inputs.

A read that does not commit takes its even cycle from the lanes. While
``page_ready`` stays low with a second beat on offer and another page
waiting, every even cycle is such a read, and the lanes write in their odd
cycles alone, which carry 64 bits a cycle for each lane, a stream that
compresses 2:1 at full rate.

Releases 1.0 to 1.4 read only into an empty register. Their register is
free only from the cycle after its second beat is accepted, so in one phase
of the bank schedule the stream has one empty cycle after ``page_ready``
rises with pages waiting (Kotare-CMP 1.4 Release Notes, section 7).

4. Registers and Bridge
=======================

The AHB-Lite slave holds ID, SCRATCH and BRIDGE in the ``hclk`` domain. An
access to the ``clk`` domain raises a request toggle that is synchronized
into ``clk``. The core side performs the access and returns an acknowledge
toggle through a synchronizer, and ``hreadyout`` is low meanwhile. The
address, the write data and the read data are held stable while the toggles
differ, so they cross as qualified data. The read-data register has no reset
and changes only when the core performs a read, so a core reset cannot
replace a completed read's value before the AHB side samples it.

From release 1.1, the top holds one input stall counter a lane
(LANEn_STALLS, Interface Specification, section 8.2). A register at each
lane's input pins holds ``inN_valid && !inN_ready`` of the last cycle, and a
32-bit counter in the register block adds it in the next cycle. Both are
cleared by the core reset. The counters have no clock gate: their 132
flops cost about 0.2 mW of clock power, and a stalled stream changes them
on most cycles anyway. The counters are selected behind the 1.0 read
multiplexer, which keeps its own net, so that the change can be made as a
functional ECO on the routed 1.0 top. The Kotare-CMP Release 1.1 Change and
ECO Plan gives their placement, scan chains and timing. From release 1.4 a
counter at all ones holds until the core reset. The gate-level change gates
each lane's registered stall bit with the counter's all-ones condition,
built from spare cells of the 1.3 top and the counter's own carry chain
(Kotare-CMP Release 1.4 Change and ECO Plan, section 2).

5. Clocks and Resets
====================

5.1 Clocks
----------

The clocks are given in the following table.

========  =========  ==============================================  ============
Clock     Frequency  Domain                                          Shift mode
========  =========  ==============================================  ============
``clk``   1.0 GHz    Lanes, page merger, core side of the bridge     100 MHz
``hclk``  250 MHz    AHB-Lite slave, AHB side of the bridge          100 MHz
========  =========  ==============================================  ============

The clocks are asynchronous. The register bridge and the reset
synchronizers are the only crossings, and each is bounded by a maximum delay
of 1.0 ns in the constraints.

5.2 Resets
----------

Every register is reset synchronously. ``rst_n`` enters a two-stage
synchronizer in ``clk``. The core reset reaches each lane through one
pipeline register at the top and one register inside the lane.
``hresetn`` enters a two-stage synchronizer in ``hclk``. Each side of the
bridge is also reset by the other domain's reset through a synchronizer. The
AHB side's synchronizer of the core reset is itself not reset by
``hresetn``, so the slave's first decision after the release sees the core
reset as it stands, no older than in any other cycle. The AHB slave's
transfer state, its local write strobe, ``hreadyout`` and ``hresp`` are
reset by ``hresetn`` itself, which AHB-Lite releases synchronously to
``hclk``, so that an access in the first cycle after the release is
captured.

The assertion of ``hresetn`` is asynchronous. At the edge where it falls,
each bit of the transfer state can take either its reset value or its next
value. The states are encoded as the following table gives, so that SEND
alone has bits 2 and 1 both set. No such mix is then SEND unless SEND was
the next state. The flip of the request toggle and the write-data load
also carry the pin, so neither acts at an edge at which ``hresetn`` is
low, and a mix that gives LOAD loads nothing. The request's address and
direction are loaded in SEND without the pin. At the request edge the pin
therefore reaches the toggle alone among the request's registers, and a
toggle that flips carries the transfer's own address, direction and data,
however the fall divides between the flops. The proof ``ahb_reset_split``
shows for every state that the register reaches that no mix is SEND unless
SEND was next, that a request comes only from SEND and a data load only
from LOAD, and that neither is made while ``hresetn`` is low. The AHB
reset split bench finds, at each data-phase edge of three bridged
transfers, the flops whose next value depends on the pin, and deposits
their mixes of pin-high and pin-low values.

==============  ======  =====================================================
State           Code    Meaning
==============  ======  =====================================================
READY           000     Idle, ``hreadyout`` high (the reset state)
ERROR_FIRST     001     First cycle of an ERROR response
ERROR_SECOND    010     Second cycle of an ERROR response
HOLD            011     Transfer captured during the synchronized reset
LOAD            100     Bridged write, its data loaded at the next edge
WAIT            101     Bridge request out, waiting for its acknowledge
SEND            110     Bridge request made at the next edge
==============  ======  =====================================================

A bridged write takes its data from ``hwdata`` in LOAD and makes its
request one edge later, in SEND. An edge that still makes a request, though
``hresetn`` fell just ahead of it, therefore carries data taken a whole
cycle before the fall.

Releases 1.0 to 1.4 encode SEND as 100 and WAIT as 101. A mix of WAIT and
READY there gives SEND, which can make a second bridged write of whatever
``hwdata`` holds. They also take a write's data and request at one edge
without regard to the pin, and hold the AHB side's copy of the core reset
at 0 while ``hresetn`` is low (Kotare-CMP 1.4 Release Notes, section 7).

The minimum reset lengths of the interface specification are derived below.

===========  ===============================================================  ==========
Reset        Path that must be cleared                                        Cycles
===========  ===============================================================  ==========
``rst_n``    Synchronizer (2), top pipeline (1), lane register (1), gate (1)   5 clk
``rst_n``    Core reset into the AHB side: 2 hclk stages plus 1 hclk cycle     12 clk
``rst_n``    Specified minimum, with margin for the hclk phase                 32 clk
``hresetn``  Synchronizer (2), AHB reset into clk (2 clk, under 1 hclk)        3 hclk
``hresetn``  Specified minimum                                                 8 hclk
===========  ===============================================================  ==========

6. Scan and Clock Gating
========================

Every flip-flop is a scan flip-flop with a synchronous reset. ASAP7's SDFH
cells have only QN, so chains invert. Scan flip-flops are swapped in after
the floorplan and stitched by location after the first global placement. The
scan ports stand in the RTL with the outputs tied low, so that the lane's
LEF and RTL agree. The lane has four chains. The top has three ``clk``
chains and one ``hclk`` chain, and passes chains 0 to 15 through the lanes.
No chain mixes clocks, and no chain ends on a synchronizer's first stage.
From release 1.1, the 132 new flops of the stall counters join chains 16,
17 and 18, 44 flops each, where each chain passes nearest the register
block, so the three chains stay equal at 2,329 flops. Release 1.2 widens
the scan ports to 24 and spreads the top's ``clk`` flops over seven chains
(16 to 18 and 20 to 23) of 998 or 999, in strips from west to east taken
in the order of the chains' pins. The stitch and the constraints read the
number of core chains from the scan ports (Kotare-CMP Release 1.2 Change
and Implementation Plan). Release 1.3 keeps these chains and adds 130
spare scan flops, named ``spare_NN_K``, which join no chain (Kotare-CMP
Release 1.3 Change and Implementation Plan).

Clock gates are ASAP7 ICG cells behind a wrapper, with SE on ``scan_en``. The
wrapper also opens the gate while its domain's synchronized reset is
asserted, so every gated register sees the reset. The lane has one gate for
each engine, one for the staging path and one for the packer. The top has
one for each lane link, one for the page register, one for the counters and
one for the register file.

7. Budgets
==========

7.1 Bandwidth
-------------

The following table gives the bandwidth at full rate on a 5:2 stream.

============================  ============================  ==========================================
Path                          Needed                        Capacity
============================  ============================  ==========================================
Input, per lane               2 objects a cycle             2 objects a cycle
Coded bits, per lane          51.2 bits a cycle             56 payload bits a cycle (9% spare)
Bank writes, all lanes        7.3 words a 2-cycle period    8 words a 2-cycle period
Lane packer bursts            2 beats of 256 bits           16-word output buffer, 4 in and 2 out
Bank reads and page stream    234 bits a cycle              256 bits a cycle
============================  ============================  ==========================================

7.2 Timing
----------

Timing uses the slow corner (SS, 0.63 V, 100 C) with 30 ps of setup
uncertainty, 8 ps of hold uncertainty and 5% on-chip variation. Hold is also
met at the fast corner. The planned setup margins are 60 ps after placement,
40 ps after the clock tree and 20 ps after global routing.

Every lane port is registered next to its pin, and every top register on a
lane link is next to the link's entry. The lane's port budgets are given in
the following table.

=====================================  ========  =================================================
Lane ports                             Budget    Derivation
=====================================  ========  =================================================
``in_*`` inputs                        550 ps    400 ps outside plus the top's port buffer and wire
``lane_ready``, ``cfg_*``, ``rst_n``   600 ps    top register and wire
``lane_*``, ``in_ready``, ``stat_*``   600 ps    wire to the top register
=====================================  ========  =================================================

The links of lanes 0 and 3 cross lanes 1 and 2 on M6, with repeaters only in
the channels, and have about 0.4 ns for about 150 um.

7.3 Static IR drop
------------------

The 3% limit per rail is shared as 1.0% inside a lane and 2.0% in the top.
Each fakeregfile is taken at 1.5 mW and each fakeram_256x64 at 2.0 mW.

8. Floorplan
============

8.1 Strip
---------

The die is a 5:1 strip of 517.992 by 104.22 um (53,985 um2) between the link receivers on
the south edge and the readout DMA on the north edge, with the AHB-Lite
fabric on the west edge. From west to east it holds a 10 um margin for the
AHB port buffers, lane 0, a channel, lane 1, the top region, lane 2, a
channel and lane 3. Lanes 0 and 1 are placed R0 with their link pins on
their east edges, and lanes 2 and 3 are placed MY with their link pins on
their west edges. The channels are at most 12 um wide and hold top rows for
the link repeaters. Each lane spans the strip's height less a south margin of
about 6 um for the input port buffers and a north margin of about 3 um. The
row segments of the margins and channels are shorter than the stock tap step
serves beside a macro, so the flow places a tap in each of them by script.

8.2 Lane
--------

A lane is 87.264 by 95.04 um, sized so that the routed lane is at 54%
utilization. The outline was first derived in the following table from the
first synthesis (R001), with the placement repair measured on the first
placed lane (R002).

=================================================  ===========
Item                                               Area (um2)
=================================================  ===========
Cells after synthesis                              2,785.3
Scan swap, 3,947 flip-flops at 0.073 um2           288.1
Port buffers, 402 ports                            41.0
Repair at placement, 4%                            111.4
Macros                                             1,030.0
Hold buffers at 316 macro inputs and shift paths   118.1
Clock tree                                         35.5
Routed total without taps                          4,409.4
Core at 54%, with 0.4% for taps                    8,226.6
=================================================  ===========

At the core height of 93.96 um this gave a core 87.55 um wide and a lane
88.992 um wide on the 0.432 um grid. That lane routed at 53.0% with
4,376.8 um2 of cells and taps (R007), because hold repair added fewer cells
than the estimate. The outline was then corrected once, ahead of RTL
freeze (R009), to the grid step nearest 54% for that area. That gives a
core of 86.184 by 93.96 um (8,097.8 um2) and a lane 87.264 um wide, which
routed at 53.8% at freeze (R011). The die is made up as the next table
shows.

==========================================  ==========
Item                                        Width (um)
==========================================  ==========
West margin, AHB port buffers               10.368
Lanes 0 and 1, 87.264 each                  174.528
Channel between lanes 0 and 1               11.664
Top region                                  134.352
Shift of the mirrored lanes onto tracks     0.024
Lanes 2 and 3, 87.264 each                  174.528
Channel between lanes 2 and 3               11.664
East margin                                 0.864
Die                                         517.992
==========================================  ==========

The die is 104.22 um high, from a south margin of 6.48 um, the lane height
of 95.04 um and a north margin of 2.7 um. Its input pins are on its south edge. The reference memories
stand against the south part of its west edge with their pins facing east,
next to the difference stage. The staging memories stand against its east
edge with their pins facing west, next to the packer and the link pins. The
engines sit between them.

8.3 Top region
--------------

The top region is 134.352 um wide and spans the strip's height. Its width
comes from the area of the top's placed cells without port buffers
(4,370 um2 in R002), taken at 60%, plus the 6,583 um2 that the banks and
their keep-outs block, so 4,370 / 0.60 + 6,583 = 13,866 um2. The top's cells are held inside the region during global
placement, and the channels and margins hold only port buffers and link
repeaters. The banks stand in four columns of
two, with each column's pins facing a logic channel. The page merger and the
bank multiplexers sit between the columns, the link registers at the
region's west and east edges, the page register along its north edge, and
the register block at its west side.

8.4 Layers and power
--------------------

Lanes route on M1 to M5 with their power straps on M5, 0.312 um wide at a
4.32 um pitch. The top routes on M1 to M7 and crosses the lanes on M6. M8
and M9 carry the top's power mesh, which reaches each lane's M5 straps and
the top region's own grid through via stacks. The lane abstract obstructs M1
to M5 only.

The M8 straps are 0.48 um wide and come in VSS and VDD pairs at an 8.64 um
pitch, and the M9 straps are 1.6 um wide at the same pitch. One M8 pair
straddles the lanes' middle row at 54.0 um. Sign-off takes a lane's current
at that row, so both rails have a via stack within 0.12 um of it. A stack
over a lane has four columns and six rows of cuts, and keeps its M6 and M7
pads under the 0.64 um width limit of M6. Over the top region the stacks
keep four rows, because M6 carries the buses across the banks there.
