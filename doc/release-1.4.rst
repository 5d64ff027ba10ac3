.. ============================================================================
.. release-1.4.rst
.. Release notes of Kotare-CMP 1.4
.. ============================================================================

============================
Kotare-CMP 1.4 Release Notes
============================

1. Release
==========

Kotare-CMP 1.4 is the routed 1.3 top with a change of function made in
metal alone: the input stall counters LANEn_STALLS saturate at 0xFFFFFFFF
until the core reset, and ID reads 0x4B430003, register-map revision 3
(Release 1.4 Change and ECO Plan). 46 of the 650 spare cells of 1.3 are
rewired and 131 nets routed again. No cell is added, removed, resized or
moved, and the base layers, the clock tree, the pins and the outline are
1.3's.

The release is built from commit ``d2db995`` by ``make release`` on a
clean checkout, run R026, in 205 minutes. That run rebuilt the lane and the 1.0 to 1.3
tops byte for byte, applied the 1.4 change to the 1.3 database, ran the
whole sign-off of the lane and of the five tops with the release bars, one
at a time, and the project's checks on each layout. The verdict lines of
the six sign-off runs are these, as printed.

.. code-block:: text

   SIGNOFF PASS cmp_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kotare_cmp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.3: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.4: 30 passed; not applicable: lock, antenna, rebuilt, faults

The target ended with ``signoff: failed: signoff-checks check-eco eco-checks r12-checks r13-checks r14-checks``, as it must while the project's own
misses stand (section 4), and the design is not signed off on those items.
The 1.4 top's final DEF is ``3773f7cc...`` and its GDS ``2ee539d7...``, as
the first build of R025 gave. Later commits change the capture and
reset-after-shift benches, which R027 ran on the same layout, the core
count of CI's 1.4 function run, and documents.

2. Changes from 1.3
===================

The following table gives what changed at the block's boundary and in its
layout.

=============================  ==========================================================
Item                           Change
=============================  ==========================================================
ID                             0x4B430003, revision 3 (1.3: 0x4B430002)
LANEn_STALLS                   Saturates at 0xFFFFFFFF until the core reset. The AHB
                               reset leaves it. Reset, lag and read as 1.1
Spares used                    46 gates in clusters 02, 03, 04, 06, 08 and 09: 15 AO32x1,
                               8 AND2x2, 8 AO221x1, 6 AO21x1, 5 NOR2x1 and 4 OA22x2.
                               No spare flop. 604 spares stay tied and open
Pins moved                     15 loads of the four registered stall nets and the first
                               buffer of ``hrdata[0]``
Mask layers                    M2 to M7 and V1 to V6 differ from 1.3. M1, M8, M9, V7, V8
                               and every base layer are 1.3's
Pins, chains, cells, outline   As 1.3: 987 pins, 24 chains, 34,131 placed cells
=============================  ==========================================================

3. Figures
==========

The release's targets and figures are given in the following table, from
R025 and R026, with 1.3's figure beside them. The tests of the 1.3 gaps
are from R027.

=========================================  =====================  =====================================
Target                                     Bound                  Release 1.4
=========================================  =====================  =====================================
Cells added, removed, resized, moved       0                      0, 0, 0, 0
Base layers, clock tree, pins, pin order,  unchanged              unchanged (sign-off ``frozen``)
outline, ports, M8, M9, V7, V8
Nets rerouted                              163 (plan 123 + 40)    131, eight of them neighbours, two
                                                                  of those ``scan_en`` branches
Setup at SS, functional and shift          +61.3 ps and 0 ps      +65.1 and +180.4 ps (1.3: +66.3 and
                                                                  +179.1 ps)
Hold at FF, functional and shift           0 ps                   +11.4 and +11.4 ps (1.3: +11.4)
New paths, flow extraction                 none                   +86.3 ps setup SS, +84.0 ps hold FF
Flat setup and hold, shift                 0 ps                   +163.0 and +10.7 ps
Saturation test, RTL and final netlist     pass, 1.3 fails        pass on both, the 1.3 RTL and
                                                                  netlist and five faulty designs fail
Counter proof                              proved, copies fail    proved (abc pdr), six copies fail
Equivalence with the 1.4 RTL               proved, 1.3 refused    sign-off equiv and rtl, and the
                                                                  equivalence tool; 1.3 refused
