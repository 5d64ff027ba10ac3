.. ============================================================================
.. integration.rst
.. Notes for placing Kotare-CMP in the aggregator
.. ============================================================================

============================
Kotare-CMP Integration Notes
============================

1. Placement in the Aggregator
==============================

1.1 Outline
-----------

The aggregator carries two Kotare-CMP blocks, one for each detector half.
Each block is a 5:1 strip of 517.992 by 104.22 um (53,985 um2), with lanes
of 87.264 by 95.04 um, as derived in the design specification, section 8.
Its south edge faces the link receivers, its north edge the readout DMA, and
its west edge the AHB-Lite fabric. The east edge carries no pins.

The block routes its signals on M2 to M7, and its power mesh takes M8 and
M9 over the whole outline. Chip signals must therefore go around the block.
The chip grid joins the block on its M9 straps (section 4).

1.2 Pins
--------

Input stream N enters the south edge in front of lane N, and ``clk`` and
``rst_n`` enter the south edge at the middle. The page stream and the scan
ports are on the north edge, the page stream in front of the top region and
each lane's scan pins in front of that lane. The AHB-Lite port is on the
west edge. The pins of lanes 2 and 3 stand in mirrored order, because those
lanes are placed mirrored. The tables of this section are generated from
the final layout with ``make pin-table``.

.. include:: integration_pins.rst

2. Clocks and Resets
====================

2.1 Clocks
----------

``clk`` runs at 1.0 GHz (1.2 GHz in release 2.0) and ``hclk`` at 250 MHz,
with no phase relation. The chip may run ``clk`` slower than its rating and
``hclk`` slower than 250 MHz only while ``clk`` stays at least four times as
fast as ``hclk``, the range that the Kotare-CMP Interface Specification,
section 2.1, allows. Both run at 100 MHz in scan shift. Each clock port is
taken as driven by a BUFx2_ASAP7_75t_R.

2.2 Clock Insertion Delay
-------------------------

The chip clock tree must balance each block at the insertion delay given in
the following table, in ps from the clock port to the clock pins of the
block's registers and memories. The figures are nominal, without the 5%
on-chip variation of the constraints, and were measured on the final layout
of R018 with its OpenRCX extraction by ``make check-clock CLOCK_CORNERS="SS
TT FF"`` (``scripts/clock_arrivals.tcl``). The top region's registers and the lanes'
registers are given apart, because the top's tree feeds each lane's clock
pin and the lane's own tree follows.

========  ======  ========  ============  ==========  ====================
Clock     Corner  Top mean  Top earliest  Top latest  Lane registers, mean
========  ======  ========  ============  ==========  ====================
``clk``   SS      318.9     312.4         362.7       333.6 to 348.6
``clk``   TT      232.4     224.1         259.3       244.3 to 253.4
``clk``   FF      184.2     172.9         202.3       194.4 to 200.3
``hclk``  SS      156.9     154.9         157.6       n/a
``hclk``  TT      119.7     117.9         120.4       n/a
``hclk``  FF      98.5      96.7          99.3        n/a
========  ======  ========  ============  ==========  ====================

The lane column gives the range over the four lanes of the mean arrival at
each lane's own registers. Lanes 1 and 2, next to the top region, are the
latest. The port budgets of section 3 count from the mean clock arrival at
the port registers. A chip tree that balances the block at the insertion
of this table gives the neighbours' registers the same clock edge as the
block's port registers, so the budgets hold as stated.

2.3 Resets
----------

Both resets are active low, and every register is reset synchronously, so
both clocks must run while either reset is asserted. ``hclk`` may be stopped
between transfers while neither reset is asserted. The core domain keeps
compressing. The resets need no order. They may be asserted and released in
either order and may overlap in any way (Kotare-CMP Interface
Specification, section 9.3). Their lengths and releases are given in the
following table.

===========  =================  ===================================  =================
Reset        Minimum length     Assertion and release                Longest path
===========  =================  ===================================  =================
``rst_n``    32 ``clk`` and     Any time, both edges synchronized    3 ``hclk`` cycles
             6 ``hclk`` cycles
