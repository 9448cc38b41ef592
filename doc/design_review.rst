.. ============================================================================
.. design_review.rst  Findings against the plan and their coverage
.. ============================================================================

=====================
Design review results
=====================

1 Findings
==========

The plan was reviewed against the requirements before design work began, and a
second set of cases was raised against the plan later. Each finding below gives
the failing case, its severity, the fix and the test or run that covers it.
Bench runs are named by their plusargs (``test=slips``), and the project's own
scripts by their file under scripts/.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The smoother held on bubbles while the stores counted cycles, so every
       decision near a bubble landed one word late.
     - serious
     - Every stage advances every cycle. The smoother line takes a copy of the
       last valid residual on a bubble, and the trellis holds (specification
       5.1, 7.2).
     - test=bubbles (random bubbles, bubbles at block boundaries and burst
       ends, slips beside them, one idle gap that closes every gate)
   * - R2
     - A slipped trace moved the weighted mean by 32 LSB, and a tracker fed
       with the full residual absorbed a slip after about 700 steps.
     - serious
     - Deviations are reduced modulo a quarter turn before weighting, and the
       trackers follow the quarter-turn deviation (specification 4.3, 4.4).
     - test=slips (four traces in one word, a trace two quadrants off, 1,500
       words after a slip)
   * - R3
     - Closed gates through a reset left gated control registers unreset, and
       in_ready could stay high in reset.
     - serious
     - The stretched reset is in every regional enable, and in_ready is low in
       reset (specification 9.3, 10.2).
     - test=core_reset, scripts/xcheck.sh (four-state simulation), gatesim
   * - R4
     - Feedback state without reset stayed unknown in four-state simulation
       and random in silicon.
     - serious
     - Every feedback register, valid bit, pointer and counter is reset.
     - scripts/xcheck.sh, gatesim from random starts and all ones
   * - R5
     - A carrier term in every enable locked the register interface with all
       carriers off and froze words in flight.
     - serious
     - Carrier enables act at entry only, words in flight keep their gates
       open, and ctl ignores the carriers.
     - test=carriers
   * - R6
     - Enable registers on the early trunk arrived 150 ps before the gated
       flops, breaking skew and the port-register clock check.
     - serious
     - Enable registers, synchronizers and reset logic sit on an ungated branch
       delay-matched to each gate.
     - scripts/clock_report.tcl (skew over every sink, enable slack at both
       corners), sign-off clocks. Run 017: ungated branches within 24 ps,
       enables met (worst +120.3 ps), skew 68.3 ps over every sink
   * - R7
     - A reset of one domain alone broke the toggle handshake: a write was
       invented, or a read ended OKAY with stale data.
     - serious
     - Each domain's reset state crosses into the other, accesses in and just
       after the other side's reset end with ERROR, and the toggles realign.
     - test=hreset, test=core_reset
   * - R8
     - The trunk to the sym tap was 210 um, giving 371 ps of insertion with
       derate.
     - serious
     - The sym tap moved toward (140, 40) and the budget is stated with
       derate.
     - scripts/clock_report.tcl (insertion at SS with the late derate). Run
       015: 368.9 ps at three symbol-memory clock pins; after the ECO of run
       016, 346.5 ps (run 017)
   * - R9
     - In shift, an hclk flop feeding a core flop missed hold by about 200 ps,
       and SE held at 1 left gated registers untimed.
     - moderate
     - hclk's tree is balanced to core_clk's insertion, and the flow's shift
       constraints leave the test pin free.
     - sign-off slack in shift at both corners. Run 015: one reset flop
       11.1 ps short at SS; run 017 after the ECO: met, hold +0.7 ps
   * - R10
     - Negating -128 wrapped to -128.
     - moderate
     - The negation saturates to +127 (specification 8.2).
     - test=slips (-128 components in every rotation)
   * - R11
     - A 16-tap smoother's group delay of 7.5 steps put a slip up to several
       words off.
     - moderate
     - Symmetric coefficients, output assigned to tap N/2-1, hold wins ties
       (specification 5.3).
     - test=noiseless (first rotated word exact)
   * - R12
     - The symbol columns' read and write bits took 40 to 50% of the M6
       tracks over the macros.
     - moderate
     - Sparse M6 straps over the columns, the trunk's east leg on M7, M4
       crossings between stacked macros.
     - run 013: global route with no overflow, 35.7% of the M6 tracks over
       the symbol columns, congestion map doc/images/congestion-m6.png
   * - R13
     - The locked planned size of 100,000 cells lets synthesis reach 150,000.
     - moderate
     - Not changed. The tap count is chosen to bring the count near 50,000.
     - 79,690 logic cells at 16 taps and 62,037 at 8 at first synthesis, so
       8 taps (README, run 005)
   * - S1
     - After reset, traces at a common phase of 300 LSB were all decoded a
       quarter turn off, and a trace with a static offset of 200 LSB stayed
       rotated.
     - serious
     - The first valid word seeds every offset from its full-turn difference
       to the lowest enabled trace (specification 4.2).
     - test=start_phase, test=core_reset (restart at 700 LSB)
   * - S2
     - An AHB access in the first cycle after hresetn rose was lost with an
       OKAY response.
     - serious
     - The address-phase capture works during the synchronized reset and holds
       the access with wait states until the reset ends.
     - test=hreset
   * - S3
     - The shift constraints left the flops behind a gate without a scan_clk
       edge, so their shift timing went unchecked.
     - serious
     - The sign-off and hand-off shift constraints leave the gates' test pin
       free, and a script fails on any scan flop without a scan_clk arrival.
     - scripts/shift_clocks.tcl in CI (run 008 shows it failing with scan_en
       held at the port), sign-off slack in shift
   * - S4
     - An access while core_clk was stopped in reset could hang the bus.
     - serious
     - core_rst_n is synchronized into hclk directly, and the core counts as in
       reset while it or the core's own reset state is asserted.
     - test=clock_stopped
   * - S5
     - Port budgets taken from the clock port left out the insertion delay,
       so input hold needed about 9,500 buffers.
     - moderate
     - The budgets count from the mean clock arrival at the port registers,
       as the limits define them, so the insertion is inside the budget's
       reference (specification 9.4).
     - sign-off slack (input hold at the fast corner) and clocks (port
       registers within 30 ps of the mean)

