.. ============================================================================
.. change-2.0.rst
.. Release 2.0 timing closure plan
.. ============================================================================

===============================================
Kotare-CMP Release 2.0 Timing Closure Plan
===============================================

1. Grade
========

Release 2.0 runs the core clock at 1.2 GHz (833.3 ps) with the function,
register map, pins and outline of release 1.4. It is a drop-in for 1.4 that
behaves as 1.4 at every port, cycle for cycle, except at the page stream,
around ``hresetn`` and in one more wait state of a bridged write, where
four repairs change the top's RTL (section 7). Both levels are laid out again from the 1.4 sources: the lane
once (``cmp_lane-2.0``), placed four times in a new top
(``kotare_cmp-2.0``). The bench is the 1.4 bench with a 2.0 patch that adds
the repairs' tests, with the runs of the 1.0 lane and the 1.4 top.

The trial (R028) synthesized the 1.4 RTL at 833.3 ps and took both levels
through the 1.3 flow. Every path class met timing at sign-off once two
faults of the flow's hold budgets were mended, so the grade itself changes
no RTL.
The lane keeps every stage, and the locked bench's stage counts hold as they
are.

The following table gives the targets that the plan must meet.

==========================  ====================================================
Item                        Target
==========================  ====================================================
``clk``                     833.3 ps, 30 ps setup and 8 ps hold uncertainty, 5% OCV
Setup, hold                 SS in func and shift, FF in both modes, each level
Port budgets                in 400 ps, page 450 ps, AHB 2.0 and 1.8 ns, shift 4 ns
Crossings, ``rst_n``        bounded by 833.3 ps in every mode
Stage margins               60, 40 and 20 ps after placement, tree and global route
Lane utilization            the plan's 54% band, channels at most 12 um
SLVT                        at most 35% of instances at each level and over the block
IR drop                     1.0% lane and 2.0% top, at 1.8 mW a register file and 2.4 mW a bank
Outline, pins               517.992 x 104.22 um top, 87.264 x 95.04 um lane, 1.3 and 1.0 pins
Scan, spares                24 chains of at most 999 flops, 26 clusters of 1.3's mix
==========================  ====================================================

2. Constraints
==============

Every clock, bound and budget that 1.0 gave as a share of the period keeps
its share, and every budget that the specification gives in ns keeps its
value. The following table gives the functional-mode values that change.

==========================  ===============  ===============  ========================
Constraint                  1.0 to 1.4       2.0              Rule
==========================  ===============  ===============  ========================
``clk`` period              1000 ps          833.3 ps         the grade
Crossings and ``rst_n``     1000 ps          833.3 ps         one period
Top scan ports              400 ps           334 ps           40% of the period
``rst_n``                   400 ps, mean     400 ps, port     against the port's clock
Lane stream inputs          550 ps           458 ps           400 ps and the top's share
Lane link, control, status  600 ps           500 ps           scaled
Lane scan ports             400 ps           334 ps           40% of the period
==========================  ===============  ===============  ========================

The stream, page and AHB budgets at the top, every other shift-mode budget
and the lane's shift constraints are those of 1.3.

``rst_n`` keeps 400 ps in both modes, but counts it from ``clk`` at the
port rather than from the registers' mean arrival. Its one-period bound
ignores clock latency, so a budget from the mean arrival charged the tree's
336 ps of insertion to the outside delay and left +29.6 ps (R028). From
the port the bound holds the outside delay and the 31 ps inside path
against 833.3 ps.

A lane stream input is 400 ps outside the top and then the top's input
buffer and wire to the lane pin, 37 ps at sign-off in the trial. The lane's
458 ps leaves the top 58 ps of it. The lane's other budgets are scaled with
the period, so that the top keeps 1.0's share of each port path.

3. Path Classes
===============

The following table gives the worst classes of the trial, its worst slack
after global routing (R028, run D), and the means that closes it. The path
class reports in R028 list every class within 150 ps. Every class closes
in the flow's own repair, which swaps thresholds, resizes and buffers. No
class needs useful skew, a tree change or an RTL change. Paths into or out
of a memory are estimates, because the memories have a typical view alone,
to which the constraints add 10%.

