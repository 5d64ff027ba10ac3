.. ============================================================================
.. R019-functional-eco-trials.rst
.. Trials of the release 1.1 ECO on the routed 1.0 top
.. ============================================================================

=================================================
R019 Trials of the Release 1.1 ECO on the 1.0 Top
=================================================

1. Runs
=======

The release 1.1 change (Release 1.1 Change and ECO Plan) was brought into
the final 1.0 top of R018 (top DEF SHA-256 ``1fb7596a...``) by
``flow/functional_eco.tcl`` in a series of trials, each from the same 1.0
database and each judged on its own report before the next. Every trial
took under a minute on 8 threads. The stage is deterministic: the kept
form gave the same DEF (``b68d711c...``) on 4 and on 8 threads. The last
form was built by ``make eco-final`` at commit ``cdb887f`` and judged by
``signoff run signoff/kotare_cmp-1.1.toml --only frozen,slack,electrical,clocks``.

2. What Each Trial Showed
=========================

The following table gives the trials in order. Setup is at SS and hold at
FF on the stage's own extraction. The 1.0 top reads +73.3 ps and +9.7 ps
there.

=====  ==========================================  =========  ========  =====  =======  =====================================
Trial  Form                                        Setup      Hold      Added  Removed  Finding
=====  ==========================================  =========  ========  =====  =======  =====================================
1      Whole netlist change, repair everywhere     +36.1 ps   +12.5 ps  2,412  15       Repair resized 541 1.0 cells and
                                                                                        padded 986 1.0 hold ends
2      1.0 cells held, plain-sum counters          +3.9 ps    +4.9 ps   1,237  15       The late stall bit ran through a
                                                                                        25-bit carry chain
3      Enable counters, 1.0 nets held, chains      +36.8 ps   -13.5 ps  1,188  14       New flops on 1.0 leaves moved
       shared, stall clock beside a leaf                                                their arrival; 335 crosstalk
                                                                                        buffers over the banks
4      Own clock buffers, crosstalk cures off,     +72.9 ps   +9.2 ps   1,091  14       Sign-off: stall registers' clock
       repair aim 90 ps                                                                 slew 128.7 ps, port skew 65 ps
5      As 4, repair aim 75 ps                      +61.7 ps   +9.1 ps   1,076  14       Aim of 90 ps kept
6      Repeaters every 50 um, 30 ps each           +73.0 ps   +9.4 ps   1,113  14       Port skew 134 ps at SS
7      Repeaters timed on the estimate             +72.8 ps   +9.2 ps   1,098  14       Kept: frozen, slack, electrical
                                                                                        and clocks pass
=====  ==========================================  =========  ========  =====  =======  =====================================

The first trials used the netlist as synthesized. The solver then rebuilt
the whole read multiplexer and removed 338 1.0 cells. With the 1.0
multiplexer kept as its own net (``read_base``) in the RTL, 15 were
removed: the next-state gates of 13 read-data bits and two scan output
buffers. A netlist that rebuilt the 1.0 next state beside the new term, so
that the old gate could be matched, removed 24 instead. New flops between
two flops of a chain, in place of its end, kept the scan buffers, which
leaves the 14 next-state gates of the kept form.

3. Clock of the Stall Registers
===============================

The stall registers stand 90 to 290 um from any top leaf. In trial 4 each
took one buffer beside a leaf near the median arrival, and the wire to the
register gave 128.7 ps of clock slew at TT against the limit of 60 ps. With
repeaters, the arrival depends on the wire more than on the count, so a
fixed delay a repeater missed by tens of ps: 30 ps every 50 um left the
registers 77 to 134 ps late at sign-off, and 55 and 70 ps every 80 um left
them 34 to 78 ps late and 5 to 53 ps early on the stage's extraction. The kept form tries the 24
sources and counts that a fixed model ranks best, times each on the
placement estimate, and keeps the one nearest the mean of the port
registers. The kept form's arrivals at SS were 332.8, 327.2, 347.9 and
315.7 ps against a mean of 341.8 ps on the stage's extraction, and the
sign-off clocks check passed.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 49 s
           note: placement: frozen.except allows 14 changes
   PASS  electrical   13 of 13 items passed, 124 s
   PASS  slack        36 of 36 items passed, 124 s
   PASS  clocks       16 of 16 items passed, 389 s
   figures: period_ns=1 setup_slack_ns=0.082365 hold_slack_ns=0.009573

4. Estimate
===========

The plan's first estimate, 626 cells with 5% for repair, was passed by
every trial. The 1.0 top itself grew by 48.6% from its netlist (20,562
cells) to its routed cells (30,565). The estimate was made again from the
enable-form RTL and that growth, as 1,077 cells with a ceiling of 1,616,
before the release run. The kept form's 1,098 added cells miss the first
ceiling of 939 and meet the revised one.

5. Not Kept or Not Checked
==========================

- A ``--only bench,coverage,mutants`` run of the 1.1 configuration failed
  its design check, because the bench list held 13 runs against the limit of
  12. The 1.0 run ``mixed`` moved from the sign-off list to
  ``make bench-1.1``. The same run passed bench, coverage and mutants, with
  the three lane survivors of 1.0 (9, 96 and 100) and none in the new logic.
- The project's checks on the kept form passed scan shift through all 20
  chains (22,889 flops), four-state reset, flat timing and clocks. The model
  check fails on ``rst_n`` alone, as in 1.0, and the RC check fails with
  1,414 of 1,846 nets outside 10%, as in 1.0. Correlation needs the ECO's
  whole sign-off run and waits for the release run.
- A recursive make of the checks once passed the 1.1 RTL as ``TOP_FILES``,
  which rebuilt the 1.0 top from the 1.1 RTL in the working build. The
  four-state check now takes its own variable, and ``make all`` rebuilt the
  1.0 top byte for byte (``1fb7596a...``).
