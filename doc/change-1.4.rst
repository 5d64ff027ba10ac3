.. ============================================================================
.. change-1.4.rst
.. Release 1.4 change and ECO plan
.. ============================================================================

==========================================
Kotare-CMP Release 1.4 Change and ECO Plan
==========================================

1. Change
=========

Release 1.4 makes the input stall counters saturate and raises the register
map to revision 3, as a change made in metal alone on the routed 1.3 top.

- LANEn_STALLS adds one at each ``clk`` edge at which ``inN_valid`` is high
  and ``inN_ready`` is low, unless it reads 0xFFFFFFFF, where it holds until
  the core reset. The AHB reset leaves it as it is. Lag, reset and read
  behaviour stay as release 1.1 has them.
- ID reads 0x4B430003. Revision 3 is revision 2 with saturating stall
  counters (Kotare-CMP Interface Specification, section 8.2).

Every other register, port, page and stream, the lanes, the 24 chains, the
987 pins and the outline stay as 1.3 has them. The 1.3 RTL and scripts stay
as they are, so that make rebuilds 1.3 byte for byte (DEF 9932c3b5). The
RTL and testbench change is a patch that the build applies to a copy. The
gate-level change is a table of used spares and a table of moved pins in
eco/, which a scripted stage applies to the final 1.3 database before it
routes the changed nets again.

Every 1.3 cell keeps its master, place and orientation: function cells,
spares, ties, taps and fill. No cell is added, removed, resized or moved,
and no timing or slew repair runs after the change.

2. Gate-level design
====================

2.1 Saturating counters
-----------------------

In the 1.3 netlist each lane's counter is 32 SDFHx1 flops whose next state
is a function of the count, the registered stall bit ``in_stall[N]`` and
the core reset alone. Synthesis built each lane's next-state logic in its
own way, but in every lane the inverted stall bit (the flop's QN, through
one to three buffers) reaches the logic on one net, which feeds the
increment and the hold terms of every bit. A search over every net of each lane's logic, with the
net forced to its value ORed or ANDed with the all-ones condition and the
next state simulated against the saturating count on 600 vectors (all ones,
one bit short, dense and random counts, with random stall and reset), found
that net and no other in each lane: forcing the inverted stall bit high at
all ones gives the saturating count, and no single later net does.

So in each lane that net gets a gate of the form ``stall_n' = stall_n |
(P & U)``, where P is the all-ones condition of the low bits 0 to k and U
that of bits k+1 to 31. The gate's output takes every load of that net,
which carries no scan path. The next flop's scan input stays on the stall
flop's QN (lanes 0 and 1) or on the first buffer after it (lanes 2 and 3).

The counters' carry chain already computes P: synthesis built each
increment as a ripple of OR gates over the flops' QN outputs, whose nets
hold "bits 0 to k are not all ones" for every k, and some of these nets
have an inverter that gives the all-ones polarity. A late k saves spares but
arrives late, since each stage adds about 30 ps at SS. Counted from the
clock source, the stall net is required at 960 to 1010 ps and the count
flops' outputs arrive at about 450 ps. Each spare stage costs 50 to 90 ps
at SS (they are RVT x1 cells, on wires of up to 60 um), so P is taken where
it arrives by about 780 ps, and U is built in at most three levels.

The table below gives each lane's choice. P is either an existing net of
the carry chain or a spare NOR2 of a chain net and the next bit's QN.

====  ========================  ==============  =======  =================  ==========
Lane  P (bits 0 to k)           P gate          U bits   Spares (clusters)  Final gate
====  ========================  ==============  =======  =================  ==========
0     chain, bits 0 to 19       NOR2 with q20   21-31    9 (02, 06)         AO21x1
1     chain, bits 0 to 15       NOR2 with q16   17-31    12 (06, 09)        AO32x1
2     chain, bits 0 to 16       NOR2 with q17   18-31    11 (06, 08)        AO32x1
3     chain inverter, 0 to 14   none            15-31    13 (02, 03, 06)    AO32x1
====  ========================  ==============  =======  =================  ==========

The final gates stand in cluster 06, among the loads of the four stall nets.
An AO32 takes P and two partial products of U on its A inputs and the stall
net on both B inputs. The AO21 of lane 0 takes P and U on A1 and A2 and the
stall net on B. AO32 and AO221 gates serve as AND gates with their other
inputs left on the tie cell, and OA22 gates as AND gates with A2 and B2
left there. So only the inputs that the table names leave the tie net: 28
of the used spares keep 60 input pins on it. A NOR2 of two QN outputs gives the AND of two count bits
directly.

2.2 ID revision 3
-----------------

