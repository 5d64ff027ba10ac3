.. ============================================================================
.. R030-release-2.0-bars.rst
.. The 2.0 levels on a clean checkout, release bars
.. ============================================================================

===============================================
R030 The 2.0 Levels on a Clean Checkout
===============================================

1. Run
======

A clean checkout of commit ``25275b0`` built the layouts that 2.0 reads,
the 1.0 lane, the 1.3 top and both 2.0 levels (``make lane-final
r13-final r20-final``), and then ran each 2.0 part of the release run with
the release bars (``SIGNOFF_FLAGS=--release``), one whole sign-off at a
time, with the lock judged. It took 74 minutes. The commits after
``34571b1`` change documents alone, so the layouts and scripts are
R029's.

The whole ``make release``, which signs off the lane and the 1.0 to 1.4
tops as well, was started twice and stopped. The first, on ``34571b1`` in
a checkout where the lock check had nothing to judge, gave the 1.0 lane
SIGNOFF PASS with the release bars (28 checks) and was stopped during the
1.0 top's sign-off. The second, on ``25275b0``, was stopped during the
layouts. With eight whole sign-offs one at a time it takes about four and
a half hours, and it was not run to its end.

Every file came out as in R029, byte for byte.

============================  ==========  ==========
File                          DEF         GDS
============================  ==========  ==========
2.0 lane                      0ac792bf    871a2050
2.0 top                       b268ca71    8b2bc794
1.0 lane (frozen start)       2efa2607    n/a
1.3 top (frozen start, pins)  9932c3b5    n/a
============================  ==========  ==========

2. Sign-Off
===========

Both levels pass with the release bars. The record check compares every
main figure with R029's rows, and the top's check of the levels reads the
2.0 lane's run. The verdict lines are these, as printed.

.. code-block:: text

   SIGNOFF PASS cmp_lane-2.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kotare_cmp-2.0: 31 passed; not applicable: antenna, rebuilt, faults

Setup is +51.8 ps in the lane and +35.1 ps at the top, hold +8.7 and
+11.0 ps, as in R029.

3. Other Parts
==============

The following table gives the other 2.0 parts of the release run.

==================================  =============================================  ======
Part                                Figure                                         Result
==================================  =============================================  ======
``eq-2.0``, ``-demo``               both levels proved; swapped drivers differ     pass
``bench-2.0``, ``-demo``            15 runs, latency 17 cycles; faults fail        pass
``bench-2.0-netlist``, ``-demo``    saturation on the final netlists; 1.3 fails    pass
``formal-2.0``                      three proofs                                   pass
``r20-checks``                      as R029, misses listed below                   FAIL
``report-reset-race-2.0``           523.5 ps at SS, 665.1 ps at FF                 n/a
``handoff-kotare_cmp-2.0``          lane and top views, spares, pin comparison     pass
==================================  =============================================  ======

``r20-checks`` failed on the listed misses (the RC estimate at both levels,
the lane's correlation by 27.3 ps and the top's model at ``rst_n``) and on
``check-floorplan-2.0-demo``. That demonstration reads the placed 1.0 top,
which this partial build had not made, and stopped for want of it. The
rule now builds it, and on the same checkout it then failed the moved flop
and the 1.0 chains, as it must (42 s).

4. Not Checked
==============

- The lane and the 1.0 to 1.4 tops were not signed off again. R026 signed
  them off with the release bars before the 2.0 limits were locked, when
  the lock check had nothing to judge.
