.. ============================================================================
.. design_review.rst
.. Review findings against the plan and their fixes
.. ============================================================================

========================
Kotare-CMP Design Review
========================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row gives a case that broke the plan, its
severity, the fix now in the Kotare-CMP Design Specification or the
Kotare-CMP Interface Specification, and the test or run that covers it. Rows
R1 to R9 come from the first review, S1 to S5 from a second review of the
plan, and D1 to D3 from the review of the specification while it was
written. Test names are bench runs (``+test=NAME``) unless stated otherwise.

The table lists every finding.

====  =================================================  ========  ==============================================  ============================
Row   Failing case                                       Severity  Fix, or reason for none                         Covered by
====  =================================================  ========  ==============================================  ============================
R1    A page closed by the merger on idle time while a   high      The lane decides every page boundary and marks  ``flush`` (beats in each of
      beat is still in the lane loses or repeats the               the closing pair. A partial pair never closes   16 cycles around a close),
      bits of a re-sent partial pair.                              a page (interface 5.3, 6).                      every run's page decoder
R2    Identical crossings at full rate hold the partial  high      The partial pair is sent once its oldest bits   ``make check-latency``
      pair until cycle 22, past the 20-cycle bound.                have waited four cycles and the staging buffer
                                                                   is empty (interface 6).
R3    Long codes at a crossing start stall a 5:2 stream  high      Output buffer after the lane shifter, four      ``workload``
      once per crossing (7,680 objects per kcycle).                words in and one pair out a cycle. Sized to 16
                                                                   words by S2.
R4    A start beat with no object swaps references       medium    A marker is coded on every start beat, with a   ``crossings``
      but leaves nothing in the stream, so the decoder             prefix no object code begins with
      diverges.                                                    (interface 4.6).
R5    A core reset during a waited AHB access ends it    medium    A waiting access ends with ERROR when the core  ``both_resets``
      as OKAY although nothing was written.                        reset reaches the AHB side (interface 9.1).
R6    A closed clock gate keeps synchronously reset      medium    The gate wrapper is forced open while its       four-state reset
      registers out of reset.                                      domain's synchronized reset is asserted.        simulation, ``core_reset``
R7    The lane outline sized at synthesis is at 58%      medium    The outline is sized at RTL freeze for 54% of   floorplan check on the
      before the clock tree.                                       the routed lane, with scan, hold buffers and    placed and routed lane
                                                                   the tree counted.
R8    The strip leaves no west margin, and short row     medium    A 10 um west margin, and a tap placed by        early sign-off, placement
      segments beside macros get no taps.                          script in every short row segment.              check
R9    The cell ceilings allow three times the planned    low       Not changed. The ceiling guards against gross   cell report of every
      size.                                                        error. The planned sizes are held by the        synthesis in runs/
                                                                   project's own cell report.
S1    A flushed lane closing on pair 0 needs bank 7 for  high      An early close fills the rest of the page with  ``flush`` (all lanes
      its header in a slot that another lane owns, so              zero pairs, so the closing pair and its header  flushed together)
      one header is lost.                                          are always pair 3 in bank pair 3.
S2    With the staging FIFO stopped, the beats in        high      16-word output buffer, held when more than      ``backpressure``, assertion
      stages 7 and 8 overflow an 8-word buffer held at             eight words wait after the actual drain.        in the lane packer
      four waiting words.
S3    An AHB access in the first cycle after hresetn     medium    Address capture and ``hreadyout`` are reset     ``ahb_reset``
      rises is lost, or hangs with no record.                      by ``hresetn`` itself. A captured access waits
                                                                   until the synchronized reset has ended.
S4    A core reset just after a register read returns    medium    The bridge's read-data register has no reset    ``both_resets``
      zero with OKAY.                                              and changes only on the next core read.
S5    A page whose last code ends on a pair boundary is  medium    An early close with no partial pair sends zero  ``flush``
      never closed by a flush or the idle time.                    pairs up to the closing pair 3.
D1    A start beat with keep 00 followed by full beats   high      References are addressed by the slot index of   ``crossings``
      misaligns beat index and object rank, so the                 the object, not by the beat index
      decoder uses the wrong references.                           (interface 4.2).
D2    With the escape written as six ones and raw bits,  high      The escape prefix is six ones and a zero. The   ``crossings``, ``escapes``
      no prefix is left for the marker.                            marker is seven ones (interface 4.4, 4.6).