``hresetn``  8 ``hclk`` cycles  Any time, released synchronously to  3 ``hclk`` cycles
                                ``hclk`` as AHB-Lite requires
===========  =================  ===================================  =================

The minimum lengths are those of the interface specification, section 9,
and hold over the whole range of clock frequencies that it allows. The last
column is the longest path that each reset must clear, derived in the
design specification, section 5.2 (12 ``clk`` cycles at 1.0 GHz for
``rst_n``), and both minimums hold a margin over it for the phase of the
other clock. Each reset reaches the design in the following order.

======================================  ========  =====================================
Stage                                   Clock     Effect
======================================  ========  =====================================
``rst_n`` into ``u_core_reset_sync``    ``clk``   Two stages, then the top's core reset
Top pipeline register ``lane_reset_n``  ``clk``   One register for each lane
Lane input register ``rst``             ``clk``   Resets the lane, clock gates opened
Core reset into ``u_bridge_ahb``        ``hclk``  Two stages, then the AHB side sees it
``hresetn`` into ``u_ahb_reset_sync``   ``hclk``  Two stages, then the AHB-domain reset
AHB reset into ``u_bridge_core``        ``clk``   Two stages, then the core side of the
                                                  bridge returns to idle
======================================  ========  =====================================

``inN_ready`` and ``page_valid`` go low after ``rst_n`` falls within the
number of ``clk`` edges that the interface specification, section 9.1,
gives, and the AHB slave's address capture, ``hreadyout`` and ``hresp``
follow ``hresetn`` directly. The behaviour of each reset is given in the
interface specification, section 9.

3. Timing Budgets
=================

The block is closed with the port budgets given in the following table,
against the mean clock arrival at its port registers.

===============================  ==============  ===============
Ports                            Input delay     Output delay
===============================  ==============  ===============
``inN_*``                        400 ps          400 ps
``page_*``                       450 ps          450 ps
AHB-Lite                         2.0 ns          1.8 ns, 10 fF
Other ports, functional mode     40% of period   40% of period
All ports, scan shift            4.0 ns          4.0 ns
===============================  ==============  ===============

Inputs are driven by a BUFx2_ASAP7_75t_R and outputs see 5 fF unless stated
otherwise.

4. Power
========

4.1 Connection
--------------

The aggregator's grid connects to the block's M9 straps, which run north to
south over the whole height in VSS and VDD pairs (section 1.2 gives their
positions). Below M9 the block carries its own grid, whose layers are given
in the following table. The sizes are derived in the design specification,
section 8.4.

======  ==========  ==========  ==========  =============================================
Layer   Direction   Width (um)  Pitch (um)  Use
======  ==========  ==========  ==========  =============================================
M9      vertical    1.600       8.640       Supply pins, VSS and VDD centres 3.2 um apart
M8      horizontal  0.480       8.640       Mesh, VSS and VDD centres 0.72 um apart, one
                                            pair over the lanes' middle row
M5      vertical    0.312       4.320       Lane straps, the lane's supply pins
M5      vertical    0.120       4.320       Top straps in the margins and the top region
M1, M2  horizontal  0.018       row         Rails along the cell rows
======  ==========  ==========  ==========  =============================================

Via stacks join M8 to the M5 straps of each lane, with six rows of cuts,
and to the top region's straps, with four rows because M6 carries the
banks' buses there. The banks' M4 supply bars are joined to the M5 straps
above them.

4.2 Static IR Drop
------------------

The 3% static drop allowed on each rail is shared as 2.0% in the top and
1.0% inside each lane, because the drops of the two levels add. Sign-off
takes the M9 straps as ideal supplies, so the chip grid's own drop down to
them is outside this share and must be held by the chip. The drops of R018
are given in the following table as shares of 0.7 V, with each register
file taken at 1.5 mW and each bank at 2.0 mW.

