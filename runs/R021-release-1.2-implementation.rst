.. ============================================================================
.. R021-release-1.2-implementation.rst
.. First implementation and sign-off of the 1.2 top
.. ============================================================================

==========================================
R021 First Implementation of the 1.2 Top
==========================================

1. Run
======

The 1.2 top was built with ``make r12-final`` in the working tree at commit
``65e76dd``, then signed off whole with ``--record``, and the project's
checks ran on it (``make r12-checks``). Before that, the flow change that
reads the core chains from the scan ports and lets a release build in its
own folder (commit ``fdb40fd``) rebuilt the lane, the 1.0 top and the 1.1
ECO. All three final DEFs came out byte for byte as before: lane
``2efa2607``, 1.0 top ``1fb7596a``, 1.1 top ``b68d711c``.

The 1.2 top went from synthesis to GDS and views in 1.5 minutes. Its final
DEF is ``d61e2c05``. Every pin of 1.0 kept its layer and position (979 of
979), and the eight new pins are where the plan puts them.

2. Stages
=========

The following table gives the flow's own figures at each stage against
1.0's (R018).

=============  ================  ================  =================
Stage          1.0 setup SS      1.2 setup SS      1.2 cells
=============  ================  ================  =================
Placement      +136.9 ps         +134.1 ps         29,309
Clock tree     +44.9 ps          +40.9 ps          30,191
Global route   +80.5 ps          +54.1 ps          32,469
Final          +73.3 ps          +56.5 ps          32,469
=============  ================  ================  =================

The clock-tree margin of 40.9 ps is 0.9 ps over its 40 ps target. Hold at
FF after the final stage is +11.8 ps (1.0: +9.7 ps). Synthesis gave 21,802
cells and 3,407.8 um2, 530 cells more than 1.1 for 0.8 um2, from a
different mapping of the same logic. The layout added 10,667 cells to the
synthesized netlist, 48.9% of it, against 48.6% for 1.0.

The stitch gave the chains from west to east as 20, 21, 16, 17, 18, 22
and 23, with 998 flops each and 999 in chain 23. The traced chains of the
placed netlist:

.. code-block:: text

   16     998         998  true       clk     -
   17     998         998  true       clk     -
   18     998         998  true       clk     -
   19     114         114  true       hclk    -
   20     998         998  true       clk     -
   21     998         998  true       clk     -
   22     998         998  true       clk     -
   23     999         999  inverted   clk     -
   scan chains: PASS 24 chains, 22889 flops, 0 faults

The placer put the four stall registers at x = 210 to 297 um, beside the
counters that they enable, and no placement constraint was added. Sign-off
kept functional setup slack everywhere above the worst endpoint's +59.1 ps.

3. Sign-off
===========

The whole run gave this verdict and these figures, and wrote the 1.2 rows
of ``runs/signoff.csv`` (committed as ``d24e1cd``).

.. code-block:: text

   figures: bench_objects_per_kcycle=8000 synth_cells=21790 die_area_um2=53985 core_area_um2=53312
   cell_area_um2=4946.5 wire_length_um=3.2757e+05 power_mw=191.78 period_ns=1 setup_slack_ns=0.059084
   hold_slack_ns=0.010991 timed_endpoints=31580 exceptions=14 excepted_endpoints=256 max_delays_ns=1
   SIGNOFF PASS kotare_cmp-1.2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup endpoints are ``page_ready`` into the page reader's beat
select, as in the flow. In shift mode setup is +181.8 ps at SS and hold
+11.0 ps at FF. Coverage is 99.7% of lines and branches, and mutants 96.7%
and 90.0% (control).

4. Bank Write Path
==================

In 1.0 the worst top path ran from the page reader into bank 3's write
data, with three hold buffers, because the bank's clock arrives about 20 ps
before the launching flop's. ``make report-bank-path`` times the worst page
reader path into each bank on the flow's extraction of both final layouts.

.. code-block:: text

   release 1.0                     slack_ps  hold_buffers  launch_clock_ps  capture_clock_ps
   bank_array\[1\].u_bank.u_macro  90.1      4             342.2            321.8
   bank_array\[3\].u_bank.u_macro  73.3      3             342.2            321.3
   release 1.2
   bank_array\[1\].u_bank.u_macro  159.8     0             336.7            329.9
   bank_array\[3\].u_bank.u_macro  174.8     0             336.7            328.6

The new tree clocks bank 3 8.1 ps before the launching flop in place of
20.9 ps, and its path needs no hold buffer, so it gains 101.5 ps. Banks 2
and 6 still carry three hold buffers each, at +129.2 and +130.4 ps. The
clock plan was not changed, because no bank path binds.

5. Project Checks
=================

The following table gives the project's checks on the 1.2 top.

======================  ===============================================================  ======
Check                   Result                                                           Status
======================  ===============================================================  ======
Scan shift              24 chains of the final netlist, longest 999, core 998 to 999     pass
Scan demonstration      cut, swapped and reclocked copies fail                           pass
Floorplan and chains    placed top, chain bound and balance; moved flop and 1.0 fail     pass
Four-state reset        1.2 RTL, 24 and 4 control outputs known after reset              pass
Stage margins           134.1, 40.9 and 54.1 ps against 60, 40 and 20                    pass
Threshold mix           1.1% SLVT routed, 1.7% block                                     pass
Channels                11.664 um                                                        pass
Clock insertion         lanes' mean within 23.0 ps of the top's at SS                    pass
Flat timing             +56.3 ps setup SS, +10.7 ps hold FF; shift +183.4 and +10.7 ps   pass
Equivalence tool        final netlist against the 1.2 RTL, exit 0                        pass
Timing model            ``rst_n`` 165 to 284 ps more setup slack in the model            fail
RC estimate             1,256 of 1,630 nets over 50 um outside 10%                       fail
Correlation             1 of 1,000 endpoints outside 25 ps, +28.9 ps at bank 3           fail
======================  ===============================================================  ======

The three misses are those of 1.0 and stand in ``signoff/pending``. The
correlation's endpoint is bank 3's write data bit 59, which the global
route read 28.9 ps slower than sign-off's extraction, a net of the kind
that the RC estimate misses.

6. Review
=========

The plan was reviewed by a reviewer who had no part in it (design review,
rows F1 to F7). The two medium findings, the untimed switch of
``scan_en`` and the reset of the AHB domain after a shift, were answered
in the interface specification, section 11. Neither is covered by a test.

7. Not Checked
==============

- No testbench runs a capture cycle or the resets after a shift.
- The 1.2 bench runs on the RTL in ``make bench-1.2`` and on the netlist
  in sign-off, as 1.1's.
