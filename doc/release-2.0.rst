.. ============================================================================
.. release-2.0.rst
.. Release notes of Kotare-CMP 2.0
.. ============================================================================

============================
Kotare-CMP 2.0 Release Notes
============================

1. Release
==========

Kotare-CMP 2.0 is the 1.2 GHz grade of release 1.4: the core clock runs
at 833.3 ps, and the register map (ID 0x4B430003), pins, pin table and
outline are 1.4's, so it drops into 1.4's place (Release 2.0 Timing
Closure Plan). Its top mends four faults that 1.0 to 1.4 share (section 2),
and loads a bridge request's address and direction without the ``hresetn``
pin, so it differs from 1.4 at the page stream, around ``hresetn`` and in one
more wait state of a bridged write, and nowhere else. The lane is laid
out again from the 1.4 sources as ``cmp_lane-2.0``, placed four times in
``kotare_cmp-2.0``, which is laid out from the 1.4 sources with
``eco/release-2.0-rtl.patch``. The
bench is the 1.4 bench with ``eco/release-2.0-tb.patch``, which adds the
repairs' tests.

Both levels were signed off whole with the release bars (run R033), one
at a time: the lane, whose layout is R029's byte for byte, at commit
``32930da``, and the top on the layout of commit ``506a88b`` at commit
``78cec6a``, with the same bench and configuration. The verdicts are these,
as printed.

.. code-block:: text

   SIGNOFF PASS cmp_lane-2.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kotare_cmp-2.0: 31 passed; not applicable: antenna, rebuilt, faults

``make release`` on a clean clone of commit ``7fe661b`` (run R034)
rebuilt the 2.0 lane and top and the levels of 1.0 to 1.4 byte for byte,
signed each off with the release bars (SIGNOFF PASS, two lanes and six
tops) and wrote the hand-off. Its project checks failed only on the known
misses of section 4, so the release stands with them.

2. Changes from 1.4
===================

The following table gives what changed.

=============================  ==========================================================
Item                           Change
=============================  ==========================================================
``clk``                        833.3 ps in place of 1000 ps. Crossings and ``rst_n``
                               bounded by 833.3 ps
Constraints                    The other ports' 40% is 334 ps. ``rst_n`` keeps 400 ps,
                               counted from ``clk`` at the port. The lane's budgets are
                               458 ps for the stream inputs and 500 ps for the rest.
                               ``hresetn`` is an asynchronous reset
Page stream                    A read may also go into the register that offers its
                               beat 1, and commits if that beat is accepted in the same
                               cycle: with n pages waiting and ``page_ready`` high, 2n
                               beats leave in 2n cycles, whatever the cycle in which
                               ``page_ready`` rose (Kotare-CMP Design Specification,
                               section 3)
AHB slave                      State codes READY 000, ERROR_FIRST 001, ERROR_SECOND 010,
                               HOLD 011, LOAD 100, WAIT 101, SEND 110. A bridged write
                               takes its data in LOAD and makes its request in SEND, and
                               ``hresetn`` stops both and a SCRATCH write from the pin,
                               so an abandoned write has no effect or acts once with its
                               own data. The request's address and direction are loaded
                               without the pin, which reaches only the request toggle at
                               the request edge. A write has up to six wait states
                               (Design Specification, section 5.2)
Register bridge                The AHB side's synchronizer of the core reset runs
                               through an AHB reset, so a write after ``hresetn`` rises
                               sees the core reset, and one that ends with ERROR has no
                               effect
Lane layout                    New, in the 1.0 lane's outline with its 404 pins
Top layout                     New, in the 1.0 outline with the 987 pins of 1.3, the 1.3
                               floorplan, 24 chains and the 1.3 plan of 650 spares
Flow                           Port hold budgets at a reference pin, corner by corner;
                               no hold delay at ``page_ready``; repair to 40 ps at the
                               top's global routing; the worst 20% of endpoints
                               reweighted in the top's placement
Bench                          ``ready_phase`` and ``ready_drops`` runs, the AHB reset
                               split bench, which also mixes the flops that ``hresetn``
                               reaches at each data-phase edge of three bridged
                               transfers, and the proof ``ahb_reset_split``. The
                               ``ahb_reset`` run cuts bridged writes in each data-phase
                               cycle and resets the AHB side after a flush, and
                               ``both_resets`` writes after ``hresetn`` at every
                               ``rst_n`` offset. The design file's list keeps 12 runs,
                               and ``crossings`` and ``escapes`` run in ``make
                               bench-2.0``
Register map                   As 1.4
=============================  ==========================================================

3. Figures
==========

The release's targets and figures are given in the following table, from
R033, with 1.4's beside them.

=========================================  =====================  =====================================
Target                                     Bound                  Release 2.0
=========================================  =====================  =====================================
``clk`` period                             833.3 ps               833.3 ps (1.4: 1000 ps)
Setup at SS, functional, lane and top      0 ps                   +51.8 and +44.6 ps (1.4: +48.8 and
                                                                  +65.1 ps)
Setup at SS, shift, top                    0 ps                   +363.7 ps (1.4: +180.4 ps)
Hold at FF, lane and top                   0 ps                   +8.7 and +8.3 ps (1.4: +10.7 and
                                                                  +11.4 ps)
Flat timing, functional, setup and hold    0 ps                   +44.6 and +8.3 ps
Stage margins, placement, tree, route      60, 40 and 20 ps       lane +90.1, +45.1, +51.9 ps; top
                                                                  +70.7, +43.3, +39.8 ps
Slack correlation, worst 1,000 endpoints   25 ps                  lane 1 outside (27.3 ps), top 9
                                                                  outside (up to 39.3 ps), missed