====  =========  ============  ==========  ============
Rail  Top share  Top (R018)    Lane share  Lane (R018)
====  =========  ============  ==========  ============
VDD   2.0%       0.84% (est.)  1.0%        0.37% (est.)
VSS   2.0%       0.91% (est.)  1.0%        0.32% (est.)
====  =========  ============  ==========  ============

The block drew 191.3 mW at TT on the workload bench (R018, est.), about
273 mA on each rail. The figures are estimates, because the memories have
no layout and a typical view only.

5. Scan
=======

The block has 20 scan chains in releases 1.0 and 1.1, and 24 in releases
1.2 and 1.3 (sections 9 and 10), all with ``scan_en`` as the shift enable.
Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. The chains of the
final netlists of R018, as ``make check-scan-top`` traced them with
``scripts/scan_chains.py``, are given in the following table.

==========  ========  ===================  =====  ========
Chains      Clock     Through              Flops  Polarity
==========  ========  ===================  =====  ========
4N          ``clk``   lane N, its chain 0  986    true
4N + 1      ``clk``   lane N, its chain 1  987    inverted
4N + 2      ``clk``   lane N, its chain 2  987    inverted
4N + 3      ``clk``   lane N, its chain 3  987    inverted
16, 17, 18  ``clk``   top region           2,285  inverted
19          ``hclk``  AHB side             114    true
==========  ========  ===================  =====  ========

N runs from 0 to 3, and the chains hold 22,757 flip-flops in all. ASAP7 scan
flip-flops have only an inverting output, so a chain marked inverted gives
out the complement of what was shifted in. A full load takes 2,285 shift
cycles, 22.85 us at 100 MHz.

Flops are stitched by location. The flops of each level and clock are
split from west to east into one strip a chain, with equal counts. Each
chain runs south down the west half of its strip and back north up the east
half, in bands 2.16 um high, so both of its ends lie at the north edge near
the scan pins. The order inside a lane is the same in all four lanes. No
chain ends on the first stage of a synchronizer. The order is that of the
final netlist, and no separate scan-order file is written.

Scan shift is timed with each level's own shift constraints. Both clocks
run at 100 MHz, ``scan_en`` is held at 1 (in release 1.3 it is timed, as
section 10 gives), and every port has 4.0 ns of input and output delay,
except ``rst_n``, which keeps its functional 400 ps. Flat timing across the hierarchy (``make check-flat``) gave
+198.6 ps of setup slack at SS and +9.6 ps of hold slack at FF in shift
mode, on the final layout of R018. In functional mode ``scan_en`` must be
held low, and equivalence is proved with it at 0. In the RTL the scan
outputs are low.

6. Hand-off Views
=================

A release holds, for the top and for the lane partition, the GDS, the final
netlist, the extracted SPEF, the SDC of each mode, the LEF abstract and
Liberty views at the SS, TT and FF corners. ``make handoff`` builds them
from a clean checkout into ``build/handoff/LEVEL``. ASAP7 has one set of RC
rules, so one SPEF serves every corner. The SDC files are those of
``constraints/``, read on the final layout and written out again, so that
each port budget names the register clock pin that it counts from and no
longer calls the procedures of the sign-off command that the sources use.
Each timing view is written in a session of its own, from constraints
without port drivers.

7. Contents of the Views
========================

