.. ============================================================================
.. R014-port-budgets.rst
.. Port budgets priced as sign-off prices them
.. ============================================================================

================================================
R014 Port Budgets Priced as Sign-off Prices Them
================================================

1. Cause
========

After the clock tree, every port budget counts from the clock pin of a
register near the mean clock arrival (``-reference_pin``). On the R011
layout, sign-off gave ``page_data[6]`` 192.5 ps of setup slack and the
global-route stage 140.3 ps. Timing both on the same layout showed two
causes. Sign-off prices the budget from the pin's late arrival for
``-max`` and its early arrival for ``-min``, without clock reconvergence
credit, while the layout tool takes the early arrival with credit. The
layout tool also chooses the pin while the constraints are read, before
parasitics are estimated, and so chose another register
(``u_page_merger.link[0]...entry[0][14]``) than sign-off
(``link[2]...entry[3][124]``). The following lines are from sign-off's
timer on its own SPEF.

.. code-block:: text

   1341.71 ^ u_page_merger.link[2].u_link_buffer.entry[3][124]$_DFF_P_/CLK
    -30.00 1311.71   clock uncertainty
   -450.00  861.71   output external delay
            192.52   slack (MET)

2. Fix
======

``flow/port_budgets.tcl`` is sourced by every layout session from the
clock tree on, and by the correlation check, ahead of the constraints.
Each budget that names a reference pin is set against the clock alone and
moved by the mean late arrival of the clock's registers for ``-max`` and
their mean early arrival for ``-min``, over the loaded corners. The stages
set every such budget again once parasitics are estimated or extracted.
The committed constraints, which sign-off reads, are unchanged.

The fix was first tried on the global-route databases of R011, with the
signed-off slack of R011, before any rebuild. The results are given in the
following table, as counts of the worst 1,000 endpoints more than 25 ps
from sign-off.

==========================  ==================  ==================
Figure                      Lane                Top
==========================  ==================  ==================
Outside 25 ps, R011         7                   258
Outside 25 ps, new budgets  6                   4
Mean difference, R011       +4.6 ps             -9.8 ps
Mean difference, new        +4.6 ps             -1.9 ps
==========================  ==================  ==================

3. Rebuild
==========

Both levels were rebuilt from the clock tree at commit ``cb88cc6`` and
signed off whole. The lane gave SIGNOFF PASS with +49.2 ps of setup and
+8.7 ps of hold. The top failed its slew check on five inputs of the scan
enable tree, with 328.9 ps against a limit of 320 ps:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 405 s
           fail slew/func/SS: 5 pins over; worst scan_enable_1_19/A 0.3289 ns (at most 0.32)

The net ``scan_enable_2_1_net`` drives 16 buffers over about 100 by 80 um.
The layout tool read 221 ps at the same pin on the same extraction, so
neither repair after global routing nor the new repair stage (R015) saw
the miss. The scan enable tree is now kept to eight loads a net (commit
``e508bc8``), and both levels were rebuilt and signed off again with
``--record``. The repair stage had nothing to do at either level.

The stage figures of the layout tool are given in the following table,
setup at SS and hold at FF, for R011 and for the final build of this run.

=================  ==================  ==================
Stage              Lane, R011 / R014   Top, R011 / R014
=================  ==================  ==================
Clock tree setup   87.0 / 42.5 ps      42.0 / 44.9 ps
Global route       36.7 / 48.6 ps      93.6 / 80.5 ps
Final              35.0 / 46.4 ps      81.8 / 73.3 ps
Final hold         9.1 / 10.9 ps       12.1 / 9.7 ps
=================  ==================  ==================

The lane's clock-tree margin fell because its input budgets are now
priced at the registers' mean late arrival, and its worst paths there are
the ``in_data`` inputs. The top's margin after the clock tree was set by
``u_ready_queue.row_select`` to the bank macros in R011, and is now set by
``u_page_merger.link[0]...head_position[0]`` to a bank macro. The page
outputs set neither, so the fix recovered no margin there.

Both levels then gave SIGNOFF PASS, the lane with 28 checks and the top
with 29, and the correlation check was run on them. The results are given
in the following table.

====================================  ==================  ==================
Figure                                Lane, R011 / R014   Top, R011 / R014
====================================  ==================  ==================
Setup at sign-off                     +39.6 / +48.8 ps    +88.7 / +82.9 ps
Hold at sign-off                      +8.6 / +10.7 ps     +12.2 / +9.6 ps
Endpoints outside 25 ps               7 / 1               258 / 1
Mean slack difference                 +4.6 / -0.6 ps      -9.8 / -10.6 ps
Routed utilization                    53.8 / 54.9%        n/a
Power, workload, TT (est.)            34.5 / 34.7 mW      190.8 / 191.3 mW
====================================  ==================  ==================

The endpoint left at each level misses by about 3 ps, and both lie on
paths whose global-route estimate is pessimistic cell by cell. At the top,
``bank_array[0].u_bank.u_macro/wd_in[20]`` reads 28.3 ps less slack at
global route: 26 ps more data delay, 15.6 ps later launch and 12.4 ps later
capture. The net of ``_23105_`` is estimated at 6.6 fF and extracted at
5.1 fF. At the lane, ``u_coder.u_input.skid_data[112]`` reads 27.6 ps less,
and ``input1224`` drives 10.6 fF estimated against 8.6 fF extracted. Both
are errors of the RC estimate, which misses per-net capacitance by about
20% RMS in both directions (R016, R017), so they stay as the measured
residue of the correlation check.

The lane's RC check gave 159 of 234 nets outside 10% on the rebuilt lane
(RMS 18.5%), against 142 of 238 on R011. The layer table was fitted on
the R011 layout and was not fitted again.

4. Other Trials
===============

The layout tool can estimate parasitics from the kit's extraction rules in
place of the layer table. On the R011 global routes this left 128 of 238
lane nets (RMS 14.8%) and 1,420 of 1,891 top nets (RMS 28.1%) outside 10%
of extraction, against 142 (15.7%) and 1,446 (28.8%) with the table. The
gain is small, the setting exists only in the layout tool, and it was not
kept.
