.. ============================================================================
.. R026-release-1.4.rst
.. Release run of 1.4 from a clean checkout
.. ============================================================================

=======================
R026 Release Run of 1.4
=======================

1. Run
======

``make release`` ran on a clean clone of commit ``d2db995`` with ``build/``
linked to an empty cache folder. It built the lane and the 1.0 top from RTL
to GDS, the release 1.1 ECO on the final 1.0 top, the lane's second set of
timing views, the 1.2 and 1.3 tops from their own synthesis, and the
release 1.4 ECO on the final 1.3 top. It then ran the whole sign-off of the
lane and of the five tops with the release bars, one at a time, the
project's checks on each layout, and the hand-off of every release with the
flow kit. It took 205 minutes, while a CI run, the project's checks of R027
and two function runs of the 1.4 top shared the machine for about 90 of
them.

Every final DEF and GDS is the one that the working tree built (R025 for
1.4):

=========  ==================  ==================
Level      DEF SHA-256         GDS SHA-256
=========  ==================  ==================
Lane       ``2efa2607...``     ``3675df70...``
1.0 top    ``1fb7596a...``     ``99a58206...``
1.1 top    ``b68d711c...``     ``ac503cf3...``
1.2 top    ``d61e2c05...``     ``5c317412...``
1.3 top    ``9932c3b5...``     ``9b9f87b7...``
1.4 top    ``3773f7cc...``     ``2ee539d7...``
=========  ==================  ==================

2. Sign-off
===========

The verdict lines of the six runs are these, as printed.

.. code-block:: text

   SIGNOFF PASS cmp_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kotare_cmp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.3: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS kotare_cmp-1.4: 30 passed; not applicable: lock, antenna, rebuilt, faults

The 1.4 top's record check passed against the rows that R025 wrote. Setup at SS is +65.1 ps functional and +180.4 ps in shift, hold
at FF +11.4 ps in both modes, and ``frozen`` found 0 cells added, removed,
resized or moved and 131 nets rerouted, with the base layers, the clock
tree, the pins, their order, the outline, the ports and M8, M9, V7 and V8
unchanged. IR drop is 0.91% (est.), power 191.5 mW (est.), and coverage
and mutants 99.7% and 96.7% / 90.0%. Lock is not applicable because the
clone stands outside the project's folder.

3. Project Checks of 1.4
========================

The following table gives the 1.4 checks of this run (``make r14-checks``,
``eq-1.4``, ``bench-1.4``, ``formal-1.4`` and their demonstrations). The
capture and reset-after-shift tests ran in their 1.3 form, because the
commit predates the forms that close the 1.3 gaps. R027 ran those on the
same layout.

======================  ===============================================================  ======
Check                   Result                                                           Status
======================  ===============================================================  ======
Scan shift              24 chains, 22,889 flops; faulty copies fail                      pass
Four-state reset        1.4 RTL, every control output known                              pass
Flat timing             shift +163.0 ps setup SS, +10.7 ps hold FF                       pass
Clock insertion         lanes against the top at SS                                      pass
Capture, 1.3 form       68,667 bits in each domain; SE fault copy fails                  pass
Reset after a shift     8 seeds pass; without ``hresetn`` 7 of 24 seeds fail             pass
Spares with the table   650 spares, 46 used as listed; four faulty cases fail            pass
Mask layers             M2 to M7 and V1 to V6 differ, no base layer; 1.2 against 1.3     pass
                        and a moved tie cell fail
Saturation, RTL         13 runs pass, 8000 objects/kcycle; five faulty designs and the   pass
                        1.3 RTL fail
Saturation, netlist     final 1.4 netlist passes, final 1.3 netlist fails                pass
Counter proof           proved on abc pdr; six failing copies fail                       pass
Equivalence tool        1.4 netlist against the 1.4 RTL exit 0, 1.3 netlist exit 1       pass
Timing model            ``rst_n`` 157 to 274 ps more setup slack in the model            fail
======================  ===============================================================  ======

The target ended with this line, as it must while the project's own
misses stand. ``r14-checks`` failed on the timing model alone, and the
others on the misses that R024 gives.

.. code-block:: text

   signoff: failed: signoff-checks check-eco eco-checks r12-checks r13-checks r14-checks

4. Hand-off
===========

``build/handoff/kotare_cmp-1.4`` holds the GDS, netlist, SPEF, both modes'
SDC, the LEF and the SS, TT and FF Liberty views, the spare table with 46
spares marked used, and the mask layer report, which lists M2 to M7 and V1
to V6 and no base layer.

5. Not Checked
==============

- The capture and reset-after-shift tests that close the 1.3 gaps are not
  in this run (R027 ran them on the same layout).
- The RC estimate and the slack correlation were not measured on 1.4.

6. Later Run of the Same Commit
===============================

``make signoff`` on a clean checkout of commit ``ebb50b2`` ended with
``signoff: failed: signoff-checks check-eco eco-checks r12-checks r13-checks
formal-1.4-demo r14-checks``. Every other figure of that run matched this
one: each DEF and GDS of the lane and the 1.0 to 1.4 tops byte for byte,
and the six SIGNOFF PASS verdicts. In it the faulty copy
``stall_stops_short`` failed the counter proof on ``held_at_limit``, where
the demonstration expected ``counted``. Five more runs of that proof gave
``counted`` four times and ``held_at_limit`` once.

Both are true failures of that copy, which holds at 0xFFFFFFFE while
stalled and adds one at 0xFFFFFFFF. The engine reports whichever it meets
first, and that differs from run to run. The demonstration now accepts
either assertion (commit ``42d061c``), and six runs of it in a row passed,
each with ``counted``.
