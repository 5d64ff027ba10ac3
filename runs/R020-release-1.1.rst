.. ============================================================================
.. R020-release-1.1.rst
.. Release run of 1.1 from a clean checkout
.. ============================================================================

=======================
R020 Release Run of 1.1
=======================

1. Run
======

``make release`` ran on a clean clone of commit ``67be353`` with
``build/`` linked to an empty cache folder. It built the lane and the 1.0
top from RTL to GDS, then the release 1.1 ECO on the final 1.0 top, ran the
whole sign-off of the lane, the 1.0 top and the 1.1 top with the release
bars, one at a time, the project's checks on each layout, and the
hand-off of both releases with the flow kit. It took 68 minutes.

The final DEF files of the lane and the 1.0 top are byte for byte those of
R018 (SHA-256 ``2efa2607...`` and ``1fb7596a...``), and so are their GDS
files. The 1.1 top's final DEF is ``b68d711c...``, the one that the trials
of R019 ended on, and its GDS ``ac503cf3...``.

A first release run of commit ``c99422d`` ended the same way but for the
1.1 top's ``record`` check, which found no row of ``kotare_cmp-1.1`` in
``runs/signoff.csv``. One whole run with ``--record`` on that build wrote
the row, which was committed, and this run followed.

2. Sign-off
===========

The verdict lines of the three runs are these, as printed.

.. code-block:: text

   SIGNOFF PASS cmp_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kotare_cmp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The 1.1 top's figures are these.

.. code-block:: text

   figures: bench_objects_per_kcycle=8000 synth_cells=21260 die_area_um2=53985 core_area_um2=53312
   cell_area_um2=4919.5 wire_length_um=3.3943e+05 power_mw=191.54 period_ns=1 setup_slack_ns=0.082365
   hold_slack_ns=0.009573 timed_endpoints=31572 exceptions=14 excepted_endpoints=256 max_delays_ns=1

Lock is not applicable because the clone stands outside the project's
folder. The frozen check compared the 1.1 top with the final 1.0 top:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
           note: placement: frozen.except allows 14 changes

3. ECO Report and Targets
=========================

The ECO stage's report (``build/kotare_cmp-1.1/final/reports/functional_eco.rpt``)
reads as follows. The global column is the first timing after the new
cells were placed and routed globally, and the repaired column is the
global route after the repair of the new cells.

.. code-block:: text

   figure                               base       global     repaired        final
   setup_wns_ss_ps                      73.3       -621.4         76.6         72.8
   hold_wns_ff_ps                        9.7          9.0          9.0          9.2
   hold_wns_ss_ps                       21.9         -7.8         24.1         21.9
   max_slew                                0          177            0            0
   port_clock_mean_ss_ps               341.8
   stall_clock_ss_ps            332.8 327.2 347.9 315.7
   cells_added                          1098
   cells_removed                          14
   cells_moved                             0
   fill_removed                         1619
   fill_added                           1100
   nets_rerouted                        1617
   router_violations                       0
   antenna_violations                      0

``make check-eco`` judged every target against the two sign-off runs:

.. code-block:: text

   Target                     Measured                 Bound                      Result
   cells_moved                0                        0                          pass
   cells_removed              14                       0                          FAIL
   cells_added                1098                     1616                       pass
   global route setup, SS     76.6 ps                  20.0 ps                    pass
   setup func SS              82.4 ps                  72.9 ps (base 82.9)        pass
   hold func FF               9.6 ps                   0.0 ps (base 9.6)          pass
   setup shift SS             193.6 ps                 184.1 ps (base 194.1)      pass
   hold shift FF              9.6 ps                   0.0 ps (base 9.6)          pass
   throughput                 8000 objects/kcycle      8000                       pass
   die area                   53985.1 um2              53985.1 um2                pass
   ir check                   pass                     pass                       pass
   drc check                  pass                     pass                       pass
   lvs check                  pass                     pass                       pass

At sign-off the bridge's read data, behind the new selection, kept +91.1 ps
of setup or more at SS (correlation report). The new cells, drawn alone over the lanes and the banks,
stand beside the register block and the bridge, and in the south margin at
each lane's pins (``doc/images/kotare_cmp-1.1_eco.png``).

4. Project Checks
=================

The following table gives the project's checks on the 1.1 top.

======================  ==============================================================  ======
Check                   Result                                                          Status
======================  ==============================================================  ======
Scan shift              20 chains, 22,889 flops, chains 16 to 18 of 2,329 each          pass
Four-state reset        1.1 RTL, 24 and 4 control outputs known after reset             pass
Flat timing             +56.3 ps setup SS, +9.6 ps hold FF; shift +191.4 and +9.6 ps    pass
Clock insertion         mean at the lanes' registers within 30 ps of the top's          pass
Equivalence tool        ECO netlist against the 1.1 RTL, exit 0                         pass
Testbench               14 runs on the 1.1 RTL (its faulty designs run in CI)           pass
ECO targets             14 1.0 cells removed                                            fail
Timing model            ``rst_n`` 162 to 279 ps more setup slack in the model           fail
RC estimate             1,414 of 1,846 nets over 50 um outside 10%                      fail
Correlation             3 of 1,000 endpoints outside 25 ps, worst +31.6 ps              fail
======================  ==============================================================  ======

The correlation's three endpoints are two bits of the bridge's read data,
where the global route read the new selection 29 to 32 ps faster than the
extraction, and one bank input as in 1.0. The target ended with this line.

.. code-block:: text

   signoff: failed: signoff-checks check-eco eco-checks

5. Not Checked
==============

- The crossing of the core reset into the AHB side against the
  acknowledge is not bounded by any check. At SS the core reset reaches the
  AHB side's synchronizer in 0.565 ns, and the acknowledge, which changes
  one ``clk`` cycle later, in 0.211 ns, which leaves 0.65 ns (0.69 ns on
  1.0). The constraints' 1.0 ns bound on both crossings would allow the
  race.
- The 1.1 top's DRC ran on a sample of windows, as 1.0's.
