.. ============================================================================
.. R032-release-2.0-hresetn.rst
.. The 2.0 top with the hresetn repairs of the register bridge
.. ============================================================================

================================================================
R032 The 2.0 Top with the hresetn Repairs of the Register Bridge
================================================================

1. Run
======

Two more faults of the AHB side and the register bridge, which 1.0 to 1.4
share and R031 left in 2.0, were mended in the 2.0 copy of the top's RTL
(``eco/release-2.0-rtl.patch``). The top was laid out again from that RTL
by the 2.0 flow, unchanged, and both 2.0 levels were signed off with the
release bars, one whole run at a time. The top's layout is that of commit
``d2db3bd``, whose RTL the later commits of this run keep. The lane's RTL
is unchanged, and its layout came out as in R029 to R031 byte for byte.

=============================  ==========  ==========
File                           DEF         GDS
=============================  ==========  ==========
2.0 lane                       0ac792bf    871a2050
2.0 top                        ba4d5c1a    f2896d96
=============================  ==========  ==========

The faults were these.

- A bridged write's request toggle and its data were taken at the first
  ``hclk`` edge of the data phase, and ``hresetn`` did not reach them. A
  fall of ``hresetn`` in that first data-phase cycle made the core write
  the value on ``hwdata`` after the fall, with no metastability involved.
- The AHB side's synchronizer of the core reset was reset by the AHB reset
  to "not in reset", and sampled the core reset again only after the AHB
  reset had ended. A write taken in the first three ``hclk`` cycles after
  ``hresetn`` rose while ``rst_n`` was still low was therefore sent while
  the core side was in reset. When ``rst_n`` rose during its crossing the
  write took effect, and the AHB side then ended it with ERROR and cleared
  its toggle, which the core side could take as a second request.

2. Forms Tried
==============

The synchronizer now samples the core reset through an AHB reset in both
forms. The first form (commit ``4ee1cc3``) gated only the toggle's flip
with the pin and kept the data load on the same edge. On its layout
(DEF 4e4a92dc, flow setup +28.4 ps at SS, hold +9.3 ps at FF),
``scripts/hresetn_window.tcl`` of that commit measured how long ``hwdata``
must hold after the fall at the pins for a flipped toggle to carry the
written data. The toggle's input path from ``hresetn`` is longer than the
data registers' paths from ``hwdata``, so a fall just before the edge could
still send a word that changed with it.

=======  ===============  ==================  ==================  ===================
Corner   Period           Toggle setup slack  Data hold slack     ``hwdata`` hold
=======  ===============  ==================  ==================  ===================
SS       4000.0 ps        3876.6 ps           -3.3 ps             126.7 ps
FF       4000.0 ps        3939.7 ps           -14.6 ps            75.0 ps
=======  ===============  ==================  ==================  ===================

The kept form takes a write's data in a new state, LOAD (100), at the
first data-phase edge, and makes the request in SEND at the next. The
request strobe and the data load both carry the pin. An edge that still
makes a request therefore carries data taken a whole ``hclk`` cycle before
the fall. A bridged write gains one wait state (five in place of four at
1.2 GHz, measured over 400 writes in a scratch copy of the bench). No
flip-flop is added, and the chains keep 998 and 999 flops.

A first version of the kept form gated the request only in the bridge.
The AHB reset split bench, which watches the slave's ``send``, then
reported a request after the fall that the toggle never made. Gating
``send`` and ``load_wdata`` in the slave made ``send`` the request itself,
and the split bench passed unchanged.

3. Layout
=========

The following table gives the flow's worst setup slack at SS by stage,
with R031's beside it.

==============  ==========  ==========  ==========
Stage           Target      R031        R032
==============  ==========  ==========  ==========
Placement       +60 ps      +85.3 ps    +52.7 ps
Clock tree      +40 ps      +61.3 ps    +41.3 ps
Global route    +20 ps      +26.2 ps    +41.3 ps
Final (flow)    0 ps        +19.5 ps    +20.4 ps
Hold FF (flow)  0 ps        +10.9 ps    +11.3 ps
==============  ==========  ==========  ==========

The placement margin is missed by 7.3 ps (``check-margins-top``). Its
worst endpoints are ``page_data`` outputs behind
``u_page_reader.beat_select[1]``, an RVT scan flop that placement left
38 um from the other three copies of the select, and whose 256 loads are
reached through three levels of BUFx12f. Repair stopped at +53.6 ps, since
further steps gained less than they cost in area. These paths met +38.0 ps
in the final flow view and +35.0 ps at sign-off, and no later stage missed
its margin.

Flat timing first read -7.5 ps at SS on ``page_data[172]``. The flat
session reads the constraints before the parasitics, so their reference
pins are chosen on unloaded nets, and the page outputs came out 42 ps short
of sign-off, as the layout sessions' own note on port budgets describes.
The flat script now prices the budgets again once the parasitics are read
(commit ``7f4d284``), and flat timing gives +32.9 ps setup at SS, sign-off's
worst to the tenth, and +8.7 ps hold at FF. ``check-flat-demo`` still fails
on the fast clock and on the missing parasitics.