2 Review of the closure changes
===============================

The changes of the closing run to the power grid, the clock trunk, the
clock tree's finishing steps and the flow's clock routing layers were
reviewed again against the specification alone. Each finding below gives
the case, its severity, what was done and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - M6 over the symbol columns now carries denser supply straps and the
       non-leaf clock nets, and the busiest column may run out of tracks.
     - serious
     - Not changed; measured at global route with the new grid and the
       clock layer range together.
     - run 021: global route with no overflow, signal guides on 25.6% of
       the M6 tracks over the symbol memories (35.0% in run 013 by the same
       count)
   * - P2
     - The two delay buffers ahead of each reset register were taken out,
       and the flow's func view may not reproduce shift mode's zero hold
       budget on the reset bypass.
     - serious
     - The flow's view takes back the resets' hold exception before the tree
       step's repair, and the ECO stage reads shift.sdc as well and mends
       any hold miss that either mode shows (specification 9.4).
     - run 021 missed shift hold by 1.0 ps at SS, which the ECO read in the
       wrong unit; run 022: sign-off slack passes in both modes, hold +1.3 ps
       at FF
   * - P3
     - The grid trial rebuilt the supply wiring of a routed block and is no
       routable design, and the hand sum is optimistic where an M7 strap
       lands in a pin channel.
     - moderate
     - Not changed; the drop is measured on the routed block built with the
       grid.
     - run 021 and run 022: sign-off ir, 1.10% on VDD and 1.08% on VSS, worst
       at the east survivor pair
   * - P4
     - The grid as built is unchecked, and the specification gives no
       electromigration limit.
     - moderate
     - pdngen's memory grid replaces the core M5 over each register file
       (three straps of a net over every memory in the trial). ASAP7's LEF
       carries no current density rules, so no EM limit is checked.
     - run 018 (straps counted), run 022: sign-off drc and grid pass
   * - P5
     - A register-file buffer at the far end of a 30 um stub slows the
       parent net's edge, and an SLVT cell in an LVT tree moves between
       corners.
     - moderate
     - The buffer stays at the memory's pins, where the 50 fF of its two
       clock pins is driven locally, and is the faster SLVT BUFx10
       (specification 10.3); the ECO stage swaps any late one by query.
     - run 022: insertion 317.4 ps and skew 68.5 ps at SS (trunk plan),
       sign-off slack at FF passes
   * - P6
     - Leaf buffers need via stacks up to M6, and the tree step balances on
       pre-route estimates, so skew may move after routing. The comment in
       flow/backend.mk calls M6 and M7 the thickest layers under the supply
       pins, but M7 is the pin layer and M6 the lower-resistance one.
     - moderate
     - The layer range applies to nets that drive no register, so leaf nets
       keep M2 to M7. The comment is left as it stands in the released flow
       and is corrected in the specification (10.3).
     - run 021: 344.7 ps of insertion at the tree step, 318.5 ps routed.
       The trunk rule's double width on M6 and M7 broke the DRC deck's width
       rule (run 021), and the ECO gives those nets minimum width with double
       spacing (run 022, drc passes)
   * - P7
     - The 30 um rule is not in the specification, and a trunk of two
       buffers contradicts nothing but leaves the trunk plan stale.
     - minor
     - The rule is stated in the specification (10.3), and the trunk plan
       is generated again from the routed block.
     - run 023: doc/trunk_plan.rst, two trunk buffers, make trunk-check
       passes
   * - P8
     - The centroid move of the hclk leaf buffers lengthens their input
       wires and leaves the dummy loads' balancing behind.
     - moderate
     - The dummy loads move with their buffer, and only buffers more than
       5 um from the centroid are moved.
     - run 021 to run 023: every hclk clock pin under 60 ps at TT, port
       skew passes. After the ECO's leaf splits every core_clk pin is under
       60 ps too (run 023, 57.2 ps at most)
   * - P9
     - Sections 9.2, 9.4 and 10.3 describe the reset handling and the gate
       rows of the first flow.
     - minor
     - Sections 9.4 and 10.3 rewritten.
     - document