Both levels are released with the same kinds of view, and each is written
from the level's final database and its own extraction. The following table
gives what each view holds and what it leaves out.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - View
     - Holds
     - Leaves out
   * - GDS
     - The routed layout with the standard cells merged from the kit. The
       top also holds the lanes, merged from their own GDS.
     - The memories, whose cells (``fakeregfile_128x64``,
       ``fakeregfile_64x64`` and ``fakeram_256x64``) are empty because the
       kit ships no layout for them. Metal fill.
   * - Netlist
     - The routed gate netlist with the scan chains, the clock trees and the
       repair buffers. The lanes of the top are instances of ``cmp_lane``,
       whose netlist is released with the lane.
     - Fill and tap cells, and every supply connection.
   * - SPEF
     - The level's own nets, extracted by the layout flow with the kit's RC
       rules. The lane's SPEF is read under each lane instance of the top.
     - The nets inside the lanes, in the top's SPEF. The sign-off extraction,
       which the sign-off run makes on its own.
   * - SDC
     - The functional and scan shift constraints with the block's port
       budgets, loads, drivers and derates. Each budget names the register
       clock pin that it counts from.
     - Any use with the timing model, because the register pins that the
       budgets name exist only in the netlist.
   * - LEF, lane
     - The outline, the signal pins on M4 and M5, the VDD and VSS pins on
       the M5 straps, and obstructions over the whole outline on M1 to M5.
     - Antenna data, implant and threshold layers, and any obstruction from
       M6 up, so the top routes over the lane there.
   * - LEF, top
     - The outline of 517.992 by 104.22 um, the signal pins on M4 and M5,
       the VDD and VSS pins on every M8 strap and every M9 strap, and
       obstructions over the whole outline on M1 to M7.
     - Antenna data, implant and threshold layers, and any obstruction on M8
       and M9, where only the supply straps stand.
   * - Liberty
     - One cell at each of SS, TT and FF, with the setup and hold check of
       every input, the clock-to-output arcs of every output, the clock
       insertion of ``clk`` and ``hclk``, the minimum pulse width and
       period, the pin capacitances and the transition and load limits. An
       output arc carries the late value, and a second arc with
       ``sdf_cond`` carries the early one. The top also has combinational
       arcs from ``hresetn`` to ``hreadyout`` and ``hresp``.
     - Power, paths between registers inside the block, the clock-domain
       crossings, and path exceptions given with ``-through`` or ``-to``. The
       port drivers of the SDC are not counted into any arc.

The setup and hold checks of a model already include the block's 5% OCV,
while its clock-to-output arcs and clock insertion are nominal. The chip
must therefore derate the model's delay arcs as the block's constraints
derate its cells (0.95 early and 1.05 late), and must not derate its checks
again. The memories have a typical view only, so any figure of a model that
passes through a memory is an estimate at SS and FF.

The block's constraints bound ``rst_n`` to one core period without clock
latency. A model folds the latency into its setup check on ``rst_n``, so
under that same bound it gives more slack than the block has. The chip must
time ``rst_n`` with the netlist and SPEF of both levels, as the flat timing
check of the block does.

Each model is compared with its flat block by ``make check-model``, which
times both with the functional constraints of the level at every port and
corner. The flat block reads the same SPEF that the model was written from,
so the comparison judges the model alone. Every port must agree within
5 ps, and the check fails on ``rst_n`` of the top for the reason above,
which is listed as a known miss of the release.

8. Release 1.1
==============

Release 1.1 keeps the outline, the pins, their order and the lanes of 1.0,
so the chip places it as section 1 gives. Its views are in
``build/handoff/kotare_cmp-1.1``, written as 1.0's are. The following table
gives what changes for the chip, from the release run R020.

================================  ==========================================================
Item                              Release 1.1
================================  ==========================================================
ID                                0x4B430002. Software reads LANEn_STALLS where ID bits 15:0
                                  are 2 or more (Interface Specification, section 8.2)
New registers                     LANE0_STALLS to LANE3_STALLS at 0x11C to 0x14C
Scan chains 16, 17 and 18         2,329 flops each, inverted. A full load takes 2,329 shift
                                  cycles, 23.29 us at 100 MHz. The other chains are 1.0's
Scan shift, flat                  +191.4 ps setup at SS, +9.6 ps hold at FF
Clock insertion, ``clk`` at SS    Top registers 305.6 to 365.1 ps, mean 321.8 ps (1.0:
                                  312.4 to 362.7 ps, mean 318.9 ps). The lanes as in 1.0
Power, workload, TT               191.5 mW for the block (est.), 191.3 mW in 1.0
Timing views                      Written again from the ECO's database, one corner a
                                  session, and compared with the flat block as in 1.0
================================  ==========================================================