4. Sign-Off
===========

The top was first signed off with ``--record``, which wrote its rows to
``runs/signoff.csv`` (setup, hold, cells, area, wire length and power
moved) and failed ``levels``, because the lane's report predates the top's
new RTL files. The lane was then signed off with the release bars, and the
top with the release bars (commit ``c1c2251``). The top was signed off
again at commit ``6bbddf4``, whose configuration states the kept form in
its reason for the ``hresetn`` crossing, and both levels once more at
commit ``27311f9``, whose bench holds the new tests' ``hresetn`` for 8
full cycles and whose proof covers the write-data load. Every release-bar
run gave the same verdict and figures. The verdict lines are these, as
printed.

.. code-block:: text

   SIGNOFF FAIL kotare_cmp-2.0 (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS cmp_lane-2.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kotare_cmp-2.0: 31 passed; not applicable: antenna, rebuilt, faults

The record run's control mutants scored 85.0%, with a new survivor:
mutant 95, ``ahb_reset`` stuck at 0 in the AHB side's bridge reset. The
core side then repeats the last request after ``hresetn``, which a
repeated IDLE_LIMIT write does not show. The ``ahb_reset`` run now resets
the AHB side twice after a CTRL flush with a page open in every lane, and
fails when a page closes. It fails on a copy with the mutant (4 pages
closed after AHB reset 1 of 2) and passes on the 2.0 and 1.4 RTL.

The following table gives the top's main figures against R031's.

==============================  ===============  ===============
Figure                          Top 2.0, R031    Top 2.0, R032
==============================  ===============  ===============
Setup, SS, functional           +31.3 ps         +32.9 ps
Setup, SS, shift                +350.9 ps        +339.4 ps
Hold, FF                        +10.4 ps         +11.1 ps
Hold, SS                        +30.4 ps         +30.5 ps
Synthesized cells               21,331           21,448
Cell area                       5,122.7 um2      5,174.0 um2
Wire length                     338,918 um       334,933 um
Power, workload, TT             227.6 mW         227.9 mW
Static IR drop, worst           1.08%            1.08%
Coverage, lines and branches    99.7%, 99.7%     99.7%, 99.7%
Mutants, all and control        96.7%, 90.0%     96.7%, 90.0%
==============================  ===============  ===============

The worst paths in the functional mode are these (slack in ns, from the
sign-off run's ``slack`` items).

.. code-block:: text

   kotare_cmp-2.0, setup SS
   0.0329  u_page_merger.link[1].u_link_buffer.head_position[1] -> bank_array[4].u_bank.u_macro/wd_in[43]
   kotare_cmp-2.0, output setup SS
   0.0350  u_page_reader.beat_select[1] -> page_data[172]
   kotare_cmp-2.0, setup TT and FF
   0.1601  page_ready -> u_ready_queue.read_pointer[6]
   0.2042  page_ready -> u_ready_queue.read_pointer[6]
   kotare_cmp-2.0, hold FF
   0.0111  u_page_merger.link[1].u_link_buffer.entry[3][107] -> entry[3][117] (scan input)

5. Project Checks
=================

``make r20-checks`` ran on these layouts after the sign-off runs. The
following table gives its results.

================================  ==========================================  ======
Check                             Figure                                      Result
================================  ==========================================  ======
Stage margins, lane               +90.1, +45.1, +51.9 ps                      pass
Stage margins, top                +52.7, +41.3, +41.3 ps                      FAIL
Threshold mix                     8.7% SLVT top, 5.4% block                   pass
Clock insertion, lanes to top     -11.1 to -0.8 ps at SS, bound 30 ps         pass
RC estimate                       174 of 269 lane and 1,279 of 1,683 top      FAIL
                                  nets outside 10%
Slack correlation                 1 lane endpoint at 27.3 ps, 10 top          FAIL
                                  endpoints up to 41.2 ps
Flat timing                       +32.9 ps setup SS, +8.7 ps hold FF          pass
Timing model, top                 ``rst_n`` 163 to 300 ps more in the model   FAIL
Scan chains and shift             24 chains, 998 and 999 core flops           pass
Four-state reset                  no control output unknown                   pass
Floorplan and chain trace         both levels, and the demonstration          pass
Spares                            650 in 26 clusters, worst flop 23.08 um     pass
Capture and reset after shift     both domains; 8 seeds after both resets     pass
================================  ==========================================  ======

The RC estimate, the slack correlation and the top's timing model stand in
``signoff/pending`` as on every release. The top's correlation outliers
lie at a link buffer's head register and at banks' write data and
addresses, where the estimate prices the nets differently from the
extraction.

6. Tests of the Repairs
=======================

Both tests stand in existing runs of the design file, which keeps its 12
runs. ``ahb_reset`` lets ``hresetn`` fall 2.0 ns after the edge that
starts each of seven data-phase cycles of an IDLE_LIMIT write, with
``hwdata`` changed at the fall to 0 or to a random word (28 points).
``both_resets`` releases ``hresetn`` first and writes IDLE_LIMIT at H1 to
H1+3 with ``rst_n`` released after each of 29 ``clk`` edges (116 points),
and checks that a write ending with ERROR had no effect. Each holds
``hresetn`` low for at least 8 ``hclk`` cycles (34.1 to 35.2 ns). The
following table gives their results.

=======================  ==========================================  ==========================================
Run                      2.0 RTL of R031                             2.0 RTL of R032
=======================  ==========================================  ==========================================
``ahb_reset``, cut       4 mismatches, all in data-phase cycle 1     pass: 20 abandoned, 8 kept 0x1234, 20 took
                                                                     0x0F0F
``both_resets``          49 mismatches: 26 ERROR yet written, 23     pass: 17 OKAY and written once, 99 ERROR
                         written twice                               with no effect
=======================  ==========================================  ==========================================

The lines of the summary are these.

.. code-block:: text

   run ahb_reset seed 9 write cut: 28 points in data-phase cycles 1 to 7, 24 abandoned in cycles 1 to 6, 4 ended OKAY and 0 with ERROR before the fall, IDLE_LIMIT kept 00001234 in 8 and took 00000f0f in 20
   run ahb_reset seed 9 flush repeat: 2 AHB resets after a CTRL flush with an open page in each of 4 lanes, 0 pages closed in the 300 clk cycles after them
   run both_resets seed 10 write after hresetn: 116 points at H1 to H1+3 and 29 rst_n offsets, 17 ended OKAY and 99 with ERROR, IDLE_LIMIT kept 00000040 in 99 and took the written value in 17, 0 written more than once

On the 1.4 RTL both runs fail with the new messages
(``bench-2.0-repairs-demo``), for example:

.. code-block:: text

   ahb_reset: cycle 3108: hresetn fell 2.0 ns after the edge that starts data-phase cycle 1 of the IDLE_LIMIT write of 00000f0f, with hwdata then 00000000: IDLE_LIMIT reads 00000000, the hwdata driven after the fall, expected 00001234 or 00000f0f
   both_resets: cycle 17680: write of 0000010c to IDLE_LIMIT at H1+0, rst_n released after clk edge 12 from the rise of hresetn: ended with ERROR, yet IDLE_LIMIT reads 0000010c, expected the reset value 00000040

The split-edge proof now asserts that a request comes only from SEND and
that none is made while ``hresetn`` is low, besides ``no_split_send``, and
the same of the write-data load and LOAD (``cmp_load_wdata_props``, bound
on its own because the 1.4 slave has no such load). Its 1.4 demonstration
leaves the load properties out and runs pdr with ``--keep-going``, since
the 1.4 slave fails the new ``no_send_in_reset`` first. Each new assertion
fails on a one-line edited copy of the 2.0 slave.

The following table gives the other 2.0 runs on these layouts.

=========================================  ===============================================  ======
Run                                        Figure                                           Result
=========================================  ===============================================  ======
``bench-2.0``                              17 runs, latency at most 17 cycles, split bench  pass
``bench-2.0-repairs-demo``                 five new tests fail on the 1.4 RTL               pass
``bench-2.0-demo``                         five faulty designs, 1.3 RTL, 12-cycle bound     pass
``formal-2.0``, ``formal-2.0-demo``        four proofs; the 1.4 slave fails two assertions  pass
``eq-2.0-demo``                            swapped output drivers differ at both levels     pass
``bench-2.0-netlist``, ``-demo``           saturation on the final netlists; 1.3 fails      pass
``check-pins-2.0``                         987 top and 404 lane pins, no difference         pass
``eq-2.0``                                 both final netlists proved                       pass
``report-reset-race-2.0``                  781.3 ps at SS, 800.3 ps at FF                   n/a
=========================================  ===============================================  ======

7. Continuous Integration
=========================

A clean clone with an empty ``HOME`` passed all 27 steps of CI at each
commit below. The commit after the last changes only this record.

===========  ==========================================================  ========  =======
Commit       Change                                                      Time      Result
===========  ==========================================================  ========  =======
``0497995``  the repairs, their tests and the documents                  18.7 min  27 pass
``d1bc418``  the crossing's reason, the open item and the run record     14.5 min  27 pass
``841f59d``  the load proof and full-length ``hresetn`` pulses           14.6 min  27 pass
===========  ==========================================================  ========  =======

8. Not Checked
==============

- The double-write count of ``both_resets`` reads the core side of the
  bridge by RTL name, under ``BENCH_RTL``, so the sign-off's runs and the
  netlist runs do not make it. A second write of the same value shows at no
  port.
- Each new test runs one seed, so one phase of ``hclk`` against ``clk``,
  and the 29th ``rst_n`` offset falls just past 24 ns. The older tests'
  ``hresetn`` pulses stay a little under 8 cycles (28.2 and 28.6 ns at
  power-on, 31.2 ns in the ``both_resets`` loop).
- The flush-repeat test counts on one bridged transfer between its two AHB
  resets to cover both parities of the toggle.
- The whole ``make release`` was not run.