D3    The banks' read data lasts one cycle, because the  medium    The page reader reads only when its four-beat   ``workload``,
      next odd cycle writes, so a stalled page stream              output store can take the page, and captures    ``backpressure``
      would lose a page.                                           the data in the next cycle.
====  =================================================  ========  ==============================================  ============================

2. Release 1.1 Findings
=======================

The release 1.1 change was reviewed before its ECO was run, with the
requirements, the specification change, the ECO plan and the RTL patch, by
a reviewer who had no part in them. The review hunted faults at limits,
resets and mode changes. Each row gives the failing case, its severity, the
fix now in the Interface Specification, the Design Specification, the
Release 1.1 Change and ECO Plan or the ECO scripts, and the test or run that
covers it.

The table lists every finding.

====  =================================================  ========  ==============================================  ============================
Row   Failing case                                       Severity  Fix, or reason for none                         Covered by
====  =================================================  ========  ==============================================  ============================
E1    A stall register clocked from the lane's clock     high      Each stall register gets its own clock from     ECO sign-off ``clocks``
      pin runs about 200 ps ahead of the counters,                 the top tree through repeaters, timed to the    (slew, port skew), hold
      because the lane's own tree comes after the pin,             port registers' mean arrival. The lanes'        at FF in both modes
      so hold fails at FF, and the extra wire moves                clock nets stay as in 1.0 (plan, section 4).    (R020)
      the lane's clock arrival.
E2    With valid held across a core reset, the spec      medium    The spec states that edges r and r + 1 never    ``stalls`` (valid held
      said both that counting starts at r + 2 and that             count and later held-off edges do (interface    across the release, exact
      every held-off cycle after the release counts.               8.2).                                           count read after it)
E3    r is undefined for an asynchronous rst_n that      low       The spec defines r by the setup time and        None: the RTL runs change
      rises inside the synchronizer's setup window.                allows it to move by one edge.                  rst_n away from clk edges
E4    Chains 16 and 17 grow by 66 flops and chain 18     medium    44 new flops go to each of chains 16, 17 and    ``check-scan-top`` on the
      does not, so the top's chains differ in length.              18, which stay equal at 2,329 (plan, section    ECO netlist (R020)
                                                                   5).
E5    New flops at a chain's end replace the scan        medium    The new flops join each chain between two       ECO report: no 1.0 cell
      output's buffer, a removed 1.0 cell.                         flops that no cell parts, where it passes       of a chain removed;
                                                                   nearest the register block.                     ``frozen`` (R020)
E6    The new scan enable buffers load the scan_en port  medium    The new flops get their own tree of at most 8   ECO sign-off
      net with 18 loads, breaking the 8-load rule.                 loads a buffer, hung from the port buffer's     ``electrical``,
                                                                   net.                                            ``check-scan-top`` (R020)
E7    The 1.0 testbench expects ID 0x4B430001 and reads  medium    A testbench patch with the stall model, the     ``make bench-1.1``,
      0x11C to 0x14C as gaps, and nothing tests the                ``stalls`` and ``stalls_wrap`` runs, and        ``make bench-1.1-demo``,
      counters.                                                    three faulty designs that it must fail.         ECO sign-off ``mutants``
E8    The modulo 2^32 wrap needs 4.3 s of stalls, which  low       The RTL-only run ``stalls_wrap`` sets each      ``stalls_wrap`` in
      no testbench reaches at the ports.                           counter near 2^32 and reads across the wrap.    ``make bench-1.1``
E9    The ID has no fields, so 1.0 software rejects a    medium    ID bits 15:0 are the register map's revision,   ``registers`` (ID read)
      1.1 part and cannot tell whether LANEn_STALLS                and later revisions only add registers
      exists.                                                      (interface 8.2).
E10   The plan's wire table assumed lane 2 and 3         low       The plan gives one placement, beside the        ECO global route timing
      counters beside the east of the top region while             register block, and its wires up to 290 um.     (R020)
      placing all counters at its west side.
E11   A core reset during a pending read can be          low       Not changed, as in 1.0. On the 1.0 layout the   Crossing slacks in the
      acknowledged before the AHB side sees the reset,             reset reaches the AHB side 0.69 ns before the   sign-off timing (R018,
      within the 1.0 ns bound of both crossings.                   acknowledge can, at SS. The bound itself        R020)
                                                                   allows the race, which is listed as a
                                                                   weakness.
