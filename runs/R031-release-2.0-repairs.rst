.. ============================================================================
.. R031-release-2.0-repairs.rst
.. The 2.0 top with the page-stream and AHB reset repairs
.. ============================================================================

===========================================================
R031 The 2.0 Top with the Page-Stream and AHB Reset Repairs
===========================================================

1. Run
======

Two faults of 1.0 to 1.4 were mended in the 2.0 copy of the top's RTL
(``eco/release-2.0-rtl.patch``): an empty page-stream cycle after
``page_ready`` rises with pages waiting, and a second bridged write after
an ``hresetn`` assertion that splits the AHB slave's transfer state. The
top was laid out again from that RTL by the 2.0 flow, unchanged, and both
2.0 levels were signed off, one whole run at a time. The layouts are those
of commit ``d5996bd``. The lane's RTL is unchanged, and its layout came out
as in R029 and R030 byte for byte.

=============================  ==========  ==========
File                           DEF         GDS
=============================  ==========  ==========
2.0 lane                       0ac792bf    871a2050
2.0 top                        237027d3    95cd0819
=============================  ==========  ==========

2. Forms Tried
==============

The following table gives the flow's worst setup slack at SS after the
clock tree, global routing and the final database for each form of the
repairs that was laid out, with the hold at FF at the end.

===  ============================================  ========  ============  ========  ========  ========
Run  Form                                          Tree      Global route  Final     Hold FF   Outcome
===  ============================================  ========  ============  ========  ========  ========
a    Last-beat register, its clock gate enabled    +31.1 ps  stopped       stopped   stopped   mended
     through ``page_ready``
b    Last-beat register, a maximum delay on the    +42.2 ps  +47.0 ps      +31.3 ps  not read  not kept
     fall of ``hresetn``
c    Last-beat register, ``hresetn`` asynchronous  +39.6 ps  +18.6 ps      +16.1 ps  +11.1 ps  not kept
d    As c, bank clock buffers fed from a leaf      +40.6 ps  +17.3 ps      +16.3 ps  not read  not kept
S    Committed read, ``hresetn`` asynchronous      +61.3 ps  +26.2 ps      +19.5 ps  +10.9 ps  kept
===  ============================================  ========  ============  ========  ========  ========

- Run a enabled the last-beat register's clock gate when a page's first
  beat was accepted, which put ``page_ready`` on the gate's enable; the
  tree stage fell to +31.1 ps. The enable was moved to registers alone
  (the first beat on offer), and the register follows the offered page.
- Run b bounded the fall of ``hresetn`` by ``set_max_delay 4000
  -fall_from``. The sign-off command's constraint check refuses a maximum
  delay above 833.3 ps in the locked limits, so the assertion is declared
  asynchronous instead, with a proof that no split edge makes a request
  (run c on).
- Run c closed the empty cycle and met sign-off's timing in the flow, but
  missed the tree and global-route margins (40 and 20 ps) by 0.4 and
  1.4 ps, on the link buffers into a bank's write data, where hold buffers
  stand on a path with 432 ps of slack at the banks' read side. Its 263 new
  flip-flops also took the seven core chains to 1,035 and 1,036 flops, over
  the bound of 999 (``check-floorplan-2.0``: ``FAIL chain 16: 1036 flops,
  more than 999``).
- Run d drove each bank's clock buffer from a leaf output in place of the
  branch, to pull the banks' clock in; it gained 1.0 ps at the tree and
  lost 1.3 ps at global routing, and was reverted.
- Run S, the kept form, reads on an even cycle into the register that
  offers its beat 1 as well as into an empty one, and commits the read,
  popping the ready queue and marking the capture, only if that beat is
  accepted in the same cycle. ``page_ready`` reaches only the commit, so the
  bank enables and the lanes' write grants depend on registers alone. It
  adds no flip-flop: the core chains hold 998 and 999 flops again. The
  price is a read on every even cycle while ``page_ready`` stays low with a
  beat 1 on offer and another page waiting, which leaves the lanes their odd
  cycles alone (64 bits a cycle each) in that state.

The AHB slave's state codes are the same in every run: READY 000,
ERROR_FIRST 001, ERROR_SECOND 010, HOLD 011, WAIT 101 and SEND 110.

3. Sign-Off
===========

The lane ran with the release bars, and the top first with ``--record``,
which wrote its new rows to ``runs/signoff.csv`` (setup, hold, cells, area,
wire length and power moved), and then with the release bars, which
compare every figure with those rows. The release-bar run wrote to
``build/signoff-2.0-top-release``, so that ``make r20-checks`` could read
the record run's folder beside it. The verdict lines are these, as
printed.

