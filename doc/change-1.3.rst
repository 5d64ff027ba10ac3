.. ============================================================================
.. change-1.3.rst
.. Release 1.3 change and implementation plan
.. ============================================================================

=====================================================
Kotare-CMP Release 1.3 Change and Implementation Plan
=====================================================

1. Change
=========

Release 1.3 is the top implemented again from synthesis to GDS with the
RTL, function, register map and ID of release 1.2 (ID 0x4B430002), on the
1.2 floorplan and pin frame. The outline (517.992 x 104.22 um), the lane and
bank places, the power grid, the 987 pins and the 24 scan chains stay as
1.2 has them, and signal routing stays on M2 to M7. Three things change:

- Clusters of spare cells are placed over the top region and the lane
  channels before global placement, for later changes of function made in
  metal alone.
- ``scan_en`` is timed in shift mode as a data input on its 4 ns shift
  budget, at every SE pin of the flops and clock gates, at SS and FF. The
  enable tree is built and hold-fixed for it.
- The thin clock-tree margin of 1.2 is traced to its cause, and the page
  reader's input ``page_ready`` gets one delay at its port in place of
  hold cells on every branch (section 5).

A capture cycle in each domain, and both resets after a shift, are
simulated on the final netlist (section 4).

The lanes are the hardened ``cmp_lane`` of 1.0, with their netlist, LEF,
GDS and layout unchanged. They get no spares, because each lane fills its
fixed outline at its 54% utilization target. The lanes' timing views gain
a second set, written from the same routed lane with ``scan_en`` timed
(section 3.3).

Releases 1.0, 1.1 and 1.2 keep building byte for byte from the same
checkout (lane DEF 2efa2607, 1.0 top DEF 1fb7596a, 1.1 top DEF b68d711c,
1.2 top DEF d61e2c05). Release 1.3 builds in its own folder with the top's
scripts, plus a settings file of its own, and has its own sign-off
configuration, which includes the locked top limits unchanged.

2. Spare cells
==============

2.1 Mix and count
-----------------

The spares serve the next release, whose change of function is to be made
in metal alone (Kotare-CMP Architecture, section 13). They are sized for a
change of the size of the 1.1 stall counters, which added 698 synthesized
cells, 128 of them flops, and are about 2% of the top's placed cells. The
mix follows the cells that the top's own logic uses most in the 1.2 final
layout (7,093 SDFHx1, 5,568 INVx1, 3,185 AO32x1, 1,178 BUFx4, 705 AO221x1,
487 OA22x2, 358 OR2x2, 291 AND2x2, 291 AO21x1, 110 NAND2x1 and 59 NOR2x1),
with XOR gates and a tie-high cell added for counters and constants. A scan
flop of the design's kind is the register of every spare change. Each
cluster holds the following 25 spares, all in RVT.

===========  =====  ===============================================
Cell         Count  Use in a change
===========  =====  ===============================================
SDFHx1       5      register bits of a counter, flag or pipeline
INVx1        3      inversion, polarity of a tied or open pin
AO32x1       3      enable and select logic, hold-or-load of a bit
AO221x1      2      two-way select with a clear
XOR2x2       2      counter and compare bits (XOR2x1's FF view lacks
                    an arc)
AND2x2       2      qualifiers
NAND2x1      2      carry and compare terms
OA22x2       1      gated terms
OR2x2        1      any-of terms
AO21x1       1      set or carry terms
NOR2x1       1      zero detect
BUFx4        1      a repeater on a longer new net
TIEHIx1      1      constant ones of the change
===========  =====  ===============================================

There are 26 clusters, so 650 spares, 130 of them flops. The 1.2 top holds
32,470 placed cells, and the spares add 2.0% to them. Each cluster has two
further TIELOx1 cells that tie the spares' inputs, one for the flops' pins
and one for the gates'.

A change of the stall counters' size (128 flops and about 570 gates) takes
the flops of all 26 clusters, so it can be made in metal only if its logic
is written in these cells and its flops may lie up to the width of the top
region apart. Changes of up to five flops and twenty gates near any top
register take one cluster, and changes of up to 20 flops take the four
clusters of one free column.

2.2 Places
----------

The top's flops lie in four free columns of the top region, between and
beside the three bank columns, and in the strips north and south of the
banks. The following table gives where the 1.2 flops lie, by unit.

===================  =====  ============================================
Unit                 Flops  Columns (west to east) and strips
===================  =====  ============================================
Page merger          2,752  all four columns, strips south of the banks
Ready queue          2,199  all four columns, strips north of the banks
Page reader          1,067  columns 2 and 3
Register block       582    columns 1, 3 and 4
Free list            312    column 2
AHB slave, bridges   177    column 1, south of bank column 0
===================  =====  ============================================