E12   A scan shift leaves the counters at shifted        low       The interface specification, section 11, now    None: the RTL has no scan
      values, and the spec did not say a reset must                requires a core reset after a shift.
      follow.
====  =================================================  ========  ==============================================  ============================

3. Release 1.2 Findings
=======================

The release 1.2 plan was reviewed before the release run, with the
requirements, the change and the plan, by a reviewer who had no part in
them. The review hunted faults in shift timing and hold, mode changes and
the pin frame, and found no high-severity fault. Each row gives the failing
case, its severity, the fix now in the Interface Specification or the
Release 1.2 Change and Implementation Plan, and the test or run that covers
it.

The table lists every finding.

====  =================================================  ========  ==============================================  ============================
Row   Failing case                                       Severity  Fix, or reason for none                         Covered by
====  =================================================  ========  ==============================================  ============================
F1    Neither mode times a change of scan_en, so a late  medium    Not changed, as in 1.0: the shift constraints   None: no capture mode is
      fall before the capture edge, at the flops' SE or            hold scan_en at 1. The capture rules (scan_en   timed or simulated
      the clock gates' SE, shows in no report. Captures            settled one shift period before an edge, one
      between clk and hclk are not timed either.                   domain a capture cycle) are now in the
                                                                   interface specification, section 11, and the
                                                                   switch is listed as a weakness.
F2    After a shift only rst_n was required, so the AHB  medium    Both resets are now required after a shift,     None: no testbench resets
      domain (chain 19) can start in a shifted state,              each for its minimum length (interface          after a shift; listed as a
      write SCRATCH or answer ERROR with no transfer.              specification, section 11).                     weakness
F3    The plan gave chain ends 45 to 65 um from their    low       The plan gives the measured distances and the   Sign-off slack of the scan
      pins and the 4 ns shift budget. The placed ends              binding budget.                                 ports in both modes (R021)
      lie 30 to 70 um away, and the 400 ps functional
      budget on clk binds.
F4    The plan gave the pin-group ends (191.3 and 340.9  low       The plan gives the pins, scan_out[7] at         Floorplan check, 1.2 pin
      um) as the nearest lane scan pins.                           186.780 um and scan_out[11] at 345.420 um.      table
F5    The plan gave 23.29 us as 1.0's scan load, which   low       The plan and the interface specification give   Chain trace of the 1.0 and
      holds 2,285 flops a chain (22.85 us).                        each release's load.                            1.2 netlists
F6    The interface specification kept 20 scan ports,    low       Port table, chain table with each release's     Sign-off design check reads
      three core chains and 'software tells the                    lengths, and the ID sentence, which now speaks  the specification; bench-1.2
      releases apart by ID', which 1.1 and 1.2 now                 of register maps, are updated. The plan names   reads ID
      share.                                                       the 1.2 pin table.
F7    The plan did not describe the testbench patch,     low       The plan describes the testbench patch. The     bench-1.2, bench-1.2-demo,
      and the RTL patch also edits the comment at the              comment edit is kept, because it changes no     check-xprop
      ID value.                                                    function and states the value's revision.
====  =================================================  ========  ==============================================  ============================

4. Release 1.3 Findings
=======================

The release 1.3 plan was reviewed before its release run, with the
requirements, the change and the plan, by a reviewer who had no part in
them. The review hunted faults in the spares against DRC, LVS, equivalence,
scan, timing and power, in the timing of ``scan_en`` at SS and FF and
across the change between shift and capture, and in the tests. It found one
high-severity fault, G1, which a trial sign-off of the constraints then
showed. Each row gives the failing case, its severity, the fix now in the
Interface Specification, the Release 1.3 Change and Implementation Plan or
the flow, and the test or run that covers it. Rows F1 and F2 of release 1.2
get their tests here (G2 and G3).

The table lists every finding.

