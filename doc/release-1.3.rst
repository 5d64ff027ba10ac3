.. ============================================================================
.. release-1.3.rst
.. Release notes of Kotare-CMP 1.3
.. ============================================================================

============================
Kotare-CMP 1.3 Release Notes
============================

1. Release
==========

Kotare-CMP 1.3 is the top implemented again from synthesis to GDS with the
function of 1.2, on the 1.2 floorplan and pin frame, with three changes: 26
clusters of spare cells for later changes of function in metal alone,
``scan_en`` timed in shift mode at every SE pin, and a port delay at
``page_ready`` in place of hold cells on its branches (Release 1.3 Change
and Implementation Plan). A capture cycle in each domain and both resets
after a shift are simulated on the final netlist.

The release is built from commit ``185f784`` by ``make release`` on a
clean checkout, run R024. That run rebuilt the lane and the 1.0, 1.1 and
1.2 tops byte for byte, then the 1.3 top, ran the whole sign-off of the
lane and of the four tops with the release bars, one at a time, and the
project's checks on each layout. The verdict lines of the five sign-off
runs are these, as printed.

.. code-block:: text

   SIGNOFF PASS cmp_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kotare_cmp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.3: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The target ended with ``signoff: failed: signoff-checks check-eco eco-checks r12-checks r13-checks``, as it must while the project's
own misses stand (section 4), and the design is not signed off on those
items. The 1.3 top's final DEF is ``9932c3b5...`` and its GDS
``9b9f87b7...``, as the first build of R023 gave.

2. Changes from 1.2
===================

The following table gives what changed at the block's boundary and in its
layout.

=============================  ==========================================================
Item                           Change
=============================  ==========================================================
Function, registers, ID, pins  As 1.2. ID stays 0x4B430002
Spare cells                    650 spares in 26 clusters of 25 (5 SDFHx1, 3 INVx1,
                               3 AO32x1, 2 AO221x1, 2 XOR2x2, 2 AND2x2, 2 NAND2x1 and one
                               each of OA22x2, OR2x2, AO21x1, NOR2x1, BUFx4 and
                               TIEHIx1), each cluster with two tie cells, placed and
                               fixed before global placement. A spare table is in the
                               hand-off
Shift constraints              ``scan_en`` is an input on ``clk`` with a budget of 0 to
                               4 ns, and the bounds between the domains start at their
                               registers. ``clk`` and ``hclk`` run in phase in shift
Lane timing views              A second set from the routed 1.0 lane, which differs from
                               the first at ``scan_en`` alone. The lane is unchanged
``page_ready``                 An HB4 and an HB1 cell at the port, sized at the clock-tree
                               stage
Top cells                      21,790 after synthesis, 34,131 placed, 650 spares and 52
                               tie cells among them (1.2: 32,470)
=============================  ==========================================================

3. Figures
==========

The release's targets and figures are given in the following table, from
R024, with 1.2's figure beside them.

=========================================  =====================  =====================================
Target                                     Bound                  Release 1.3
=========================================  =====================  =====================================
Spares: clusters of the mix, at their      26, 30 um              26 clusters, every spare at its
plan's places, tied, open, reach of every                         place, worst flop 23.23 um
top flop
``scan_en`` in shift mode, SS and FF       0 ps                   sign-off passes; worst through
                                                                  ``scan_en`` +4,903.4 ps setup SS,
                                                                  +75.5 ps hold FF (flow extraction)
Capture, each domain                       pass, demo fails       68,667 bits each, pass; SE fault
                                                                  fails
Both resets after a shift                  pass, demo fails       8 seeds pass; 7 of 24 fail without
                                                                  ``hresetn``
Clock-tree stage margin                    40 ps                  +94.9 ps (1.2: +40.9 ps)
Longest chain, seven core chains           1,000, one flop        999, 998 to 999
Scan shift through every chain             24 chains              pass, faulty copies fail
Setup at SS, functional and shift          0 ps                   +66.3 and +179.1 ps (1.2: +59.1
                                                                  and +181.8 ps)