The spare stage finds the free columns from the placed banks and lanes in
the floorplan, and places the clusters as follows.

====================================  ========  ===================================
Place                                 Clusters  Serves
====================================  ========  ===================================
Each free column, at 1/8, 3/8, 5/8    16        register block and bridges (column
and 7/8 of the bank height                      1), page reader, free list, page
                                                merger and ready queue
North of each bank column             3         ready queue entries, bank ports
South of each bank column             3         page merger links, bank ports
Each lane channel, at 1/3 and 2/3     4         link repeaters and link paths
====================================  ========  ===================================

A cluster is packed around its point in rows of the placement grid, on
free sites away from taps and macro halos and with the placer's padding
between cells. Every flop of the 1.2 top lies within 23.0 um of one of
these 26 points (the farthest is a ready queue entry in the north strip).
The target is 30 um, measured on the final layout in a straight line from
each flop's centre to the centre of the nearest whole cluster. Measured as
a route would run (along x, then y), the farthest flops of the north strip
and the east column lie about 29 um away.

2.3 Connections
---------------

Every spare input is tied low through one of its cluster's tie cells. A
spare flop's D, SI and SE pins are tied low, and its CLK pin joins the
``clk`` net before the tree is built, so that the tree builder drives it as
a leaf. A spare flop with a tied clock pin is an unclocked register for the
timer, which sign-off's check of the constraints refuses. Outputs are left
open.

A change that uses a spare flop in the ``hclk`` domain moves its clock pin
to the nearest ``hclk`` leaf in metal. A used spare flop joins no chain
unless the change also wires its SI and SE, and chain 23 already holds 999
of the 1,000 flops allowed, so such a flop goes on another core chain or on
chain 19. Spares are left out of any fault-coverage figure, because their
inputs are constants and their outputs are open. The spares and tie cells are named ``spare_NN_K`` and
``spare_NN_tie_K``, where NN is the cluster. They are placed FIXED, and the
spare gates and tie cells are marked dont_touch, so that no repair resizes,
moves or removes them. The spare flops are not marked, because the tree
builder must reconnect their clock pins.

2.4 Treatment by the checks
---------------------------

=========================  ===================================================
Check                      Treatment
=========================  ===================================================
Scan stitch and traces     Spares are left out by name. No spare is on a
                           chain, and the trace reports the spare flops apart
Timing                     A spare flop's D, SI and SE are constants, so it
                           starts and ends no timed path and its clock pin is
                           clocked. No endpoint is left unconstrained
Equivalence                Spares drive no output or register, so they fall
                           outside every compared cone. Sign-off's equiv and
                           the equivalence tool run on the final netlist
                           with the spares in it
Structure                  Spare inputs are driven, by tie cells. Outputs
                           are open, which sign-off does not list as an error
DRC, LVS                   Spares and ties are ordinary placed cells in the
                           GDS and the netlist
Power                      Spare flops are clocked, so each takes its clock
                           pin's power. 130 flops at 1 GHz add under 1 mW
Cell counts                Spares and ties are counted apart from the
                           function's cells in every cell table
=========================  ===================================================

A script measures the spare targets on the final layout: count and mix of
every cluster, every spare at its planned place and FIXED, inputs tied and
outputs open, and the distance from every top flop to a whole cluster. It
must fail on a copy of the final DEF with one spare moved, and on one with
a spare output joined to a signal net. A generated spare table (instance,
cell, x, y, orientation, cluster) goes into the hand-off.

3. Scan enable in shift mode
============================

3.1 Constraints
---------------

The shift constraints of 1.3 are a file of their own. They differ from
1.2's only in ``scan_en`` and in where the bounds between the domains
start. The case analysis that holds ``scan_en`` high is removed, and it is
given input delays of 0 and 4 ns (the locked shift budget) against the mean
arrival of ``clk``. The timer then checks setup and hold at every SE pin of
the flops and clock gates, and at the lanes' ``scan_en`` pins through their
timing views, at SS and FF.

The tester drives ``clk`` and ``hclk`` in phase in shift mode, so the delay
against ``clk`` also prices the SE pins of the ``hclk`` domain, which are
timed as ordinary paths from ``clk`` to ``hclk`` over the 10 ns period. The
interface specification states this rule. A second delay against ``hclk``
with the cross pairs cut by false paths was tried first, and sign-off's
constrained check refused it, because the cut paths between the clocks had
no bound.

The bounds between ``clk`` and ``hclk`` keep 1.2's values (one core period
without clock latency, and no hold check), and now start at the registers
of each domain, so that ``scan_en`` keeps its shift budget. The capture
rules of the Kotare-CMP Interface Specification, section 11, are their
reason in shift mode. A capture cycle pulses one clock, so no path between
the two domains' registers launches and captures in the same test cycle,
and a shift takes each domain's data along its own chains (no chain
crosses domains).