ID differs from revision 2 in bit 0 alone. The AHB slave's read data bit 0
is a combinational output (``hrdata[0]``), formed by one AO332 gate from
SCRATCH bit 0, the BRIDGE register and the bridge's data, and driven to the
port through six buffers. The decode of address 0x000 already exists as
two nets of the bit-1 path: address bits 2 to 9 and bit 0
zero (net7180), and address bit 1 zero (net5282). One spare AO21 in cluster
04, beside the buffer chain, gives ``hrdata[0] | (net7180 & net5282)`` and
drives the first buffer of the chain. The path has 1,330 ps of slack in the
4 ns ``hclk`` cycle.

3. Mapping to spares
====================

The change uses 46 of the 650 spares, in six of the 26 clusters: 15 AO32x1,
8 AND2x2, 8 AO221x1, 6 AO21x1, 5 NOR2x1 and 4 OA22x2. No spare flop,
inverter, buffer, XOR or tie-high cell is used. eco/release-1.4-spares.tsv
lists each used spare with its cell, cluster, function and the net on every
pin, and eco/release-1.4-moves.tsv the 16 pins of 1.3 cells that move to a
new net: 15 loads of the four stall nets and the input of the first
``hrdata[0]`` buffer. Both tables are written by hand and read by the ECO
stage and the spare check.

====================  ====  =====  =====  =====  ==========
Cluster               02    03     06     08     09, 04
====================  ====  =====  =====  =====  ==========
Spares used           10    10     5      10     10, 1
Spare gates left      10    10     15     10     10, 19
====================  ====  =====  =====  =====  ==========

The spare flops of all 26 clusters, and every spare gate of the other 20,
stay tied and open.

4. Wire lengths
===============

Each input connection below is estimated as the Manhattan distance between
its driver and the spare, from the places in the 1.3 layout and the spare
table. An input pair on one net (the B pins of the final AO32 gates) is one
connection. In all, the inputs add about 2.4 mm of wire and the outputs
about 0.1 mm. The longest
connections, 40 to 60 um, are those of lanes 1 and 2 from the count flops
to clusters 08 and 09, of the final gates' partial products, and of the ID
decode to cluster 04.

