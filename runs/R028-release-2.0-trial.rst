.. ============================================================================
.. R028-release-2.0-trial.rst
.. Trial of the 1.4 RTL at 833.3 ps, both levels
.. ============================================================================

=========================================
R028 Trial of the 1.4 RTL at 833.3 ps
=========================================

1. Run
======

The 1.4 RTL was synthesized at 833.3 ps (``make r20-synth``) and both
levels were placed with scan flops, clock gates, 5% derates and 30 ps of
setup uncertainty (``make r20-lane-timing``, then the top on the placed
lane's views). Each level was then taken through the 1.3 flow to its final
database, to see which stage each path class breaks at, in four runs A to
D. Run D is the content of commit ``fcf3283``. The path classes come from
``make r20-classes`` after placement and ``make r20-classes-routed`` after
global routing (scripts/path_classes.tcl, every endpoint up to +150 ps).

Synthesis at 833.3 ps gave the following netlists.

==========  ========  ======  ============  =======================
Level       Cells     Flops   SLVT share    Synthesis estimate
==========  ========  ======  ============  =======================
Lane        19,560    3,947   3.0%          -57.8 ps (1.0: +1 ps)
Top         21,427    7,101   0.6%          -43.9 ps
==========  ========  ======  ============  =======================

2. Placement
============

The placed lane has +90.1 ps at SS with ideal clocks (1.0 at 1000 ps:
+104.3 ps), and the placed top +64.2 ps (1.3: +122.9 ps). The following
table gives the worst class of each kind, with the logic stages of its
worst path.

=====  ======================================================  =========  ======
Level  Class                                                   Worst      Stages
=====  ======================================================  =========  ======
Lane   Coder engine, residual into the Rice parameter          +90.1 ps   19
Lane   Word buffer, head selection                             +94.1 ps   15
Lane   Bit pointer update                                      +105.8 ps  15
Lane   Coder lengths into the bit pointer                      +107.6 ps  20
Lane   ``in_data`` into the input register                     +120.6 ps  4
Lane   Staging into ``lane_data``                              +120.8 ps  3
Top    Page reader into ``page_data``                          +64.2 ps   10
Top    Page merger into the register block                     +74.0 ps   20
Top    Link buffers into the page merger                       +96.0 ps   19
Top    ``page_ready`` into the page reader                     +112.9 ps  7
Top    Ready queue and link buffers into the bank inputs       +115.0 ps  14
=====  ======================================================  =========  ======

The register file reads into the delta subtract, the lane links into the
page merger and the stream inputs into the lanes have more than +150 ps.
The threshold mix after placement is 67.2% RVT, 26.3% LVT and 6.5% SLVT in
the lane, and 83.9%, 7.7% and 8.5% at the top.

3. Failures and Causes
======================

Run A took the lane to its final database at +37.5 ps and +8.8 ps of hold,
and stopped the top in its clock-tree stage.

.. code-block:: text

   cts: page_ready before its delay, hold 30.8 ps at FF, setup 42.3 ps at SS
   cts: page_ready after its delay (HB4xp67_ASAP7_75t_R), hold 66.1 ps at FF, setup -51.6 ps at SS
   Error: cts.tcl, 257 cts: the delay at page_ready leaves -51.6 ps of setup, under 40 ps

The delay cell that 1.3 puts at ``page_ready`` costs 94 ps of setup at SS,
and the port's hold is +30.8 ps at FF without it. Run B left it out. The
top then ended at -57.0 ps with 20 failing endpoints.

.. code-block:: text

   -57.0  scan_in[5]  -> u_lane1/scan_in[1]   library setup time -195.1 ps
   -46.6  page_ready  -> u_page_reader.beat_select[1]/D, through six hold buffers

Both failures come from the layout sessions' port budgets. A session holds
SS and FF, and a ``-min`` budget is set from the registers' earliest mean
arrival over both, which is the FF arrival, about 180 ps before the SS one
at the top. Hold repair at SS then sees port paths arrive 180 ps early, and
delays them. Sign-off times each corner alone, from that corner's own
arrival. The lane's scan inputs took five delay cells (365 ps at SS), which
the lane's view then gives the top as a 195 ps setup time, and
``page_ready`` took six hold buffers at the top.

Runs C and D fixed both in the 2.0 settings and constraints:

- A ``-min`` budget stays at its reference pin (``port_min_at_reference``),
  where the timer takes that pin's early arrival at each corner. Run C set
  it at the top, run D at both levels.
- The scan ports in functional mode take 40% of the period (334 ps), as at
  1.0 GHz.

4. Results
==========

The following table gives the flow's worst setup slack at SS after each
stage, and the hold at FF at the end.

=====  =====  =========  ==========  ============  =========  ========
Run    Level  Placed     Tree        Global route  Final      Hold FF
=====  =====  =========  ==========  ============  =========  ========
A      Lane   +90.1 ps   +40.1 ps    +39.3 ps      +37.5 ps   +8.8 ps
B      Top    +67.0 ps   -54.5 ps    -66.1 ps      -57.0 ps   +13.0 ps
C      Top    +67.0 ps   +20.1 ps    +11.7 ps      +13.3 ps   +9.1 ps
D      Lane   +90.1 ps   +45.1 ps    +51.9 ps      +47.0 ps   +8.8 ps
D      Top    +64.2 ps   +37.4 ps    +28.4 ps      +20.2 ps   +10.2 ps
=====  =====  =========  ==========  ============  =========  ========

On run D's layouts, sign-off's timing groups alone (``--only``) pass at
both levels.

==========================  ===========  ===========
Figure                      Lane         Top
==========================  ===========  ===========
Setup, worst mode, SS       +52.8 ps     +31.8 ps
Hold, worst mode            +8.7 ps      +9.3 ps
Utilization                 54.5%        n/a
SLVT share                  4.2%         7.9%
==========================  ===========  ===========

After global routing in run D the top's worst classes are the link buffers
and the page merger into the bank inputs (+27.6 ps over 437 endpoints, 27
stages), ``rst_n`` into its synchronizer against the one-period bound
(+29.6 ps), the page reader into ``page_data`` (+44.4 ps) and
``page_ready`` (+57.5 ps). The top's clock-tree stage misses its 40 ps
margin on ``rst_n`` alone (+37.4 ps), whose input budget is still 400 ps.

5. Not Checked
==============

- The trial ran no whole sign-off, no bench and no equivalence.
- Runs A to C are not kept. Their figures are from the stage reports.
