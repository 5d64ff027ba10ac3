.. ============================================================================
.. R027-release-1.4-checks.rst
.. Project checks of the 1.4 top with the closed scan gaps
.. ============================================================================

===========================================
R027 Project Checks of the 1.4 Top
===========================================

1. Run
======

The project's checks ran on the 1.4 top of R025 (DEF ``3773f7cc``) with
``make r14-checks`` at commit ``c0fc8b2``, which adds the capture and
reset-after-shift tests that close the two test gaps of release 1.3. The
release run R026 started from an earlier commit and ran the 1.3 forms of
those two tests, so the figures of the new forms are this run's. It took
27 minutes beside the release run.

2. Results
==========

The run ended as follows.

.. code-block:: text

   scan chains: PASS 24 chains, 22889 flops, 0 faults
   capture: PASS clk domain, 549336 bits compared, rounds run 24
   capture: PASS hclk domain, 549336 bits compared, rounds run 24
   check-capture-gate-demo: both faulty gates failed on seeds 1 2 3 4, as they must
   check-capture-lane-demo: u_lane2 with scan_en high failed on seeds 1 2 3 4, as it must
   check-reset-shift: PASS, the block is in its reset state after a shift and both resets
   check-reset-shift-hresetn-demo: without hresetn every seed kept the shifted SCRATCH and failed, as it must
   spares: PASS 26 clusters, 650 spares of which 46 used, 52 ties, unused flop reach 22.27 um
   mask-layers: PASS no base layer differs, 12 metal and via layers differ, 42 compared
   r14-checks: failed: check-model-top

The following table gives each check.

==========================  ===========================================  =============
Check                       Result                                       Verdict
==========================  ===========================================  =============
Scan shift                  24 chains, 22,889 flops; faulty copies fail  pass
Four-state reset            every control output known                   pass
Flat timing, shift          +163.0 ps setup SS, +10.7 ps hold FF         pass
Clock insertion             lanes within their bounds                    pass
Capture, 24 rounds          549,336 bits a domain                        pass
Capture, wrong gate enable  ENA tied high, or link 1 on link 0's net     fails, as due
Capture, lane scan_en high  lane 2 fails on seeds 1 to 4                 fails, as due
Reset after shift           8 seeds pass                                 pass
Reset without hresetn       24 of 24 seeds fail on SCRATCH               fails, as due
Spares with the table       46 used as listed, 604 tied and open         pass
Mask layers, 1.3 to 1.4     M2 to M7 and V1 to V6, no base layer         pass
Mask layers, 1.2 to 1.3     11 base layers differ                        fails, as due
Timing model                rst_n 157 to 274 ps more in the model        miss
==========================  ===========================================  =============

The timing model misses at ``rst_n`` alone, by 274.3, 199.4 and 157.2 ps
at SS, TT and FF, as on 1.3, for the reason that ``signoff/pending`` gives.

3. Not Checked
==============

The capture demonstrations ran four seeds each here. During their
development the same two demonstrations failed on each of 24 seeds, but
those runs are not recorded. A gate wired to another gate's enable fails
only in a round where the two enables differ.