===========  =======  =======  ============================================  =================================
Spare        Cell     Cluster  Computes                                      Inputs (pin, um)
===========  =======  =======  ============================================  =================================
spare_02_22  NOR2x1   02       lane 0 count bits 0 to 20 all ones            A 4, B 3
spare_02_9   AO32x1   02       lane 0 count bits 21 to 23 all ones           A1 5, A2 6, A3 6
spare_02_8   AO32x1   02       lane 0 count bits 24 to 26 all ones           A1 8, A2 7, A3 6
spare_02_10  AO32x1   02       lane 0 count bits 27 to 29 all ones           A1 7, A2 9, A3 9
spare_02_15  AND2x2   02       lane 0 count bits 30 to 31 all ones           A 10, B 11
spare_02_16  AND2x2   02       lane 0 count bits 21 to 26 all ones           A 2, B 2
spare_02_12  AO221x1  02       lane 0 count bits 27 to 31 all ones           A1 1, A2 1
spare_02_11  AO221x1  02       lane 0 count bits 21 to 31 all ones           A1 3, A2 2
spare_06_21  AO21x1   06       lane 0 stall low, or the count at 0xFFFFFFFF  A1 29, A2 29, B 6
spare_03_8   AO32x1   03       lane 3 count bits 15 to 17 all ones           A1 20, A2 21, A3 18
spare_03_9   AO32x1   03       lane 3 count bits 18 to 20 all ones           A1 18, A2 14, A3 14
spare_03_10  AO32x1   03       lane 3 count bits 21 to 23 all ones           A1 13, A2 12, A3 11
spare_03_15  AND2x2   03       lane 3 count bits 24 to 25 all ones           A 7, B 7
spare_03_16  AND2x2   03       lane 3 count bits 26 to 27 all ones           A 9, B 10
spare_03_11  AO221x1  03       lane 3 count bits 28 to 29 all ones           A1 8, A2 9
spare_03_22  NOR2x1   03       lane 3 count bits 30 to 31 all ones           A 13, B 12
spare_03_12  AO221x1  03       lane 3 count bits 15 to 20 all ones           A1 1, A2 1
spare_03_19  OA22x2   03       lane 3 count bits 21 to 25 all ones           A1 3, B1 1
spare_03_21  AO21x1   03       lane 3 count bits 26 to 29 all ones           A1 3, A2 2
spare_02_19  OA22x2   02       lane 3 count bits 15 to 25 all ones           A1 24, B1 21
spare_02_21  AO21x1   02       lane 3 count bits 26 to 31 all ones           A1 26, A2 22
spare_06_8   AO32x1   06       lane 3 stall low, or the count at 0xFFFFFFFF  A1 29, A2 28, A3 32, B1 48, B2 48
spare_06_22  NOR2x1   06       lane 1 count bits 0 to 16 all ones            A 27, B 31
spare_09_10  AO32x1   09       lane 1 count bits 17 to 19 all ones           A1 40, A2 40, A3 38
spare_09_8   AO32x1   09       lane 1 count bits 20 to 22 all ones           A1 38, A2 40, A3 37
spare_09_9   AO32x1   09       lane 1 count bits 23 to 25 all ones           A1 39, A2 39, A3 41
spare_09_15  AND2x2   09       lane 1 count bits 26 to 27 all ones           A 39, B 41
spare_09_16  AND2x2   09       lane 1 count bits 28 to 29 all ones           A 45, B 46
spare_09_22  NOR2x1   09       lane 1 count bits 30 to 31 all ones           A 45, B 44
spare_09_12  AO221x1  09       lane 1 count bits 17 to 22 all ones           A1 1, A2 1
spare_09_11  AO221x1  09       lane 1 count bits 23 to 27 all ones           A1 1, A2 3
spare_09_19  OA22x2   09       lane 1 count bits 28 to 31 all ones           A1 1, B1 4
spare_09_21  AO21x1   09       lane 1 count bits 17 to 27 all ones           A1 4, A2 2
spare_06_9   AO32x1   06       lane 1 stall low, or the count at 0xFFFFFFFF  A1 1, A2 54, A3 54, B1 7, B2 7
spare_08_22  NOR2x1   08       lane 2 count bits 0 to 17 all ones            A 30, B 28
spare_08_8   AO32x1   08       lane 2 count bits 18 to 20 all ones           A1 29, A2 41, A3 43
spare_08_10  AO32x1   08       lane 2 count bits 21 to 23 all ones           A1 45, A2 46, A3 47
spare_08_9   AO32x1   08       lane 2 count bits 24 to 26 all ones           A1 49, A2 50, A3 50
spare_08_15  AND2x2   08       lane 2 count bits 27 to 28 all ones           A 48, B 47
spare_08_16  AND2x2   08       lane 2 count bits 29 to 30 all ones           A 46, B 45
spare_08_12  AO221x1  08       lane 2 count bits 18 to 23 all ones           A1 1, A2 1
spare_08_11  AO221x1  08       lane 2 count bits 24 to 28 all ones           A1 1, A2 3
spare_08_19  OA22x2   08       lane 2 count bits 29 to 31 all ones           A1 4, B1 46
spare_08_21  AO21x1   08       lane 2 count bits 18 to 28 all ones           A1 3, A2 1
spare_06_10  AO32x1   06       lane 2 stall low, or the count at 0xFFFFFFFF  A1 30, A2 34, A3 34, B1 48, B2 48
spare_04_21  AO21x1   04       hrdata[0], or the ID address                  A1 56, A2 60, B 34
===========  =======  =======  ============================================  =================================

The final gates drive the moved loads at 2 to 11 um, and the ID gate drives
its buffer at 7 um.

5. Expected timing
==================

The change was timed before any ECO run on the 1.3 database with the
netlist change applied and every net on placement parasitics
(``make r14-estimate``). On that estimate the 1.3 top reads 46.8 ps of
setup slack at SS and 10.8 ps of hold at FF, against 57.0 and 11.4 ps on
its extracted parasitics and 66.3 and 11.4 ps at sign-off (R024). The
change leaves both worst figures where they are. The new paths read as
follows.

=====================  ==============  ===============  ============
Paths through          Setup SS (ps)   Hold FF (ps)     Worst stage
=====================  ==============  ===============  ============
lane 0 stall gate      128.6           79.1             P from the chain
lane 1 stall gate      159.8           82.6             P from the chain
lane 2 stall gate      101.4           100.0            P from the chain
lane 3 stall gate      130.8           111.2            P from the chain
count flops' outputs   91.5 or more    31.7 or more     added load
ID gate                1,334.6         258.5            none
=====================  ==============  ===============  ============

The stall paths themselves gain one gate (about 90 ps at SS) on slacks of
300 to 520 ps. The count flops' QN and inverter nets gain a spare input
each. The worst of them, the lane 2 carry-chain net of bits 0 to 16, reads
91.5 ps. The expected sign-off figures
are therefore the 1.3 ones: 66.3 ps of setup at SS and 11.4 ps of hold at
FF in the functional mode, with the worst path still ``page_ready`` into
the page reader. No scan pin, clock pin or ``scan_en`` pin moves, and the
spares' SE pins stay tied. The router may still reroute a clock or
``scan_en`` net as a neighbour (section 6), so the shift mode is signed off
again like the functional mode, and the ECO report names every rerouted
net that the plan did not list.