The functional constraints keep ``scan_en`` at 0 by case analysis. The 1.0,
1.1 and 1.2 constraints do not change.

3.2 Enable tree
---------------

The stitch builds the enable tree as before. It splits the loads in halves
by place until no buffer drives more than eight, with BUFx4 cells, and
the tree stage puts one buffer at the port. After the clock tree and its
functional repair, a stage of its own reads the 1.3 shift constraints and
repairs hold in shift mode. The stitch holds the enable tree's nets from
repair, so this stage frees them for its repair and holds them again after
it. Hold cells can then go on any branch, and only paths through SE differ
from functional mode. The stage runs no setup repair, which would size
cells down against the 10 ns shift period, and it reports the worst slack
through ``scan_en`` at SS and FF before and after. Sign-off times the
routed result in both modes.

3.3 Lane views
--------------

The lane's timing views of 1.0 are written from its functional
constraints, which hold ``scan_en`` at 0, so they carry no arc at the
lane's ``scan_en`` pin. Release 1.3 writes a second set of SS, TT and FF
views from the routed lane (one corner a session), from constraints that
read the lane's functional file and remove that case analysis. They differ
from the 1.0 views only by the setup and hold arcs of ``scan_en``. The 1.3
top is placed, repaired and signed off with them, so every SE pin inside
the lanes is checked at the top through these arcs. The 1.0, 1.1 and 1.2
builds keep their views.

4. Tests
========

4.1 Capture
-----------

One run for each domain, on the final netlist with the lanes' final
netlists. Every chain is loaded with a random pattern, ``scan_en`` falls
one shift period before a single edge of one clock while the other clock
stays stopped, ``scan_en`` rises again, and every chain is shifted out
while the next pattern goes in (three rounds). Each flop's D pin is the
functional next state, because the scan multiplexer sits inside the flop.
The bench reads every chain flop's D, QN and CLK pins through the hierarchy
around the edge, so the expected state never passes the scan path: a flop
whose clock pin rose must capture its D, and every other flop (the stopped
domain, and flops behind a closed clock gate) must keep its loaded value.
The shifted-out bits are compared with that state. A copy of the netlist
with one ``hclk`` flop's SE pin tied high must fail at that flop.

4.2 Reset after a shift
-----------------------

Random data is shifted through every chain. ``scan_en`` then falls with
both clocks stopped, both resets are asserted, and the functional clocks
start. Each reset is held for its minimum length (section 9 of the
interface specification). The run checks that ``inN_ready`` and
``page_valid`` are low from the eighth ``clk`` edge of the reset, that
``hreadyout`` is high and ``hresp`` low while ``hresetn`` is low, that no
control output is unknown, that a SCRATCH read in the first ``hclk`` cycle
after ``hresetn`` rises returns 0, that beats offered in the first ``clk``
cycle after ``rst_n`` rises are taken within eight cycles, that a short
burst of traffic gives the reference model's pages, and that the registers
read their reset or counted values after it. Eight seeds run.

The same run with ``rst_n`` alone must fail on the shifted SCRATCH, which
is the failing case of review row F2. A random load leaves the AHB reset
synchronizer asserted in about three loads of four, and the AHB domain then
resets itself, so the demonstration runs 24 seeds and requires the failure
in at least one.

Both tests run in ``make signoff`` beside the scan shift simulation, each
with its failure demonstration. They close review rows F1 (with the timing
of section 3) and F2 of release 1.2.

5. Clock tree
=============

5.1 Cause of the thin margin
----------------------------

The reports of the 1.2 build show the following.

- The clock-tree stage ends at +40.9 ps on the path from the ready queue's
  row select to bank 4's address, through two hold cells, not on
  ``page_ready``. Before repair the stage had +124.5 ps. Setup repair sized
  6,821 cells (3,176 of them down) and left +87.1 ps, and hold repair then
  added 1,033 hold cells, which it may do while setup stays above its
  40 ps margin. The banks' pins need about 50 ps of hold, and where a short
  and a long path meet at a bank pin the hold cell delays both. The
  stage's slack then sits near the margin by construction.
- ``page_ready`` enters the page reader's control registers through two or
  three gates. Its budget is 0 ps minimum against the mean clock arrival,
  and the page reader's registers are clocked late against that mean at FF,
  so its paths need about 45 ps more delay at FF than the gates give. Hold
  repair at the clock-tree stage meets this with five hold cells spread
  over the branches (two on each of the worst). At global route, setup
  repair resizes cells on every path, speeds up the gates after the port,
  and breaks hold there by 36 ps, and hold repair adds three more buffers
  at the port. The beat selector then carries five hold cells, 252 ps at
  SS, for a window of about 45 ps at FF. It is the worst setup path of the
  1.2 sign-off (+59.1 ps).

