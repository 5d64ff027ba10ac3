.. ============================================================================
.. R029-release-2.0-implementation.rst
.. Layout and sign-off of the 2.0 lane and top
.. ============================================================================

==================================================
R029 Layout and Sign-Off of the 2.0 Lane and Top
==================================================

1. Run
======

After the plan and its review, both levels were laid out at 833.3 ps in
two more runs, E and F, and signed off whole with ``--record`` on run F,
the lane first and then the top on the routed lane's views. The record
rows went in as commit ``34571b1``, whose layouts equal run F's.

- Run E gave ``rst_n`` 334 ps, 40% of the period, which cleared the top's
  clock-tree margin (+37.4 to +42.3 ps) but changed the aggregator's
  budget (review row W1). It is not kept.
- Run F is the content of ``34571b1``. ``rst_n`` keeps 400 ps in both modes,
  counted from ``clk`` at the port. The ``-min`` port budgets choose their
  reference pin again at every update. The top's repair at global routing
  aims at 40 ps, because the paths into the banks lost 10.5 ps from global
  routing to the final database in the first build of run F (+25.7 to
  +15.2 ps).

2. Stages
=========

The following table gives the flow's worst setup slack at SS after each
stage of run F, and the hold at FF at the end.

=====  =========  =========  ============  =========  =========  ===========  =====
Level  Placed     Tree       Global route  Final      Hold FF    Utilization  SLVT
=====  =========  =========  ============  =========  =========  ===========  =====
Lane   +90.1 ps   +45.1 ps   +51.9 ps      +46.3 ps   +8.8 ps    54.5%        4.2%
Top    +82.2 ps   +44.7 ps   +34.0 ps      +33.0 ps   +11.5 ps   82.7%        9.8%
=====  =========  =========  ============  =========  =========  ===========  =====

Every stage keeps its margin of 60, 40 and 20 ps (``check-margins``). The
ECO stage found nothing to repair at either level. ``rst_n`` has +331.8 ps
at the top's final database.

3. Sign-Off
===========

Both runs pass. Their verdict lines are these, as printed.

.. code-block:: text

   SIGNOFF PASS cmp_lane-2.0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kotare_cmp-2.0: 30 passed; not applicable: antenna, rebuilt, faults, record

The following table gives the main figures against 1.4's (the 1.0 lane,
R018, and the 1.4 top, R026).

==============================  ===============  ===============  ===============  ===============
Figure                          Lane 1.0         Lane 2.0         Top 1.4          Top 2.0
==============================  ===============  ===============  ===============  ===============
Period                          1000 ps          833.3 ps         1000 ps          833.3 ps
Setup, SS, functional           +48.8 ps         +51.8 ps         +65.1 ps         +35.1 ps
Setup, SS, shift                n/a              +5,685.6 ps      +180.4 ps        +336.2 ps
Hold, FF, both modes            +10.7 ps         +8.7 ps          +11.4 ps         +11.0 ps
Hold, SS                        n/a              +25.1 ps         n/a              +26.3 ps
Synthesized cells               19,499           19,556           21,425           21,439
Placed cells                    23,240           22,794           34,131           34,574
Cells at every level            n/a              n/a              99,372           99,611
Utilization                     54.9%            54.5%            82.4%            82.7%
Power, workload, TT             34.7 mW          41.0 mW          191.5 mW         227.6 mW
Leakage                         0.52 mW          0.53 mW          1.05 mW          1.08 mW
Static IR drop (share)          0.37% (1.0%)     0.44% (1.0%)     0.91% (2.0%)     1.08% (2.0%)
Coverage, lines and branches    100%, 100%       100%, 100%       99.7%, 99.7%     99.7%, 99.7%
Mutants, all and control        96.7%, 90.0%     96.7%, 90.0%     96.7%, 90.0%     96.7%, **85.0%**
Throughput                      8000             8000             8000             8000
==============================  ===============  ===============  ===============  ===============

The top's leakage is that of its own cells, since each lane counts with
its own run, so the block leaks 3.2 mW of 227.6 mW (1.4%; 1.4: 1.6%).
Power and IR drop are estimates, because the memories have no layout and
a typical view only, and so are the paths into and out of them.

