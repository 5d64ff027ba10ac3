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

The mix follows the cells that the top's own logic uses most in the 1.2
final layout (7,093 SDFHx1, 5,568 INVx1, 3,185 AO32x1, 1,178 BUFx4, 705
AO221x1, 487 OA22x2, 358 OR2x2, 291 AND2x2, 291 AO21x1, 110 NAND2x1 and 59
NOR2x1). A scan flop of the design's kind is the register of every spare
change. Each cluster holds the following 16 spares, all in RVT.

===========  =====  ===============================================
Cell         Count  Use in a change
===========  =====  ===============================================
SDFHx1       3      register bits of a counter, flag or pipeline
INVx1        3      inversion, polarity of a tied or open pin
AO32x1       2      enable and select logic, hold-or-load of a bit
AO221x1      1      two-way select with a clear
OA22x2       1      gated terms
OR2x2        1      any-of terms
AND2x2       1      qualifiers
AO21x1       1      set or carry terms
NAND2x1      1      carry and compare terms
NOR2x1       1      zero detect
BUFx4        1      a repeater on a longer new net
===========  =====  ===============================================

There are 26 clusters, so 416 spares and 1,248 spare inputs. The 1.2 top
holds 32,470 placed cells, and the spares add 1.3% to them. Each cluster
has two TIELOx1 cells, one for the flops' pins and one for the gates'.

A change of the size of the 1.1 stall counters (698 synthesized cells, 128
of them flops, near the register block) is larger than any one cluster. It
takes the clusters of one column and its neighbours, which hold 96 to 128
flops and about 540 gates, so such a change also needs the netlist of the
counters to be written in these cells. Smaller fixes near any register
need one cluster.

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
free sites away from taps and macro halos. Every flop of the 1.2 top lies
within 23.0 um of one of these 26 points (the farthest is a ready queue
entry in the north strip). The target is 30 um, measured on the final
layout from each flop to the centre of the nearest whole cluster.

2.3 Connections
---------------

Every spare input is tied low through one of its cluster's tie cells. A
spare flop's D, SI and SE pins are tied low, and its CLK pin joins the
``clk`` net before the tree is built, so that the tree builder drives it as
a leaf. A spare flop with a tied clock pin is an unclocked register for the
timer, which sign-off's check of the constraints refuses. Outputs are left
open. The spares and tie cells are named ``spare_NN_K`` and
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
                           pin's power. 78 flops at 1 GHz add well under 1 mW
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
1.2's only in ``scan_en``. The case analysis that holds it high is removed,
and it is given input delays of 0 and 4 ns (the locked shift budget)
against the mean arrival of ``clk``, and again, as a second delay, against
``hclk``. The timer then checks setup and hold at every SE pin of the flops
and clock gates in both domains, and at the lanes' ``scan_en`` pins through
their timing views, at SS and FF.

Each SE pin belongs to one domain and only sees the edges of its own clock.
The delay against ``clk`` prices the pins of the ``clk`` domain, and the
delay against ``hclk`` those of the ``hclk`` domain. The cross pairs, the
delay against ``clk`` arriving at an ``hclk`` pin and the other way round,
are false paths that name ``scan_en``. They cover no path between
registers.

The existing bounds between ``clk`` and ``hclk`` stay as 1.2 has them: one
core period without clock latency, and no hold check. The capture rules of
the Kotare-CMP Interface Specification, section 11, are their reason in
shift mode. A capture cycle pulses one clock, so no path between the two
domains launches and captures in the same test cycle, and a shift takes
each domain's data along its own chains (no chain crosses domains).

The functional constraints keep ``scan_en`` at 0 by case analysis. The 1.0,
1.1 and 1.2 constraints do not change.

3.2 Enable tree
---------------

The stitch builds the enable tree as before. It splits the loads in halves
by place until no buffer drives more than eight, with BUFx4 cells, and
the tree stage puts one buffer at the port. After the clock tree and its
functional repair, a stage of its own reads the 1.3 shift constraints and
repairs hold and setup in shift mode. The hold cells that it adds lie on
the enable tree's branches, because only paths through SE differ from
functional mode. The functional paths are not touched, and the stage
reports the worst SE slack at SS and FF before and after.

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
netlists: every chain is loaded with a pattern, ``scan_en`` falls one shift
period before a single edge of one clock while the other clock stays
stopped, ``scan_en`` rises again, and every chain is shifted out. Each
captured bit is compared with the next state that one functional edge
gives from the same loaded state, read directly from the registers of a
second copy of the netlist in which ``scan_en`` stays low, so that the
expected values take no scan path. Flops of the stopped domain must keep
their loaded values. A copy of the netlist with one flop's SE pin on the
wrong net must fail.

4.2 Reset after a shift
-----------------------

Random data is shifted through every chain. Both resets are then asserted,
each for its minimum length (section 9 of the interface specification).
The run checks that no port accepts a transfer while the logic behind it
is in reset, that every control output is known, that an AHB access in the
first ``hclk`` cycle after ``hresetn`` rises and an input beat in the first
``clk`` cycle after ``rst_n`` rises behave as specified, and that a short
burst of traffic then gives the reference model's pages. The same run with
``rst_n`` alone must fail, and its log must show the AHB domain left in a
shifted state. This is the failing case of review row F2.

Both tests run in ``make signoff`` beside the scan shift simulation, each
with its failure demonstration. They close review rows F1 (with the timing
of section 3) and F2 of release 1.2.

5. Clock tree
=============

5.1 Cause of the thin margin
----------------------------

The reports of the 1.2 build show the following.

- The clock-tree stage ends at +40.9 ps on the path from the ready queue's
  row select to bank 4's address, through two hold cells. Setup repair at
  that stage sizes cells down for area until the slack nears its 40 ps
  margin, and hold repair then adds hold cells while setup stays above the
  same margin. The stage's slack therefore sits at the margin by
  construction, wherever hold cells are needed on a long path.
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
before repair, and puts one delay cell at the port, the smallest hold cell
whose delay at FF covers the worst miss and 20 ps besides. Hold repair then
has nothing to do on the branches, and the 20 ps keeps the later resizing
at global route from breaking hold there. The stage prints the window, the
cell chosen and the hold and setup slack of these paths, and the 1.3 run
record gives them with the clock arrivals.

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
placed cells. Release 1.3 adds 416 spares, 52 tie cells, a few enable-tree
hold cells and one port delay, and loses most of the eight hold cells of
``page_ready``, so it is expected at about 32,950 placed cells. The locked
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
