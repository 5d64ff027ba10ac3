.. ============================================================================
.. R016-rc-long-net-rule.rst
.. Routing rule for the lane's long nets
.. ============================================================================

==========================================
R016 Routing Rule for the Lane's Long Nets
==========================================

1. Rule
=======

The three earlier attempts on the RC miss (R006, R011, R012) fitted the
layer table to the routes. This run changed the routes instead. Every lane
signal net whose placement estimate reached 45 um got a non-default rule
with twice the spacing on M4 and M5 (``create_ndr``, ``assign_ndr``) and the
layer range M4 to M5, so that the estimate and the detailed router would see
the same layers and the same neighbours. The rule was set at the start of
the global-route stage, by a step that the stage sourced with its settings
in a separate file, on the lane of R011 and R013 at commit ``1eb5994``.
Placement and the clock tree were not rerun, and the top was not run.

A routed net comes out longer than its Steiner length at placement. Of the
218 signal nets that the check compares on the lane of R011, a threshold of
50 um would have caught 186, and 45 um caught 203. The stage gave the rule
to 240 nets, 15,572 um of wire at placement. Repair after the first global
route passed it on to the nets of the buffers that it inserted, so 273 nets
carried it. Clock nets were left alone, because they are routed on the clock
layers and some already carry a rule from the clock-tree stage.

2. Track Supply
===============

The chosen nets held 15,653 um of 134,015 um of lane wire in the global
routes of R011, 8% of it on M2 and 22% on M3. On M4 and M5 the rule gives a
pitch of 72 nm, against a track pitch of 48 nm, so every micron of ruled
wire there takes two tracks. The demand was predicted from this before the
rule was routed, at 0.57 um a gcell, with the M2 and M3 wire of the chosen
nets moved to M4 and M5. Capacity and demand are counted in tracks across
gcell edges, after the layer adjustments of the flow, as given in the
following table.

=====  ========  =============  =========  ===========  ===============
Layer  Capacity  Demand, R011   Predicted  With rule    Usage
=====  ========  =============  =========  ===========  ===============
M2     164,403   34,571         32,257     43,857       21.0 to 26.7%
M3     225,907   76,721         70,635     84,573       34.0 to 37.4%
M4     182,495   68,113         82,339     82,382       37.3 to 45.1%
M5     177,258   44,064         65,701     66,588       24.9 to 37.6%
Total  750,063   223,469        250,932    277,400      29.8 to 37.0%
=====  ========  =============  =========  ===========  ===============

M4 and M5 took what was predicted. M2 and M3 gained demand where they were
expected to lose it, because the router moved short nets off M4 and M5 to
make room. The tightest area, beside the staging memories, asked for 107% of
what the detailed router fills with ease, against 99% before. Eight gcell
edges stayed over the adjusted capacity, all with free tracks, against seven
in R011, and the repaired design routed clean.

The two halves of the rule were also tried alone at global route, on the
same database. The results are given in the following table, with setup at
SS and hold at FF after the stage's repair.

============================  ========  ========  =============  ========  =======
Rule                          M4 usage  M5 usage  Tightest area  Setup     Hold
============================  ========  ========  =============  ========  =======
None (R011)                   37.3%     24.9%     99%            +36.7 ps  +8.2 ps
Layer range M4 to M5          36.7%     25.5%     100%           +30.4 ps  +8.1 ps
Double spacing on M2 to M5    44.5%     33.2%     109%           +29.4 ps  +8.3 ps
Both, as detail-routed        45.1%     37.6%     107%           +28.9 ps  +8.2 ps
============================  ========  ========  =============  ========  =======

The layer range alone put 97% of the estimated wire of the chosen nets on M4
and M5 at no cost in tracks. Setup before repair was +73.4 to +76.6 ps with
each rule, against +74.0 ps without one. Each rule lost 6 to 8 ps in the
sizing step of the repair, which still left the 20 ps stage margin. The
combined rule was taken on to one detailed route, the remaining lane stages
and extraction.

3. Result
=========

The detailed route converged, from 13,115 violations after its first pass to
none. The RC check then gave the following lines.

.. code-block:: text

   Nets  Within tolerance  Outside  Mean error  RMS error  Worst error  Tolerance
   ------------------------------------------------------------------------------
    269                51      218     -17.9 %     25.9 %      +72.9 %       10 %

   FAIL: 218 of 269 nets over 50 um are outside 10% of their extracted delay

The layer table was then refitted on this layout, by the same fit on M2 to
M5 of the lane (the lane half of ``make fit-layer-rc``), and the check was
run again with the refitted table on the same global-route database. The
main figures are given in the following table, against the lane of R011
measured in the same way in this build.