5.2 Fix
-------

The clock-tree stage reads the hold slack of ``page_ready``'s paths at FF
before repair. Where it is under 60 ps, the stage puts a delay cell at the
port, the smallest hold cell that brings the slack to 60 ps, and a second
or third in series if the largest is not enough. The cells are marked
dont_touch, so that no repair swaps them for faster ones, and the stage
stops with an error if the paths keep less than the 40 ps setup margin at
SS. Hold repair then has nothing to do on the branches.

The guard of 60 ps comes from two trials. In 1.2 the resizing at global
route took 36 ps of hold from these paths after the clock-tree stage had
met it. A first 1.3 build with a 40 ps guard (one HB2 cell) lost 45 ps
there, to a slew buffer behind the delay cell and faster gates on the
branches, and global route added three hold cells again. With 60 ps (an
HB4 and an HB1 cell), global route repaired no ``page_ready`` path. The
stage
prints the slack before and after and the cells chosen, and the 1.3 run
record gives them with the clock arrivals and the hold cells of these
paths at each stage and at sign-off.

The clock-tree stage's margin is met by the repair's own margin, as in 1.2.
The spare clusters and the enable tree lie in the same region as the page
reader, and the run record reads the clock-tree stage's worst path again
before routing.

6. Flow and build
=================

The build applies the 1.1 and 1.2 patches to a copy of the sources, as for
1.2, and runs the top's stage scripts in build/kotare_cmp-1.3, with the
following additions.

============================  ==============================================
Stage                         1.3 addition
============================  ==============================================
Settings                      flow/config/kotare_cmp-1.3.tcl, read by every
                              stage of the 1.3 folder alone
Spares (new, after the scan   clusters placed, tied and fixed; plan file of
swap)                         every spare's place
Global placement              starts from the spare stage
Scan stitch                   leaves spares out by name, as in every release
Clock tree                    port delay of ``page_ready``; lane views with
                              ``scan_en`` arcs
Shift repair (new)            hold and setup repair with the 1.3 shift
                              constraints
Global route onwards          as 1.2, from the shift repair's database
Hand-off                      views as 1.2, plus the spare table
============================  ==============================================

7. Size
=======

Synthesis of the 1.2 RTL gives 21,765 cells. The 1.2 top holds 32,470
placed cells. Release 1.3 adds 650 spares, 52 tie cells, a few enable-tree
hold cells and up to three port delay cells, and loses most of the eight
hold cells of ``page_ready``, so it is expected at about 33,170 placed
cells. The locked
bound applies to synthesized cells, 1.5 times 32,000, so 48,000.

8. Targets
==========

The following table gives the targets of the 1.3 top and the check that
measures each, all in one release run.

============================================  ==========================================
Target                                        Measured by
============================================  ==========================================
Spares: 26 clusters of the mix, every spare   Spare check on the final DEF, and its
at its plan's place and fixed, inputs tied,   failure demonstration
outputs open, every top flop within 30 um
of a whole cluster
``scan_en`` timed in shift mode, setup and    Sign-off with the 1.3 shift constraints;
hold at SS and FF                             worst SE slack from the shift repair
                                              stage and the flat timing
Capture in each domain, reset after a shift   Capture and reset simulations on the
                                              final netlist, with their failure
                                              demonstrations
Clock-tree stage margin at least 40 ps        ``check-margins-top``
Longest chain at most 1,000 flops, seven      Chain trace of the placed and final
core chains within one flop                   netlists
Shift through all 24 chains                   ``check-scan-top`` on the final netlist
Setup SS, hold FF, both modes, 30/8 ps,       Sign-off, ``signoff/kotare_cmp-1.3.toml``
5% OCV
Flat timing of the block, both modes          ``check-flat``
Stage margins 60/40/20 ps                     ``check-margins-top``
IR drop within the top's 2.0%                 Sign-off
SLVT at most 35%, channels at most 12 um      ``check-vt-top``, ``check-utilization-top``
Cells within the locked bound                 Sign-off
Die area 53,985 um2                           Sign-off, floorplan check
DRC and LVS as for 1.0                        Sign-off
Throughput 8000 objects/kcycle                Sign-off's bench figure
1.1 testbench on RTL and netlist              Sign-off
Coverage and mutants at the sign-off bars     Sign-off
Equivalence with the 1.3 RTL                  Sign-off's equiv, and the equivalence
                                              tool on the final netlist
RC and slack correlation                      ``check-rc-top``, ``check-correlation-top``
============================================  ==========================================
