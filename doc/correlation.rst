.. ============================================================================
.. correlation.rst
.. Layer RC fit and estimate correlation record
.. ============================================================================

=============================
Kotare-CMP Correlation Record
=============================

1. Estimate Before Extraction
=============================

Every layout stage before extraction prices its wires with one resistance
and one capacitance a micron for each routing layer, and one resistance for
each cut layer. The technology set-up writes these values for each level
(``build/tech/rc_LEVEL.tcl``) from the layer RC table,
``flow/tech/layer_rc.csv``. The table started from the kit's own
estimates. Its signal layers M2 to M7 are now fitted to OpenRCX extraction
on this block, and M1, M8, M9 and the cuts keep the kit's values. The
requirements hold the estimate to two targets. The delay of every net over
50 um must lie within 10% of its extracted delay, and the setup slack of
the worst 1,000 endpoints after global routing within 25 ps of the
signed-off slack.

2. Fit
======

2.1 Method
----------

The table is fitted by ``make fit-layer-rc`` on a routed build of both
levels. The fit is made on the wire that the global-route estimate prices
on each layer, because that is the estimate that the table is applied to
and that the checks compare. The steps are these.

1. ``scripts/extract_rcx.tcl`` extracts each level's final DEF with OpenRCX
   and the kit's rules, as sign-off extracts it.
2. ``scripts/estimate_layers.tcl`` opens the level's global-route database
   and writes one estimated SPEF for each signal layer, with 1 kohm and
   1 fF a micron on that layer and nothing elsewhere. Each net's resistance
   and capacitance in that file are then the microns that the estimate
   prices on the layer, pin stubs included. A further file holds what the
   vias and the layers outside the signal range add at their table values.
3. ``scripts/fit_layer_rc.py`` takes every net with 10 um or more of
   estimated wire and fits each layer's capacitance to the nets' extracted
   total capacitance and each layer's resistance to the sum of their
   extracted resistors. The fit is a least-squares fit in which each net
   weighs by the inverse square of its extracted value, so that it holds
   the relative error of short and long nets alike.

The lane is fitted first, on M2 to M5, and the top then fits M6 and M7 with
the lane's layers held. The lane alone has too few nets over 50 um to
settle M2 (about 240), so the fit takes nets of 10 um or more, which also
carry most of the path delay. The fit writes over ``flow/tech/layer_rc.csv``,
so the set-up and every stage from synthesis on run again.

2.2 History
-----------

The table has been fitted twice. The following table gives each fit and
what it changed.

====  ====================================  ================================================
Run   Fit                                   Change
====  ====================================  ================================================
R006  On the detailed-routed wires of both  Capacitance of M4 to M6 down from the kit's
      levels                                values, which were 19 to 33% high
R011  On the global-route estimate, on the  Resistance of M7 up 28%, of M3 down 13% and of
      build of R010                         M4 up 16%, no capacitance moved by more than 12%
====  ====================================  ================================================

The fit of R006 came within 2.8% of the extracted capacitance and 0.1% of
the resistance when applied to the detailed-routed wires, but the estimate
prices the global routes, whose wire differs. R012 then tried the fit on
the global-route estimate, a timer setting that times the inputs of a gate
one by one as sign-off does, and four further changes, on the build of
R007 and R008. The fit and the timer setting were taken up in R011.

2.3 Fit Quality
---------------

The fit taken up in R011 gave the net totals of the estimate against
extraction shown in the following table (estimate over extracted, less 1).

==========  =====================  =========  =====  =====
Level       Nets of 10 um or more  Value      Mean   RMS
==========  =====================  =========  =====  =====
cmp_lane    3,382                  C, before  -2.3%  13.6%
cmp_lane    3,382                  C, after   -1.8%  13.5%
cmp_lane    3,382                  R, before  -3.2%  13.7%
cmp_lane    3,382                  R, after   -2.5%  12.8%
kotare_cmp  7,584                  C, before  -5.2%  16.4%
kotare_cmp  7,584                  C, after   -2.8%  16.0%
kotare_cmp  7,584                  R, before  -3.1%  17.6%
kotare_cmp  7,584                  R, after   -0.8%  17.0%
==========  =====================  =========  =====  =====

The fit removes most of the mean error, and the spread stays, because it
comes from the individual nets rather than from the layer values
(section 4).

3. Correlation
==============

The RC check (``make check-rc``) compares the worst wire delay at SS of
every net over 50 um, estimated on the global routes with the set-up's
table, with the same delay on the OpenRCX extraction. The correlation check
(``make check-correlation``) compares the setup slack at SS after global
routing with the signed-off slack of the 1,000 endpoints that have the
least signed-off slack. Both checks fail at both levels, and both misses
stand in ``signoff/pending``. The figures of each level are given in the
tables below, each with the run that made it.

