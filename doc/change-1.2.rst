.. ============================================================================
.. change-1.2.rst
.. Release 1.2 change and implementation plan
.. ============================================================================

=====================================================
Kotare-CMP Release 1.2 Change and Implementation Plan
=====================================================

1. Change
=========

Release 1.2 is the top implemented again after the release 1.1 ECO. Its
function is that of 1.1, and its scan ports widen from ``scan_in[19:0]``
and ``scan_out[19:0]`` to ``scan_in[23:0]`` and ``scan_out[23:0]``. The top's
core-domain flops, which 1.1 holds in three chains of 2,329, are spread over
seven chains of 998 or 999, so that no chain of the block is longer than
1,000 flops.

The register map is that of 1.1, so ID keeps 0x4B430002 by the revision
rule of the Kotare-CMP Interface Specification, section 8.2. The lanes are
the hardened ``cmp_lane`` of 1.0, with its netlist, LEF, GDS and timing
views unchanged.

The RTL change is a patch in ``eco/`` that the build applies after the 1.1
patches to a copy of the sources. It widens the scan ports and rewrites the
comment at the ID value, and changes nothing else. A testbench patch
follows it: the 1.1 testbench takes the scan width from one constant, and
on RTL checks that the design's scan ports are that wide and that every
``scan_out`` bit stays low while ``scan_en`` is low. The top's layout scripts, settings and
constraints serve all three releases, and releases 1.0 and 1.1 rebuild byte
for byte from the same checkout (lane DEF 2efa2607, 1.0 top DEF 1fb7596a,
1.1 top DEF b68d711c). The stitch and the constraints read the number of
core chains from the netlist's scan ports.

2. Scan chains
==============

The following table gives the 24 chains of release 1.2. Every scan flop is
an SDFH cell, which has QN only, so each flop inverts. A chain of an odd
number of flops, plus any inverters that repair puts on it, delivers its
data inverted at ``scan_out``. The shift simulation reads each chain's
length and polarity from the netlist it runs.

======  ===========  ==========================  ========  ==========  ===========
Chain   Domain       Holds                       Flops     Polarity    Clock
======  ===========  ==========================  ========  ==========  ===========
0-15    lane         lane N holds 4N to 4N+3     986, 987  as 1.0      ``clk``
16      core         strip 3 from the west       998       true        ``clk``
17      core         strip 4                     998       true        ``clk``
18      core         strip 5                     998       true        ``clk``
19      AHB          every ``hclk`` flop         114       true        ``hclk``
20      core         strip 1                     998       true        ``clk``
21      core         strip 2                     998       true        ``clk``
22      core         strip 6                     998       true        ``clk``
23      core         strip 7                     999       inverted    ``clk``
======  ===========  ==========================  ========  ==========  ===========

The core-domain flops (6,987) are sorted by x and cut into seven strips of
equal count from west to east, as the 1.0 stitch cuts three. Each chain runs
south down the west half of its strip and north up the east half, so both
ends lie at the north edge. The chains take the strips in the order of their
``scan_in`` pins from west to east, which gives 20, 21, 16, 17, 18, 22 and 23.
For 1.0 the same rule gives 16, 17 and 18, as before. A chain never ends on a
synchronizer's first stage.

The longest chain of the block then holds 999 flops, where 1.0's hold 2,285
and 1.1's 2,329. A full scan load takes 999 shift cycles, or 9.99 us at
100 MHz, against 22.85 us for 1.0 and 23.29 us for 1.1.

Neither mode times a change of ``scan_en``: the functional constraints
hold it at 0 and the shift constraints at 1. A tester must therefore
change it only with both clocks stopped, or at least one shift period
(10 ns) before the next clock edge, and pulse one clock domain in each
capture cycle, because captures between ``clk`` and ``hclk`` are not timed.
A shift leaves both domains in shifted states, so ``rst_n`` and ``hresetn``
must both be asserted, each for its minimum length, before the block is
used again. The interface specification, section 11, states both rules.
This is unchanged from 1.0, and no testbench runs a capture or a reset
after a shift.

3. Pins
=======

Every pin of 1.0 keeps its layer, edge and position. The eight new pins go
on M5 at the north edge, beside the top region's scan pins, two chains west
of the region over lane 1's north margin and two chains east of it over
lane 2's. The following table gives their planned centres.

================  ========  ================  ========
Pin               x (um)    Pin               x (um)
================  ========  ================  ========
``scan_in[20]``   193.452   ``scan_in[22]``   331.788
``scan_out[20]``  194.172   ``scan_out[22]``  332.556
``scan_in[21]``   194.940   ``scan_in[23]``   333.276
``scan_out[21]``  195.708   ``scan_out[23]``  334.044
================  ========  ================  ========

