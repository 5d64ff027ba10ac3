.. ============================================================================
.. R025-release-1.4-eco.rst
.. Metal-only ECO and sign-off of the 1.4 top
.. ============================================================================

=======================================
R025 Metal-Only ECO of the 1.4 Top
=======================================

1. Run
======

The release 1.4 change was first timed on the routed 1.3 top with the
netlist change applied and placement parasitics (``make r14-estimate``),
and written into the plan before any ECO run. The ECO stage then ran on the
final 1.3 database (``make r14-layout``) at commit ``f0831ce``, and again
with the neighbour report added at the content of commit ``f649864``, and
the 1.4 top was signed off whole with ``--record`` (rows committed as
``d2db995``). The 1.3 top that it starts from was rebuilt in
the same tree byte for byte (DEF ``9932c3b5``).

An earlier start of the stage, with a first draft of the tables, by a
make target that first rebuilt the 1.3 top's stages, was stopped at the
stage's start, before the plan was written. Whatever it wrote was replaced
by the runs below, and its figures were not read.

The stage takes 11 s. It rewires 46 spares and moves 16 pins, removes the
wires of the 123 nets whose pins changed, and routes them again globally
and in detail with the 1.3 settings. Its final DEF is ``3773f7cc`` and its
GDS ``2ee539d7``, and the second run of the stage gave the same two files.

2. Estimate and Result
======================

The following table gives the worst new paths on the plan's estimate and
after the ECO's extraction, and the design's worst figures in the flow and
at sign-off.

=========================  ================  ================  ============
Figure                     Estimate          After the ECO     1.3
=========================  ================  ================  ============
Lane 0 stall gate, SS      +128.6 ps         +114.0 ps
Lane 1 stall gate, SS      +159.8 ps         +126.8 ps
Lane 2 stall gate, SS      +101.4 ps         +86.6 ps
Lane 3 stall gate, SS      +130.8 ps         +112.3 ps
Count flops' nets, SS      +91.5 ps          +86.3 ps
New paths, hold FF         +79.1 ps          +84.0 ps
Flow setup SS, hold FF     +46.8, +10.8 ps   +57.0, +11.4 ps   +57.0, +11.4
Sign-off setup SS          n/a               +65.1 ps          +66.3 ps
Sign-off hold FF           n/a               +11.4 ps          +11.4 ps
=========================  ================  ================  ============

The extraction put the new paths 10 to 33 ps below the estimate, which
priced wires from placement, and every one stays above 80 ps. The design's
worst path is still 1.3's, from the page reader's beat selector to
``page_data[225]``, which sign-off gives 1.2 ps less than in R024 (+65.1
against +66.3 ps). Its cells and wires did not change. The goal is +61.3 ps.

The ECO report gives the following lines.

.. code-block:: text

   spares_used                            46
   pins_moved                             16
   nets_touched                          123
   cells_added                             0
   cells_removed                           0
   cells_changed                           0
   nets_rerouted                         130
   neighbours_rerouted                     7
   router_violations                       0
   violations_final                        0
   antenna_violations                      0
   neighbour scan_enable_0_257_net                    scan_enable
   neighbour scan_enable_2_3_net                      scan_enable

The router rerouted eight nets beyond the 123, two of them ``scan_en``
branches, to clear its own violations. The stage's report compares each
net's length, segment count and extent, so it saw seven of them; sign-off
counts 131 rerouted nets against the goal of 163. Both modes were signed
off again, and the shift mode's setup at SS is +180.4 ps (1.3: +179.1 ps).

3. Sign-off
===========

The first whole run failed ``bench`` and ``gatesim``, because the 1.4
testbench patch was still empty and the 1.3 testbench read ID 0x4B430003
as an error, and ``coverage`` and ``mutants`` with them. Its rows were
discarded. With the testbench patch in, the second run ended as follows.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  slack        36 of 36 items passed, 202 s
   PASS  bench        16 of 16 items passed, 457 s
   PASS  gatesim      24 of 24 items passed, 623 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS kotare_cmp-1.4: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` found no change in the base layers, the clock tree's cells and
sinks, the pins, their order, the outline, the ports, or M8, M9, V7 and V8.
Its figures are 0 cells added, removed, resized or moved and 131 nets
rerouted. IR drop is 0.91% and power 191.5 mW, as in 1.3.

4. Checks
=========

The equivalence tool proved the final 1.4 netlist equal to the 1.4 RTL
(``make eq-1.4``, EQUIVALENT) and refused the final 1.3 netlist against it
(``make eq-1.4-demo``, NOT-EQUIVALENT). The saturation test passed on the
final 1.4 netlist, with every lane placed 3 to 254 counts below the limit
and read 7 to 12 times at it, and failed on the final 1.3 netlist on the ID
and on a wrapped LANE2_STALLS (``make bench-1.4-netlist`` and its
``-demo``). The spare check passed with the change's table (650 spares, 46
used, unused flop reach 22.27 um), and the mask layer comparison found no
base layer changed and 12 metal and via layers changed, M2 to M7 and V1 to
V6. M1 did not change.
