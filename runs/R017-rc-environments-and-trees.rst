.. ============================================================================
.. R017-rc-environments-and-trees.rst
.. M6 environments and routed trees against the RC estimate
.. ============================================================================

=====================================================
R017 M6 Environments and Routed Trees of the Estimate
=====================================================

1. Purpose
==========

R011 and R012 left the delay check (``make check-rc-lane``,
``check-rc-top``) at 142 of 238 lane nets and 1,446 of 1,891 top nets
outside 10% of their extracted delay, and named three causes: one M6 value
for two environments at the top, other trees on many-pin and clock nets,
and spacing by slack. This run measured the first two on the layouts of
commit ``1eb5994``. Their top signs off at the slack of R011 (+88.7 ps
setup, +12.2 ps hold in sign-off's slack group), and the check gives
R011's counts on them.

Three scripts were added for it, with their targets in
``flow/rc_study.mk``. ``scripts/route_estimate.tcl`` writes a level's
global-route guides and estimated SPEF. ``make rc-environments`` then runs
``scripts/wire_environments.py`` on the top, and ``make route-trees`` runs
``scripts/route_trees.py`` on both levels. Their reports are written to
``build/checks/rc-study``. Nothing in the flow was changed.

2. M6 over the Lanes and over the Core
======================================

Each net's M6 wire was split by whether it lies over a lane outline, in the
global-route guides and in the routed DEF. M6 and M7 were then fitted with
one value for the whole top and with one value for each environment, on the
wire that the estimate prices (as ``make fit-layer-rc`` does) and on the
routed wire. The wire delay is close to linear in each layer's value, so
two estimates with M6 or M7 moved gave each net's delay under the
two-value table, with its M6 shared by its guides' share over the lanes.

.. code-block:: text

   M6 wire of the estimate, nets with 1 um or more of it
   nets             4187 (1727 of 50 um or more)
   wire             135048 um, 33.1% over the lanes
   nets over 90%    382 over the lanes (23.8% of the wire), 3570 over the core (64.0%)
   mixed nets       235 (12.3% of the wire)

The fitted values and what they give are shown in the following table.
Capacitance errors are RMS over the nets' totals, and the delay columns are
the check's own count and RMS error.

=====================================  ==========  ==========  ==========
Figure                                 Table now   One value   Two values
=====================================  ==========  ==========  ==========
M6 over the lanes, fF/um               0.1435      0.1403      0.1263
M6 over the core, fF/um                0.1435      0.1403      0.1465
Capacitance, nets of 10 um or more     16.2%       16.2%       15.9%
Capacitance, nets of 50 um or more     19.3%       19.2%       18.2%
Nets outside 10% of extracted delay    1,446       1,454       1,400
RMS delay error                        28.8%       29.1%       29.5%
=====================================  ==========  ==========  ==========

On the routed wire, with every layer fitted, the split takes the RMS
capacitance error from 21.8% to 20.9% (M6 0.120 fF/um over the lanes and
0.161 over the core).

A second value cannot help much, because each environment spreads wider
than the gap between them. Of the nets routed mostly on M6, 237 over the
lanes extract 0.091, 0.126 and 0.237 fF/um at their 10th, 50th and 90th
percentiles, and 240 over the core 0.128, 0.181 and 0.226. Over the lanes,
the 68 nets above 0.18 fF/um have a median coupling share of 87% of their
capacitance and the rest 49%, so the neighbours set the value more than
the place does. The mean delay error is also the same in both places,
-13.0% on nets with 90% or more of their M6 over the lanes and -12.9% on
those with 90% or more over the core. The layer split was therefore not
tried in the layout, because a layer pair kept for the lanes would carry
the same spread.

3. Estimated Trees against Routed Ones
======================================

The guides of each global-route database were compared with the final DEF,
and the estimate's SPEF with the extraction, net by net over every net of
50 um or more. The following table gives where the routed wire lies, in
percent of it, as lane and top figures. "Beside" is wire within two gcells
(1.14 um) of a guide, and "Other layers" is the share of wire that the
route carries on another layer than its guide.

===========  =========  ==========  ===========  ==========  =========  ============  =============
Class        Nets       Own guide   Other guide  Pin access  Beside     Other layers  Slowest load
                                                                                      differs
===========  =========  ==========  ===========  ==========  =========  ============  =============
Two-pin      37, 1159   57, 60      8, 20        1, 1        35, 20     12, 26        0, 0
Few-pin      72, 521    57, 47      10, 18       1, 1        32, 33     12, 24        5, 58
Many-pin     109, 87    56, 33      19, 25       11, 6       15, 34     21, 31        9, 23
Clock leaf   3, 98      48, 42      5, 19        5, 26       42, 13     17, 28        2, 42
Clock trunk  17, 26     56, 39      2, 19        6, 3        35, 39     1, 34         1, 3
All          238, 1891  56, 54      13, 20       6, 2        25, 24     16, 26        17, 126
===========  =========  ==========  ===========  ==========  =========  ============  =============

Many-pin nets have eight loads or more. Only 0.2% of the top's wire and
none of the lane's lies farther from its guides, 2.9% on the top's many-pin
nets. The routes therefore keep to the guides' corridors and change
layers, and they reach pins outside the guides only on clock leaves and on
the lane's many-pin nets. Routing without timing left the layer
share at 25.6% on the top, so the layers are not chosen by slack. On the
top, 213 nets carry half or more of their wire on higher layers than their
guides (estimate +20.6% on average) and 106 on lower ones (-25.5%). The
1,572 nets that keep their layers still leave 1,194 outside.

The error was then taken apart with Elmore delays of the wire alone. The
estimate's delay to its slowest load was given each net's extracted
capacitance, then its extracted resistance to that load, and was last
compared with the extraction with each wire's coupling spread along it.
The following table gives the nets outside 10% at each step, as lane and
top counts. The Elmore delays find 1,495 top nets outside where the timer
finds 1,446.

===========  =========  ============  =========  ============  ==========  ===========
Class        Check      Mean error    Elmore     Extracted C   And far R   Coupling
                                                                           spread
===========  =========  ============  =========  ============  ==========  ===========
Two-pin      21, 884    -3.0, -8.1    22, 909    16, 858       14, 825     2, 212
Few-pin      37, 411    -4.8, -16.2   39, 438    26, 377       27, 266     12, 146
Many-pin     74, 62     -12.1, -1.4   82, 61     69, 59        18, 29      21, 29
Clock leaf   0, 76      +4.6, +18.9   1, 75      0, 70         1, 61       1, 55
Clock trunk  10, 13     +14.4, +15.6  15, 12     7, 12         8, 13       3, 9
All          142, 1446  -6.4, -8.3    159, 1495  118, 1376     68, 1194    39, 451
===========  =========  ============  =========  ============  ==========  ===========

The largest step on the top is the last. OpenRCX puts the whole coupling
of a wire piece on its node away from the driver, and its ground
capacitance half on each end. This holds for 2,515 of the 2,560 pieces of
over 150 ohm that carry coupling on the top's nets of 50 um or more, and
for 442 of 450 on the lane's.
The estimate spreads a wire's capacitance evenly. A single piece of wire
without load then extracts slower than an even spread by its coupling
share, and the top's nets of 50 um or more have a median coupling share of
60% (18% and 80% at the 10th and 90th percentiles). Sign-off's SPEF of
the same top DEF is identical to the project's extraction apart from its
date line, so the check judges the estimate against what sign-off times.

The worst nets of each level, from the reports, show the other two causes.

.. code-block:: text

   Net                  Class       Loads   Len   Extr    Est    Err  Rfar ext  Rfar est  Layers routed / guided
   net9509              two-pin         1  64.3   5.03  10.27 +104.0       941      2087  M2:1/64 M6:62/0
   clknet_leaf_61_clk   clock leaf     47  52.6   1.88   5.44 +188.7       364       515  M2:28/18 M3:21/18 M4:4/5
   _13917_ (lane)       many-pin        9  58.5  14.14   8.22  -41.9      2109      1283  M3:47/11 M5:2/38

4. Findings and Fixes by Class
==============================

The causes found and what could remove each are given in the following
table.

===================  ==============================================  ==============================================
Class                Cause                                           Possible fix
===================  ==============================================  ==============================================
Two-pin and few-pin  Coupling on the far node (212 of 1,159 top      An estimate that places coupling at the far
                     two-pin nets outside once it is spread). Long   end, which the layout tool does not offer.
                     top nets guided on M2 and routed on M6.         Router: long nets first without timing
                                                                     (section 5). A larger M2 adjustment at the
                                                                     top left the layer moves as they were.
Many-pin             The route reaches the slowest load on other     Router: a layer range for each net kept the
                     layers (lane guides on M5 routed on M3), or     layers but added coupling (section 5).
                     another load is slowest. Given the extracted    Placement: fewer loads a net, untried.
                     far resistance, lane misses fall from 69 to
                     18.
Clock leaf           Estimate 19% slow. The slowest sink differs on  Clock tree: smaller leaf clusters, so that
                     42 of 98 top leaves, and 26% of their wire is   leaves stay under 50 um, untried. The estimate
                     pin access.                                     at gcell centres was worse (section 5).
Clock trunk          Estimate 15% slow. Trunks carry the tree's      A clock value for each layer in the estimate,
                     double-spacing rule, which the estimate does    untried.
                     not price.
===================  ==============================================  ==============================================

5. Trials
=========

The trials ran in scratch copies of the route stages and of the delay
script, each from the stage database of this build. Their scripts are not
kept. The following table gives the delay check and the setup slack that
the layout tool reads on each trial's extraction at SS. The first row is
the flow as built, repeated through the same scratch scripts.

===================================================  ===========  =============  ============
Trial                                                Lane nets    Top nets       Setup, lane
                                                     outside      outside        and top (ps)
===================================================  ===========  =============  ============
Flow as built                                        142 of 238   1,446 of 1891  39.6, 88.8
Two M6 and M7 values (section 2, computed)           n/a          1,400 of 1891  n/a
Estimate at gcell centres                            155 of 238   1,545 of 1891  n/a
Estimate from the kit's extraction rules             128 of 238   1,420 of 1891  n/a
Detailed routing without timing                      n/a          1,411 of 1856  n/a, 70.4
Long nets routed first, with timing                  n/a          1,430 of 1851  n/a, 93.1
Long nets routed first, without timing               138 of 231   1,221 of 1858  35.5, 68.0
Same, table refitted to that routing                 144 of 231   1,256 of 1858  35.5, 68.0
M2 adjustment of 0.5 at the top                      n/a          1,439 of 1885  n/a, 91.9
Many-pin nets held to M4 and M5 from global routing  168 of 247   n/a            77.2, n/a
===================================================  ===========  =============  ============

Routing the nets of 40 um or more first and without timing keeps them away
from their neighbours, so coupling falls and the top's mean error moves
from -8.3% to +3.2% (RMS 24.4%). It costs 21 ps of top setup and does
nothing for the lane, whose RMS error rose from 15.7% to 17.7%.

Cutting M2's global-route capacity at the top to half left 26.0% of the
wire on other layers than its guides, so the detailed router chooses those
layers whatever the guides give. Holding the many-pin nets to M4 and M5
cut the wire on other layers on those nets from 21% to 3%. It also crowded
them, so the estimate fell 14% short of their extracted capacitance. The same trial raised the lane's setup slack from
39.6 to 77.2 ps (65.2 ps at global route, against 36.7).

6. Result
=========

No change was kept. A second M6 value would remove 46 top misses and raise
the RMS error. The trials that moved the count did so by changing the
routing, at a cost in setup. Even with each net's extracted capacitance
and far resistance, the estimate would leave 1,194 top nets and 68 lane
nets outside, and 451 and 39 once the coupling is spread. The main floor
is therefore the extraction's placement of coupling on the far node of
each wire, which no per-layer table can follow, and the router's own
choice of layers comes next. The delay check stays in ``signoff/pending``
with R011's figures. The scripts stay for the next attempt, which needs an
estimate that prices coupling where the extraction puts it.

The following were not checked. No trial went through sign-off, and the
routing trials were timed by the layout tool on the project's extraction
alone. The lane's setup gain with many-pin nets on M4 and M5 rests on that
reading only. The two-value delay counts share each net's M6 by its guide
wire, not by its place on the path. The Elmore delays leave out pin
capacitance, and spreading the coupling moves half of it to the far end of
the node's longest piece of wire.