The lane's figures are these, for R011 and for the release run R018.

=================================================  ===================  ====================  ========
Figure                                             R011                 R018                  Target
=================================================  ===================  ====================  ========
Nets over 50 um outside 10% of extracted delay     142 of 238           159 of 234            0
Delay error of those nets, mean and RMS            -6.4%, 15.7%         -1.9%, 18.5%          n/a
Worst delay error                                  -42.2% (``net390``)  +92.5% (``net1243``)  10%
Endpoints outside 25 ps of signed-off slack        7 of 1,000           1 of 1,000            0
Slack difference, mean and worst                   +4.6, -41.9 ps       -0.6, -27.6 ps        25 ps
Worst setup slack, global route and sign-off       +36.7, +39.6 ps      +48.6, +48.8 ps       20, 0 ps
=================================================  ===================  ====================  ========

The top's figures are these.

==============================================  ====================  =====================  ========
Figure                                          R011                  R018                   Target
==============================================  ====================  =====================  ========
Nets over 50 um outside 10% of extracted delay  1,446 of 1,891        1,325 of 1,746         0
Delay error of those nets, mean and RMS         -8.3%, 28.8%          -9.3%, 28.7%           n/a
Worst delay error                               +188.7% (clock leaf)  +176.8% (``net7464``)  10%
Endpoints outside 25 ps of signed-off slack     258 of 1,000          1 of 1,000             0
Slack difference, mean and worst                -9.8, -52.2 ps        -10.6, -28.3 ps        25 ps
Worst setup slack, global route and sign-off    +93.6, +88.7 ps       +80.5, +82.9 ps        20, 0 ps
==============================================  ====================  =====================  ========

The trials that were not kept are recorded in R012, R016 and R017. The
best lane figure of the RC check, 112 of 218 nets outside, came from a
table searched on the check itself (R012), which would only have tuned the
table to one layout. The best top figure, 1,221 of 1,858, came from
routing long nets first without timing, which cost 21 ps of setup
(R017).

The worst setup slack after global routing lies within 3 ps of the
signed-off slack at both levels. The misses are in the individual nets and
endpoints.

4. Limits
=========

R011, R012, R016 and R017 found the following causes, none of which one
value a layer can hold.

- The detailed router spaces nets by their slack. Lane nets under 150 ps
  of slack extract 7 to 10% less capacitance than estimated, and nets at
  150 to 300 ps 2 to 3% more.
- On nets of many pins the estimate's tree differs from the routed one.
  On ``net690`` of the lane (47 pins) the resistance from the driver to
  the far load was 1,303 ohm estimated and 566 ohm extracted, with the
  totals within 8%. Clock leaf nets show the same error, about 23% high.
- Capacitance depends on place. M6 extracts 0.197 fF/um in the top region
  and 0.132 fF/um over the lanes. Even on the detailed-routed wires, one
  value a layer misses the nets' capacitance by 17% RMS at the lane and
  27% at the top.
- The extraction puts nearly all of a wire's coupling capacitance at the
  far end of each wire piece (2,515 of 2,560 long pieces at the top). With
  each net's extracted capacitance and resistance given to the estimate,
  451 top nets would still be outside 10% (R017).
- The detailed router puts 26% of the top's wire and 16% of the lane's on
  other layers than its global-route guides, with or without timing (R017).
- A routing rule for long nets (double spacing on M4 and M5) made their
  routed length 9% longer than the guides, and the check worse (R016).

At the top, 257 of the 258 endpoints outside 25 ps in R011 were
``page_data`` outputs, whose budget counts from a register's clock pin.
The layout tool took that pin's early arrival with clock-reconvergence
credit and chose the pin before parasitics were known, about 30 ps short
of sign-off. From R014 on, every layout session and the correlation check
give such budgets in numeric form, from the registers' mean late and early
arrival (``flow/port_budgets.tcl``). One endpoint a level is left outside,
by 27.6 ps at the lane and 28.3 ps at the top, on paths whose nets the
estimate prices 20 to 30% high.

The repair stage after detailed routing (R015) had nothing to do on the
released layout, so the difference is not made by later repair. Cells, masters, locations and net pins are the same in the
global-route and final databases, and port loads, drivers and via
resistances are the same in the estimate, the extraction and sign-off
(R012).

5. Not Checked
==============

Both checks run at SS in the functional mode only. Hold slack, the FF
corner and the shift mode are not correlated. The fit matches the sum of a
net's resistors, not the resistance to each load, so it cannot correct the
path resistance of a many-pin net. The paths through the register files
and banks rest on typical-only views, so the slacks that pass through them
are estimates.
