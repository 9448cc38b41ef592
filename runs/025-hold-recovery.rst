.. ============================================================================
.. 025-hold-recovery.rst  Hold cells cut at their causes, flow stages clean
.. ============================================================================

===================================================
025 Hold recovery and a routed block without repair
===================================================

The causes found in record 024 were fixed in the flow stages where they arise,
and each idea was judged at the tree step by the hold cell count and the
standard-cell area (placement parasitics), then at global route. The runs
started from the floorplan of release 1.0 (synthesis and floorplan unchanged)
in build/flow at 8 threads.

1 Attempts at the tree step
===========================

Each row adds to the one above it. Hold cells are counted by name (repair's
``hold*``), and area is that of every standard cell but taps and fill, read
from the database of the tree step.

======  =========================================================  ==========  ==========  =========
Try     Change                                                     Hold cells  Area, um2   Insertion
======  =========================================================  ==========  ==========  =========
1.0     release 1.0 (run 023), tree step                           10,783      10,006.8    \-
3       HB delay cells for hold only, shift hold in the flow's     5,348       9,761.3     340.6 ps
        view instead of fixed input pads, scan_out buffers and a
        scan enable tree at stitching, file clocks on the tree
        net with the earliest predicted arrival
4       files on a branch of their own from the gate, one pad at   5,032       9,729.9     332.5 ps
        the branch root; core_clk chains within one region
5       pads per file; SI pins repaired apart with HB1             5,793       9,635.2     335.8 ps
6       chains stitched again by leaf after the tree               5,192       9,602.5     335.8 ps
======  =========================================================  ==========  ==========  =========

Try 1 stopped at the tree step: the tap padding put one 37 ps pad on vit,
whose mean was 23 ps short but whose latest sink was 16 ps above the others,
and insertion reached 359 ps. A pad may now never take a group's latest sink
past the latest sink before padding. Try 2 stopped in placement on a script
error.

In try 3 the files stood later than before (up to 340.5 ps at SS), because
the predicted arrival of a tree net ignored the slew of a long net into the
SLVT BUFx10, and the macros became the latest sinks. Try 4 hangs each
region's files on a BUFx16f beside the gate. A single pad at the branch root
lifted the late files with the early ones, so try 5 pads each file's buffer
alone.

HB4xp67 (37 ps at FF, 0.102 um2) replaced BUFx2 (15 ps, 0.073 um2) as the
hold cell in try 3 and halved the count. A scan hop within one leaf, though,
has 17.4 ps of hold slack at FF (clock to QN 30.4 ps less 8 ps of uncertainty
and 5 ps of hold time) against the 20 ps margin, so nearly every SI pin took
one HB4 for 3 ps. Try 5 repairs the SI pins in a second pass in which only
HB1xp67 (0.058 um2) is allowed: area fell by 95 um2 while the count rose by
761, since some hops then need two cells. Try 6 stitches each chain again by
leaf buffer, leaves from the latest arrival to the earliest, so that fewer
hops cross a skew: the SI pins that violate before repair fell from 3,665 to
3,258.

2 Global route
==============

The global route stage repairs at the same 20 ps margin with global-route
parasitics, and the HB cells are barred there again, so it adds BUFx2:

::

  [INFO RSZ-0046] Found 140 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 158 hold buffers.
      final |       2 |     149 |       86 |      1 |     5 |    +0.1% |    0.018 | ...
  Total          3171259        734941           23.18%             0 /  0 /  0

Setup WNS +0.018 ps in the flow's view, no overflow, 538,098 um of wire.
The database holds 5,350 hold cells (3,385 on SI pins, 461 on register-file
inputs, 631 on D pins, 872 ahead of logic) and 9,641.9 um2 of standard
cells.

3 Routed block of try 6
=======================

Detailed routing took 38 minutes (0 violations). Sign-off's slack,
electrical, clocks and drc checks on 6_final, as it stands
(``-D stage=6_final``, build/signoff/stage6_try1), read:

