.. ============================================================================
.. R023-release-1.3-implementation.rst
.. First implementation and sign-off of the 1.3 top
.. ============================================================================

==========================================
R023 First Implementation of the 1.3 Top
==========================================

1. Run
======

The 1.3 top was built with ``make r13-final`` in the working tree at the
content of commit ``5d9a8e4``, then signed off whole with ``--record``
(rows committed as ``9c200f9``), and the project's checks ran on it (``make
r13-checks``, with ``check-margins-top`` and ``check-cells-top`` run again
after the fixes of commit ``185f784``). The flow change shared the respun
tops' rules and added the release's own settings, and it rebuilt the lane,
the 1.0 top, the 1.1 ECO and the 1.2 top byte for byte: lane DEF
``2efa2607``, tops ``1fb7596a``, ``b68d711c`` and ``d61e2c05``.

The 1.3 top went from synthesis to GDS and views in about 2.5 minutes. Its
final DEF is ``9932c3b5``, and its 987 pins are where 1.2 has them (the pin
table of 1.3 equals 1.2's row for row).

Before this build, two trials on the way decided the following.

- A first shift constraint file gave ``scan_en`` a second delay against
  ``hclk`` and cut the cross pairs with false paths. A sign-off run of the
  timing groups on a first layout failed ``constrained`` ("clk to hclk: no
  bound on the paths to u_ahb_reset_sync.rst_out$_DFF_P_/SE ... and 112
  more"). One delay against ``clk``, with the bounds between the domains
  starting at their registers, passed ``constrained``, ``exceptions``,
  ``sdc`` and ``slack`` on the same layout.
- A build with a 40 ps port delay guard put one HB2 cell at ``page_ready``
  (hold 13.2 to 41.8 ps at FF), and global route then broke hold on the
  page reader by 3.1 ps and added three hold cells. The guard is 60 ps in
  this build.

2. Stages
=========

The following table gives the flow's own figures at each stage against
1.2's (R021).

=============  ================  ================  =================
Stage          1.2 setup SS      1.3 setup SS      1.3 cells
=============  ================  ================  =================
Placement      +134.1 ps         +122.9 ps         29,607
Clock tree     +40.9 ps          +94.9 ps          30,986
Global route   +54.1 ps          +63.0 ps          34,052
Final          +56.5 ps          +57.1 ps          34,131
=============  ================  ================  =================

Hold at FF after the final stage is +11.4 ps. Synthesis gave the 1.2
netlist again (21,802 cells, 7,101 flops). The spare stage placed 650
spares and 52 tie cells in 26 clusters, each within about 3 um, and the
stitch left the 130 spare flops off the chains, which came out at 998 flops
each and 999 in chain 23, as in 1.2.

3. Clock tree and ``page_ready``
================================

The clock-tree stage printed the following for ``page_ready``.

.. code-block:: text

   cts: page_ready before its delay, hold 13.2 ps at FF, setup 200.6 ps at SS
   cts: page_ready after its delay (HB4xp67_ASAP7_75t_R, HB1xp67_ASAP7_75t_R), hold 71.8 ps at FF, setup 51.8 ps at SS

The page reader's beat selector is clocked at 196.2 ps at FF (late, with
the 5% derate), against an early mean arrival of 166.6 ps that the port's
0 ps budget starts from. With 8 ps of uncertainty and 6.7 ps of hold time,
``page_ready`` needs about 45 ps of path at FF. Its gates gave 82 ps before
the stage's repair, and about 45 ps less after global route's resizing in
the trial with the 40 ps guard. After the two delay cells, the global route
stage repaired no ``page_ready`` path. One or two hold cells still stand on
seven of the nine branches after the port. They serve other paths into the
same registers, because ``page_ready``'s own hold there is +93 to +112 ps
at FF on the final layout.

The clock-tree stage ends at +94.9 ps (1.2: +40.9 ps). Its worst path runs
from a link buffer's head position to bank 7's write data. In the first
1.3 build, the same stage ended at +40.2 ps on that path through an HB4
hold cell before the bank pin, where a short and a long path meet. The
repair's own 40 ps setup margin sets the floor in both cases.

4. Sign-off
===========

The whole run gave this verdict and these figures.

.. code-block:: text

   figures: bench_objects_per_kcycle=8000 synth_cells=21790 die_area_um2=53985 core_area_um2=53312
   cell_area_um2=4998.9 wire_length_um=3.2538e+05 power_mw=191.52 period_ns=1 setup_slack_ns=0.066339
   hold_slack_ns=0.011393 timed_endpoints=38693 exceptions=13 excepted_endpoints=256 max_delays_ns=1
   SIGNOFF PASS kotare_cmp-1.3: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup endpoint is ``page_ready`` into the page reader's
``slot_full[1]`` (+66.3 ps; 1.2: +59.1 ps into ``beat_select[0]``). In shift
mode, with ``scan_en`` timed, setup is +179.1 ps at SS and hold +11.4 ps at
FF, over 38,693 timed endpoints against 31,580 in 1.2. Equivalence passed
with the spares in the netlist ("compared only with scan_en = 0").

5. Checks
=========

The following table gives the project's checks on the 1.3 top.

===========================  ================================================================
Check                        Result
===========================  ================================================================
Scan shift, 24 chains        pass; the faulty copies fail
Capture                      pass in both domains, 68,667 bits each; a copy with one hclk
                             flop's SE tied high fails at that flop
Reset after a shift          pass for eight seeds; without ``hresetn``, seeds 4, 7, 9, 13,
                             18, 20 and 21 of 24 fail on the shifted SCRATCH
Spares                       pass: 26 clusters, 650 spares, 52 ties, worst flop 23.23 um
                             from cluster 13; a moved spare and a joined output fail
Lane scan views              differ from 1.0's at ``scan_en`` alone at SS, TT and FF
Scan enable slack            setup +4,903.4 ps at SS (a lane pin), hold +75.5 ps at FF (a
                             ready queue flop), flow extraction
Floorplan, chains            pass; 130 spare flops left out by name
Four-state reset             pass
Stage margins                +122.9 / +94.9 / +63.0 ps against 60 / 40 / 20
Vt, utilization, clock       pass
Cells                        pass; 130 spare flops of the plan, 1,015 and 2,459 hold cells
                             of the clock-tree and global-route repairs
Flat timing                  func +40.3 ps setup SS, +10.7 ps hold FF; shift +163.0 /
                             +10.7 ps, 70,954 endpoints
Equivalence tool             EQUIVALENT (exit 0); the swapped copy differs (exit 1)
RC correlation               1,259 of 1,635 nets outside 10% (missed)
Slack correlation            3 of 1,000 endpoints outside 25 ps, by up to 34.7 ps (missed)
Model                        rst_n 157 to 274 ps optimistic in the model (missed)
===========================  ================================================================

6. Not checked here
===================

The release run (R024) rebuilds every level from a clean clone and signs
them off with the release bars. The capture test does not check a wrong
clock-gate enable, and no copy with a lane's ``scan_en`` held high is run.
