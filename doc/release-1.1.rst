.. ============================================================================
.. release-1.1.rst
.. Release notes of Kotare-CMP 1.1
.. ============================================================================

============================
Kotare-CMP 1.1 Release Notes
============================

1. Release
==========

Kotare-CMP 1.1 adds one input stall counter a lane, LANEn_STALLS at
0x11C + 0x10 x N, and reads 0x4B430002 at ID (Interface Specification,
section 8.2). The lanes and the outline are those of 1.0. The change was
made as a functional ECO on the routed 1.0 top, as the Release 1.1 Change
and ECO Plan gives, and every 1.0 cell but 14 keeps its place.

The release is built from commit ``67be353`` by ``make release`` on
a clean checkout, run R020. That run rebuilt 1.0 byte for byte, then the
ECO, ran the whole sign-off of the lane, of the 1.0 top and of the 1.1 top
with the release bars, and the project's checks on each layout. The
verdict lines of the three sign-off runs are these, as printed.

.. code-block:: text

   SIGNOFF PASS cmp_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kotare_cmp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The target ended with ``signoff: failed: signoff-checks check-eco eco-checks``, as it must while
the project's own misses stand (section 4), and the design is not signed
off on those items.

2. Changes from 1.0
===================

The following table gives what changed at the block's boundary.

=============================  ==========================================================
Item                           Change
=============================  ==========================================================
Registers                      LANE0_STALLS to LANE3_STALLS at 0x11C, 0x12C, 0x13C and
                               0x14C, read-only, cleared by the core reset
ID                             0x4B430002; bits 15:0 are the register map's revision
Ports, pins, outline           None (sign-off ``frozen``: pins, pin order, outline)
Scan chains 16 to 18           2,329 flops each, 2,285 in 1.0
Top cells                      21,260 after synthesis (1.0: 20,562), 1,098 cells added
                               by the ECO, 14 rebuilt
Timing views and abstract      Rebuilt from the ECO's database
=============================  ==========================================================

3. Figures
==========

The ECO's targets and the release's figures are given in the following
table, from R020.

=========================================  =====================  =============================
Target                                     Bound                  Release 1.1
=========================================  =====================  =============================
1.0 cells moved                            0                      0
1.0 cells removed                          0                      14 (missed)
Cells added                                1,616 (first: 939)     1,098 (the first bound missed)
Setup at the ECO's global route            20 ps                  +76.6 ps after its repair
Setup at SS, functional and shift          72.9 and 184.1 ps      +82.4 and +193.6 ps
Hold at FF, functional and shift           0 ps                   +9.6 and +9.6 ps
Flat setup and hold, functional            0 ps                   +56.3 and +9.6 ps
Throughput                                 8000 objects/kcycle    8000 objects/kcycle
Die area                                   53,985 um2             53,985 um2
IR drop, DRC, LVS                          as for 1.0             pass
Power, workload, TT                        none                   191.5 mW block (est.)
=========================================  =====================  =============================

4. Known Misses
===============

The 1.0 misses stand, with the figures of the 1.1 layout where they
differ, and one is new. Each stands in ``signoff/pending``.

- The ECO rebuilt 14 1.0 cells, the next-state gates of 14 of the 32
  read-data register bits of the bridge, against a target of none. The
  layout tool's ECO matches nets by function and cannot keep a gate whose
  function changes (``make check-eco``). They are listed under
  ``[frozen] except`` with that reason.
- The cells added, 1,098, are over 1.5 times the plan's first estimate of
  626. The estimate was made again before the release run and gives a
  ceiling of 1,616 (plan, section 6).
- The RC estimate: 1,414 of 1,846 top nets over 50 um are outside 10% of
  their extracted delay on the 1.1 layout.
- The slack correlation: 3 of the 1.1 top's worst 1,000 endpoints are more
  than 25 ps from their signed-off slack, by up to 31.6 ps, two of them at
  the bridge's read data, where the global route read the new selection
  faster than the extraction.
- The timing model's ``rst_n`` and the two equivalence runs without an
  answer, as in 1.0.

5. Weaknesses
=============

The weaknesses of 1.0 stand (Kotare-CMP 1.0 Release Notes, section 4).
These are new.

- The stall registers' clocks come through repeater chains chosen on the
  placement estimate. Their arrivals stayed within 26 ps of the port
  registers' mean on the ECO's extraction, and a later ECO must time them
  again.
- The sign-off bench list holds 12 runs, so the 1.0 run ``mixed`` runs in
  ``make bench-1.1`` and not in sign-off's mutants and coverage.
- The counter wrap is tested on the RTL only, by setting a counter near
  2^32 by its RTL name (``stalls_wrap``).
- The faulty design that leaves the counters out of the core reset is
  caught by the unknown value it reads after power-up. The mid-count reset
  check catches it only when registers start at zero.
- The testbench checks a read's count against the window of edges that the
  transfer spans, about 20 edges, so a lag between 2 and about 9 edges
  passes.
- The bridge's read under a core reset relies on the reset reaching the
  AHB side before the acknowledge. The constraints bound both crossings to
  1.0 ns, which allows the race, while the layouts leave 0.69 ns (1.0) and
  0.65 ns (1.1) at SS.
- The 1.0 testbench could start a transfer in the low half of ``hclk`` and
  present one address phase twice. The 1.1 testbench fixes this, and the
  1.0 testbench stays as it was released.

6. Hand-off
===========

``make handoff`` writes 1.1's views into ``build/handoff/kotare_cmp-1.1``,
beside 1.0's: GDS, routed netlist, SPEF, functional and shift SDC, LEF
abstract and Liberty views at SS, TT and FF. The lane's views are 1.0's.
The integration notes, section 8, give what changes for the chip.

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
