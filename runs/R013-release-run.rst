.. ============================================================================
.. R013-release-run.rst
.. Release run from a clean checkout, and sign-off at the last bench
.. ============================================================================

===============================================
R013 Release Run and Sign-off at the Last Bench
===============================================

1. Release Run
==============

``make signoff`` was run on a clean clone of commit ``4a481a9``, with its
own build folder. It built both levels from RTL to GDS, ran the whole
sign-off of the lane and then of the top, and then the project's checks.

- Both levels gave SIGNOFF PASS, with the same figures as R011 (lane setup
  +39.6 ps and hold +8.6 ps, top setup +88.7 ps and hold +12.2 ps).
- The final DEF files of both levels are byte for byte those of R011
  (SHA-256 ``7c13c8a8...`` for the lane and ``8db22749...`` for the top).
- The scan shift, the four-state reset simulation, flat timing, Vt mix,
  cells, utilization and clocks passed. The RC and correlation checks
  failed with R011's figures.
- The stage-margin check of the top failed, because make had written the
  top's placed database again from unchanged inputs, after the clock-tree
  report. The check now dates a report against the content stamp of its
  start database (commit ``a58786a``), and passes on that build.

The target itself ended with ``signoff: failed: signoff-checks``, as it
must while the RC and correlation checks fail.

2. Sign-off at the Last Bench
=============================

The bench gained the ``workload_edge`` run in place of the second seed of
``mixed`` (commit ``0817054``). It drives four lanes with streams that
compress 2.538 to 2.549:1 and takes 8,000 objects per 1,000 cycles with no
stall. Both levels were signed off again at commit ``a58786a``, on the
layout of R011, with ``--record``. Both gave SIGNOFF PASS with the figures
of R011, and the bench, coverage and mutant checks passed with the new
list.

The main results are given in the following table.

=================================  ================  ================
Figure                             R011              R013
=================================  ================  ================
Lane verdict, checks passed        PASS, 27          PASS, 27
Top verdict, checks passed         PASS, 29          PASS, 29
Lane setup and hold                +39.6, +8.6 ps    +39.6, +8.6 ps
Top setup and hold                 +88.7, +12.2 ps   +88.7, +12.2 ps
Bench runs in Verilator            12                12
Throughput at 2.83:1 and 2.54:1    8000, untested    8000, 8000
=================================  ================  ================
