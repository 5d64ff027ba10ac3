.. ============================================================================
.. R024-release-1.3.rst
.. Release run of 1.3 from a clean checkout
.. ============================================================================

=======================
R024 Release Run of 1.3
=======================

1. Run
======

``make release`` ran on a clean clone of commit ``185f784`` with ``build/``
linked to an empty cache folder. It built the lane and the 1.0 top from RTL
to GDS, the release 1.1 ECO on the final 1.0 top, the lane's second set of
timing views, and the 1.2 and 1.3 tops from their own synthesis. It then
ran the whole sign-off of the lane and of the four tops with the release
bars, one at a time, the project's checks on each layout, and the hand-off
of every release with the flow kit. It took 145 minutes, while a CI run
(``.ci/run`` on a clean clone of the same commit, 22 passed, 14.9 minutes)
shared the machine for its first 15.

Every final DEF is the one that the working tree built (R023 for 1.3):

=========  ==================  ==================
Level      DEF SHA-256         GDS SHA-256
=========  ==================  ==================
Lane       ``2efa2607...``     ``3675df70...``
1.0 top    ``1fb7596a...``     ``99a58206...``
1.1 top    ``b68d711c...``     ``ac503cf3...``
1.2 top    ``d61e2c05...``     ``5c317412...``
1.3 top    ``9932c3b5...``     ``9b9f87b7...``
=========  ==================  ==================

2. Sign-off
===========

The verdict lines of the five runs are these, as printed.

.. code-block:: text

   SIGNOFF PASS cmp_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kotare_cmp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.3: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The 1.3 top's figures are these, and its record check found all 16 within
2% of the rows that R023 wrote.

.. code-block:: text

   figures: bench_objects_per_kcycle=8000 synth_cells=21790 die_area_um2=53985 core_area_um2=53312
   cell_area_um2=4998.9 wire_length_um=3.2538e+05 power_mw=191.52 period_ns=1 setup_slack_ns=0.066339
   hold_slack_ns=0.011393 timed_endpoints=38693 exceptions=13 excepted_endpoints=256 max_delays_ns=1

Lock is not applicable because the clone stands outside the project's
folder. Setup at SS is +66.3 ps functional and +179.1 ps in shift, with
``scan_en`` timed, and hold at FF +11.4 ps in both modes. The top's own
cells are 21,765 against the locked bound of 48,000, IR drop 0.84% on VDD
and 0.91% on VSS (est.), and coverage and mutants 99.7% and 96.7% / 90.0%.

3. Project Checks
=================

The following table gives the project's checks on the 1.3 top (``make
r13-checks``, ``eq-1.3``, ``check-lane-scan-views``).

======================  ===============================================================  ======
Check                   Result                                                           Status
======================  ===============================================================  ======
Scan shift              24 chains, 22,889 flops, longest 999, core 998 to 999            pass
Scan demonstrations     cut, swapped and reclocked copies fail                           pass
Floorplan, chains       placed top against the settings, 130 spare flops left out        pass
Spares                  26 clusters, 650 spares, worst flop 23.23 um; moved and joined   pass
                        copies fail
Capture                 68,667 bits in each domain; SE fault copy fails                  pass
Reset after a shift     8 seeds; without ``hresetn`` seeds 4, 7, 9, 13, 18, 20, 21 fail  pass
Lane scan views         differ from 1.0's at ``scan_en`` alone; SS against FF fails      pass
Four-state reset        1.3 RTL, 24 and 4 control outputs known after reset              pass
Stage margins           +122.9, +94.9 and +63.0 ps against 60, 40 and 20                 pass
Threshold mix           2.8% SLVT routed, 2.2% block                                     pass
Cell use, channels      130 spare flops of the plan, 11.664 um channels                  pass
Clock insertion         lanes against the top at SS                                      pass
Flat timing             +40.3 ps setup SS, +10.7 ps hold FF; shift +163.0 and +10.7 ps   pass
Equivalence tool        final netlist against the 1.3 RTL exit 0, swapped copy exit 1    pass
Timing model            ``rst_n`` 157 to 274 ps more setup slack in the model            fail
RC estimate             1,259 of 1,635 nets over 50 um outside 10%                       fail
Correlation             3 of 1,000 endpoints outside 25 ps, up to +34.7 ps               fail
======================  ===============================================================  ======

The target ended with this line, as it must while the project's own
misses stand.

.. code-block:: text

   signoff: failed: signoff-checks check-eco eco-checks r12-checks r13-checks

4. Not Checked
==============

- The capture run does not find a wrong clock-gate enable, and no copy
  with a lane's ``scan_en`` held high is run.
- The shift timing of ``scan_en`` assumes in-phase shift clocks, which no
  check of the project can see.
