.. ============================================================================
.. integration.rst
.. Notes for placing Kotare-CMP in the aggregator
.. ============================================================================

============================
Kotare-CMP Integration Notes
============================

1. Placement in the Aggregator
==============================

The aggregator carries two Kotare-CMP blocks, one for each detector half.
Each block is a 5:1 strip of about 522 by 104 um. Its south edge faces the
link receivers, its north edge the readout DMA, and its west edge the
AHB-Lite fabric. Input stream N enters the south edge in front of lane N, and
``clk`` and ``rst_n`` enter the south edge at the middle. The page stream and
the scan ports leave the north edge in front of the top region.

2. Clocks and Resets
====================

``clk`` runs at 1.0 GHz and ``hclk`` at 250 MHz, with no phase relation.
Both run at 100 MHz in scan shift. ``rst_n`` may be asserted and released at
any time and must stay low for at least 32 ``clk`` cycles. ``hresetn`` must
be released synchronously to ``hclk``, as AHB-Lite requires, and must stay
low for at least 8 ``hclk`` cycles. The behaviour of each reset is given in
the Kotare-CMP Interface Specification, section 9.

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

M8 and M9 carry the block's power mesh. The aggregator's grid connects to
its M9 straps, which are 1.6 um wide and run north to south in VSS and VDD
pairs at an 8.64 um pitch. Static IR drop is held to 2.0% of the supply in
the top and 1.0% inside each lane, which together make up the 3% rail
budget, with the M9 straps taken as ideal supplies.

5. Scan
=======

The block has 20 scan chains, all with ``scan_en`` as the shift enable.
Chains 0 to 15 run through the lanes, chains 16 to 18 are on ``clk`` and
chain 19 is on ``hclk``. ASAP7 scan flip-flops have only an inverting
output, so a chain may invert. The chain lengths are listed in the report
of the scan check (``build/checks/scan-top/chains.rpt``).

6. Hand-off Views
=================

A release holds, for the top and for the lane partition, the GDS, the final
netlist, the extracted SPEF and the SDC of each mode, and for the lane also
the LEF abstract and Liberty views at the SS, TT and FF corners. ``make
handoff`` builds them from a clean checkout into ``build/handoff/LEVEL``.
ASAP7 has one set of RC rules, so one SPEF serves every corner. The SDC
files are those of ``constraints/``, read on the final layout and written
out again, so that each port budget names the register clock pin that it
counts from and no longer calls the procedures of the sign-off command that
the sources use.