::

  FAIL  electrical   10 of 13 items passed, 240 s
        fail slew/func/SS: 13 pins over; worst place10948/A 0.3753 ns (at most 0.32), place10946/A 0.3668 ns (at most 0.32)
        fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2], scan_in[3]
  FAIL  slack        33 of 36 items passed, 240 s
        fail setup/func/SS: -0.010664 ns (at least 0), u_datapath/u_phase_model/shift_q[0]$_DFF_P_/QN to u_datapath/u_phase_model/offset[127]$_SDFFE_PP0P_/D; 5 of 14567 endpoints miss, by 0.0239 ns in all
        fail hold/func/SS: -0.005245 ns (at least 0), scan_in[1] to u_datapath/u_phase_model/offset[59]$_SDFFE_PP0P_/SI; 1 of 14557 endpoints miss, by 0.005245 ns in all

Each has a cause in try 6 itself. Stitching by arrival order sent hops
across whole regions, and the 13 slow pins are ingress registers' QN and SI
nets and the buffers on them. Chains 1 to 3 started at their latest leaf,
far from their scan_in pins, whose long nets placement repair had buffered
before (so sign-off's port-buffer item passed in release 1.0); the scan_in
ports had no buffer of their own, since buffer_ports runs before the chains
take them. The scan_in[1] net to its first flop lost 25 ps of hold slack
from the global-route estimate to the routed block. The setup path held
+0.018 ps at global route and lost 10.7 ps in detailed routing, where release
1.0 gained 6.5 ps. The ECO's queries also found two pins of vit leaf 34 at
62.7 ps at TT, the same leaf as in release 1.0.

4 Try 7
=======

Try 7 changes, each where the miss arises:

- scan_stitch.tcl buffers every scan_in port beside its pin, as it does the
  scan_out ports;
- the chains are stitched again by leaf in the order of a nearest-neighbour
  walk from the scan_in pin, leaf by leaf, not by arrival;
- the flow's view holds the scan_in inputs 15 ps earlier than the SDC, for
  the drift of their long nets;
- a leaf whose slowest pin reads over 38 ps at SS on placement parasitics is
  split in two at the tree step (leaf 34 read 40.9 ps, leaf 15 of ctl
  50.2 ps; no other leaf over 40.5 ps);
- flow/global_route.tcl repairs setup 15 ps past zero at global route.

At the tree step try 7 held 5,273 hold cells and 9,608.2 um2, with four
leaves split (leaf 15 of ctl, leaves 34, 35 and 44 of vit). Global route
repaired setup to +15.0 ps and hold to +20.0 ps in the flow's view, with no
overflow and 531,508 um of wire, and left 5,484 hold cells (211 BUFx2 added
there) in 9,652.0 um2. Detailed routing ended with 0 violations.

Sign-off's slack, electrical, clocks and drc checks on 6_final as it stands
(build/signoff/stage6_try7):

::

  FAIL  electrical   11 of 13 items passed, 224 s
        fail slew/func/SS: 6 pins over; worst place10948/A 0.3602 ns (at most 0.32), place10902/A 0.3593 ns (at most 0.32)
        fail slew/shift/SS: 6 pins over; worst place10948/A 0.3602 ns (at most 0.32), place10902/A 0.3593 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 224 s
  PASS  clocks       13 of 13 items passed, 649 s
  PASS  drc          3 of 3 items passed, 846 s

Slack, clocks and drc pass on the routed block before any ECO. The six pins
over the slew limit are the QN and SI pins of four ingress symbol registers
and two placement buffers on those nets: an SDFHx1 at the west edge drives
the chain's next SI and a long functional net, and repair at global route
had brought them under the limit on its estimate. Scan flops are barred from
resizing (SDF* in the cell list), so repair can only buffer these nets.
flow/global_route.tcl now also repairs slew to 80% of each limit
(SLEW_MARGIN = 20) at global route; that change was not part of try 7.

5 ECO stage and sign-off of try 7
=================================

The ECO stage found six slew pins and no other miss on 6_final. Its new hold
recovery read func and shift at SS, TT and FF, one corner a session with
the constraints as sign-off reads them, and took out every hold cell whose
endpoints keep the flow's own 20 ps without it:

::

  [INFO FLW-0991] hold recovery: 162 of 4611 hold cells that reach only endpoints can go
  [INFO FLW-0992] hold recovery: 162 cells taken out, 10.0 um2
  [INFO FLW-0982] repair_design added or resized 4 cells
  [INFO FLW-0988] eco_slew_split17431 (BUFx4_ASAP7_75t_L) drives 2 slow pins of u_datapath/u_ingress/symbols[388]$_DFF_P_/QN
  [INFO FLW-0988] eco_slew_split17432 (BUFx4_ASAP7_75t_L) drives 1 slow pins of place10886/Y

At a 10 ps margin the same selection takes out 3,770 of 4,475 such cells on
the database of try 6 (15 ps: 2,139; 25 ps: 20), so most of the remaining
count is the margin and the 37 ps step of one HB4. The margin was kept at
the flow's 20 ps.

The whole sign-off run on 7_eco (build/signoff/run025, 8 threads):

::

  figures: ... cell_area_um2=9642.8 wire_length_um=4.1702e+05 power_mw=119.45 period_ns=1 setup_slack_ns=0.026777 hold_slack_ns=0.01121 ...
  SIGNOFF FAIL nenagh_csc (not signed off): 28 passed; failed: faults, record; not applicable: frozen, antenna, rebuilt, levels

``record`` compares the figures with runs/signoff.csv, which holds release
1.0's (cell area 10,035 um2, wire length 451,356 um); the release run
records the new ones. ``faults`` failed because its trunk-check fault ran
while doc/trunk_plan.rst still held release 1.0's plan; the plan was written
again from this database (``make trunk-plan``) and the faults check was run
again on its own afterwards (build/signoff/faults025). Every own check in
``make own-checks`` passes on 7_eco: insertion 310.3 ps, skew 65.9 ps, gated
share 99.6%, enables +188.7 ps at worst (phm, SS), SLVT 0.6%, trunk layers
98% and 99%, port registers within 7.6 um, scan shift through 16 chains,
scan clock at all 6,734 flops, four-state reset. doc/images/routed-run025.png
is the routed block.

The figures against release 1.0 are given in the following table.

================================================  ====================  =====================
Figure (sign-off at SS unless stated)             Release 1.0, run 023  Run 025, try 7
================================================  ====================  =====================
hold cells                                        10,951                5,322
standard-cell area (cell_area_um2)                10,034.7 um2          9,642.8 um2
power, sustained workload                         121.10 mW             119.45 mW
register files                                    96.83 mW              96.83 mW
clock                                             3.93 mW               4.00 mW
sequential                                        9.40 mW               9.40 mW
combinational                                     10.95 mW              9.23 mW
leakage                                           2.33 mW               2.32 mW
setup WNS                                         +6.8 ps               +26.8 ps
hold WNS                                          +6.5 ps (TT)          +11.2 ps (FF)
core_clk insertion, skew                          317.4 ps, 68.5 ps     310.3 ps, 65.9 ps
clock slew at TT, worst pin                       57.2 ps               39.1 ps
changed by the ECO stage                          repairs (run 023)     162 hold cells out,
                                                                        3 slow pins buffered
================================================  ====================  =====================

The clock power rose by 0.07 mW with the files' branch buffers, and the
combinational power fell by 1.72 mW with the hold cells.

Not run on try 7: ``make handoff`` (run on the database afterwards, see the
integration notes), the release bars.

6 After try 7
=============

``make handoff`` on the routed block of try 7 passes as a whole: every port
path of the stand-alone SDC agrees with sign-off within 0.00 ps at SS, TT and
FF, and the model check passes now that the scan ports have their buffers
at their pins. The clock figures of the integration notes (sections 4.2 and
4.3) are from this run.

The faults check, run again on its own after the trunk plan was written
again, passed 9 of 10 items: the clean run of the cell_over_macro fault
stopped on check-floorplan, whose scan_chains item fails on try 7's chain
lengths (445 to 494 flops, one region a chain). The plan asks for chains
balanced within each domain, so scan_stitch.tcl now takes the core_clk
flops region by region and cuts 14 equal chains. On a placement from the
same floorplan (build/flow9):

::

  [INFO FLW-0921] chain 6: 474 core_clk flops of ctl, phm
  [INFO FLW-0921] chain 7: 475 core_clk flops of ctl, vit
  [INFO FLW-0921] chain 10: 475 core_clk flops of sym, vit
  PASS  scan_chains            16 chains, core_clk lengths 474 475, hclk 45
  SCAN SHIFT PASS  16 chains, 6734 flops, 8482 bits compared

Three chains cross one region boundary each. The tree step of that
placement split five leaves and stitched the chains again by leaf as in
try 7; it was not routed in this run.

7 Try 8: slew repaired to 80% at global route
=============================================

Try 8 is try 7's tree step routed again with flow/global_route.tcl setting
SLEW_MARGIN = 20 (build/flow8). Global route found 92 pins over 80% of
their limit and inserted 148 buffers (74 in try 7). Detailed routing ended
with 0 violations. Sign-off on 6_final as it stands
(build/signoff/stage6_try8):

::

  PASS  slack        36 of 36 items passed, 115 s
  PASS  electrical   13 of 13 items passed, 115 s
        0 pins over; worst place10950/A 0.2858 ns (at most 0.32)
  PASS  clocks       13 of 13 items passed, 466 s

Setup +28.8 ps and hold +25.6 ps in func at SS, hold +13.3 ps at FF. The
ECO stage's queries found nothing to mend (no slew pin, no hold or setup
miss, no clock pin near 60 ps at TT, no unbuffered port, no even-width
rule); it only took out 169 hold cells (10.4 um2) by the recovery rule.

