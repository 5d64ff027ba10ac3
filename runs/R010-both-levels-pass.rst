.. ============================================================================
.. R010-both-levels-pass.rst
.. First whole sign-off pass of both levels
.. ============================================================================

=====================================
R010 Both Levels Pass Their Sign-off
=====================================

1. Result
=========

Both levels were rebuilt from the tree of commit ``0d8024d``, with the lane
outline corrected to 87.264 um and the power mesh of R009, and each got a
whole sign-off run without ``--record``. The reports were saved at commit
``a525d5c``, which adds only make targets. The lane gave SIGNOFF PASS with
28 checks passed, and the top gave SIGNOFF PASS with 30 checks passed. Some
of the top's verdict lines follow.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 18 s
   PASS  crossings    7 of 7 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  electrical   13 of 13 items passed, 77 s
   PASS  slack        36 of 36 items passed, 77 s
   PASS  bench        16 of 16 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 200 s
   PASS  gatesim      24 of 24 items passed, 208 s
   PASS  routing      6 of 6 items passed, 218 s
   PASS  power        4 of 4 items passed, 304 s
   PASS  lvs          7 of 7 items passed, 317 s
   PASS  clocks       16 of 16 items passed, 380 s
   PASS  ir           2 of 2 items passed, 400 s
   PASS  drc          3 of 3 items passed, 534 s
   PASS  mutants      2 of 2 items passed, 611 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kotare_cmp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The main figures of both runs are given in the following table, against
R007 and R008.

================================  =================  =================
Figure                            R007 and R008      R010
================================  =================  =================
Lane setup, SS                    +71.9 ps           +61.7 ps
Lane hold, FF                     +7.8 ps            +7.9 ps
Top setup, SS                     +91.8 ps           +78.1 ps
Top hold, FF                      +11.4 ps           +10.7 ps
Top IR drop, VDD and VSS          5.82%, 2.99%       0.84%, 0.91%
Lane IR drop, VDD and VSS         0.37%              0.40%, 0.35%
Top DRC markers judged            71                 0
Lane utilization, routed          53.0%              54.2%
Die area                          54,705 um2         53,985 um2
Power, workload, TT               190.8 mW           190.6 mW
================================  =================  =================

2. Own Checks
=============

The project's checks were run on the same build. Stage margins, Vt mix,
cells, utilization, channels, clocks and flat timing pass at both levels.
The top's stage margins are 149.5, 50.6 and 66.8 ps and the lane's 103.2,
57.8 and 43.0 ps. The RC and correlation checks still fail, as the
following table shows.

=================================  =====================  =====================
Check                              cmp_lane               kotare_cmp
=================================  =====================  =====================
Delay within 10%, nets over 50 um  164 of 257 outside     1,399 of 1,728 outside
Slack within 25 ps, worst 1,000    16 outside             196 outside
=================================  =====================  =====================

The layer table was still the fit of R006 on the detailed-routed wires in
this build. The next run (R011) refits it on the global-route estimate.
