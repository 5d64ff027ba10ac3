.. ============================================================================
.. change-1.1.rst
.. Release 1.1 change and its ECO plan
.. ============================================================================

===========================================
Kotare-CMP Release 1.1 Change and ECO Plan
===========================================

1. Change
=========

Release 1.1 adds one input stall counter a lane, LANEn_STALLS at
0x11C + 0x10 x N, in the free slot of each lane's register group, and a new
ID value (0x4B430002). The counters and their behaviour at resets and reads
are specified in the Kotare-CMP Interface Specification, section 8.2. The
lanes do not change. Their RTL, netlist, layout, views and sign-off stay
those of release 1.0.

The change is made as a functional ECO on the routed 1.0 top. The 1.0 RTL,
constraints and layout scripts stay as they are, and ``make release`` still
rebuilds 1.0 byte for byte. The RTL and testbench changes are patches in
``eco/`` that the build applies to copies of the sources.

2. Logic
========

The following table gives the new logic and where it sits.

===================  =====  ===========================================  ============================
Logic                Flops  Function                                     Placed
===================  =====  ===========================================  ============================
``in_stall[N]``      4      ``inN_valid && !inN_ready``, cleared by the  At lane N's input pins, in
                            core reset                                   the south margin
``lane_stalls[N]``   128    32-bit count, which ``in_stall[N]``          Beside the register block
                            enables, cleared by the core reset           and the bridge, south-west
                                                                         of the top region
Read selection       0      LANEn_STALLS behind the 1.0 read             Beside the bridge's read
                            multiplexer                                  data register
ID                   0      0x4B430002 in place of 0x4B430001            AHB slave
===================  =====  ===========================================  ============================

The stall indication is registered at the lane's pins, so that only one
registered bit a lane travels to the register block. The links of the
outer lanes pass under the inner lanes, so this register stands before any
wire that crosses an inner lane. The counter then adds the registered bit
in the next cycle, which gives the lag of two edges in the interface
specification. The late stall bit only enables the counter, so it does not
run through the increment's carry chain. The counters have no clock gate.
At 132 flops their clock load costs about 0.2 mW, and they change on most
cycles of a stalled stream anyway.

The 1.0 read multiplexer keeps its own net (``read_base``), and the stall
counters are selected behind it. The ECO matches the new netlist to the
routed one by function, so the 1.0 multiplexer stays as it is and only the
selection is new.

3. ECO steps
============

The ECO is the stage ``flow/functional_eco.tcl`` on the final 1.0 top. It
runs the steps below, and its report gives each figure.

1. The 1.1 RTL is synthesized with the 1.0 script and settings.
2. The 1.0 scan connections are read from the routed top, and the new
   netlist gets the same scan flops and chains, with the new flops stitched
   in (section 5).
3. The routed top takes on the new netlist. Cells and wires that still
   serve stay, by functional match, and only the logic that differs comes.
4. The new cells are placed as section 4 gives, legalized with every 1.0
   cell locked, and routed globally in increments.
5. Repair works on the new cells alone. Every 1.0 cell and every net that
   joins only 1.0 cells is held, and setup is repaired up to 90 ps at the
   global route, above the 73 ps of 1.0, because the extraction read the
   read path up to 19 ps worse than the estimate in the trials.
6. Detailed routing, fill, extraction, the final database, GDS and the
   hand-off views follow.

4. Placement
============

Every 1.0 cell keeps its place. Fill gives way where a new cell needs room
and is placed again after routing. The new cells are placed as follows.

- Each ``in_stall[N]`` is placed in the south margin, at the x of lane N's
  ``in_valid`` pin and in the middle of the margin.
- The lane's clock pin is ahead of the lane's own tree of about 200 ps, so
  a stall register does not take the lane's clock net. Its clock comes from
  a buffer of the top's clk tree through a repeater every 80 um or less.
  The buffers whose arrival comes nearest the mean of the port registers
  are timed in turn on the placement estimate, and the nearest is kept,
  because sign-off bounds port registers to 50 ps around that mean.