3 Review of the hold recovery changes
=====================================

The changes of release 1.1 to the clock plan (the register files' own
branches, the padding cap, the leaf clustering, the trunk rule), to the
flow's timing view and hold repair, and to the scan chains were reviewed
again against the specification alone, before any result of them was read.
Each finding below gives the case, its severity, what was done and the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - Each file is padded once by a fixed 32 ps a pad and never measured
       again, so pad error and estimate error can take a file outside the
       80 ps skew limit, or past the latest register.
     - serious
     - The pads are counted from each file's own measured arrival, and the
       18 ps kept below the limit is stated as covering pad and estimate
       error as well as routing (specification 10.3).
     - run 025: core_clk skew 65.9 ps over all 6,672 sinks at SS on the
       routed block, files 169 to 170 ps after their gates and registers
       194 to 213 ps (doc/trunk_plan.rst)
   * - Q2
     - One BUFx16f drives each branch over 235 to 310 um of wire with no
       repeater, so the far buffers see a slow edge, and their pads take
       room in the pin-side channels.
     - moderate
     - Left as built. The branch nets get M6 and M7 like the other upper
       clock nets (specification 10.3).
     - run 025: sign-off clocks passes on 6_final and 7_eco, every clock pin
       under 60 ps at TT (39.1 ps at most)
   * - Q3
     - The file target follows the latest register overall, not the writing
       registers, and the advance shrinks at FF, where hold binds.
     - moderate
     - Judged by the hold cells that the files' inputs still need.
     - run 025: 459 hold cells on the files' inputs, from 2,555 in release
       1.0 (run 024)
   * - Q4
     - Read data launches earlier, so read hold loses the advance, and the
       write setup slack quoted is not derived.
     - moderate
     - The write and read slack before the change are recorded (run 024);
       sign-off slack judges both after it.
     - run 025: sign-off slack passes in both modes at SS, TT and FF on
       6_final and 7_eco
   * - Q5
     - The branch buffer loads the sym and vit gate outputs after the
       regions are balanced.
     - minor
     - Accepted; the shift is read in the clock plan report.
     - run 025, 4_clock_plan.rpt: the latest sym and vit registers moved
       from 335.2 and 319.9 ps to 340.4 and 324.4 ps when the branches were
       added (tree-step estimate)
   * - Q6
     - The padding cap can leave a wide group unpadded and widen the spread.
     - moderate
     - Stated in the specification (10.3); skew is judged on the routed
       block.
     - run 025: skew 65.9 ps overall and 62.7 ps in sym at most, under
       80 ps
   * - Q7
     - The 60 um cluster diameter is argued from a TT slew, and more leaves
       can add a level and insertion.
     - minor
     - TT clock slew is sign-off's own bar (clocks); insertion is judged on
       the routed block.
     - run 025: insertion 310.3 ps routed (317.4 ps in release 1.0); four
       leaves over 38 ps were split at the tree step, and clocks passes
   * - Q8
     - The minimum-width trunk rule doubles the trunk resistance under a
       repeater pitch set for the wider rule.
     - minor
     - Accepted; the trunk check and DRC judge it.
     - run 025: trunk-check passes (98% and 99% of the trunk nets on M6 and
       M7), drc passes on 6_final
   * - Q9
     - Stitching by arrival makes long SI wires on QN nets that also drive
       logic, with no repair after it.
     - moderate
     - Judged by slew, setup and congestion after global route and routing.
     - run 025: stitched by arrival (try 6), 13 pins broke the slew limit,
       mostly long SI hops; stitched by position (try 7), 6 pins on four
       ingress registers' QN nets, which the global route repair now targets
       at 80% of the limit (not yet run)
   * - Q10
     - A hop between leaves launches no earlier than it captures only for
       leaf means at one corner.
     - moderate
     - Specification 9.5 says so for leaf means; shift hold at FF is
       sign-off's.
     - run 025: shift hold at FF +11.2 ps, func and shift hold pass at every
       corner
   * - Q11
     - The chain order changes after scan insertion, and the synchronizer
       pairing rests on a name match that fails silently.
     - moderate
     - The scan shift check traces the chains from the routed netlist, and
       sign-off's crossings check fails a chain that ends on a first stage.
     - run 025: own scan shift check and sign-off crossings pass on the
       routed netlist
   * - Q12
     - The flow's view is stricter than func on the input registers and the
       crossings, and the global route stage may not keep it.
     - moderate
     - The global route stage reads the SDC that the tree step writes, which
       keeps the view; the hand-off SDC is made from constraints/ alone.
     - run 025: sign-off slack passes on 6_final in both modes; the
       hand-off SDC is compared with sign-off in make handoff
   * - Q13
     - One hold cell a pass: HB4 where a few ps are missing, and HB1 on most
       scan hops.
     - minor
     - Judged by count and area.
     - run 025: 1,822 HB4, 3,277 HB1 and 223 BUFx2 hold cells on 7_eco,
       9,642.8 um2 of standard cells
   * - Q14
     - Hold cells on in_valid's fanout can take setup from the phm gate
       enable.
     - minor
     - Judged by the enable check of scripts/clock_report.tcl.
     - run 025: phm enable setup +188.7 ps at SS and +357.1 ps at FF

