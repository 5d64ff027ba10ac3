.. ============================================================================
.. R022-release-1.2.rst
.. Release run of 1.2 from a clean checkout
.. ============================================================================

=======================
R022 Release Run of 1.2
=======================

1. Run
======

``make release`` ran on a clean clone of commit ``d24e1cd`` with ``build/``
linked to an empty cache folder. It built the lane and the 1.0 top from RTL
to GDS, the release 1.1 ECO on the final 1.0 top, and the 1.2 top from its
own synthesis on the 1.0 floorplan. It then ran the whole sign-off of the
lane and of the three tops with the release bars, one at a time, the
project's checks on each layout, and the hand-off of every release with
the flow kit. It took 108 minutes, while a CI run shared the machine for
its first 25.

Every final DEF is the one that the working tree built:

=========  ==================  ==================
Level      DEF SHA-256         GDS SHA-256
=========  ==================  ==================
Lane       ``2efa2607...``     ``3675df70...``
1.0 top    ``1fb7596a...``     ``99a58206...``
1.1 top    ``b68d711c...``     ``ac503cf3...``
1.2 top    ``d61e2c05...``     ``5c317412...``
=========  ==================  ==================

2. Sign-off
===========

The verdict lines of the four runs are these, as printed.

.. code-block:: text

   SIGNOFF PASS cmp_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kotare_cmp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The 1.2 top's figures are these, and its record check found each within 2%
of the row that R021 wrote.

.. code-block:: text

   figures: bench_objects_per_kcycle=8000 synth_cells=21790 die_area_um2=53985 core_area_um2=53312
   cell_area_um2=4946.5 wire_length_um=3.2757e+05 power_mw=191.78 period_ns=1 setup_slack_ns=0.059084
   hold_slack_ns=0.010991 timed_endpoints=31580 exceptions=14 excepted_endpoints=256 max_delays_ns=1

Lock is not applicable because the clone stands outside the project's
folder. Setup at SS is +59.1 ps functional and +181.8 ps in shift, hold at
FF +11.0 ps in both modes. The top's own cells are 21,765 against the
locked bound of 48,000, IR drop 0.84% on VDD and 0.91% on VSS (est.), and
coverage and mutants 99.7% and 96.7% / 90.0%.

3. Project Checks
=================

The following table gives the project's checks on the 1.2 top
(``make r12-checks``, ``bench-1.2``, ``eq-1.2``).

======================  ===============================================================  ======
Check                   Result                                                           Status
======================  ===============================================================  ======
Scan shift              24 chains, 22,889 flops, longest 999, core 998 to 999            pass
Scan demonstrations     cut, swapped and reclocked copies, moved flop, 1.0 chains fail   pass
Floorplan               placed top against the settings, 987 pins                        pass
Four-state reset        1.2 RTL, 24 and 4 control outputs known after reset              pass
Stage margins           +134.1, +40.9 and +54.1 ps against 60, 40 and 20                 pass
Threshold mix           1.1% SLVT routed, 1.7% block                                     pass
Cell use, channels      11.664 um channels                                               pass
Clock insertion         lanes' mean within 23.0 ps of the top's at SS                    pass
Flat timing             +56.3 ps setup SS, +10.7 ps hold FF; shift +183.4 and +10.7 ps   pass
Testbench               14 runs on the 1.2 RTL                                           pass
Equivalence tool        final netlist against the 1.2 RTL exit 0, swapped copy exit 1    pass
Timing model            ``rst_n`` 165 to 284 ps more setup slack in the model            fail
RC estimate             1,256 of 1,630 nets over 50 um outside 10%                       fail
Correlation             1 of 1,000 endpoints outside 25 ps, +28.9 ps                     fail
======================  ===============================================================  ======

The target ended with this line, as it must while the project's own
misses stand.

.. code-block:: text

   signoff: failed: signoff-checks check-eco eco-checks r12-checks

4. Not Checked
==============

- No testbench runs a capture cycle or the resets after a shift, and no
  mode times a change of ``scan_en`` (design review, F1 and F2).
- The bench's scan output check runs on RTL only.