.. code-block:: text

   SIGNOFF PASS cmp_lane-2.0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kotare_cmp-2.0: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS kotare_cmp-2.0: 31 passed; not applicable: antenna, rebuilt, faults

The release-bar run of the top was repeated at commit ``c3512b4``, whose
bench adds the held-beat rounds of section 5, with the same verdict line
and the same figures, coverage and mutants (15 minutes).

The following table gives the top's main figures against R029's, whose
RTL had neither repair.

==============================  ===============  ===============
Figure                          Top 2.0, R029    Top 2.0, R031
==============================  ===============  ===============
Setup, SS, functional           +35.1 ps         +31.3 ps
Setup, SS, shift                +336.2 ps        +350.9 ps
Hold, FF                        +11.0 ps         +10.4 ps
Hold, SS                        +26.3 ps         +30.4 ps
Synthesized cells               21,439           21,331
Cell area                       5,145.1 um2      5,122.7 um2
Wire length                     341,393 um       338,918 um
Power, workload, TT             227.6 mW         227.6 mW
Static IR drop, VDD and VSS     1.08% (worst)    0.99% and 1.08%
Coverage, lines and branches    99.7%, 99.7%     99.7%, 99.7%
Mutants, all and control        96.7%, 85.0%     96.7%, 90.0%
==============================  ===============  ===============

