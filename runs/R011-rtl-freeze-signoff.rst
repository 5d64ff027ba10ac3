.. ============================================================================
.. R011-rtl-freeze-signoff.rst
.. Recorded sign-off of both levels at RTL freeze
.. ============================================================================

===============================================
R011 Recorded Sign-off of Both Levels at Freeze
===============================================

1. Changes
==========

Two changes to the flow were made after R010, both to bring the estimate
before extraction closer to sign-off.

- The layer RC table was fitted again, on the wire that the global-route
  estimate prices on each layer rather than on the detailed-routed wires
  (``make fit-layer-rc`` on the build of R010). The largest change was M7's
  resistance, 28% up, and no capacitance moved by more than 12%.
- Every layout session sources the tool's timer hook (``tools/README.rst``),
  which times the inputs of a gate that carry one signal one by one, as
  sign-off does.

The table feeds synthesis, so both levels were synthesized again (19,499
lane cells and 20,562 top cells) and rebuilt to GDS at commit ``4e1b147``.

2. Result
=========

``signoff run signoff/cmp_lane.toml --record`` gave SIGNOFF PASS with 27
checks passed, and ``signoff run signoff/kotare_cmp.toml --record`` gave
SIGNOFF PASS with 29 checks passed. Both recorded their figures in
``runs/signoff.csv``. The verdict lines of the top are these.

.. code-block:: text

   figures: bench_objects_per_kcycle=8000 synth_cells=20562 die_area_um2=53985 core_area_um2=53312
            cell_area_um2=4801.7 wire_length_um=3.3089e+05 power_mw=190.78 period_ns=1
            setup_slack_ns=0.088697 hold_slack_ns=0.012155 timed_endpoints=31044 exceptions=14
            excepted_endpoints=256 max_delays_ns=1
   SIGNOFF PASS kotare_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lane's are these.

.. code-block:: text

   figures: bench_objects_per_kcycle=8000 synth_cells=19499 die_area_um2=8293.6 core_area_um2=8097.8
            cell_area_um2=3290.2 wire_length_um=1.2825e+05 power_mw=34.53 period_ns=1
            setup_slack_ns=0.039584 hold_slack_ns=0.008614 timed_endpoints=16894 exceptions=2
            excepted_endpoints=0
   SIGNOFF PASS cmp_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The main figures are given in the following table, against R010.

================================  ===================  ===================
Figure                            R010                 R011
================================  ===================  ===================
Lane setup, SS                    +61.7 ps             +39.6 ps
Lane hold, FF                     +7.9 ps              +8.6 ps
Top setup, SS                     +78.1 ps             +88.7 ps
Top hold, FF                      +10.7 ps             +12.2 ps
Flat setup, SS, and hold, FF      +61.7, +7.9 ps       +39.6, +8.6 ps
Top IR drop, VDD and VSS          0.84%, 0.91%         0.84%, 0.91%
Lane IR drop, VDD and VSS         0.40%, 0.35%         0.37%, 0.32%
Lane stage margins                103.2, 57.8, 43.0    109.5, 87.0, 36.7
Top stage margins                 149.5, 50.6, 66.8    146.8, 42.0, 93.6
Lane utilization, routed          54.2%                53.8%
SLVT share, block                 2.2%                 1.6%
Power, workload, TT               190.6 mW             190.8 mW
Lane nets outside 10%             164 of 257           142 of 238
Lane RMS delay error              19.0%                15.7%
Top nets outside 10%              1,399 of 1,728       1,446 of 1,891
Lane endpoints outside 25 ps      16                   7
Top endpoints outside 25 ps       196                  258
================================  ===================  ===================

The lane lost 22 ps of setup slack at sign-off. The refit, the new
synthesis and the timer setting came in the same rebuild, and their shares
were not separated. The setting alone moved one lane register by 7 ps at
global route. The lane still meets every margin.

3. What Still Fails
===================

The RC and correlation checks fail at both levels.
Three attempts have been made on them: the fit on detailed-routed wires
(R006), the fit on the global-route estimate (this run), and a search of
global-route layer adjustments and whole-table scalings, judged on the check
itself. On the build of R008 the search found no table with fewer than 112
of 218 lane nets outside. The causes are these.

- The detailed router spaces nets by slack, so nets under 150 ps of slack
  extract 7 to 10% less capacitance than the estimate and nets at 150 to
  300 ps 2 to 3% more.
- On nets of many pins the estimate's tree differs from the routed one. On
  ``net690`` of the lane (47 pins) the resistance to the far load was
  1,303 ohm estimated against 566 ohm extracted, with the totals within 8%.
  Clock leaf nets show the same, about 23% high.
- Capacitance depends on place. On the top, M6 in the core extracts
  0.197 fF/um and over the lanes 0.132 fF/um, and one table value serves
  both.
- At the top, 257 of the 258 endpoints outside 25 ps are ``page_data``
  outputs. Their budget counts from a register's clock pin, which the
  layout tool times about 30 ps short of sign-off (``tools/README.rst``).
  The estimate itself adds about 7 ps on average there.

Both rows stay in ``signoff/pending`` with these figures.

4. RTL Freeze
=============

The RTL is frozen at this run, with the outline that 54% lane utilization
gave in R009. The lane is 87.264 by 95.04 um (8,293.6 um2) and the die
517.992 by 104.22 um (53,985 um2), as derived in the design specification,
section 8. Later RTL changes need a reason from a report, a review or a
failing test.
