.. ============================================================================
.. R009-top-power-grid.rst
.. Top power mesh rebuilt around the lanes' middle row
.. ============================================================================

====================================
R009 Top Power Mesh and Lane Straps
====================================

1. Cause
========

In R008 the top failed static IR drop with 5.82% on VDD and 2.99% on VSS
against its 2.0% share, both at a lane's middle. Sign-off loads a hardened
lane as one current source of 34.5 mW, which the solver attaches to every
one of the lane's M5 supply straps at the row through the lane's middle
(y = 54.0 um). The current map of R008 (``ir/VDD.current.csv``) showed the
whole 49.6 mA of lane 3 leaving that row along the 0.12 um M5 straps
(3.9 ohm/um) to the nearest M8 strap of its rail, 4.0 um away for VDD and
0.8 um for VSS. A straight-line fit of the two rails' drops against that
distance gives 6.2 mV/um of strap and about 16 mV at the stack, most of it
along the 1.6 um M8 straps between M9 straps 34.56 um apart.

The 71 DRC markers of M6.W.2 came from the same stacks. A full stack under
a 1.6 um M8 strap has M6 and M7 pads 1.6 um high, and M6 may be at most
0.64 um wide across its direction.

2. Fix
======

The following changes were made together, each from the analysis above.

- M8 straps of 0.48 um in VSS and VDD pairs 0.24 um apart, at an 8.64 um
  pitch. One pair straddles the lanes' middle row, so both rails have a
  stack 0.12 um from it. A stack's pads stay 0.44 um high, under the M6
  limit, and the narrow straps need only the minimum spacing.
- M9 straps of 1.6 um at 8.64 um in place of 34.56 um, so the current
  leaves M8 within 4.3 um.
- The lane's M5 straps are 0.312 um wide in place of 0.12, which gives the
  top's stacks four columns of cuts and the strap 1.5 ohm/um. A first trial
  at 0.216 um used the kit's wide M4-to-M5 via over the memories' 0.096 um
  supply bars, which drew M4 pads of that height, and the top's DRC run
  found 66 markers of M4.W.3 (an even multiple of the M4 minimum width)
  inside lane 2. At 0.312 um the plain via is used and the pads are
  0.024 um high.

3. Results
==========

The lane and top were rebuilt with the corrected lane outline (87.264 um).
The figures come from ``signoff run signoff/kotare_cmp.toml --only ir,drc``
and from the lane's whole sign-off run, both on that build.

.. code-block:: text

   PASS  ir    drop/VDD: 0.76529 % (at most 2), 5.36 mV at bank_array[7].u_bank.u_macro (308.6, 70.128)
   PASS  ir    drop/VSS: 0.76286 % (at most 2), 5.34 mV at bank_array[7].u_bank.u_macro (308.6, 69.744)
   PASS  drc   3 of 3 items; the deck ran on 115 of the die's 572 windows

The figures before and after are given in the following table. The R009
column comes from the partial run above, and the whole run on the same
layout (R010) is given beside it. Setup slack is the flow's own report of
the final stage, not sign-off's.

=================================  ==============  ==============  ==============
Figure                             R008            R009            R010
=================================  ==============  ==============  ==============
Top IR drop, VDD                   5.82%           0.77%           0.84%
Top IR drop, VSS                   2.99%           0.76%           0.91%
Worst drop location                lane middle     bank 7          lanes 3 and 1
M6.W.2 markers                     71              0               0
Lane IR drop, own run              0.37%           0.40%           0.40%
Top setup, flow's final stage, SS  +88.0 ps        +65.3 ps        n/a
Top setup, sign-off, SS            +91.8 ps        n/a             +78.1 ps
Lane routed utilization            53.0%           54.2%           54.2%
=================================  ==============  ==============  ==============

The partial run put the worst drop at bank 7 and the whole run at the
lanes' middle row, about 0.1 point higher. The cause of the difference
between the two runs was not looked into. Either figure is well inside the
2.0% share. The deck samples windows, so DRC on the rest of the die was not
run in this trial.