After a shift, ``rst_n`` and ``hresetn`` must both be asserted before the
block is used, since the shift also overwrites the stall counters and the
AHB side's registers (Interface Specification, section 11).

9. Release 1.2
==============

Release 1.2 is the top implemented again, with the function of 1.1 and 24
scan chains. It keeps the outline, the lanes, the banks, the power grid
and every pin of 1.0 at its place, and adds eight scan pins on the north
edge, so the chip places it as section 1 gives. Its views are in
``build/handoff/kotare_cmp-1.2``, written as 1.0's are, and its pins are
listed in ``integration_pins-1.2.rst`` and ``integration_pins-1.2.csv``.
The following table gives what changes for the chip, from run R021.

================================  ==========================================================
Item                              Release 1.2
================================  ==========================================================
ID                                0x4B430002, as 1.1, because the register map is 1.1's
Scan ports                        ``scan_in[23:0]`` and ``scan_out[23:0]``. ``scan_in[20]``
                                  to ``scan_out[21]`` at x = 193.452 to 195.708 um and
                                  ``scan_in[22]`` to ``scan_out[23]`` at x = 331.788 to
                                  334.044 um, on M5 at the north edge
Scan chains                       16 to 18 and 20 to 23 hold the top's ``clk`` flops, 998
                                  each and 999 in chain 23 (inverted, the others true).
                                  Chains 0 to 15 and 19 are as in 1.0
Test time                         A full load takes 999 shift cycles, 9.99 us at 100 MHz,
                                  against 22.85 us for 1.0 and 23.29 us for 1.1
Scan shift, flat                  +183.4 ps setup at SS, +10.7 ps hold at FF
Clock insertion, ``clk`` at SS    Top registers 314.2 to 372.0 ps, mean 320.9 ps. The lanes'
                                  registers 4.6 to 23.0 ps later on average
Power, workload, TT               191.8 mW for the block (est.)
Timing views                      Written from the 1.2 database, one corner a session, and
                                  compared with the flat block as in 1.0
================================  ==========================================================

After a shift, ``rst_n`` and ``hresetn`` must both be asserted before the
block is used. ``scan_en`` changes only while both clocks are stopped or at
least one shift period before the next edge, and a capture cycle pulses one
clock domain (Interface Specification, section 11).

10. Release 1.3
===============

Release 1.3 is the top implemented again with the function of 1.2, on the
1.2 floorplan and pin frame, with spare cells for later changes in metal
and ``scan_en`` timed in shift mode. Every pin is where 1.2 has it, so the
chip places it as section 1 gives. Its views are in
``build/handoff/kotare_cmp-1.3``, written as 1.2's are, with the spare table
``kotare_cmp.spares.csv`` beside them, and its pins are listed in
``integration_pins-1.3.rst`` and ``integration_pins-1.3.csv``. The following
table gives what changes for the chip, from run R023.

================================  ==========================================================
Item                              Release 1.3
================================  ==========================================================
ID                                0x4B430002, as 1.1 and 1.2
Pins, chains, test time           As 1.2: 987 pins, 24 chains of at most 999 flops, a full
                                  load in 9.99 us at 100 MHz
Spare cells                       26 clusters of 25 spares (650), each with two tie cells,
                                  over the four free columns of the top region, the strips
                                  north and south of the banks and the two lane channels
Shift constraints                 ``scan_en`` is an input on ``clk`` with a budget of 0 to
                                  4 ns, and ``clk`` and ``hclk`` run in phase at the ports
Shift constraints in the views    ``kotare_cmp.shift.sdc`` of the hand-off is the 1.3 file
                                  with every budget resolved on the final database
================================  ==========================================================

10.1 Spare table
----------------