The worst paths in the functional mode are these (slack in ns, from the
sign-off run's ``slack`` items).

.. code-block:: text

   kotare_cmp-2.0, setup SS
   0.0313  u_page_merger.phase[2] -> bank_array[2].u_bank.u_macro/wd_in[34]
   kotare_cmp-2.0, output setup SS
   0.0641  u_page_reader.page_register[0].word[391] -> page_data[135]
   kotare_cmp-2.0, setup TT and FF
   0.1515  page_ready -> u_page_reader.beat_select[0]
   0.1936  page_ready -> u_ready_queue.read_pointer[1]
   kotare_cmp-2.0, hold FF
   0.0104  u_page_merger.page_index[3][2] -> u_page_reader.page_register[0].word[236] (scan input)

``page_ready`` now reaches the ready queue's read pointer through the
commit, and that path is not the worst at any corner. The two lines that
the top's coverage leaves are the default branch of the AHB slave's state
case, which no state code reaches.

The control mutants score 90.0% again. The three survivors are lane
sites, each the change of a faulty design that a project check fails:
mutant 9 (``cmp_lane_pointer.sv`` line 173, ``header_first``) is
``header_first_kept``, which the proof ``pointer_first_code`` fails;
mutant 97 (line 211, ``merge_pair_bits``) is ``empty_pair_pending`` and
mutant 101 (``cmp_lane_pair_former.sv`` line 143) is
``partial_pending_kept``, which the lane bench fails (``make
check-lane-demo check-formal-demo``). Mutant 99 is set aside by the
command.

4. Project Checks
=================

``make r20-checks`` ran every check on both levels. The following table
gives the figures, and each check's demonstration failed as it must.

================================  ==========================================  ======
Check                             Figure                                      Result
================================  ==========================================  ======
Stage margins, lane and top       +90.1/+45.1/+51.9 and +85.3/+61.3/+26.2 ps  pass
SLVT share                        4.1% lane, 10.2% top, 5.8% block (routed)   pass
Utilization and channels          54.5% lane, channels 11.664 um              pass
Clock, lanes against top          +1.8 to +21.1 ps, bound 30 ps               pass
Flat timing, functional           +30.5 ps setup SS, +8.7 ps hold FF          pass
Flat timing, shift                +350.9 ps setup SS, +8.7 ps hold FF         pass
Timing model, lane                within the tolerance                        pass
Timing model, top                 ``rst_n`` 161 to 274 ps apart               FAIL
RC estimate, lane and top         174 of 269 and 1,330 of 1,816 outside 10%   FAIL
Slack correlation, lane           1 of 1,000 outside 25 ps, -27.3 ps          FAIL
Slack correlation, top            3 of 1,000 outside 25 ps, up to -30.2 ps    FAIL
Scan shift                        24 chains, longest 999; lane 4 chains       pass
Capture, each domain              every bit                                   pass
Reset after a shift               8 seeds                                     pass
Four-state reset                  every control output known                  pass
Spares                            26 clusters, 650, worst flop 23.12 um       pass
Floorplan and chains              24 chains, 998 and 999 core flops           pass
Pins                              987 top pins as 1.3, 404 lane pins as 1.0   pass
================================  ==========================================  ======

The top's three endpoints outside 25 ps are banks' write data
(``bank_array[7]`` ``wd_in[37]``, ``bank_array[2]`` ``wd_in[3]`` and
``bank_array[1]`` ``wd_in[31]``), on nets that the RC estimate prices
apart from extraction, as on 1.2 and 1.3. The flat block's functional
setup rose from +9.1 ps (R029) to +30.5 ps: its worst path is now the
one into bank 2's write data that sign-off reports at the top.

5. Tests of the Repairs
=======================

The following table gives the other 2.0 runs on these layouts.

=========================================  ===============================================  ======
Run                                        Figure                                           Result
=========================================  ===============================================  ======
``bench-2.0``                              17 runs, latency at most 17 cycles, split bench  pass
``bench-2.0-repairs-demo``                 the three new tests fail on the 1.4 RTL          pass
``bench-2.0-demo``                         five faulty designs, 1.3 RTL, 12-cycle bound     pass
``formal-2.0``                             four proofs, with ``ahb_reset_split``            pass
``formal-2.0-demo``                        ``no_split_send`` fails on the 1.4 slave         pass
``eq-2.0``, ``eq-2.0-demo``                both final netlists proved; swapped drivers      pass
``bench-2.0-netlist``, ``-demo``           saturation on the final netlists; 1.3 fails      pass
``r20-early``                              both levels, early                               pass
``report-reset-race-2.0``                  672.9 ps at SS, 743.5 ps at FF                   n/a
``handoff-kotare_cmp-2.0``                 lane and top views, spares, pin comparison       pass
=========================================  ===============================================  ======

On the 1.4 RTL, ``ready_phase`` sent 5 beats in the first 6 edges after
``page_ready`` rose on an even cycle with 3 pages waiting (``page_valid``
low at edge 5), and ``ready_drops`` counted 28 cycles with ``page_valid``
low after 28 of 28 rises. The split bench saw a bridge request after the
fall of ``hresetn`` with the state split at edge 1 under mask 001 (101
after the edge, 100 left), and IDLE_LIMIT read 0x00000000 after the AHB
reset. The proof fails the 1.4 slave at step 3.

After the first sign-off runs, ``ready_phase`` gained eight rounds that
raise ``page_ready`` onto a held beat 1 (beat 0 taken in one edge, beat 1
held for three or four edges, the rise in either parity, two or three more
pages waiting). On a copy of the 2.0 RTL whose commit used the previous
cycle's ``page_ready``, the old ``ready_phase`` and ``ready_drops`` both
passed, and the new rounds fail it.

.. code-block:: text

   BENCH FAIL cycle 1329: page stream changed while page_ready was low
   ready_phase round 4: 3 beats in the first 5 edges after page_ready rose onto a held beat 1 after 3 edges on an even cycle with 2 more pages waiting, page_valid low at edge 4

A second copy that delays only the rise fails rounds 5, 7, 9 and 11. The
1.4 RTL fails round 0 as before, and the odd held rounds too. The run now
takes 3,995 cycles in place of 2,009. The top was signed off again with
the release bars on the new bench (section 3).

The reset race rose from 523.5 ps (R029) to 672.9 ps at SS, with the core
reset's path in the new layout.

6. Continuous Integration
=========================

CI now runs early sign-off on both 2.0 levels, reads the 2.0 lane's design
file and traces the placed 2.0 chains with their demonstration. Each run
below is a clean clone with an empty ``HOME``.

===========  ========================================================  ========  =======
Commit       Change                                                    Time      Result
===========  ========================================================  ========  =======
``51431e9``  the 2.0 steps in series                                   28.5 min  31 pass
``54a56b4``  the 2.0 chain and the lane's early run in the background  24.1 min  2 FAIL
``5201156``  stamps written through a temporary of each make's own     22.8 min  31 pass
``c3221e1``  the 1.2 and 1.3 checks side by side after eco-layout      19.2 min  27 pass
``a55a028``  the held-beat rounds in ``ready_phase``                   18.7 min  27 pass
===========  ========================================================  ========  =======

The last run has 27 steps, because the 1.2 and 1.3 steps run as one
background step each. The failing run lost ``r20-early`` and
``lane-early`` in 5 s: three makes rewrote ``build/tech/inputs.sha``
through the one name ``inputs.sha.new`` (``mv: cannot stat
'build/tech/inputs.sha.new'``).

7. Not Checked
==============

- The last-beat forms a to d are not kept and their databases are not in
  the tree.
- ``ready_phase`` holds a beat 1 for three or four edges only, from one
  reset timing and seed. The faulty commit copies of section 5 were run
  once by hand and are not in the make files.
- The split bench runs on the RTL only and splits only the transfer state.
- The whole release run was not run.