=====  ===================================  =========  ======  ============================
Level  Class                                Routed     Stages  Means
=====  ===================================  =========  ======  ============================
Lane   Stream inputs into the input stage   +53.3 ps   5       repair at the ports
Lane   Coder engine into the Rice field     +51.9 ps   23      Vt and sizing
Lane   Bit pointer into the counters        +55.0 ps   22      Vt and sizing
Lane   Word buffer into the staging memory  +72.9 ps   15      Vt, placement at the macro
Top    Link buffers into the bank inputs    +27.6 ps   27      Vt, sizing, 40 ps margin
Top    Page merger into the bank inputs     +30.0 ps   27      Vt, sizing, 40 ps margin
Top    Ready queue into the bank inputs     +40.9 ps   25      Vt and sizing
Top    ``rst_n`` into its synchronizer      +29.6 ps   2       the budget of section 2
Top    Page reader into ``page_data``       +44.4 ps   19      Vt and sizing
Top    ``page_ready`` into the page reader  +57.5 ps   7       hold budgets of section 4
=====  ===================================  =========  ======  ============================

The scan ports into the lanes missed by 57.0 ps in the trial's second run,
behind the lanes' scan-input delay cells, and have more than +150 ps once
section 4 holds.

The paths into the banks lose about 10 ps from global routing to
extraction, so the top's repair at global routing aims at 40 ps in place
of 20 ps. The bank's setup time is part of the estimate, and the class
keeps its margin while the bank's slow setup is no more than 27 ps above
the typical view's plus 10%.

The four classes that section 15 of the Kotare-CMP Architecture names as
known risks at 833 ps stand as follows in the trial. The register file read
into the delta subtract and the lanes' links across an inner partition
have more than +150 ps (estimates for the register file). The stream
inputs have +53.3 ps in the lane and +78.9 ps at the top. The bit pointer
update has +55.0 ps in one cycle. ``page_ready`` has +57.5 ps once no hold
delay stands on its path.

4. Hold Plan
============

The layout sessions hold SS and FF together. The flow set a ``-min`` port
budget from the registers' earliest mean arrival over both corners, which
at SS is the FF arrival, 131 ps too early at the top (mean arrivals of
309.8 and 178.4 ps at sign-off). Hold repair then
delayed port paths at SS that sign-off, which times each corner alone,
finds met. At 833.3 ps that cost the lane's scan inputs 365 ps of delay
cells and ``page_ready`` 120 ps.

In 2.0 a ``-min`` budget stays at a reference pin (the setting
``port_min_at_reference``), and the timer takes that pin's early arrival at
each corner, as sign-off does. The pin is chosen again at every update of
the budgets, once parasitics are known. One pin serves both corners, while
sign-off chooses one a corner, so the two can still differ by a few ps (8 ps
at FF in the trial). The ``-max`` budgets keep 1.3's numeric form. The 1.3
delay cell at ``page_ready`` is left out, because its hold is +30.8 ps at
FF before repair and the cell would cost 94 ps of setup. Resizing after the
tree took 36 to 45 ps of hold from these paths in 1.2 and 1.3, so their
hold cells and slack are read from each stage's report.

Hold repair keeps 5 ps at FF beyond the 8 ps uncertainty, as in 1.3, and
the shift-mode hold repair of 1.3 runs after the tree at the top. Hold at
FF is expected between +8 and +12 ps at both levels.

5. Thresholds, Power and IR Drop
================================

The trial's final layouts hold 4.2% SLVT in the lane and 7.9% at the top,
about 5% over the block, far below the 35% cap. RVT stays the first choice
for flops and clock buffers.

Dynamic power scales with the clock at a fixed activity a cycle, so the
workload's power at TT is expected at about 1.2 times 1.4's. Leakage grows
with the SLVT share, from 0.52 to about 0.6 mW a lane. The following table
gives the estimates against the lane's 1.0 figures (R018) and the top's 1.4
figures (R026). The top's leakage is that of its own cells, since each lane
counts with its own run.