====  =================================================  ========  ==============================================  ============================
Row   Failing case                                       Severity  Fix, or reason for none                         Covered by
====  =================================================  ========  ==============================================  ============================
G1    A second delay on scan_en against hclk, with the   high      One delay against clk. The clocks are driven    Sign-off constrained,
      cross pairs cut by false paths, leaves paths                 in phase in shift (interface specification,     exceptions and slack in
      between the clocks unbounded, and sign-off's                 section 11), so the hclk SE pins are timed as   shift mode on the 1.3
      constrained check fails. The 1.0 ns bounds                   clk-to-hclk paths. The bounds between the       layout; release run
      between the clocks would catch scan_en instead.              domains start at their registers (plan 3.1).
G2    A second netlist copy as the capture reference     medium    The reference is the same netlist's D pins,     ``check-capture`` in both
      cannot reach the loaded state or the macros'                 read through the hierarchy around the edge;     domains, and
      contents, and shares a faulty SE net with the                the macros are filled by the bench. A copy      ``check-capture-demo``
      design under test. Closes 1.2's F1 with G1.                  with one hclk flop's SE tied high must fail.
                                                                   No faulty clock gate or lane scan_en copy is
                                                                   run (listed as a weakness).
G3    The run with rst_n alone need not fail, because    medium    scan_en falls with both clocks stopped before   ``check-reset-shift``
      no listed check reads the AHB domain and a                   the resets. The first AHB transfer reads        (eight seeds),
      random load often leaves its reset synchronizer              SCRATCH, and BRIDGE, IDLE_LIMIT, STATUS and     ``check-reset-shift-demo``
      asserted. Closes 1.2's F2.                                   every lane counter are read after the burst.    (24 seeds, at least one
                                                                   The demonstration runs 24 seeds and needs the   failing on SCRATCH)
                                                                   failure in at least one.