Each row of the spare table gives one spare's instance, cell, origin (um),
orientation and cluster, generated from the final DEF by
``scripts/spare_table.py``. The spares are named ``spare_NN_K`` and the
cluster's tie cells ``spare_NN_tie_0`` (flop pins) and ``spare_NN_tie_1``
(gate pins). A change in metal takes the cluster nearest its logic,
disconnects the used inputs from the tie net, and joins them and the
outputs to the design. A spare flop's clock pin is on a ``clk`` leaf, and
it moves to the nearest ``hclk`` leaf for a change in the AHB domain. A
used spare flop joins no chain unless the change wires its SI and SE, and
chain 23 holds 999 of the 1,000 flops allowed, so such a flop goes on
another core chain or on chain 19. The TIEHIx1 spare of each cluster gives
constant ones. Spares count in no fault-coverage figure.

10.2 Scan enable and the tester's sequence
------------------------------------------

Sign-off times ``scan_en`` in shift mode at SS and FF, at every SE pin of
the top's 7,101 flops and 8 clock gates and at the four lanes' ``scan_en``
pins, whose timing views carry the lanes' SE arcs. On the final layout with
the flow's extraction (``make report-scan-enable``), the worst setup through
``scan_en`` is +4,903.4 ps at SS (a lane pin) and the worst hold is
+75.5 ps at FF (a ready queue flop).

A tester runs each pattern as follows.

1. Load: ``scan_en`` high, ``clk`` and ``hclk`` at up to 100 MHz in phase.
2. Stop both clocks, and bring ``scan_en`` low at least 10 ns before the
   capture edge.
3. Capture: one edge of ``clk`` or of ``hclk``, never both.
4. Bring ``scan_en`` high at least 10 ns after the edge, with the clocks
   stopped, and unload while the next pattern loads.

After the last pattern, ``scan_en`` goes low with both clocks stopped,
``rst_n`` is asserted for at least 32 ``clk`` cycles and ``hresetn`` for at
least 8 ``hclk`` cycles, and the functional clocks start (Interface
Specification, sections 9 and 11). The capture and reset-after-shift
simulations of the final netlist run this sequence (``make
check-capture``, ``make check-reset-shift``).

11. Release 1.4
===============

Release 1.4 is the 1.3 top with a change in metal alone: the stall
counters saturate, and ID reads 0x4B430003. Every cell, pin and base-layer
shape is where 1.3 has it, so the chip places it as section 1 gives and
its 1.3 pin table holds. Its views are in ``build/handoff/kotare_cmp-1.4``,
written from the 1.4 database as 1.3's are, with the spare table and the
list of mask layers that differ from 1.3 beside them. The following table
gives what changes, from run R025.

================================  ==========================================================
Item                              Release 1.4
================================  ==========================================================
ID                                0x4B430003, register-map revision 3
LANEn_STALLS                      Holds at 0xFFFFFFFF until the core reset, where 1.3 wraps
                                  to zero. Reset, lag and read as 1.1
Software                          Where ID bits 15:0 are 3 or more, 0xFFFFFFFF means at
                                  least 2^32 - 1 stall cycles. A monitor that reads the
                                  counters less often than every 4.3 s can tell a long
                                  stall from a short one only there (Interface
                                  Specification, section 8.2)
Mask layers                       M2 to M7 and V1 to V6 change. M1, M8, M9, V7, V8 and every
                                  base layer are 1.3's (``kotare_cmp.mask_layers.rpt``)
Spare cells                       46 of the 650 spares are used, in clusters 02, 03, 04,
                                  06, 08 and 09, marked ``used`` in ``kotare_cmp.spares.csv``.
                                  No spare flop is used
Pins, chains, test time           As 1.3
Timing                            Setup +65.1 ps at SS and hold +11.4 ps at FF (1.3: +66.3
                                  and +11.4 ps). ``hrdata[0]`` is about 50 ps later at SS
Power, workload, TT               191.5 mW for the block (est.), as 1.3
================================  ==========================================================

A mask set moves from 1.3 to 1.4 with new masks for the changed metal and
via layers alone.

12. Release 2.0
===============

Release 2.0 is the 1.2 GHz grade of 1.4, with both levels laid out again.
Its register map (ID 0x4B430003), pins, pin table and outline are 1.4's,
so the chip places it where 1.4 stands, as section 1 and the 1.3 pin table
give. Every port behaves as on 1.4 except in the ways below.