=========================================  ==================  ==================
Figure                                     R011 lane           With the rule
=========================================  ==================  ==================
Nets of 50 um or more                      238                 269
Outside 10%, R011 table                    142                 218
Mean and RMS delay error, R011 table       -6.4%, 15.7%        -17.9%, 25.9%
Outside 10%, refitted table                140                 198
Mean and RMS delay error, refitted table   -5.8%, 15.8%        -12.4%, 23.0%
Endpoints outside 25 ps of sign-off        7                   3
Setup and hold, global route               +36.7, +8.2 ps      +28.9, +8.2 ps
Setup and hold, sign-off                   +39.6, +8.6 ps      +33.5, +8.7 ps
Router violations, first pass and last     1,752 and 0         13,115 and 0
Detailed routing time                      5 s                 62 s
Routed wire                                128,249 um          130,262 um
Routed utilization                         53.8%               53.8%
=========================================  ==================  ==================

The sign-off figures come from ``signoff run signoff/cmp_lane.toml --only
slack,electrical,clocks``, whose three groups passed. The endpoint count of
the R011 lane is taken from that run. The slack after global route did not
correlate worse, with 3 of the worst 1,000 endpoints more than 25 ps from
sign-off.

4. Diagnosis
============

Of the 269 nets, 226 carried the rule. The others were 17 clock nets, 3
clock nets with the clock tree's rule, 7 scan-enable nets, which the
placement estimate gave no length, and 16 nets estimated at 35 to 45 um. The
ruled nets are compared with the long nets of R011 in the following table.
Errors are estimate over extraction, less one, and a spread is the standard
deviation over the mean.

========================================  ===============  ===============
Figure                                    R011, 238 nets   Ruled, 226 nets
========================================  ===============  ===============
Outside 10% in delay                      142              191
Capacitance error, mean and RMS           -1.9%, 9.9%      -12.1%, 15.5%
Resistance error, mean and RMS            -0.4%, 9.7%      -14.4%, 16.8%
Delay error, mean and RMS                 -6.4%, 15.7%     -21.2%, 26.5%
Routed wire on M4 and M5                  71%              98%
Extracted capacitance a routed micron     0.145 fF         0.120 fF
Spread of that capacitance                14.4%            10.3%
Routed length over global-route length    0.991            1.090
Spread of that ratio                      2.4%             7.6%
========================================  ===============  ===============

The rule did what it was meant to do on the wire itself. The layer range
held, and the doubled spacing took 17% off the capacitance of a micron and
narrowed its spread from 14.4% to 10.3%. The estimate prices the wire of a
ruled net 18% below the table, so it matched that change on average.

The error moved into the length. The detailed router took 163 of the 226
ruled nets more than 5% longer than their global routes, and on average 9%,
to keep the rule. It also reported 365 um of ruled wire on 17 nets that
could not keep the rule near pins. The estimate prices the global route, so
both the capacitance and the resistance of the ruled nets read low, and
their delay by 21% on average.

The refit cannot take this out. It raised the capacitance of M4 and M5 by
6%, and the resistance of M4 by 8% and of M5 by 3%. That brings the ruled
nets closer and moves the shorter nets on the same layers away, since one
value a layer serves both.

5. Decision
===========

The rule does not help. It took the lane from 142 to 218 nets outside 10%,
and from 140 to 198 with the table refitted, for 6 ps of setup at sign-off
and twelve times the detailed routing time. It is not kept, and the flow
stays as in R011. The top was not run, because the lane did not gain.

The layer range alone cost no tracks at global route and may need fewer
detours than the combined rule, but it reaches only a small part of the
error. Given the share of each layer in the detailed routes, the estimate of
R011 would have read the long nets' resistance with 8.4% RMS error in place
of 9.7%. Even with both totals right, the worst-load delay of those nets
would still differ by about 10% RMS, because the tree of the estimate
spreads the wire between the loads in another way than the routed one. A
rule on long nets does not reach that. A per-net layer range also has no
OpenROAD command, so a flow that keeps one would have to take it from a
setting of the layout tool.

6. Not Checked
==============

The refit was fitted and judged on the same layout, and nothing was
synthesized or placed again with it. Only the combined rule was routed in
detail, so the shares of its two halves in the result are not measured.
Sign-off ran only its slack, electrical and clocks groups, so DRC, LVS and
the power checks were not run on this layout. Paths through the register
files rest on typical-only views and are estimates.
