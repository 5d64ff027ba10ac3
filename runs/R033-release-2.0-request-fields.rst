.. ============================================================================
.. R033-release-2.0-request-fields.rst
.. The 2.0 top with the bridge request fields off the hresetn pin
.. ============================================================================

=====================================================================
R033 The 2.0 Top with the Bridge Request Fields off the hresetn Pin
=====================================================================

1. Run
======

The 2.0 repair of R032 put the ``hresetn`` pin into the slave's ``send``,
which flipped the bridge's request toggle and also loaded the request's
address and write flag. The pin therefore decided twelve flops at the
request edge, and a fall of ``hresetn`` within their setup windows could
flip the toggle while the address or the write flag kept the previous
request's value. The core side then wrote the transfer's data to the
previous request's register, or made a write of a read. The 2.0 slave now
has a second strobe, ``load_request``, which loads the address and the
write flag in SEND without the pin, and ``send`` is that strobe with the
pin, so the pin reaches only the toggle at the request edge.

The top was laid out again by the flow from the mended RTL, with one
change of the top's placement settings (section 3), and both 2.0 levels
were signed off again with the release bars, one whole run at a time. The
lane's RTL and layout are unchanged, byte for byte.

=============================  ==========  ==========
File                           DEF         GDS
=============================  ==========  ==========
2.0 lane                       0ac792bf    871a2050
2.0 top                        1a20e9a5    ad633ec5
=============================  ==========  ==========

2. Test
=======

The AHB reset split bench gained a request-edge test. It cuts three
bridged transfers at every edge of their data phase: a write of 0 to CTRL
after a write of 0x123 to IDLE_LIMIT, a read of IDLE_LIMIT after that CTRL
write, and a write of 0x123 to IDLE_LIMIT after a write of 0xFFFFFEDC and
a read of an unmapped word. Each edge is rehearsed twice from the same
start, with ``hresetn`` falling 50 ps after it and 50 ps before it, which
gives each flop's pin-high and pin-low next values. The flops whose two
values differ are those that the pin reaches at that edge. Their mixes are
then deposited: every mix of up to eight flops, and beyond that every
combination of whole register groups and 32 random mixes of single bits.
A flipped toggle must carry the transfer's own address, direction and
data, the core side may write only the cut transfer's own word, and
IDLE_LIMIT must read 0x123 after the reset. The summary lines on the
mended RTL are these.

.. code-block:: text

   run ahb_reset_split seed 1: case 1 (write of 00000000 to CTRL) after the write of 00000123 to IDLE_LIMIT, previous request differs in address, data, 6 edges with 7 4 3 3 1 1 split flops, 176 trials, 164 mixes (164 every mix, 0 by group, 0 random), toggle flipped in 9, core write made in 37, 0 mismatches
   run ahb_reset_split seed 1: case 2 (read of IDLE_LIMIT) after the write of 00000000 to CTRL, previous request differs in address, direction, 5 edges with 4 3 3 1 1 split flops, 46 trials, 36 mixes (36 every mix, 0 by group, 0 random), toggle flipped in 9, core write made in 0, 0 mismatches
   run ahb_reset_split seed 1: case 3 (write of 00000123 to IDLE_LIMIT) after the read of address ffc, previous request differs in address, direction, data, 6 edges with 35 4 3 3 1 1 split flops, 88 trials, 76 mixes (36 every mix, 8 by group, 32 random), toggle flipped in 9, core write made in 37, 0 mismatches

On a copy of the 2.0 RTL whose bridge loads the fields with ``send`` again
(``tests/cases/request_fields_on_pin.patch``), the R032 form, the test
fails in all three cases, with 24, 48 and 43 mismatches
(``bench-2.0-split-demo``). The first lines are these.

.. code-block:: text

   BENCH FAIL cycle 11424: case 1 (write of 00000000 to CTRL) edge 2 mask request_address 001: the request toggle flipped with request_address 041, request_write 1 and request_wdata 00000000, where the write of 00000000 to CTRL carries 040, 1 and 00000000
   BENCH FAIL cycle 11424: case 1 (write of 00000000 to CTRL) edge 2 mask request_address 001: the core side wrote 00000000 to word 041, where the cut transfer is the write of 00000000 to CTRL

On the 1.4 RTL the bench still fails at its state mixes with the messages
that ``bench-2.0-repairs-demo`` expects. Its new cases 1 and 2 pass there,
because the 1.4 fields carry no pin term, and case 3 fails on the 1.4
request after the fall.

