.. ============================================================================
.. R015-eco-stage.rst
.. Repair stage after detailed routing, and its demonstration
.. ============================================================================

========================================
R015 Repair Stage After Detailed Routing
========================================

1. Stage
========

Until this run nothing was timed or repaired between detailed routing and
the finish stage, so a path that failed only on extracted wires reached
sign-off as it was. ``flow/eco.tcl`` now runs at both levels between
``route/3_detail`` and the finish stage, which starts from its database
``eco/1_eco.odb``. The stage has a content stamp like the others, which
hashes its script, ``flow/config/eco.tcl``, the level's settings and the
stamp of the detailed route.

The stage extracts the routed database with the kit's OpenRCX rules and
the via resistances of the layer table, as the RC check does, and reads
the result at SS and FF. It repairs only what fails there: setup or hold
slack under zero at either corner, or a max slew or max capacitance
violation. Repair runs with the repair commands of the earlier stages, inside one
incremental global route. Every cell that repair left alone is locked for
legalization, the changed nets lose their wires, and the detailed router
lays them again. The stage then extracts and times the result once more.
When nothing fails, it copies the routed database and DEF unchanged.

Each run writes ``eco/reports/1_eco.rpt`` with the figures before and
after and the counts of changed cells and nets, ``1_eco.changes.rpt`` with
each changed cell and its master before and after, and the worst paths
before and after repair.

2. Closed Design
================

Both levels were built to their final stage from the build of commit
``1eb5994``, with the new stage in place. Both stages had nothing to do.
The lane's report reads as follows.

.. code-block:: text

   result                   nothing to do
   setup_wns_ss_ps                  35.2         35.2
   hold_wns_ff_ps                    9.1          9.1
   max_slew                            0            0
   max_cap                             0            0

The top read +81.8 ps of setup at SS and +12.1 ps of hold at FF. The final
DEF files are byte for byte those of R011 and R013 (SHA-256 ``7c13c8a8...``
for the lane and ``8db22749...`` for the top), and so are the final GDS,
netlists, SPEF files and the lane's abstract and timing views. The build
was repeated twice after changes to the stage and its settings, with the
same hashes. ``signoff run signoff/cmp_lane.toml --only slack,electrical``
on the rebuilt lane passed with +39.6 ps of setup and +8.6 ps of hold. The
stage took 2.3 s at the lane and 3.9 s at the top.

3. Repair Demonstration
=======================

``make eco-demo`` breaks a copy of the routed lane in ``build/eco-demo``
with ``scripts/eco_break.tcl``, routes the copy again, and runs the stage
on it. The target fails unless the stage reports both failures before and
``repaired`` after, with no router violations.

The break takes the worst setup path at SS, to
``u_rice.g_field[1].u_field.k[0]`` of engine 0, and swaps its cells to
their weakest RVT master from the start of the path until it misses by
30 ps. Its cells were already of the smallest drive that repair may use,
so five cells went from LVT or SLVT to RVT. It then takes the worst hold path at FF that has
a hold buffer and starts at an RVT register, to the scan input of
``u_field.sum[2]`` of field 2. The buffer ``hold3666`` is removed, which
left 5.3 ps, and the launching register ``u_input.skid_data[78]`` is swapped
to SLVT, until the path misses by 5 ps.

The stage found both failures and repaired them as follows.

.. code-block:: text

   result                   repaired
   figure                         before        after
   setup_wns_ss_ps                 -39.8         19.5
   setup_tns_ss_ps                 -45.2          0.0
   setup_failing                       2            0
   hold_wns_ff_ps                   -6.4          9.1
   hold_wns_ss_ps                   -1.2         29.6
   hold_failing                        1            0
   changed_cells                       6
   changed_nets                       16
   other_nets_moved                    0
   router_violations                   0

Setup repair swapped four cells of the path to LVT or SLVT, and hold
repair added a chain of two HB1xp67 buffers in front of the scan input. Repair placed
both buffers on free sites, so legalization moved no cell. The router laid
the 16 changed nets again and moved no other wire.

The broken and repaired DEF files were also extracted with
``scripts/extract_rcx.tcl`` and timed in OpenROAD, outside the layout
tool. The figures of both timers are given in the following table.

===============================  ===========  ===========  ===========  ===========
Figure                           Broken,      Repaired,    Broken,      Repaired,
                                 stage        stage        OpenROAD     OpenROAD
===============================  ===========  ===========  ===========  ===========
Setup, worst at SS               -39.8 ps     +19.5 ps     -34.9 ps     +24.3 ps
Hold, worst at FF                -6.4 ps      +9.1 ps      -6.4 ps      +8.6 ps
Hold, worst at SS                -1.2 ps      +29.6 ps     -1.2 ps      +28.7 ps
===============================  ===========  ===========  ===========  ===========

A first version repaired hold to the 5 ps margin of the earlier stages.
It added nine buffers, seven of them on shift paths of the lane that met
hold on extracted wires (the old worst, ``u_residual.value[0]`` at
+9.1 ps, among them). The stage now keeps 2 ps, which added the two
buffers that the failing path needs. The cell check of the sign-off
scripts counts delay cells only from a stage that runs hold repair, and
failed the demonstration's two buffers as from none, so the stage's DEF is
now one of its repair stages. With it the check passed on the repaired
copy.

The check of the target was seen to fail on the closed lane's report
(``nothing to do``), on an empty report and on a report edited to
``still fails``.

4. Not Checked
==============

- Sign-off was not run on the repaired copy, because its configuration
  names the final DEF. The copy was timed by the stage and by OpenROAD
  only.
- Legalization of a cell that repair made wider, max slew and max
  capacitance repair, and a repair at the top level were not exercised.
  The demonstration needed neither a larger cell nor repair_design.
- The layout tool reads outputs that are budgeted to a register's clock
  pin about 30 ps short of sign-off (R012), so the stage can start a repair
  on such an output that sign-off would pass. No such output fails now.
- The stage starts at any slack under zero as the layout tool reads it,
  with no margin. That timer read the lane's worst setup path 4.4 ps short
  of sign-off here.
