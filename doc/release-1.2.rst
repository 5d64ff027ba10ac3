.. ============================================================================
.. release-1.2.rst
.. Release notes of Kotare-CMP 1.2
.. ============================================================================

============================
Kotare-CMP 1.2 Release Notes
============================

1. Release
==========

Kotare-CMP 1.2 is the top implemented again from synthesis to GDS after
the release 1.1 ECO, with the function of 1.1 and its scan load balanced
over 24 chains. The top's ``clk`` flops lie in seven chains of 998 or 999
flops in place of three of 2,329, so a full scan load takes 999 shift
cycles (9.99 us at 100 MHz) in place of 2,329. The lanes, the outline, the
floorplan and every pin of 1.0 are kept, and eight scan pins are added on
the north edge (Release 1.2 Change and Implementation Plan).

The release is built from commit ``d24e1cd`` by ``make release`` on a
clean checkout, run R022. That run rebuilt 1.0 and 1.1 byte for byte, then
the 1.2 top, ran the whole sign-off of the lane and of the three tops with
the release bars, one at a time, and the project's checks on each layout.
The verdict lines of the four sign-off runs are these, as printed.

.. code-block:: text

   SIGNOFF PASS cmp_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kotare_cmp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The target ended with ``signoff: failed: signoff-checks check-eco eco-checks r12-checks``,
as it must while the project's own misses stand (section 4), and the
design is not signed off on those items. The 1.2 top's final DEF is
``d61e2c05...`` and its GDS ``5c317412...``, as the first build of R021
gave.

2. Changes from 1.1
===================

The following table gives what changed at the block's boundary and in its
layout.

=============================  ==========================================================
Item                           Change
=============================  ==========================================================
Scan ports                     ``scan_in[23:0]`` and ``scan_out[23:0]``, 20 bits in 1.0
                               and 1.1. The eight new pins are on M5 at the north edge,
                               every earlier pin keeps its place
Scan chains                    16 to 18 and 20 to 23 hold the top's ``clk`` flops, 998
                               each and 999 in chain 23. Chains 0 to 15 and 19 as 1.0
Function, registers, ID        As 1.1. ID stays 0x4B430002, because the register map
                               is 1.1's (Interface Specification, section 8.2)
Top layout                     Implemented again on the 1.0 floorplan: new placement,
                               clock tree and routing. The 1.1 ECO's rebuilt cells and
                               repeater clocks are gone
Top cells                      21,790 after synthesis, 32,470 placed (1.1: 21,260 and
                               31,649)
Timing views and abstract      Written from the 1.2 database
=============================  ==========================================================

3. Figures
==========

The release's targets and figures are given in the following table, from
R022, with 1.0's figure where the target is 1.0's.

=========================================  =====================  =====================================
Target                                     Bound                  Release 1.2
=========================================  =====================  =====================================
Longest chain of the block                 1,000 flops            999 (chain 23)
Seven core chains                          within one flop        998 to 999 flops
Scan shift through every chain             24 chains              pass, faulty copies fail
Setup at SS, functional and shift          0 ps                   +59.1 and +181.8 ps (1.0: +82.9
                                                                  and +194.1 ps)
Hold at FF, functional and shift           0 ps                   +11.0 and +11.0 ps (1.0: +9.6)
Flat setup and hold, functional            0 ps                   +56.3 and +10.7 ps
Flat setup and hold, shift                 0 ps                   +183.4 and +10.7 ps
Stage margins                              60, 40 and 20 ps       +134.1, +40.9 and +54.1 ps
IR drop, top share                         2.0%                   0.84% VDD, 0.91% VSS (est.)
SLVT share                                 35%                    1.1% top, 1.7% block
Channels                                   12 um                  11.664 um
Top cells after synthesis                  48,000                 21,765
Die area                                   53,985 um2             53,985 um2
DRC and LVS                                as for 1.0             pass
Throughput                                 8000 objects/kcycle    8000 objects/kcycle
Coverage                                   sign-off bars          99.7% lines and branches
Mutants                                    sign-off bars          96.7% all, 90.0% control
Equivalence with the 1.2 RTL               proved                 sign-off equiv, equivalence tool
RC estimate, nets over 50 um within 10%    every net              1,256 of 1,630 outside (1.0:
                                                                  1,325 of 1,746)
Slack within 25 ps of sign-off             worst 1,000            1 outside, 28.9 ps (1.0: 1,
                                                                  28.3 ps)