6. Routing
==========

The ECO stage disconnects each used spare's inputs from its cluster's tie
net, connects the listed nets, moves the listed pins, removes every wire of
each net whose pins changed, and routes those nets again, first globally
and then in detail, with the 1.3 routing layers (M2 to M7) and router
settings. 123 nets change pins and are rerouted:

- 46 new nets, the outputs of the used spares;
- 64 count-flop and carry-chain nets that gain a spare input;
- the four stall nets, which keep their driver and gain the final gate;
- net7180, net5282 and net2171 of the ID decode;
- the gate tie nets of the six clusters, which lose the used inputs.

The plan allows 40 more nets (163 in all) for neighbours that the detailed
router rips up and routes again to clear its own violations. The stage
cannot bar clock and ``scan_en`` nets from that repair, so its report lists
each neighbour and marks those nets. Metal and via
layers M1 to M5 and V1 to V4 are expected to change, and M6, M7, V5 and V6
may change on the 40 to 60 um connections. M8, M9 and V7, V8 carry only the
power grid and must not change, and neither must any base layer (well,
diffusion, implant, poly, gate cut, active contacts). Sign-off's [frozen]
table holds M8, M9, V7 and V8 (section 7), and the mask layer comparison
of the 1.3 and 1.4 GDS lists every layer that changed.

7. Sign-off and checks
======================

signoff/kotare_cmp-1.4.toml includes the locked top limits. Its synthesized
netlist is the 1.4 RTL resynthesized, and its [frozen] table starts from the
final 1.3 DEF and keeps ``base_layers``, ``clock_tree``, ``pins``,
``pin_order``, ``outline`` and ``ports``, and the layers M8, M9, V7 and V8,
with no exception. Its own goals are:

- ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
  at 0;
- setup slack at SS at or above 61.3 ps, the R024 figure of 66.3 ps less
  5 ps;
- hold slack at or above zero;
- ``nets_rerouted`` at most 163.

Sign-off runs both modes at SS and FF, with the shift constraints of 1.3.
On the 1.4 layout the project also runs the flat timing, the scan shift
through every chain, the capture and reset-after-shift tests, the
four-state reset simulation, and the spare check, which takes the change's
table: every unused spare is held as in 1.3, every used spare to its row,
and the remaining clusters and the reach of the spare flops are reported.
The equivalence tool must prove the final 1.4 netlist equal to the patched
RTL and must refuse the final 1.3 netlist against it.

The project's other target checks are taken as follows. The flat timing,
the timing model and the clock arrivals are measured again on 1.4, because
the wires changed. The cell, threshold and utilization checks, the stage
margins, the RC estimate and the estimate's correlation are carried from
1.3: no cell changed, the ECO has no placement or clock-tree stage, and
its global route covers 131 nets. Sign-off measures IR drop, power and the
electrical limits on the 1.4 layout itself.

The capture and reset-after-shift tests on the 1.4 netlist also close the
test gaps that release 1.3 left. A copy of the netlist with a wrong clock-gate
enable, and one with a lane's ``scan_en`` held high, must each fail the
capture test, and the reset-after-shift demonstration without ``hresetn``
starts from a load that makes it fail on every seed.

The hand-off views (LEF, SS, TT and FF Liberty, netlist, SPEF and both
modes' SDC) are written again from the 1.4 database. The Liberty arc of
``hrdata[0]`` gains the ID gate's delay. The plan is reviewed by a reviewer
who had no part in it, and the findings are recorded in the design review
(Kotare-CMP Design Review, section 5).

The bench places each lane's counter a few counts below 0xFFFFFFFF and
stalls through the limit, on the 1.4 RTL and on the final 1.4 netlist. The
final 1.3 netlist must fail it. A formal property of the counter covers
every state. The hand-off adds the spare table with the used spares marked
and the list of mask layers whose shapes differ between the 1.3 and 1.4
GDS, from a layer-by-layer comparison that must show base layers on a bad
input (1.2 against 1.3).

8. Risks
========

- The estimate prices wires from placement. If extraction gives a stall
  gate less than about 60 ps, the repair is limited to rewiring more
  spares: a spare BUFx4 as a repeater on a long partial product, or a
  partial product moved to a nearer cluster. No base-layer cell may be
  added.
- The detailed router may fail to reach a pin in a dense region (a pin
  without an access point). The stage then removes the wires of the named
  nets too and routes again.
- 46 spares leave 604, but clusters 02, 03, 08 and 09 around the register
  block lose all their AO32 and NOR2 gates. A later change there has the
  spare flops, the gates of clusters 04 and 06, and the lane channels.