- Page stream. In releases 1.0 to 1.4 a page register is read into only
  when it is empty, from the cycle after its beat 1 is accepted, and reads
  go out on even cycles only. After ``page_ready`` rises with pages
  waiting, ``page_valid`` is therefore low for one cycle if beat 1 of the
  first page sent is accepted in an even cycle of the bank schedule. In 2.0
  a read also goes into the register that offers beat 1, and commits if
  that beat is accepted in the same cycle. With n pages waiting and
  ``page_ready`` high, 2n beats are then sent in 2n cycles, whatever the
  cycle in which ``page_ready`` rose. The pages, their order and their
  content are those of 1.4. While ``page_ready`` stays low with beat 1 on
  offer and another page waiting, the reader repeats that read on every
  even cycle, so the lanes write in odd cycles alone (Kotare-CMP Interface
  Specification, section 5.4).
- Assertion of ``hresetn``. In releases 1.0 to 1.4 a core-domain write
  abandoned by ``hresetn`` in its first data-phase cycle writes the value
  that ``hwdata`` carries after the fall, and an assertion within the setup
  window of an ``hclk`` edge can make a second write of it. In 2.0 a write
  takes its data at the first data-phase edge and makes its request at the
  second, and the pin stops both, so an abandoned write has no effect or
  takes effect once with the data that was written. The request's address
  and direction are taken without the pin, so a fall at the request edge
  never turns a read into a write or sends a write to another register.
  No request is made while ``hresetn`` is low. A core-domain write therefore has up to six wait
  states in 2.0, one more than on 1.4, and a read five, as on 1.4.
- Release of ``hresetn`` during a core reset. In releases 1.0 to 1.4 the
  AHB side reads the core as out of reset for three ``hclk`` cycles after
  ``hresetn`` rises, so a write in those cycles crosses while the core side
  is in reset and can end with ERROR yet take effect. In 2.0 the AHB side
  follows the core reset through ``hresetn``, and a write that ends with
  ERROR has no effect.

The Kotare-CMP Interface Specification, sections 5.4, 8.1, 9.2 and 9.3,
states these behaviours. Its views are in ``build/handoff/kotare_cmp-2.0``: the top's
and the 2.0 lane's GDS, netlist, SPEF, LEF and Liberty at SS, TT and FF, both
modes' constraints, the spare table and the pin comparison. The following
table gives what the chip changes for the grade, from run R033.

================================  ==========================================================
Item                              Release 2.0
================================  ==========================================================
``clk``                           833.3 ps (1.2 GHz), 30 ps setup and 8 ps hold uncertainty
Crossings, ``rst_n``              Bounded by 833.3 ps. ``rst_n`` keeps 400 ps, now counted
                                  from ``clk`` at the port in both modes
Port budgets                      As section 3 in ns. The other ports' 40% is 334 ps
Timing views                      The 2.0 views alone. A 1.4 view does not time 2.0
Insertion delay                   Mean 319.2 ps at the top's registers at SS and 182.1 ps
                                  at FF, the lanes' registers 334.3 to 341.1 and 187.8 to
                                  194.2 ps (``make r20-checks``, check-clock)
Power, workload, TT               227.4 mW for the block (est.), 1.19 times 1.4's
Static IR drop                    1.08% at the top and 0.44% in a lane (est.), at 2.4 mW a
                                  bank and 1.8 mW a register file
Reset race                        The core reset reaches the AHB side 652.4 ps ahead of an
                                  acknowledge at SS and 734.9 ps at FF (1.4: 862.1 ps at SS)
================================  ==========================================================

The hclk and shift clocks, the scan chains and the tester's sequence of
section 10.2, the test time of 999 shift cycles, the supply connection and
the spare clusters are those of 1.3: the repairs add no flip-flop, and the
seven core chains hold 998 and 999 flops. Latency is at most 17 ``clk``
cycles uncontended, as on 1.4, so it is 14.2 ns at 1.2 GHz.
