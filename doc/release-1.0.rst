.. ============================================================================
.. release-1.0.rst
.. Release notes of Kotare-CMP 1.0
.. ============================================================================

============================
Kotare-CMP 1.0 Release Notes
============================

1. Release
==========

Kotare-CMP 1.0 is the lossless object-stream compressor on ASAP7 at
1.0 GHz: four hardened ``cmp_lane`` partitions and the top level
``kotare_cmp``, a strip of 517.992 by 104.22 um. The release is built from
commit ``7ad4b39`` by ``make release`` on a clean checkout, run
R018. That run built both levels from RTL to GDS, ran the whole sign-off of
each level with the release bars (``signoff run --release``), the
project's own checks, the hand-off folders and the flow kit.

The verdict lines of the two sign-off runs are these, as printed.

.. code-block:: text

   SIGNOFF PASS cmp_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kotare_cmp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both levels are signed off by the sign-off command. The release run then
ran the project's own checks, and four of them are not met (section 3).
The target ended with ``signoff: failed: signoff-checks``, as it must while
they stand, and the design is not signed off on those items. The figures of
the release are in the README's table and in R018.

2. Hand-off
===========

``make release`` and ``make handoff`` write the hand-off into
``build/handoff``. The following table gives its contents. The integration
notes, section 7, say what each view holds and leaves out.

===================  ========================================================
Folder               Contents
===================  ========================================================
``cmp_lane/``        GDS, routed netlist, SPEF, functional and shift SDC,
                     LEF abstract, Liberty views at SS, TT and FF
``kotare_cmp/``      GDS, routed netlist, SPEF, functional and shift SDC,
                     LEF abstract with the M8 and M9 supply pins, Liberty
                     views at SS, TT and FF
``flow/``            The technology set-up's generated lists (don't-use,
                     hold-fix delay cells, clock-tree cells, cell table),
                     the layer RC table and its fitting scripts, every
                     stage setting, and a generated index
===================  ========================================================

The flow guide says how a new block takes up the flow, and the correlation
record gives the fit of the layer RC table and the correlation figures.

3. Known Misses
===============

The following items are not met. Each stands in ``signoff/pending``, and
the design is not signed off on them.

- The RC estimate. 159 of 234 lane nets and 1,325 of 1,746 top nets over
  50 um lie outside 10% of their extracted delay (R018). The best lane
  figure, 112 of 218, came from a table searched on the check (R012), and
  the best top figure, 1,221 of 1,858, from routing long nets first
  without timing at a cost of 21 ps of setup (R017). Neither was kept.
- The slack correlation. One of the worst 1,000 endpoints of each level is
  more than 25 ps from its signed-off slack after global route, by 27.6 ps
  at the lane and 28.3 ps at the top (R018), against 7 and 258 in R011.
- The timing model of the top. It gives ``rst_n`` 161 to 277 ps more setup
  slack than the flat block at SS, TT and FF (R018), because the block
  bounds that asynchronous input without clock latency. Every other port
  agrees within 1.2 ps. The chip must time ``rst_n`` from the netlists.
- Two equivalence runs. The runs for the lane-2 header-tracking and the
  ``packed_valid`` reset mutants end without an answer (``make
  eq-patches``). Two formal properties prove both mutants equivalent
  under the specified code lengths and reset length instead (``make
  check-formal``).

4. Weaknesses
=============

The following are known limits of the release. None of them is covered by
another run.

- DRC runs on a sample of windows, with one further draw of another seed
  at each level (R011). Markers of the rules that stock blocks also break
  are not judged.
- The kit has no antenna rules and no LVS deck. The LVS check traces metal
  and vias to the cells' pins and extracts no devices. The LEF abstracts
  carry no antenna data.
- Shift mode is not searched for clock-domain crossings, and equivalence
  is proved with ``scan_en`` at 0.
- The register files and banks have no layout and typical-only views, so
  the paths through them, their power and the IR drop are estimates.
- The Liberty models carry the block's 5% OCV in their checks, but their
  clock-to-output arcs and clock insertion are nominal.
- The layout tool reads the slew at the far loads of a long net below
  sign-off, and its port-budget pricing differs from sign-off's. The flow
  works round both (tools/README, section 6), but any other long net that
  no repair sees could still miss the slew limit at sign-off.
- The sign-off mutation figures do not count the new lane bench, the gate
  watch or the formal properties, because sign-off runs only the top-level
  and lane benches that it lists. Survivors 96 and 100 change only the
  internal link timing, which the interface specification does not bound
  at the top ports.
- The gate watch reads internal names, so it runs on the RTL only. The link
  check infers a partial pair's contents at beat boundaries, so stream bits
  that happen to be zero can hide missing growth.
- The header-tracking proof assumes the specified code lengths at the bit
  pointer's inputs, and the valid-reset proof holds for resets of at least
  2 cycles at the coder level.
- The layer RC table was fitted on the layout of R011 and was not fitted
  again on the released layout.
- The flow's level names are written into its make files, stage scripts
  and checks, so a new block must rename them (flow guide).
- Two commit subjects are wrong and were not rewritten. Commit ``a21ef1a``
  says "signed off", and ``0d8024d`` gives the IR drop as 0.77% where the
  whole run read 0.91%.

5. Known Faults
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