G4    The port delay of page_ready had a 20 ps guard,    medium    A 60 ps guard (a 40 ps guard was tried and      Clock-tree and global
      under the 36 ps by which 1.2's resizing broke                lost 45 ps at global route), the cells marked   route logs, and the run
      hold, could be swapped for a faster cell, and                dont_touch, and an error if the paths keep      record
      was not checked for setup.                                   less than the 40 ps setup margin (plan 5.2).
G5    The stitch holds the enable tree's nets from       medium    The shift repair stage frees the nets for its   Shift repair stage log;
      repair, so the shift repair could not put hold               repair and holds them again. Sign-off times     sign-off hold in shift
      cells on them.                                               the routed layout in shift mode.                mode at FF
G6    78 spare flops without XOR or tie-high cells       medium    Five flops a cluster (130 in all), two XOR2x2   ``check-spares`` (mix and
      cannot make a change the size of the 1.1 stall               and a TIEHIx1, 650 spares, 2.0% of the placed   count of every cluster)
      counters (128 flops).                                        cells; the capacity is stated (plan 2.1).
G7    A used spare flop leaves scan, chain 23 is full,   low       The plan and the integration notes say how a    None: no change of
      and an hclk change needs another clock.                      used spare joins a chain and takes an hclk      function is made in 1.3
                                                                   leaf. Spares count in no fault figure.
G8    The interface specification said that neither      low       Section 11 and the port table give the shift    Sign-off's design check
      mode times scan_en.                                          timing of scan_en and the in-phase clocks.      reads the specification
G9    The cause of the thin clock-tree margin is         low       The run record gives the worst path of the      Run record of the 1.3
      asserted, not shown.                                         clock-tree stage with its setup and hold        implementation
                                                                   before and after each repair.
G10   Nothing checks that the new lane views differ      low       ``check-lane-scan-views`` compares every arc    ``check-lane-scan-views``
      from 1.0's only at scan_en.                                  of the two sets at each corner; the SS view     and its failing comparison
                                                                   against the FF scan view must fail.
G11   The count of tied inputs was wrong, and the        low       The plan gives the distance as a straight       ``check-spares``
      distance to a cluster was not defined.                       line between centres, with the route distance
                                                                   of the farthest flops.
====  =================================================  ========  ==============================================  ============================

5. Release 1.4 Findings
=======================

The release 1.4 plan was reviewed after its placement estimate and before
its first ECO run, with the requirements, the change, the plan, its two
tables and the routed 1.3 top, by a reviewer who had no part in them. The
reviewer simulated every used spare from its cell function with the tied
pins low, every lane's next state on 6,376 counts against the saturating
count, and ``hrdata[0]`` over all 1,024 addresses, and recounted the
spares, nets, wire lengths and timing figures. None of that showed a fault
in the logic. The faults were in the tests, the checks and the wording.
Each row gives the failing case, its severity, the fix now in the Release
1.4 Change and ECO Plan, the testbench or the flow, and the test or run
that covers it.

The table lists every finding.

====  =================================================  ========  ==============================================  ============================
Row   Failing case                                       Severity  Fix, or reason for none                         Covered by
====  =================================================  ========  ==============================================  ============================
H1    The 1.3 testbench expects ID 0x4B430002 and a      medium    A testbench patch with ID 0x4B430003, a         ``make bench-1.4``,
      stall count that wraps, its near-limit run works             saturating model, and a ``saturation`` run in   ``bench-1.4-demo``,
      only on RTL, and the sign-off list has no                    the sign-off list that places each lane's       ``bench-1.4-netlist``,
      saturation run, so a mutant of the compare                   count near the limit by RTL name, or at the     ``bench-1.4-netlist-demo``
      would survive.                                               counter flops' D pins in a final netlist.       (final 1.3 netlist fails)
H2    The plan's test stalls through the limit but does  medium    The ``saturation`` run asserts an AHB reset     ``bench-1.4`` and the five
      not hold a saturated counter across the AHB reset            during a read of a saturated counter and a      faulty designs of
      or clear it with the core reset.                             core reset of the minimum 32 cycles, and reads  ``bench-1.4-demo``;
                                                                   before and after each.                          ``formal-1.4``
H3    The two test gaps of 1.3 (wrong clock-gate         medium    The capture test predicts each gated flop from  The gate and lane demos of
      enable, lane scan_en held high) and the                      its gate's enable driver, with faulty copies    ``check-capture`` and the
      seed-dependent reset demonstration are not in                for both gaps, and the reset load releases the  ``hresetn`` demo of
      the plan.                                                    AHB reset synchronizer and inverts SCRATCH.     ``check-reset-shift``
H4    The router may reroute clock or scan_en nets as    medium    The ECO report lists every rerouted net that    ECO report (two scan_en
      neighbours (two scan_en nets in the first run),              the plan did not, marking clock and scan_en     nets, no clock net);
      and ``clock_tree`` holds cells, not wires, so                nets, and the shift mode is signed off again.   sign-off slack in both
      "the shift mode is unchanged" is not assured.                                                                modes
H5    Nothing fails if M8, M9, V7 or V8 change.          medium    [frozen] holds those layers, and ``ports``.     Sign-off ``frozen``
H6    The plan does not say which of the project's       medium    Flat timing, the timing model and the clock     ``r14-checks``; plan
      target checks run again on 1.4 and which are                 arrivals run again. Cells, thresholds,          section 7
      carried from 1.3.                                            utilization, stage margins, the RC estimate
                                                                   and correlation are carried, because no cell
                                                                   changed and the ECO has no such stage.
H7    Lane 3's worst new path is P from the chain, not   low       Corrected.                                      Plan section 5
      U.
H8    The chain nets' polarity and the stall net's       low       Reworded: some chain nets have an inverter;     Plan section 2.1
      buffers and scan loads do not fit lanes 2 and 3.             the scan input stays on the QN or the first
                                                                   buffer.
H9    "Each used spare's inputs leave the tie" while 60  low       Only the listed pins leave the tie.             Spare check with the
      inputs of 28 spares must stay tied.                                                                          change's table
H10   The wire total counts the B pins of the final      low       One connection a net; 2.4 mm of inputs and      Plan section 4
      gates twice, and the stage delays and load                   0.1 mm of outputs; 50 to 90 ps a stage; loads
      distances are stated loosely.                                at 2 to 11 um.
H11   The hand-off views are not mentioned, though the   low       The views and both modes' SDC are written       ``handoff``
      ID gate changes the ``hrdata[0]`` arc.                       again from the 1.4 database.
H12   The plan does not say where the review is kept.    low       This section.                                   This table
H13   A run is cited by its number.                      low       None: a run's number is its name in the run     None
                                                                   records.
H14   Cluster 04 loses no AO32 or NOR2 gate.             low       Corrected to clusters 02, 03, 08 and 09.        Plan section 8
====  =================================================  ========  ==============================================  ============================

6. Release 2.0 Findings
=======================

The targets of the 1.2 GHz grade were reviewed before the work began, in
rows V1 to V5, and the timing closure plan was reviewed after the trial
(R028) and before the release's sign-off runs, in rows W1 to W8, by a
reviewer who had no part in it. That reviewer read the requirements, the
plan, the trial record, both levels' constraints and settings, the locked
limits and the trial's reports, and checked the arithmetic of each figure.
Each row gives the failing case, its severity, the fix now in the Release
2.0 Timing Closure Plan, the constraints or the flow, and the test or run
that covers it.

The table lists every finding.

====  =================================================  ========  ==============================================  ============================
Row   Failing case                                       Severity  Fix, or reason for none                         Covered by
====  =================================================  ========  ==============================================  ============================
V1    The locked bench counts the lane's stages, so a    serious   2.0 keeps 1.4's behaviour at every port and     The locked bench on the 2.0
      register added to close a path fails it although             lane stage. The RTL may change only inside a    RTL and final netlists
      latency and throughput hold.                                 stage, and 2.0 changes none.                    (sign-off bench and
                                                                                                                   gatesim, ``bench-2.0``)
V2    The limits held the area, not the outline or the   serious   The locked limits bound die width and height,   Sign-off ``goals`` and
      pins, so a narrower top or a moved pin passed.               and both 2.0 configurations hold pins, pin      ``frozen``;
                                                                   order, ports and outline against the 1.3 top    ``check-pins-2.0``
                                                                   and the 1.0 lane.
V3    The locked open-items row ``*`` lets any 2.0 item  none      Kept. A listed row gives OPEN, never PASS, and  ``signoff run --release``
      stand open.                                                  the release bars allow nothing open.            on both 2.0 configurations
V4    The clock limit rounded up to 833.4 ps.            serious   Both the period and the crossing bound are      Sign-off ``sdc``
                                                                   0.8333 ns.
V5    A one-period crossing bound admits the reset and   medium    The margin is measured on the 2.0 layout at SS  ``report-reset-race-2.0``
      acknowledge race of row E11.                                 and FF and recorded. E11 stays a weakness.
W1    ``rst_n`` was given 334 ps to close its bound,     serious   ``rst_n`` keeps 400 ps in both modes, counted   Sign-off ``sdc``,
      which changes the aggregator's budget, while the             from ``clk`` at the port, so the bound holds    ``constrained`` and
      miss came from the tree's 336 ps of insertion                the outside delay and the inside path.          ``exceptions``; ``rst_n``
      that the budget from the mean arrival charged to                                                             slack; ``check-model-top``
      a bound that ignores latency.                                                                                on 2.0
W2    The per-corner hold budget keeps the reference     medium    The pin is chosen again at every update, once   Sign-off hold at FF at both
      pin chosen before parasitics, and sign-off                   parasitics are known. One pin serves both       levels; flat timing
      chooses its own pin at each corner, 8 ps apart               corners where sign-off takes one a corner, so   ``check-flat``
      at FF in the trial, against 5 ps of hold margin.             a few ps of difference remain and are listed.
W3    The plan names no run for flat timing, the model,  medium    Plan section 6 lists the project's checks on    ``r20-checks``,
      stage margins, RC and correlation, thresholds,               both levels, the pin comparison, equivalence,   ``check-pins-2.0``,
      scan, four-state reset, the reset race or power.             the benches, the reset race and power, and      ``eq-2.0``, ``bench-2.0``,
                                                                   ``make signoff`` runs them.                     ``make signoff``
W4    The tightest classes touch the banks and the       medium    Marked as estimates, with the setup margin      Plan section 3; release
      register files, whose views are typical only,                that the bank's slow view may take.             notes
      and the plan did not say so.
W5    The plan cited run D while later constraints had   medium    The runs after the plan are recorded with the   R029
      been built and not recorded.                                 constraints that they used.
W6    ``page_ready`` has no hold guard, and resizing     low       Its hold cells and slack are read from each     Stage reports
      took 36 to 45 ps of hold from it in 1.2 and 1.3.             stage's report. Listed.
W7    Several figures were misstated (the stream         low       Corrected.                                      Plan sections 2 to 5
      inputs, the FF offset, the class count, the
      sources of the power figures).
W8    The lane's stream-input budget was scaled, which   low       Derived from 400 ps and the top's input buffer  Plan section 2
      cut the top's share from 150 to 58 ps.                       and wire, 37 ps at sign-off.
====  =================================================  ========  ==============================================  ============================
