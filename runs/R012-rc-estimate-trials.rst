.. ============================================================================
.. R012-rc-estimate-trials.rst
.. Trials on the estimate before extraction
.. ============================================================================

==============================
R012 Trials on the RC Estimate
==============================

1. Purpose
==========

These trials looked for the cause of the RC and correlation misses of R006
to R008, on the build of commit ``6d63a85`` (R007 and R008), in a scratch
copy of that build. None of them was kept in the flow except the fit on
the global-route estimate and the timer setting, which R011 took up.

2. Trials
=========

The trials and their figures are given in the following table. "Nets" is
the count of lane nets over 50 um outside 10% of their extracted delay, and
"Endpoints" the count of the lane's worst 1,000 endpoints more than 25 ps
from sign-off.

=============================================  ============  ===========  ==========================
Trial                                          Nets          Endpoints    Kept
=============================================  ============  ===========  ==========================
Table fitted on detailed-routed wires (R006)   117 of 218    52           replaced
Table fitted on the global-route estimate      167 of 292    3            yes, in R011
Timer times joined gate inputs one by one      n/a           25 to 3      yes, in R011
Search of all eight lane values, scored on     112 of 218    n/a          no, tuned to the check
the check itself
Whole-table scalings of the top                n/a           n/a          no, 1,309 of 1,731 at best
Global-route layer adjustment of 0.10          no better     no better    no
Detailed routing without timing                135 of 218    8            no, setup 71.9 to 67.7 ps
=============================================  ============  ===========  ==========================

The fit on the global-route estimate was made on a rebuilt design (292
lane nets over 50 um), so its counts are not on the same nets as the
others. The register endpoints that missed fell from 25 to 3 with the timer
setting on the global-route database of R008.

3. Findings
===========

Nothing is repaired after global routing. Cells, masters, locations and net
pins are the same in the global-route and final databases, port loads and
drivers match sign-off, and via resistances are the same in the estimate,
the extraction and sign-off. The per-net error comes from the following.

- The detailed router spaces nets by slack. Lane nets under 150 ps of slack
  extract 7 to 10% less capacitance than estimated and nets at 150 to 300 ps
  2 to 3% more.
- On ``net690`` (47 pins) the resistance from the driver to the far load
  is 1,303 ohm estimated and 566 ohm extracted, with the totals within 8%.
- One value a layer misses per-net capacitance by 17% RMS on the lane and
  27% on the top, even on the detailed-routed geometry.
- ``lane_data[125]`` reads 146.5 ps in the layout tool and 176.5 ps in
  both OpenSTA and sign-off on sign-off's own SPEF. The layout tool takes a
  reference pin's early arrival with clock-reconvergence credit, and
  OpenSTA its late arrival.
