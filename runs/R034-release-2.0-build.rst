.. ============================================================================
.. R034-release-2.0-build.rst
.. Release run of every level with release 2.0
.. ============================================================================

=============================================
R034 Release Run of Every Level with 2.0
=============================================

1. Run
======

``make release SIGNOFF_JOBS=10`` ran on a clean clone of commit
``7fe661b`` with ``build/`` linked to an empty cache folder. It built the
lane and the 1.0 top from RTL to GDS, the 1.1 ECO, the 1.2 and 1.3 tops,
the 1.4 ECO, and the 2.0 lane and top. It then ran the whole sign-off of
the two lanes and the six tops with the release bars, one at a time, the
project's checks and the 2.0 runs on each layout, and the hand-off of
every release with the flow kit. It took 158 minutes, while a CI run
shared the machine for about 15 of them.

Every final DEF and GDS is the one that the working tree built (R026 for
1.0 to 1.4, R033 for 2.0), as the following table gives.

=========  ==========  ==========
Level      DEF         GDS
=========  ==========  ==========
Lane       2efa2607    3675df70
1.0 top    1fb7596a    99a58206
1.1 top    b68d711c    ac503cf3
1.2 top    d61e2c05    5c317412
1.3 top    9932c3b5    9b9f87b7
1.4 top    3773f7cc    2ee539d7
2.0 lane   0ac792bf    871a2050
2.0 top    1a20e9a5    ad633ec5
=========  ==========  ==========

2. Sign-Off
===========

The verdict lines of the eight runs are these, as printed.

.. code-block:: text

   SIGNOFF PASS cmp_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kotare_cmp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.3: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.4: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS cmp_lane-2.0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS kotare_cmp-2.0: 30 passed; not applicable: lock, antenna, rebuilt, faults

Lock is not applicable because the clone stands outside the project's
folder. The runs in the working tree judged it (R033 for 2.0, R026 for
the rest). The 2.0 figures equal R033's: setup +51.8 and +44.6 ps, hold
+8.7 and +8.3 ps, power 41.0 and 227.4 mW (est.), IR drop 0.44% and 1.08%
(est.), and mutants 96.7% and 90.0% at both levels. The 2.0 top's record
check passed against the rows that R033 wrote.

3. Project Checks
=================

The target ended with this line, as it must while the project's own
misses stand.

.. code-block:: text

   signoff: failed: signoff-checks check-eco eco-checks r12-checks r13-checks r14-checks r20-checks

Each part failed only on the items of ``signoff/pending``: the RC
estimate, the slack correlation and the timing model at every level where
they run, and the 1.1 ECO's 14 rebuilt cells. The 2.0 figures equal
R033's (174 of 269 lane and 1,391 of 1,875 top nets outside 10%, 1 lane
and 9 top endpoints outside 25 ps, ``rst_n`` 164 to 273 ps more in the
top's model). Every other check and run of the 2.0 part passed, among them
``eq-2.0``, ``bench-2.0``, ``bench-2.0-demo`` with the request-edge split
demonstration, ``formal-2.0`` and its demonstration, and the saturation
runs on the final netlists.

4. Hand-off
===========

``build/handoff`` holds the folders of the lane and of the 1.0 to 2.0
tops, and the flow kit.

5. Not Checked
==============

- The two equivalence runs of lane mutants that end without an answer
  (``eq_patches``) are not part of the release run, and the formal
  properties stand in for them as before.