- The counters, the read selection and their gates are placed by the ECO
  where the cells they connect to are, which is the register block and the
  bridge, and legalized there.
- The counters' flops take clock buffers of their own, 16 flops each, fed
  from the input of a leaf near the median arrival, so the 1.0 leaves keep
  their loads.
- The scan enables of the new flops get a tree of their own, at most 8
  loads a buffer as in the scan stage, hung from the net of the scan enable
  port buffer.

The wires from the stall registers to the counters are given in the
following table, from the 1.0 layout.

======  ============  ===================  =============  ======================
Lane    Pins at x     Counters near x      Wire           Crosses
======  ============  ===================  =============  ======================
0       23.1 um       198 to 235 um        about 190 um   lane 1, in the margin
1       122.1 um      198 to 235 um        about 95 um    none
2       405.4 um      198 to 235 um        about 190 um   none
3       504.3 um      198 to 235 um        about 290 um   lane 2, in the margin
======  ============  ===================  =============  ======================

5. Scan
=======

The 132 new flops are shared out over the three top ``clk`` chains, 44 to
each, so the chains stay equal at 2,329 flops and the shift time grows by
1.9%. Each chain takes them where it passes nearest the register block,
between two flops that no buffer or hold cell parts, so that no 1.0 cell
leaves the chain. The flops go in lane order, the stall register ahead of
its counter. Each new flop inverts, as every ASAP7 scan flop does.

6. Size
=======

The change was synthesized alone before any layout work. The first
estimate took the counters as a plain sum and 5% for repair. The first ECO
trials (R019) showed that the stall bit reached the counters through a
25-bit carry chain, so the counters were rewritten with the stall bit as
their enable, and that the 1.0 top had itself grown by 48.6% from its
netlist to its routed cells. The estimate was made again from the
rewritten RTL before the release run. The following table gives both.

=============================================  =========  ==========
Item                                           First      Revised
=============================================  =========  ==========
Top netlist, 1.0                               20,562     20,562
Top netlist, 1.1                               21,141     21,260
Difference                                     579        698
Scan enable and clock buffers                  17         40
Repair                                         30 (5%)    339 (48.6%)
Estimate                                       626        1,077
Ceiling, 1.5 times the estimate                939        1,616
=============================================  =========  ==========

7. Timing
=========

The new paths and their budgets at SS are given in the following table.

==================================  ===================================================
Path                                Budget
==================================  ===================================================
``inN_valid`` port to ``in_stall``  0.4 ns after the 0.4 ns outside and the port buffer
Lane ``in_ready`` to ``in_stall``   The lane's 600 ps output budget, a few um of wire
``in_stall`` to counter             One cycle for up to 290 um with repeaters
Counter increment                   One cycle for a 32-bit increment
Counter to read data register       The 1.0 read path plus one level of selection
==================================  ===================================================

8. Targets
==========

The ECO has its own targets, given in the following table. Each is checked
by the ECO's run or its sign-off, and the run record gives the figure.

====================================  ===========================================
Target                                Bound
====================================  ===========================================
1.0 cells moved or removed            0 (fill excepted)
Cells added                           at most 1.5 times the estimate (section 6)
Slack at the ECO's global route       at least 20 ps
Setup at SS, hold at FF, both modes   not negative, and no more than 10 ps below
                                      1.0's
Throughput                            8,000 objects a kcycle
Die area, IR drop, DRC, LVS           as for release 1.0
====================================  ===========================================

9. Sign-off
===========

The ECO has a sign-off configuration of its own. It includes the locked top
limits unchanged, names the 1.1 RTL and its resynthesized netlist, and
compares the final layout with the 1.0 final top under ``[frozen]``: pins,
pin order, outline and placement. ``make signoff`` builds 1.0, then the
ECO, and runs both sign-offs of 1.0, the ECO's sign-off and the project's
checks on each layout.
