.. ============================================================================
.. flow.rst
.. Taking up the Kotare-CMP flow for a new block
.. ============================================================================

=====================
Kotare-CMP Flow Guide
=====================

1. Flow
=======

The Kotare-CMP flow takes a hardened partition and a top level from RTL to
GDS, sign-off and hand-off views on ASAP7. Every step is a make target.
Synthesis writes a netlist for each level, and the layout stages then run
as one script a stage (``flow/*.tcl``), each starting from the database of
the stage before it. The partition is placed and routed first, and the top
is placed on the partition's abstract and timing views. After detailed
routing, a repair stage (``flow/eco.tcl``) times the extracted layout at SS
and FF and repairs what still fails, and the finish stage then adds fill
and writes the final files. A stage
reruns when the content of one of its inputs changes, because each stage
depends on a stamp that hashes its scripts, settings, the stamp of the
stage before it and the tool's version. The tools are named only in
``tools/``, whose README says which tool runs each step.

A later functional change of the top comes as an ECO on its final
database (``flow/functional_eco.tcl``, Release 1.1 Change and ECO Plan).
The changed RTL is synthesized with the same script, given the scan chains
of the routed top (``flow/eco_scan_map.tcl``, ``flow/eco_target.tcl``),
and brought in by functional match, so that only the logic that differs
is placed, repaired and routed while every cell of the base keeps its
place. Its settings are in ``flow/config/functional_eco.tcl``, and its
make rules in ``flow/functional_eco.mk``.

A later release of a level can also be implemented again in a folder of
its own (``build/LEVEL-RELEASE``), with the level's scripts, settings and
constraints and its own netlist: the stage runner passes ``LEVEL_DIR`` to
every stage, and ``DESIGN_OF_LEVEL-RELEASE`` names the level. Releases 1.2
and 1.3 of the top are built so, by the shared rules of ``flow/respin.mk``,
and each release's own targets are in ``flow/release_1_2.mk`` and
``flow/release_1_3.mk``. Pin groups of ports that only a later release has
stand in ``top_added_pin_groups`` and are placed only where the netlist has
those ports.

A release may add settings of its own in ``flow/config/release-N.tcl``,
which every stage of its folder reads after the shared ones. Release 1.3
uses them for two stages of its own and two additions to shared stages, as
the following table gives.

==============================  =============================================
Stage                           Release 1.3 addition
==============================  =============================================
Spares (``flow/spares.tcl``)    After the scan swap: spare clusters placed,
                                tied and fixed, with a plan of their places
Global placement                Starts from the spare stage (``place_start``)
Clock tree                      Delay cells at ``page_ready``
                                (``port_hold_ports``), and the lane views
                                that time ``scan_en`` (``lane_timing_view``)
Shift repair                    Hold repair with the 1.3 shift constraints
(``flow/shift_repair.tcl``)     after the tree; global routing starts from
                                it (``route_start``)
==============================  =============================================

Release 2.0 builds both levels again, the lane in ``build/cmp_lane-2.0``
and the top in ``build/kotare_cmp-2.0``, with constraints of their own
(``SDC_OF_LEVEL-RELEASE``) and the synthesis script's ``SYNTH_SDC``. Its
settings (``flow/config/release-2.0.tcl``) take the 1.3 additions at the
top, leave out the delay cells at ``page_ready``, repair the top to 40 ps
at global routing (``route_setup_margin``), and set
``port_min_at_reference`` at both levels. With it, a port's ``-min``
budget stays at a reference pin, chosen again at every update of the
budgets (``flow/port_budgets.tcl``), so that a session with both corners
times each corner's hold from that corner's own clock arrival. Without it,
the earliest mean arrival over the corners serves both, which at SS is the
FF arrival.

A change in metal alone runs as one stage on a routed top
(``flow/metal_eco.tcl``), as release 1.4 does on the 1.3 top. It reads a
table of used spares, with the net on every pin, and a table of the base
cells' pins that move to new nets, and refuses a table whose cell, pin or
tie does not match the layout. It removes the wires of every net whose
pins changed and routes those nets again, first globally and then in
detail, with the level's layers and router settings. No placement, sizing
or repair runs, so every cell keeps its master and place. Its report gives
the timing before and after, the counts of cells added, removed or changed
(all zero for a metal change), the rerouted nets, the neighbours that the
router rerouted without a change of pins (clock and ``scan_en`` nets
marked), and the router's violations. With ``ECO_ESTIMATE`` it stops after
the netlist change and times the new paths on placement parasitics, which
a plan can quote before any ECO run (``make r14-estimate``).

Every stage reads the technology set-up, which ``make tech`` generates into
``build/tech/`` from the installed kit with ``flow/tech/make_tech.tcl``. The
set-up only tightens the kit's own choices. It holds the following
settings, and the flow reads each of them only from the generated files.

================================  ========================================  =================================
Setting                           Generated file                            Set in
================================  ========================================  =================================
Don't-use list, with a reason     ``dont_use.txt``, ``tech(dont_use)``      ``bars`` in ``make_tech.tcl``
Hold-fix delay cells              ``hold_cells.txt``, ``tech(hold_cells)``  HB cells of the kit, RVT only
Clock-tree buffers and inverters  ``clock_cells.txt``, ``tech(clock_*)``    RVT and LVT cells not barred
SLVT cap                          ``tech(slvt_cap)``                        ``slvt_cap`` in ``make_tech.tcl``
Layer limits of each level        ``tech(LEVEL,*_layers)``                  ``layers`` in ``make_tech.tcl``
Layer RC before extraction        ``rc_LEVEL.tcl``                          ``flow/tech/layer_rc.csv``
Cell flavors, kinds and areas     ``cells.tsv``, ``tech.json``              the kit's SS Liberty
================================  ========================================  =================================

The same settings reach make as ``tech.mk`` and the checks as
``tech.json``. The delay cells stay on the don't-use list and are freed
only inside the hold repair of the clock-tree and global-route stages, so
no other stage places them. The clock root buffer and the buffer of small
gated trees are named in ``flow/config/cts.tcl``.

2. Flow Kit
===========

``make flow-kit`` gathers the settings that a new block starts from into
``build/handoff/flow``. It runs the technology set-up first if its inputs
have changed, and then copies the files of the following table. The kit's
``index.rst`` is generated with it by ``scripts/flow_index.py``. It lists
every file with its SHA-256 and gives the counts of the cell lists, the
SLVT cap and the layer limits as the set-up generated them.

================  ========================================================
Folder            Contents
================  ========================================================
``generated/``    The set-up's lists, ``tech.tcl``, ``tech.mk``,
                  ``tech.json`` and ``rc_LEVEL.tcl``
``flow/tech/``    ``make_tech.tcl`` and the fitted ``layer_rc.csv``
``flow/config/``  The settings of every layout stage
``scripts/``      The layer RC fit and the extraction that it is fitted to
================  ========================================================

The files outside ``generated/`` keep their paths in the repository. The
files in ``generated/`` record this block's set-up. A new block makes them
again with ``make tech`` from its own kit and can compare the two, for
example with ``diff``, to see what a newer kit changes.

3. Taking Up the Flow
=====================

3.1 Files
---------

A new block takes the repository's flow as a whole (``Makefile``,
``flow/``, ``scripts/``, ``tools/``) and sets the files of the following
table, in this order. Each later file depends on the ones before it.

====  =======================================  ===================================================
Step  Files                                    What the block sets
====  =======================================  ===================================================
1     ``design.json``, ``designs/LEVEL.json``  Top module, RTL files, clocks, resets and the bench
2     ``constraints/LEVEL.func.sdc``,          Clocks, uncertainty, derates and port budgets,
      ``constraints/LEVEL.shift.sdc``          arranged by clock and interface, for each mode
3     ``signoff/LEVEL.toml``                   Modes, macros, scan insertion, crossings and
                                               allowances, each with its reason
4     ``signoff/LEVEL.limits.toml``            The customer's targets, which the flow never edits
5     ``flow/tech/make_tech.tcl``              Level names and layer limits (``layers``), the
                                               SLVT cap and any further don't-use rows
6     ``flow/config/floorplan.tcl``            Outlines, macro sites and orientations, pin groups
7     ``flow/config/power.tcl``                Rails, straps, mesh and via stacks
8     ``flow/config/place.tcl``, ``scan.tcl``  Taps, densities, repair, scan twins and chains
9     ``flow/config/cts.tcl``, ``route.tcl``   Clock cells and margins, routing layers and fill
10    ``flow/config/LEVEL.tcl``                Settings of one level, such as its top layer
====  =======================================  ===================================================

The layout scripts find their objects by query from these settings, but
the level names ``cmp_lane`` and ``kotare_cmp`` are also written in the
Makefile and its includes, in several stage scripts (``flow/common.tcl``,
``cts.tcl``, ``global_place.tcl``, ``final_place.tcl``, ``scan_stitch.tcl``
and ``taps.tcl``), in the checks of ``scripts/``, in ``tools/`` and in the
landing checks (``.ci/run``). ``grep -rl cmp_lane`` lists every such file.
A new block renames the levels there, and writes its own floorplan, macro
and power scripts (``flow/lane_*.tcl``, ``flow/top_*.tcl``) from its data
flow. The routing top
layer of ``flow/config/route.tcl`` and ``flow/config/LEVEL.tcl`` must equal
the top of the set-up's signal layers, because no check compares the two.
The floorplan check (``make check-floorplan``) holds the set-up's layers to
``signoff/LEVEL.limits.toml``.

A new block on the same kit and layer stack can start from this block's
layer RC table and fit it again once it has a routed layout. A new kit or
a new stack starts from the kit's own estimates, written with ``tclsh
flow/tech/make_tech.tcl -seed_rc flow/tech/layer_rc.csv``.

3.2 Targets
-----------

A new block is brought up with the make targets of the following table,
in this order. Each target also runs the targets that it needs.

====  =========================================  ====================================================
Step  Target                                     Result
====  =========================================  ====================================================
1     ``make tech``                              The set-up in ``build/tech``, to be read through
2     ``make synth count``                       Both netlists and the cell counts
3     ``make lane-size``                         The partition outline from its netlist
4     ``make lane-timing check-floorplan-lane``  The placed partition, its timing and floorplan check
5     ``make early-lane``                        The early sign-off of the placed partition
6     ``make lane-final lane-signoff-timing``    The routed partition with its views, and its timing
7     ``make top-final top-signoff-timing``      The routed top on the partition's views
8     ``make extract-lane extract-top``          Both levels extracted with OpenRCX
9     ``make fit-layer-rc``                      The layer RC table fitted to that extraction
10    ``make signoff-checks``                    Margins, Vt mix, cells, RC, correlation, flat timing
11    ``make release``                           Both whole sign-offs with the release bars, the
                                                 checks, the hand-off views and the flow kit
12    ``make pin-table``                         The pin table of the integration notes
====  =========================================  ====================================================

The top's early sign-off takes its synthesized netlist until the top is
placed (``make early-top TOP_EARLY_INPUT=build/kotare_cmp/synth/kotare_cmp.v``),
as the landing checks do, because the placed top needs the routed
partition's views.

Step 9 writes over ``flow/tech/layer_rc.csv``. That changes the set-up, so
every stage from synthesis on runs again, and steps 6 to 8 are repeated on
the new layout before its figures count. The fit and the figures that it
gave on this block are given in the Kotare-CMP Correlation Record.

Every check that the project writes has a failure demonstration under the
check's name with ``-demo``. A new block runs them once its first layout
exists, to see that each check still fails on a bad input of its own.