3. Layout
=========

The first layout of the mended RTL, with the R032 settings, kept +57.4 ps
after placement against the 60 ps stage margin, on ``page_data`` outputs
behind ``u_page_reader.beat_select[2]``. The path of ``page_data[8]`` ran
from its mux at (238, 34) down to an inverter at (237, 6.5) and back up to
its pin at (206, 104), through two repeaters. Timing-driven placement
reweights the nets of the worst 10% of endpoints by default, and these
output paths were not among them. Trials on the stitched database of that
run, at placement, gave the following.

================================================  ==============  ================
Placement setting                                 Worst at SS     Cell area
================================================  ==============  ================
As R032                                           +57.4 ps        43,736 um2
Repair's price of period raised (tool option)     +60.3 ps        43,722 um2
Net weight cap 5 (the placer's default)           +57.4 ps        43,736 um2
Worst 20% of endpoints reweighted                 +70.7 ps        43,735 um2
================================================  ==============  ================

The 2.0 top's settings now reweight the worst 20%
(``timing_nets_percentage`` in ``flow/config/release-2.0.tcl``). The lane
keeps the default, and its layout came out unchanged. The following table
gives the flow's worst setup slack at SS by stage, with R032's beside it.

==============  ==========  ==========  ==========
Stage           Target      R032        R033
==============  ==========  ==========  ==========
Placement       +60 ps      +52.7 ps    +70.7 ps
Clock tree      +40 ps      +41.3 ps    +43.3 ps
Global route    +20 ps      +41.3 ps    +39.8 ps
Final (flow)    0 ps        +20.4 ps    +37.6 ps
Hold FF (flow)  0 ps        +11.3 ps    +8.3 ps
==============  ==========  ==========  ==========

4. Sign-Off
===========

A timing-only sign-off of the first layout (commit ``b73d664``, R032
settings) gave +26.0 ps setup at SS and +9.7 ps hold at FF, with two of
the 1,000 worst endpoints more than 25 ps from the global-route estimate.
On the kept layout the lane was signed off with the release bars at
commit ``32930da``, then the top with ``--record`` at the same commit,
which wrote its rows to ``runs/signoff.csv``, and the top with the release
bars at commit ``78cec6a``. The verdict lines are these, as printed.

.. code-block:: text

   SIGNOFF PASS cmp_lane-2.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kotare_cmp-2.0: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS kotare_cmp-2.0: 31 passed; not applicable: antenna, rebuilt, faults

The following table gives the top's main figures against R032's.

==============================  ===============  ===============
Figure                          Top 2.0, R032    Top 2.0, R033
==============================  ===============  ===============
Setup, SS, functional           +32.9 ps         +44.6 ps
Setup, SS, ``page_data``        +35.0 ps         +51.9 ps
Setup, SS, shift                +339.4 ps        +363.7 ps
Hold, FF                        +11.1 ps         +8.3 ps
Hold, SS                        +30.5 ps         +21.0 ps
Synthesized cells               21,448           21,505
Cell area                       5,174.0 um2      5,045.8 um2
Wire length                     334,933 um       332,274 um
Power, workload, TT             227.9 mW         227.4 mW
Static IR drop, worst           1.08%            1.08%
Coverage, lines and branches    99.7%, 99.7%     99.7%, 99.7%
Mutants, all and control        96.7%, 90.0%     96.7%, 90.0%
==============================  ===============  ===============

The worst paths in the functional mode are these (slack in ns, from the
sign-off run's ``slack`` items).

.. code-block:: text

   kotare_cmp-2.0, setup SS
   0.044598  u_page_merger.link[0].u_link_buffer.head_valid -> bank_array[3].u_bank.u_macro/wd_in[10]
   kotare_cmp-2.0, output setup SS
   0.051852  u_page_reader.beat_select[2] -> page_data[133]
   kotare_cmp-2.0, hold FF
   0.008288  u_page_reader.page_register[1].word[362] -> word[368] (scan input)

5. Project Checks
=================

``make r20-checks`` ran on these layouts. The following table gives its
results.

================================  ==========================================  ======
Check                             Figure                                      Result
================================  ==========================================  ======
Stage margins, lane               +90.1, +45.1, +51.9 ps                      pass
Stage margins, top                +70.7, +43.3, +39.8 ps                      pass
Threshold mix                     10.0% SLVT top, 5.7% block                  pass
Clock insertion, lanes to top     +5.7 to +21.9 ps, bound 30 ps               pass
RC estimate                       174 of 269 lane and 1,391 of 1,875 top      FAIL
                                  nets outside 10%
Slack correlation                 1 lane endpoint at 27.3 ps, 9 top           FAIL
                                  endpoints up to 39.3 ps
Flat timing                       +44.6 ps setup SS, +8.3 ps hold FF          pass
Timing model, top                 ``rst_n`` 164 to 273 ps more in the model   FAIL
Scan chains and shift             24 chains, 998 and 999 core flops           pass
Four-state reset                  no control output unknown                   pass
Floorplan and chain trace         both levels, and the demonstration          pass
Spares                            650 in 26 clusters, worst flop 23.12 um     pass
Capture and reset after shift     both domains; seeds after both resets       pass
Pins                              987 top and 404 lane pins, no difference    pass
================================  ==========================================  ======

The lane's correlation first failed because its sign-off was writing the
folder that the check reads. Run again after that sign-off, it gave the
figure above. The top's correlation misses the requirements' 25 ps target
on the kept layout as on R032's. The nine endpoints are six write-data
pins of four banks, where the estimate is up to 39.3 ps slower than
sign-off, and three of the bridge's read-data registers, where it is up
to 30.5 ps faster. Over the 1,000 endpoints, the bank write-data pins
differ by -7.9 ps on average with a spread of 8.0 ps, the bridge's
read-data registers by +15.2 ps with 8.1 ps, and the other endpoints by
-4.1 to -8.7 ps with 1.3 to 2.1 ps. No timing repair follows the
global-route stage's database, whose own repair comes before it is saved,
since the ECO stage found nothing to repair, and the worst read-data
path holds the same cells in both databases. On that path the extracted
load of one long net of the register read mux is 18.9 fF against 14.5 fF
estimated, and the gate behind it is 17 ps slower in the extracted
timing. These are the per-net errors of the RC estimate that
``check_rc`` holds open, so both items stay in ``signoff/pending``.

The following table gives the other 2.0 runs on these layouts.

=========================================  ===============================================  ======
Run                                        Figure                                           Result
=========================================  ===============================================  ======
``bench-2.0``                              17 runs, latency at most 17 cycles, split bench  pass
``bench-2.0-repairs-demo``                 five new tests fail on the 1.4 RTL               pass
``bench-2.0-split-demo``                   the request-edge test fails on the R032 form     pass
``bench-2.0-demo``                         five faulty designs, 1.3 RTL, 12-cycle bound     pass
``formal-2.0``, ``formal-2.0-demo``        four proofs; the 1.4 slave fails two assertions  pass
``bench-2.0-netlist``, ``-demo``           saturation on the final netlists; 1.3 fails      pass
``eq-2.0``                                 both final netlists proved                       pass
``report-reset-race-2.0``                  652.4 ps at SS, 734.9 ps at FF                   n/a
=========================================  ===============================================  ======

6. Continuous Integration
=========================

A clean clone with an empty ``HOME`` passed all 27 steps of CI at each
commit below, the first while a release run shared the machine. The
commit after the last changes only this record.

===========  ==========================================================  ========  =======
Commit       Change                                                      Time      Result
===========  ==========================================================  ========  =======
``7fe661b``  the mend, its test, the placement setting, the documents    15.6 min  27 pass
``ea63f06``  the run records, the release run and the documents          13.9 min  27 pass
===========  ==========================================================  ========  =======

7. Not Checked
==============

- The request-edge test mixes seven register groups of the AHB side
  (transfer state, local write, the AHB reset synchronizer's first stage,
  and the request's toggle, address, write flag and data). SCRATCH, the
  captured address phase, the read data and the acknowledge synchronizer
  are not sampled, so a new pin path into them would pass unseen.
- Each flop takes one of its two clean values. Metastability is not
  modelled, and the 35 flops split at case 3's data-load edge get 40 of
  their 2^35 mixes.
- The fields are checked at the cut edge. A request made at a later edge
  with ``hresetn`` low shows only through the core-side watch and the
  IDLE_LIMIT read.
- The bench runs one seed, so one phase of ``hclk`` against ``clk``, in
  make. Seeds 2 to 7 passed in a scratch run outside make.
- The whole ``make release`` is not part of this run. R034 ran it on
  commit ``7fe661b``.