Power, workload, TT                        none                   191.8 mW block (est.)
Full scan load at 100 MHz                  none                   9.99 us (1.1: 23.29 us)
=========================================  =====================  =====================================

4. Known Misses
===============

The misses of 1.0 stand for 1.2, with the figures of the 1.2 layout. Each
stands in ``signoff/pending``.

- The RC estimate: 1,256 of 1,630 top nets over 50 um are outside 10% of
  their extracted delay (1.0: 1,325 of 1,746).
- The slack correlation: 1 of the worst 1,000 endpoints is 28.9 ps from
  its signed-off slack, bank 3's write data bit 59, where the global route
  read a net slower than the extraction (1.0: 1 endpoint, 28.3 ps).
- The timing model gives ``rst_n`` 165 to 284 ps more setup slack than the flat
  block, because the block bounds that asynchronous input by a maximum
  delay without clock latency, which a model cannot carry.
- The two equivalence runs of lane mutants without an answer, as in 1.0.

5. Weaknesses
=============

The weaknesses of 1.0 and 1.1 stand where they concern 1.2 (Kotare-CMP
1.0 Release Notes, section 4, and 1.1 Release Notes, section 5). These are
new or changed.

- Neither mode times a change of ``scan_en``, and captures between ``clk``
  and ``hclk`` are not timed. The interface specification, section 11,
  gives the rules that a tester must keep. No testbench runs a capture
  cycle or the two resets after a shift (design review, F1 and F2).
- Setup at SS is 23.8 ps below 1.0's (+59.1 against +82.9 ps), on
  ``page_ready`` into the page reader, which carries five hold buffers
  because the input's minimum budget is zero.
- The clock tree stage met its 40 ps margin by 0.9 ps.
- The ends of chain 17 lie 68 and 70 um from its pins, and its ports keep
  the functional budget of 400 ps.
- The scan output check of the 1.2 testbench runs on RTL only, in ``make
  bench-1.2``, and not in sign-off's bench.
- Banks 2 and 6 still take three hold buffers on their page reader paths,
  at +129.2 and +130.4 ps (R021).

6. Hand-off
===========

``make handoff`` writes 1.2's views into ``build/handoff/kotare_cmp-1.2``,
beside 1.0's and 1.1's: GDS, routed netlist, SPEF, functional and shift
SDC, LEF abstract and Liberty views at SS, TT and FF. The lane's views are
1.0's. The integration notes, section 9, give what changes for the chip,
and ``doc/integration_pins-1.2.rst`` its pins.

7. Known Faults
===============

Four faults of this release are mended in release 2.0. This release keeps
its layout and has all four:

- **Empty cycle on the page stream.** A page register is free for a read
  only from the cycle after its second beat is accepted, and reads go out
  on even cycles only. In one phase of the bank schedule the stream then has
  one cycle with ``page_valid`` low after ``page_ready`` rises with pages
  waiting, against the Kotare-CMP Interface Specification, section 5.4. A
  saturated stream loses one cycle at every rise of ``page_ready`` after a
  drop of one or three cycles. No page is lost or reordered, and a DMA that
  keeps ``page_ready`` high loses nothing.
- **Second bridged write after an AHB reset.** The AHB slave's transfer
  state is reset straight from ``hresetn``. An assertion inside the setup
  window of the edge at which a bridged write goes from SEND to WAIT, or of
  any edge in WAIT, can leave the state at SEND, and the bridge then makes a
  second write of whatever ``hwdata`` holds. A write of 0 to IDLE_LIMIT
  turns idle closes off, and a stray CTRL write flushes lanes. The core
  keeps either value through ``hresetn``. The fall must come within tens of
  picoseconds of an edge during a bridged write.
- **Write of the late hwdata after an AHB reset.** A bridged write's request
  and data are taken at the first ``hclk`` edge of its data phase whether or
  not ``hresetn`` is still high. An assertion at any time in that first
  data-phase cycle therefore makes the core write the value that ``hwdata``
  carries after the fall, typically 0 from a master in reset, and nothing
  reports it.
- **Bridged write after hresetn during a core reset.** While ``hresetn`` is
  low, the AHB side's copy of the core reset reads "not in reset", and it
  samples the core reset again only after the AHB reset has ended. A bridged
  write taken in the first three ``hclk`` cycles after ``hresetn`` rises
  while ``rst_n`` is still low is then sent while the core side is in reset.
  If ``rst_n`` rises while it crosses, the write can end with ERROR and still
  take effect, once or twice, against the Kotare-CMP Interface
  Specification, section 9.1.