Spares, with the change's table            table held             650, 46 used as listed, unused flop
                                                                  reach 22.27 um
Capture with a wrong gate enable or a      fails on every seed    fails on every seed run
lane's ``scan_en`` high
Reset after shift without ``hresetn``      fails on every seed    fails on 24 of 24 seeds
Scan shift through every chain             24 chains              pass, faulty copies fail
IR drop, top share                         2.0%                   0.91% (sign-off), as 1.3
Throughput                                 8000 objects/kcycle    8000 objects/kcycle
Coverage                                   sign-off bars          99.7% lines and branches
Mutants                                    sign-off bars          96.7% all, 90.0% control
Power, workload, TT                        none                   191.5 mW block (est.)
=========================================  =====================  =====================================

4. Known Misses
===============

The misses of 1.3 stand for 1.4. Each stands in ``signoff/pending``.

- The timing model gives ``rst_n`` 157 to 274 ps more setup slack than the
  flat block, as for 1.3, because the block bounds that asynchronous input
  by a maximum delay without clock latency, which a model cannot carry.
- The RC estimate and the slack correlation are 1.3's. The ECO has no
  placement or clock-tree stage, and its global route covers 131 nets, so
  neither was measured again on 1.4.
- The two equivalence runs of lane mutants without an answer, as in 1.0.

5. Weaknesses
=============

The weaknesses of 1.0 to 1.3 stand where they concern 1.4 (Kotare-CMP 1.3
Release Notes, section 5), except the two test gaps that 1.4 closes. These
are new or changed.

- Sign-off's own bench cannot reach the limit: it may not place a count
  inside the design, and 2^32 stall cycles take 4.3 s. Its ``saturation``
  run checks ID, the resets and the reads at small counts, so sign-off's
  mutants and gate simulation never reach the hold at all ones. The limit
  is reached in ``make bench-1.4`` (RTL) and ``bench-1.4-netlist`` (final
  netlist), and the counter proof covers every state.
- The count is placed only while no lane stalls.
- The router rerouted two ``scan_en`` branches and six signal nets that the
  change did not touch. The stage cannot bar them; sign-off timed both
  modes again. Its own count of rerouted nets compares each net's length,
  segment count and extent, and so saw 130 of sign-off's 131.
- The new stall paths run through RVT x1 spares at 50 to 90 ps a stage.
  They keep 86 ps of setup at SS, and the lane 2 carry-chain net that
  feeds a spare 86.3 ps.
- The capture test reads each gate's enable at the cell that drives its
  ENA net in the 1.3 netlist, so a fault upstream of that cell moves the
  reference too, and equivalence must cover it. A gate wired to another
  gate's enable fails only in a round where the two enables differ, and
  the two engine gates of a lane had equal open counts in every run.
- The capture test now takes about 2 minutes a domain, with 24 rounds.
- Clusters 02, 03, 08 and 09 around the register block have no AO32 or
  NOR2 gate left. A later change there has the spare flops, the gates of
  clusters 04 and 06, and the lane channels.
- One CI run of the 1.4 function stopped in the sign-off command's mutant
  step with "Text file busy" as a bench script started. A second run
  passed, and CI now gives that run four cores.
- A later ``make signoff`` on a clean checkout of ``ebb50b2`` ended with
  ``formal-1.4-demo`` among its failures, with every figure of R026 the
  same. The faulty copy ``stall_stops_short`` breaks two assertions of the
  counter proof (it holds at 0xFFFFFFFE while stalled and adds one at
  0xFFFFFFFF), and the engine reported ``held_at_limit`` where the
  demonstration expected ``counted``. The demonstration now accepts either
  (R026, section 6).

6. Hand-off
===========

``make handoff`` writes 1.4's views into ``build/handoff/kotare_cmp-1.4``,
beside those of 1.0 to 1.3: GDS, routed netlist, SPEF, functional and shift
SDC, LEF abstract, Liberty views at SS, TT and FF, the spare table
``kotare_cmp.spares.csv`` with the used spares marked and what each
computes, and ``kotare_cmp.mask_layers.rpt``, the layers whose shapes
differ from 1.3 with the area of each difference. The lane's views are
1.0's. The integration notes, section 11, give what changes for software
and for the mask set.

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