The groups are spread over 3 um as the 1.0 groups beside them are, between
the top region's edge and lane 1's last scan pin (186.780 um) in the west
and lane 2's first (345.420 um) in the east. The pin tables of the
integration notes (``doc/integration_pins.rst`` for 1.0 and 1.1,
``doc/integration_pins-1.2.rst`` for 1.2) list every pin.

In the first placement the chain ends lie 30 to 70 um from their pins, the
farthest being chain 17's (68 and 70 um). In functional mode ``scan_en`` is
held at 0 but the scan ports keep 1.0's budgets of 400 ps on ``clk``, and
that budget binds. In shift mode they have 4 ns each way at 100 MHz.

4. Floorplan and settings
=========================

The floorplan is that of 1.0, and no setting of the floorplan, power grid,
placement, clock tree or routing changes. The following table lists what
is kept and what is new.

=========================================  ===========================================
Kept from 1.0                              New in 1.2
=========================================  ===========================================
Outline 517.992 x 104.22 um                Netlist from the 1.2 RTL
Lanes, banks, keep-outs and orientations   Eight scan pins in two added pin groups
Power grid to M9, bumps as power sources   Seven core chains, read from the ports
Pin sides and layers, signals to M7        Core chain numbers in the constraints,
                                           read from the ports
Scan swap, stitch bands, enable tree       Own build folder (``build/kotare_cmp-1.2``)
Clock tree, repair and routing settings    Own sign-off configuration
=========================================  ===========================================

The stall registers and counters are placed by the global placer with no
constraint. Each ``in_stall[N]`` flop has two inputs near lane N's pins and
one output, which enables 32 counter flops beside the register block. In the
first 1.2 placement the placer put the four flops at 210 to 297 um, beside
their counters, so the long wire lies on the input side, where
``inN_valid`` has 600 ps after its 400 ps input budget. The 1.1 ECO put them
at the lane pins only because its new cells had to fit around a placed
design. A constraint is added only if the routed layout shows a failing
path through them.

5. Clock tree
=============

The tree is built anew with 1.0's settings. In 1.0 the top's worst setup
path runs from the page reader to the write data of bank 3 (+82.9 ps at SS),
and it carries three hold buffers, because the bank clocks arrive about
19 ps before the launching flops. The 1.2 run records the same path, its
slack and its hold buffers. The clock plan changes only if a report of the
1.2 tree shows the cause of a miss.

6. Size
=======

Synthesis of the 1.2 RTL gives 21,802 cells and 3,407.8 um2 (1.1: 21,272
cells, 3,407.0 um2), with 7,101 flops. The 1.0 top grew from 20,574
synthesized cells to 30,564 in its final layout, with the clock tree, hold
buffers, port buffers and taps. The same growth gives about 32,400 for 1.2.
The locked bound on synthesized cells is 1.5 times 32,000, so 48,000.
Utilization of the top region is expected within a point of 1.0's.

7. Targets
==========

The following table gives the targets of the 1.2 top and the check that
measures each. Every target that the 1.0 top met is held in the same
release run.

============================================  ==========================================
Target                                        Measured by
============================================  ==========================================
Longest chain at most 1,000 flops             Chain trace of the final and placed
                                              netlists (``--max-flops``)
Seven core chains within one flop             Chain trace (``--balanced``), floorplan
                                              check
Shift through all 24 chains                   ``check-scan-top`` on the final netlist,
                                              and its failure demonstration
Setup SS, hold FF, both modes, 30/8 ps,       Sign-off, ``signoff/kotare_cmp-1.2.toml``
5% OCV
Flat timing of the block, both modes          ``check-flat``
Stage margins 60/40/20 ps                     ``check-margins-top``
IR drop within the top's 2.0%                 Sign-off
SLVT at most 35%, channels at most 12 um      ``check-vt-top``, ``check-utilization-top``
Cells within the locked bound                 Sign-off
Die area 53,985 um2                           Sign-off, floorplan check
DRC and LVS as for 1.0                        Sign-off
Throughput 8000 objects/kcycle                Sign-off's bench figure
1.1 testbench on RTL and netlist              Sign-off, ``bench-1.2``
Coverage and mutants at the sign-off bars     Sign-off
Equivalence with the 1.2 RTL                  Sign-off's equiv, and ``eq-1.2``
RC and slack correlation                      ``check-rc-top``, ``check-correlation-top``
============================================  ==========================================