Hold at FF, functional and shift           0 ps                   +11.4 and +11.4 ps (1.2: +11.0)
Flat setup and hold, functional            0 ps                   +40.3 and +10.7 ps
Flat setup and hold, shift                 0 ps                   +163.0 and +10.7 ps
Stage margins                              60, 40 and 20 ps       +122.9, +94.9 and +63.0 ps
IR drop, top share                         2.0%                   0.84% VDD, 0.91% VSS (est.)
SLVT share                                 35%                    2.8% top, 2.2% block
Channels                                   12 um                  11.664 um
Top cells after synthesis                  48,000                 21,765
Die area                                   53,985 um2             53,985 um2
DRC and LVS                                as for 1.0             pass
Throughput                                 8000 objects/kcycle    8000 objects/kcycle
Coverage                                   sign-off bars          99.7% lines and branches
Mutants                                    sign-off bars          96.7% all, 90.0% control
Equivalence with the 1.3 RTL               proved                 sign-off equiv, equivalence tool
RC estimate, nets over 50 um within 10%    every net              1,259 of 1,635 outside (1.2:
                                                                  1,256 of 1,630)
Slack within 25 ps of sign-off             worst 1,000            3 outside, up to 34.7 ps (1.2: 1,
                                                                  28.9 ps)
Power, workload, TT                        none                   191.5 mW block (est.)
=========================================  =====================  =====================================

4. Known Misses
===============

The misses of 1.2 stand for 1.3, with the figures of the 1.3 layout. Each
stands in ``signoff/pending``.

- The RC estimate: 1,259 of 1,635 top nets over 50 um are outside 10% of
  their extracted delay (1.2: 1,256 of 1,630).
- The slack correlation: 3 of the worst 1,000 endpoints are more than 25 ps
  from their signed-off slack, by up to 34.7 ps, at the bridge's read data
  and at the addresses of banks 6 and 2 (1.2: 1 endpoint, 28.9 ps).
- The timing model gives ``rst_n`` 157 to 274 ps more setup slack than the
  flat block, because the block bounds that asynchronous input by a maximum
  delay without clock latency, which a model cannot carry.
- The two equivalence runs of lane mutants without an answer, as in 1.0.

5. Weaknesses
=============

The weaknesses of 1.0 to 1.2 stand where they concern 1.3 (Kotare-CMP 1.0
Release Notes, section 4, 1.1 Release Notes, section 5, and 1.2 Release
Notes, section 5), except the two that 1.3 closes: ``scan_en`` is now timed
in shift mode, and a capture cycle and both resets after a shift are
simulated. These are new or changed.

- The shift timing of ``scan_en`` assumes that ``clk`` and ``hclk`` run in
  phase at the ports (Interface Specification, section 11). A tester whose
  clocks are apart must keep the difference out of the 4 ns budget.
- The capture simulation finds a flop whose SE pin is on the wrong net. It
  does not find a clock gate whose enable is wrong, because it takes the
  clocked flops from the simulated clock pins, and no copy with a lane's
  ``scan_en`` held high is run. The simulation has no delays, so the
  timing of ``scan_en`` rests on sign-off alone.
- The run without ``hresetn`` fails only where the random load leaves the
  AHB reset synchronizer released, which is why 24 seeds run and 7 failed.
- ``page_ready`` into the page reader is still the worst setup path
  (+66.3 ps), through the two port cells (137 ps at SS) and one or two hold
  cells on most branches, which serve other paths into the same registers.
- The clock-tree stage's margin rests on the repair's own 40 ps setup
  margin. A first 1.3 build ended that stage at +40.2 ps on a bank's write
  data, and this one at +94.9 ps.
- A change of the stall counters' size (128 flops) takes the spare flops of
  every cluster, up to the width of the top region apart. A used spare flop
  joins no chain unless the change wires its scan pins, and chain 23 is at
  999 of 1,000 flops. The 130 spare flops are clocked and add clock power
  (under 1 mW).

6. Hand-off
===========

``make handoff`` writes 1.3's views into ``build/handoff/kotare_cmp-1.3``,
beside those of 1.0, 1.1 and 1.2: GDS, routed netlist, SPEF, functional
and shift SDC (the shift file with ``scan_en`` timed), LEF abstract,
Liberty views at SS, TT and FF, and the spare table
``kotare_cmp.spares.csv``. The lane's views are 1.0's, and its second set
with the ``scan_en`` arcs stands beside them in the lane's final folder.
The integration notes, section 10, give what changes for the chip, the
spare table's use and the tester's sequence, and
``doc/integration_pins-1.3.rst`` the pins.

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
