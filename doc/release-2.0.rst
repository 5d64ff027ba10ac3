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
at 833.3 ps, and the function, register map (ID 0x4B430003), pins, pin
table and outline are 1.4's, so it drops into 1.4's place and behaves the
same at every port, cycle for cycle (Release 2.0 Timing Closure Plan).
Both levels are laid out again from the 1.4 sources, with no RTL change:
the lane once as ``cmp_lane-2.0``, placed four times in ``kotare_cmp-2.0``.
The bench is the 1.4 bench, unchanged, with the runs of the 1.0 lane and
the 1.4 top.

Both levels were signed off whole with ``--record`` at commit ``34571b1``
(run R029), one at a time, with these verdicts, as printed.

.. code-block:: text

   SIGNOFF PASS cmp_lane-2.0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kotare_cmp-2.0: 30 passed; not applicable: antenna, rebuilt, faults, record

A clean checkout of ``25275b0``, whose layouts and scripts are those of
``34571b1``, rebuilt both levels byte for byte (lane DEF ``0ac792bf``, top
DEF ``b268ca71``) and ran every 2.0 part of the release run with the
release bars, one whole sign-off at a time, with the lock judged (run
R030).

.. code-block:: text

   SIGNOFF PASS cmp_lane-2.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kotare_cmp-2.0: 31 passed; not applicable: antenna, rebuilt, faults

The whole ``make release``, which signs off the lane and the 1.0 to 1.4
tops with them, takes about four and a half hours and has not been run to
its end for 2.0. Until it has, 2.0 is not released.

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
                               458 ps for the stream inputs and 500 ps for the rest
Lane layout                    New, in the 1.0 lane's outline with its 404 pins
Top layout                     New, in the 1.0 outline with the 987 pins of 1.3, the 1.3
                               floorplan, 24 chains and the 1.3 plan of 650 spares
Flow                           Port hold budgets at a reference pin, corner by corner;
                               no hold delay at ``page_ready``; repair to 40 ps at the
                               top's global routing
RTL, bench, register map       As 1.4
=============================  ==========================================================

3. Figures
==========

The release's targets and figures are given in the following table, from
R029 unless named, with 1.4's beside them.

=========================================  =====================  =====================================
Target                                     Bound                  Release 2.0
=========================================  =====================  =====================================
``clk`` period                             833.3 ps               833.3 ps (1.4: 1000 ps)
Setup at SS, functional, lane and top      0 ps                   +51.8 and +35.1 ps (1.4: +48.8 and
                                                                  +65.1 ps)
Setup at SS, shift, top                    0 ps                   +336.2 ps (1.4: +180.4 ps)
Hold at FF, lane and top                   0 ps                   +8.7 and +11.0 ps (1.4: +10.7 and
                                                                  +11.4 ps)
Flat timing, functional, setup and hold    0 ps                   +9.1 and +8.7 ps
Stage margins, placement, tree, route      60, 40 and 20 ps       lane +90.1, +45.1, +51.9 ps; top
                                                                  +82.2, +44.7, +34.0 ps
Outline, pins                              1.0 outline, 1.3 pins  unchanged (sign-off ``frozen`` and
                                                                  goals); 987 and 404 pins compared
SLVT share                                 35%                    4.1% lane, 9.8% top, 5.7% block
Lane utilization, channels                 54% band, 12 um        54.5%, 11.664 um
IR drop, lane and top shares               1.0% and 2.0%          0.44% and 1.08% (est.)
Throughput                                 8000 objects/kcycle    8000 objects/kcycle
Latency, uncontended                       20 cycles              17 cycles (1.4: 17)
Coverage, lines and branches               1.4's                  100% lane, 99.7% top, as 1.4
Mutants, all and control                   1.4's                  96.7% and 90.0% lane; 96.7% and
                                                                  **85.0%** top (missed)
Equivalence with the 2.0 RTL               proved                 sign-off equiv and rtl, and the
                                                                  equivalence tool, both levels
Formal properties                          hold                   three proofs on the 2.0 RTL
Scan, capture, reset after shift           pass                   24 chains, longest 999; pass
Spares                                     1.3's plan             26 clusters, 650, worst flop 23.08 um
Reset race at SS and FF                    recorded               523.5 and 665.1 ps (1.4: 862.1 ps
                                                                  at SS)
Power, workload, TT                        against 1.4            227.6 mW block (1.4: 191.5 mW),
                                                                  lane 41.0 mW (1.0: 34.7 mW) (est.)
=========================================  =====================  =====================================

4. Known Misses
===============

Each stands in ``signoff/pending``, and the design is not signed off on
these items.

- The top's control mutants score 85.0% against 1.4's 90.0%. Mutant 97,
  lane 3's word-buffer close count stuck true, survives, because the one
  1.4 run that killed it (``ahb_reset``, seed 9) meets ``hclk`` at other
  ``clk`` edges at 833.3 ps. The bench is locked for 2.0, so no test was
  added. Sign-off's own bar is met.
- The timing model gives ``rst_n`` 167 to 291 ps more setup slack than the
  flat block, as on 1.0 to 1.4, because a model cannot carry a maximum
  delay without clock latency.
- The RC estimate misses 10% on 174 of 269 lane nets and 1,366 of 1,782 top
  nets, and one lane endpoint lies 27.3 ps from its signed-off slack, as on
  1.0 to 1.4. Every top endpoint lies within 25 ps.
- The misses of 1.0 to 1.4 that do not concern 2.0's layout stand as
  before.

5. Weaknesses
=============

- The core reset reaches the AHB side 523.5 ps ahead of an acknowledge at
  SS, 340 ps less than on 1.4, because its path in the new layout is 399 ps
  long. The one-period bound allows the race (review rows E11 and V5).
- The bench's saturation run reads each counter 0 to 2 times on its way to
  the limit at 833.3 ps, against 27 to 30 at 1.0 GHz, because its reads
  take a fixed number of ``hclk`` cycles. It still reads every counter 7 to
  10 times at the limit.
- The flat block's functional setup is +9.1 ps, from the page reader into
  ``page_data``, where sign-off gives the top +35.1 ps through the lanes'
  views.
- The layout sessions choose one reference pin for a port's hold budget at
  both corners, where sign-off chooses one a corner, a few ps apart.
- Paths into and out of the memories are estimates, because the memories
  have a typical view only, with 10% added. The top's paths into the banks
  have +33.0 ps in the flow's final database. Sign-off's worst top path is
  a stream input into lane 3 through the lane's view, +35.1 ps.
- The reset-after-shift demonstration needed one more flop loaded
  released on the 2.0 chain order: before that, seed 13 passed without
  ``hresetn``.

6. Hand-off
===========

``make handoff`` writes 2.0's views into ``build/handoff/kotare_cmp-2.0``:
the top's and the 2.0 lane's GDS, routed netlist, SPEF, LEF abstract and
Liberty at SS, TT and FF, the lane's views with ``scan_en`` arcs, both
modes' constraints of each level resolved on its final database, the
spare table ``kotare_cmp.spares.csv`` and the pin comparison
``kotare_cmp.pins.rpt``. The integration notes, section 12, give what the
chip changes for the grade.