Outline, pins                              1.0 outline, 1.3 pins  unchanged (sign-off ``frozen`` and
                                                                  goals); 987 and 404 pins compared
SLVT share                                 35%                    4.1% lane, 10.0% top, 5.7% block
Lane utilization, channels                 54% band, 12 um        54.5%, 11.664 um
IR drop, lane and top shares               1.0% and 2.0%          0.44% and 1.08% (est.)
Throughput                                 8000 objects/kcycle    8000 objects/kcycle
Latency, uncontended                       20 cycles              17 cycles (1.4: 17)
Page stream, n pages waiting               2n beats in 2n cycles  met in both phases and after drops
                                                                  (1.4: one empty cycle)
Bridged write as ``hresetn`` falls         none, or once with     28 cuts in 7 data-phase cycles; no
                                           its own data           request with ``hresetn`` low (proof)
Bridged request at a split ``hresetn``     its own address,       3 transfers, 17 edges, 276 mixes of
edge                                       direction and data     the flops that the pin reaches
Bridged write after ``hresetn`` rises,     ERROR with no effect,  116 points; ERROR never with an
``rst_n`` low                              or OKAY once           effect
Coverage, lines and branches               1.4's                  100% lane, 99.7% top, as 1.4
Mutants, all and control                   1.4's                  96.7% and 90.0% at both levels
Equivalence with the 2.0 RTL               proved                 sign-off equiv and rtl, and the
                                                                  equivalence tool, both levels
Formal properties                          hold                   four proofs on the 2.0 RTL
Scan, capture, reset after shift           pass                   24 chains, longest 999; pass
Spares                                     1.3's plan             26 clusters, 650, worst flop 23.12 um
Reset race at SS and FF                    recorded               652.4 and 734.9 ps (1.4: 862.1 ps
                                                                  at SS)
Power, workload, TT                        against 1.4            227.4 mW block (1.4: 191.5 mW),
                                                                  lane 41.0 mW (1.0: 34.7 mW) (est.)
=========================================  =====================  =====================================

4. Known Misses
===============

Each stands in ``signoff/pending``, and the design is not signed off on
these items.

- The timing model gives ``rst_n`` 163 to 300 ps more setup slack than the
  flat block, as on 1.0 to 1.4, because a model cannot carry a maximum
  delay without clock latency.
- The RC estimate misses 10% on 174 of 269 lane nets and 1,391 of 1,875
  top nets. One lane endpoint lies 27.3 ps from its signed-off slack after
  global routing, and nine top endpoints lie up to 39.3 ps from theirs,
  against the requirements' 25 ps. Six are write-data pins of four banks,
  where the estimate is slower than sign-off, and three are the bridge's
  read-data registers, where it is faster. The same misses stand on 1.0
  to 1.4.
- The misses of 1.0 to 1.4 that do not concern 2.0's layout stand as
  before.

5. Weaknesses
=============

- While ``page_ready`` stays low with a beat 1 on offer and another page
  waiting, the page reader reads on every even cycle and keeps none of
  those reads, so the lanes write in their odd cycles alone, 64 bits a
  cycle each. A stream at full rate that compresses worse than 2:1 then
  stalls before the block is full, where 1.4 would give it the even cycles
  too, and the banks draw read power in those cycles.
- ``ready_phase`` holds a beat 1 for three or four edges only, from one
  reset timing and seed, and ``ready_drops`` does not catch a commit on
  the previous cycle's ``page_ready``. The AHB reset split bench runs on
  the RTL alone and mixes seven register groups of the AHB side, each flop
  at one of its two clean values, with no metastable value. The 35 flops
  that split at one data-load edge get 40 of their mixes, and SCRATCH, the
  captured address phase and the read data are not mixed.
- The tests of the ``hresetn`` repairs run one seed, so one phase of
  ``hclk`` against ``clk``. The bench's older tests hold ``hresetn`` a
  little under 8 cycles (28.2 to 31.2 ns). The count of core-side writes that shows a second
  write of the same value reads the RTL by name, so the sign-off's runs and
  the netlist runs do not make it. The flush-repeat test covers both
  parities of the request toggle only while one bridged transfer stands
  between its two AHB resets.
- The bench's saturation run reads each counter 0 to 2 times on its way
  to the limit at 833.3 ps, against 27 to 30 at 1.0 GHz, because its reads
  take a fixed number of ``hclk`` cycles. It still reads every counter 7
  to 10 times at the limit.
- The layout sessions choose one reference pin for a port's hold budget at
  both corners, where sign-off chooses one a corner, a few ps apart.
- Paths into and out of the memories are estimates, because the memories
  have a typical view only, with 10% added. Sign-off's worst top path is
  a link buffer's head into bank 3's write data, +44.6 ps.
- Three of the top's sign-off mutants survive, all in lane logic: lane
  2's header tracking (``header_first``), lane 3's pair merge
  (``merge_pair_bits``) and lane 1's clear of a pending pair after a
  partial send. Each is the change of a faulty design that a project check
  fails: the proof ``pointer_first_code`` (``header_first_kept``) and the
  lane bench (``empty_pair_pending``, ``partial_pending_kept``), as on 1.0.

6. Hand-off
===========

``make handoff`` writes 2.0's views into ``build/handoff/kotare_cmp-2.0``:
the top's and the 2.0 lane's GDS, routed netlist, SPEF, LEF abstract and
Liberty at SS, TT and FF, the lane's views with ``scan_en`` arcs, both
modes' constraints of each level resolved on its final database, the
spare table ``kotare_cmp.spares.csv`` and the pin comparison
``kotare_cmp.pins.rpt``. The integration notes, section 12, give what the
chip changes for the grade.