4 Review of revision 1.3 and its metal-only change
==================================================

The specification revision of 1.3 (sections 8.3 and 13, interface 3.2, 3.3
and 5) and the plan of its metal-only change (doc/metal_eco.rst, with
flow/metal_eco.tcl and the spare cells of specification 11.7) were reviewed
before the change was first routed. The review applied the plan's patch to
the synthesized base netlist and found the capture and ID formulas right in
a bounded comparison with Yosys. Each finding below gives the case, its
severity, what was done and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The frozen start is whatever the checkout rebuilds, and no release
       1.2 with spare cells exists yet, so the base of the change can move.
     - serious
     - Release 1.2 is built and signed off before release 1.3, and its
       record gives the base's checksums. The GDS holds its write date, so
       the metal-eco stage first checks that the base's 7_eco.def has
       release 1.2's MD5 sum (scripts/base_check.sh, flow/base_1_2.md5)
       and stops otherwise.
     - release 1.2 signed off (runs/030); planted fault base_def_changed
       in the faults check; release run 032: BASE CHECK PASS on the
       rebuilt base, whose 7_eco.def has release 1.2's sum
   * - E2
     - Rerouting a touched net deletes all of its wire, so a net with M6
       segments changes the M6 and V5 masks.
     - serious
     - The touched nets are guided on M2 to M5, the change warns for every
       touched net that had wires on M6 or M7 (FLW-0949), every untouched
       net with wires on M6 or M7 is held as FIXED wiring while the router
       runs and compared word for word after it (FLW-0952), the router is
       kept to M2 to M5, and the GDS files are compared layer by layer
       (scripts/mask_diff.py); sign-off's frozen check holds V5, M6, V6
       and M7.
     - run 029 try 6: M6 and V5 changed on 25 nets; run 031 try 1: 1,870
       nets held, none changed, two vias to M6 on unheld nets; run 031 try
       3: frozen passes on V5, M6, V6 and M7
   * - E3
     - Spares taken one at a time ended up to 70 um from their loads on
       1 GHz paths, and spares cannot be resized.
     - serious
     - Each patch takes all its cells from the one nearest cluster that
       has them, the record gives each spare's distance, a shared AND2
       with an inverted input is copied as one NOR2, and the ctl region
       gets five more clusters.
     - run 029 try 6: setup -34.8 ps at trace 4 (OAI21 30 um away, four
       spare stages); on run 028c's base with the fixes, spares within
       20 um, setup -32.5 ps on the CLEAR path through the OAI21; run 031
       try 3 (CLEAR through one new gate, e' split over two gates): slack
       passes, worst CLEAR path +33.6 ps (trace 0, one gate 21 um away)
   * - E4
     - The OAI21 on each capture flag's QN adds load to a scan flop's
       output that also drives SI.
     - moderate
     - The OAI21 comes from the cluster nearest the trace's captures.
     - sign-off electrical and shift slack, own scan shift on 8_metal
   * - E5
     - The new short paths (flag QN to capture D, haddr[2] to HRDATA[9])
       may miss hold, which only spare buffers can mend.
     - moderate
     - Judged by sign-off hold at FF and TT in both modes.
     - run 029 try 6: hold met in both modes at SS, TT and FF
   * - E6
     - A capture pin could be left on the old signal without an error.
     - moderate
     - After the patch the change traces every capture D cone and stops
       (FLW-0948) if one still reads the trace's old enable, slip or hold
       net other than through the trace's new cells.
     - FLW-0948 in flow/metal_eco.tcl, sign-off equiv; on a development
       database equiv failed on 14 capture registers of trace 4 before the
       shared-gate copy was added
   * - E7
     - The frozen section left out the clock tree, M1 and V5.
     - moderate
     - The clock tree is added. M1 changes, so it is not held; V5 is held
       since run 031.
     - run 031 try 3: base layers, clock tree, pins, pin order, outline,
       ports, V5, M6, V6 and M7 unchanged
   * - E8
     - Integration views of 1.3 (netlist, Liberty, SDC) and a record of the
       spares used and left were missing.
     - moderate
     - make handoff runs on the 1.3 block, and the run record lists the
       spares used, the spares left per cluster and the slack before and
       after.
     - release 1.3 run record (runs/032: spares used and left by
       cluster, rerouted nets, masks changed, make handoff-1-3 passed)
   * - E9
     - The full ID value was not given, and the reset behaviour of the
       captures was not stated.
     - minor
     - Interface 3.2 gives 0x4E430108 and 0x4E430208 (N = 8), and 5.1 and
       5.2 say that a core reset clears the captures and an AHB reset does
       not.
     - bench ID check in every run; test=core_reset, test=hreset
   * - E10
     - No outcome was given for a read of SLIP_CAPTURE or WORD_COUNT in the
       cycle that changes it.
     - minor
     - Interface 3.3 gives either value, whole, order free.
     - not tested directly
   * - E11
     - The clusters near the capture registers hold few OAI21 cells for
       nine patches.
     - minor
     - The e' gates of all traces are chosen together, nearest pair first,
       from OAI21 and AOI21 cells, and never across a register file; one
       of 16 comes from a cluster 21 um away.
     - the patch report in runs/031