=====================  ============  ============  ============  ============
Figure                 Lane 1.4      Lane 2.0      Top 1.4       Top 2.0
=====================  ============  ============  ============  ============
Power at TT            34.7 mW       about 42 mW   191.5 mW      about 230 mW
Leakage                0.52 mW       about 0.6 mW  1.05 mW       about 1.2 mW
Static IR drop         0.37%         about 0.45%   0.91%         about 1.1%
IR drop share          1.0%          1.0%          2.0%          2.0%
=====================  ============  ============  ============  ============

The grids are those of 1.0 to 1.3, and the drop follows the macros' power,
which section 15 of the Kotare-CMP Architecture scales with the clock.

6. Runs and Checks
==================

The lane is laid out first and signed off whole with ``--record``, then the
top on the routed lane's views. The scripted ECO stage repairs any last
failure on the routed database. ``make release`` then signs off 1.0 to 1.4
as before and both 2.0 configurations, with the lock judged.

Beside sign-off, the release runs the project's own checks on both 2.0
levels (``make r20-checks``): stage margins, thresholds, cells, utilization
and channels, the clock, the RC estimate and its correlation, flat timing
in both modes, the timing model, scan shift, capture, reset after a shift,
four-state reset, spares and the floorplan. The pins are compared with the
1.3 pin table (``check-pins-2.0``). The equivalence tool proves both final
netlists (``eq-2.0``), and the bench runs, the latency bound and the
saturation test run on the 2.0 RTL and the final netlists
(``bench-2.0``, ``bench-2.0-netlist``). The reset race of section 15 of the
Kotare-CMP Architecture is measured on the final top at SS and FF
(``report-reset-race-2.0``), and power at TT comes from each level's
sign-off run.

A class that three different attempts cannot close stays listed in
signoff/pending with its best figure and the stage that it would need.

7. Repairs after Layout
=======================

Four faults that 1.0 to 1.4 share are mended in the 2.0 top's RTL
(``eco/release-2.0-rtl.patch``), and the top is laid out again from it by
the same flow. The lane's RTL and layout do not change. The following table
gives the repairs.

===============================  ==================================================  ============================================
Fault                            Repair                                              Test
===============================  ==================================================  ============================================
An empty page-stream cycle       A read may also go into the register that offers    ``ready_phase`` and ``ready_drops`` in the
after ``page_ready`` rises       its second beat, and commits if that beat is        bench, in both parities and with drops of
                                 accepted in the same cycle (Kotare-CMP Design       one and three cycles
                                 Specification, section 3)
A second bridged write after an  The transfer state is encoded so that no mix of a   ``ahb_reset_split`` bench, every mix at five
``hresetn`` assertion            next state and the reset state is SEND (Design      edges, and the proof ``ahb_reset_split``
                                 Specification, section 5.2)
A write of the ``hwdata`` that   A write's data is loaded in LOAD and its request    ``ahb_reset`` run, a fall in each of seven
follows a fall of ``hresetn``    made in SEND one edge later, both stopped by the    data-phase cycles with ``hwdata`` changed,
                                 pin. The request's address and direction are        and the split bench's mixes of the flops
                                 loaded without it (Design Specification, section    that the pin reaches at each data-phase
                                 5.2)                                                edge of three bridged transfers
A write after ``hresetn`` rises  The AHB side's synchronizer of the core reset runs  ``both_resets`` run, four address edges by
that ends with ERROR and acts    through an AHB reset                                29 ``rst_n`` offsets
===============================  ==================================================  ============================================

The read is issued without ``page_ready``, so the banks' enables and the
lanes' write grants depend on registers alone, and ``page_ready`` reaches
only the commit, which pops the ready queue and marks the capture. A read
decision that waited for ``page_ready`` would have put the 450 ps port
budget in front of the bank enables and write grants, the top's worst path
class. The repairs add no flip-flop, so the top's seven core chains keep
their 1,000-flop bound. The assertion of ``hresetn`` is asynchronous to the
checks: the design file gives it as an asynchronous reset, and the sign-off
configuration lists it as a crossing into its synchronizer, the transfer
state, the request toggle and the write-data strobe. Each new test fails on the 1.4 RTL
(``bench-2.0-repairs-demo``, ``formal-2.0-demo``). CI runs early sign-off on
both 2.0 levels (``make r20-early``) and reads the 2.0 lane's design file.