The slew margin costs area: 6_final holds 9,666.1 um2 of standard cells
(9,652.0 in try 7) and 5,482 hold cells, and 7_eco after the recovery
9,655.7 um2 and 5,313 hold cells (read from the database as in section 1;
the ECO's own report: hold +13.4 ps, setup +28.9 ps). That is 5.7 um2 over
the 9,650 um2 target, against 9,642.8 um2 for try 7.

By cell type, 6_final of try 8 holds 14.1 um2 more than try 7's: 25 more
BUFx16f_ASAP7_75t_R (8.0 um2), 31 of the new ones hung by repair on the
scan enable tree's leaf nets, which sit between 80% and 100% of their limit
and broke nothing in try 7, and 58 more BUFx4f_ASAP7_75t_L (6.8 um2) on
short two-pin nets. 8 Try 10: the scan enable tree kept out of the margin
=====================================================

Try 10 routed try 8's tree step again with the scan enable tree's nets set
dont_touch during the repair at global route (released after it). Global
route inserted 112 slew buffers instead of 148, and 6_final held
9,654.2 um2, but the tree's own nets then broke the limit once routed:

::

  PASS  slack        36 of 36 items passed, 114 s
  FAIL  electrical   11 of 13 items passed, 114 s
        fail slew/func/SS: 164 pins over; worst u_datapath/u_smoother/g_lane[3].u_lane/s2_row[12]$_DFF_P_/SE 0.3415 ns (at most 0.32), ...

The repair at global route had been mending those leaf nets in tries 7 and
8 as well, so they are not within their limit of their own. The change was
taken back, and the ECO and the rest of the checks were not run on try 10.
The leaf groups of the tree (up to about 100 SE pins under one BUFx4 on a
12 um grid) are too large for their buffer, and repair ahead of global route
hangs 46 BUFx16f on them in try 7; smaller groups at stitching are the fix
at the cause, not yet tried.
The recovery's 20 ps margin cannot go lower: on try 7 the endpoints of the
162 cells taken out ended between 20.2 ps below and 14.9 ps above the slack
that the recovery predicted (median 3.2 ps below, 954 endpoint and session
pairs), at 14.05 ps at least. The drc check on try 8's 6_final passes as
well (build/signoff/stage6_try8_drc, run after the GDS was streamed), so
6_final passes all four checks as it stands. The whole sign-off run was not
made on try 8.
