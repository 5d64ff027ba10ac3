.. ============================================================================
.. R018-release-1.0.rst
.. Release run of Kotare-CMP 1.0 from a clean checkout
.. ============================================================================

==================================
R018 Release Run of Kotare-CMP 1.0
==================================

1. Run
======

``make release`` was run on a clean clone of commit ``7ad4b39``, with its
own build folder and four threads a tool. It built both levels from RTL to
GDS with their views, ran the whole sign-off of the lane and then of the
top with the release bars (``signoff run --release``), the scan shift, the
four-state reset simulation, the lane bench, the formal properties and the
project's checks, and then built the hand-off folders and the flow kit. It
took 45 minutes.

Sign-off reads the lock from outside the project, so the lock check had
nothing to judge in a clone outside it, and it passed in R014. The final
DEF and GDS files of both levels are byte for byte those of the build of
R014 (SHA-256 ``2efa2607...`` for the lane DEF and ``1fb7596a...``
for the top DEF). The integration notes' clock insertion at TT and the
pin table were measured on that build, which is the same layout.

2. Sign-off
===========

The verdict lines of the two sign-off runs are these, as printed.

.. code-block:: text

   SIGNOFF PASS cmp_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kotare_cmp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The main figures are given in the following table.

=================================  ==================  ==================
Figure                             cmp_lane            kotare_cmp
=================================  ==================  ==================
Setup at SS                        +48.8 ps            +82.9 ps
Hold at FF                         +10.7 ps            +9.6 ps
Static IR drop, VDD and VSS        0.37%, 0.32%        0.84%, 0.91%
Power, workload, TT (est.)         34.7 mW             191.3 mW
Routed utilization                 54.9%               n/a
Die area                           8,293.6 um2         53,985.1 um2
Router violations, DRC             0, 0                0, 0
Mutants, all and control           96.7%, 90.0%        96.7%, 90.0%
=================================  ==================  ==================

3. Project Checks
=================

The checks' result lines are these.

.. code-block:: text

   scan chains: PASS 4 chains, 3947 flops, 0 faults
   scan shift: PASS 4 chains
   scan chains: PASS 20 chains, 22757 flops, 0 faults
   scan shift: PASS 20 chains
   xprop: PASS 24 control outputs known after reset
   xprop: PASS 4 control outputs known after reset
   pass  link seed 1: 6037 cycles, 1078 objects, 204 pages, 1002 sends, 186 partial pairs (21 grown) ...
   pass  pointer_first_code
   pass  valid_reset
   check-margins cmp_lane: PASS
   check-vt cmp_lane: PASS
   check-cells cmp_lane: PASS
   check-utilization cmp_lane: PASS
   check-clock cmp_lane: PASS
   check-rc cmp_lane: FAIL, 1 missed
   check-correlation cmp_lane: FAIL, 1 missed
   check-flat cmp_lane: PASS
   check-model cmp_lane: PASS
   check-margins kotare_cmp: PASS
   check-vt kotare_cmp: PASS
   check-cells kotare_cmp: PASS
   check-utilization kotare_cmp: PASS
   check-clock kotare_cmp: PASS
   check-rc kotare_cmp: FAIL, 1 missed
   check-correlation kotare_cmp: FAIL, 1 missed
   check-flat kotare_cmp: PASS
   check-model kotare_cmp: FAIL, 3 missed

The stage margins were 104.3, 42.5 and 48.6 ps at the lane and 136.9, 44.9
and 80.5 ps at the top, after placement, the clock tree and global route.
Flat timing gave +56.3 ps of setup at SS and +9.6 ps of hold at FF. The
repair stage had nothing to do at either level.

The RC check left 159 of 234 lane nets (RMS 18.5%) and 1,325 of 1,746
top nets (RMS 28.7%) outside 10%. The correlation check left one endpoint
a level outside 25 ps. The model check failed on ``rst_n`` of the top, by
277.4 ps at SS, 203.1 ps at TT and 161.4 ps at FF, and every other port of
both levels agreed within 1.2 ps. These four misses stand in
``signoff/pending``. The target itself ended with the line below, as it
must while they stand.

.. code-block:: text

   signoff: failed: signoff-checks
   make: *** [Makefile:198: release] Error 1

4. Not Run
==========

The equivalence runs of two mutants (``make eq-patches``) were run once on
the RTL and tests of commit ``4899ca1`` before it was made, and ended
without an answer after 1,171 s for the header-tracking mutant and 1,398 s
for the reset mutant. They are not part of the release run. The twelve
bench runs with the gate watch in every lane (``make bench-gates``) passed
at commit ``eebd833`` on the build of R014, and are not part of the
release run either.