The worst paths at SS and FF in the functional mode are these (slack in
ns, from each run's ``timing/func`` reports).

.. code-block:: text

   cmp_lane-2.0, setup SS
   0.0518  u_coder.g_engine[1].u_engine.u_residual.residual[17] -> u_coder.g_engine[1].u_engine.u_rice.g_field[1].u_field.k[0]
   0.0562  u_coder.g_engine[0].u_engine.u_residual.residual[49] -> u_coder.g_engine[0].u_engine.u_rice.g_field[4].u_field.k[0]
   cmp_lane-2.0, hold FF
   0.0087  u_coder.g_engine[0].u_engine.held_object[0] -> u_coder.crossing[2][10]
   kotare_cmp-2.0, setup SS
   0.0351  in3_data[122] (input port) -> u_lane3 (lane view)
   0.0409  u_page_reader.page_register[1].word[390] -> page_data[134] (output port)
   kotare_cmp-2.0, hold FF
   0.0110  u_ready_queue.row_entry[1][5] -> u_ready_queue.row_entry[1][7]

The top's worst path is a stream input into lane 3, through the lane's
view, where the flow's final database had the link buffers into a bank's
write data (+33.0 ps) and gave the stream inputs more.

The top's control mutants score 85.0% against 90.0% on 1.4. Mutant 97
(``cmp_lane_word_buffer.sv`` line 68, lane 3's ``closes``) survives. On
1.4 only ``+test=ahb_reset +seed=9`` killed it, and at 833.3 ps the
bench's ``clk`` edges fall elsewhere against ``hclk``, so that run no
longer reaches it. The bench is locked for 2.0, so no test was added, and
the score stands as a miss in ``signoff/pending``.

4. Project Checks
=================

``make r20-checks`` ran every check on both levels (12 minutes). The
following table gives the figures, and each check's demonstration failed
as it must.

================================  ==========================================  ======
Check                             Figure                                      Result
================================  ==========================================  ======
Stage margins, lane and top       +90.1/+45.1/+51.9 and +82.2/+44.7/+34.0 ps  pass
SLVT share                        4.1% lane, 9.8% top, 5.7% block (routed)    pass
Utilization and channels          54.5% lane, channels 11.664 um              pass
Clock, lane against top           within the view tolerance                   pass
Flat timing, functional           +9.1 ps setup SS, +8.7 ps hold FF           pass
Flat timing, shift                +336.2 ps setup SS, +8.7 ps hold FF         pass
Timing model, lane                within 0.5 ps                               pass
Timing model, top                 ``rst_n`` 167 to 291 ps apart               FAIL
RC estimate, lane and top         174 of 269 and 1,366 of 1,782 outside 10%   FAIL
Slack correlation, lane           1 of 1,000 outside 25 ps, -27.3 ps          FAIL
Slack correlation, top            every endpoint within 25 ps                 pass
Scan shift                        24 chains, longest 999; lane 4 chains       pass
Capture, each domain              every bit                                   pass
Reset after a shift               8 seeds                                     pass
Four-state reset                  every control output known                  pass
Spares                            26 clusters, 650, worst flop 23.08 um       pass
Floorplan and chains              24 chains, 130 spare flops left out         pass
Pins                              987 top pins as 1.3, 404 lane pins as 1.0   pass
================================  ==========================================  ======

The flat timing's worst functional path is the page reader's beat
selector into ``page_data[155]``, where the flat block's mean clock
arrival, which counts the lanes' registers, lies later than the top's.
The top's correlation was first run before its sign-off had finished and
failed for that reason, then passed once the sign-off run existed.

On the first run of the reset-after-shift demonstration seed 13 passed
without ``hresetn``. Its random load left a local AHB write to SCRATCH
pending, which overwrote the loaded SCRATCH before the first read. The
demonstration now also loads that write released, and fails on all 24
seeds.

5. Other Runs
=============

These ran on run F's layouts.

=========================================  ===============================================  ======
Run                                        Figure                                           Result
=========================================  ===============================================  ======
``eq-2.0``                                 both final netlists equal to the 2.0 RTL         pass
``eq-2.0-demo``                            swapped output drivers differ at both levels     pass
``bench-2.0``                              15 runs; latency at most 17 cycles uncontended   pass
``bench-2.0-demo``                         five faulty designs, 1.3 RTL and a 12-cycle      pass
                                           bound fail
``bench-2.0-netlist``                      saturation and clear on the final netlists       pass
``formal-2.0``                             three proofs on the 2.0 RTL copy                 pass
``report-reset-race-2.0``                  523.5 ps at SS, 665.1 ps at FF                   n/a
=========================================  ===============================================  ======

The reset race is the margin by which the synchronized core reset reaches
the AHB side's synchronizer ahead of an acknowledge launched one ``clk``
period later, clock latencies included. On the 1.4 layout the same
measurement gives 862.1 ps at SS and 921.9 ps at FF, so 2.0 keeps about
340 ps less at SS, where the reset's path is 399 ps against 251 ps.

The saturation run of the bench reads each lane's counter 0 to 2 times on
its way to the limit at 833.3 ps, against 27 to 30 at 1.0 GHz, because
its reads take a fixed number of ``hclk`` cycles. It still reads every
counter 7 to 10 times at the limit.

6. Not Checked
==============

- The record runs were not repeated on a clean checkout here. The release
  run does that.
- The reference pin of the ``-min`` budgets is one for both corners in the
  layout sessions, where sign-off chooses one a corner (review row W2).
