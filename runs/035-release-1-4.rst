.. ============================================================================
.. 035-release-1-4.rst  Skew trim, hold recovery at 15 ps, release 1.4
.. ============================================================================

=====================================================
035 Skew trim, hold recovery at 15 ps and release 1.4
=====================================================

Run 034's block of the mended RTL missed two targets: the core_clk skew
over all sinks read 80.7 ps against 80 ps, so the clock report failed on
the clean block and with it three planted faults, and 5,795 hold cells
stood against 5,500. Both are changed in the stages after routing (commit
5811068), and the release of the mended layout is this run.

1 Skew trim
===========

On run 034's 7_pwr block the latest sink was a ctl capture flop
(u_slip_counters/slip_capture[24], 325.1 ps) and the earliest the sym and
vit register files (244.4 ps); every regional skew was within the limit
(ctl 26.0 ps). At the tree step the ctl region had been padded to a mean of
329.2 ps by the estimate, against 306.9 to 325.5 ps for the others, and
routing moved it least.

flow/clock_trim.tcl runs in a session of its own at the start of the
threshold stage (flow/power_recovery.tcl, ``make power-eco``). It reads the
routed block with its SPEF, the slow corner and constraints/func.sdc, and
measures the late rising arrival at every core_clk register and register
file clock pin as the clock report does. While the spread exceeds 77 ps it
tries the clock padding buffers (clock_pad_*) on the latest sink's path,
nearest the root first: an RVT pad goes to its LVT twin, with the same
footprint and pins, and stays only if the spread falls. The stage then
chooses the scan flops for RVT on the trimmed block.

On run 034's 7_eco block (the stage run by hand into a folder of its own):

::

  clock trim: skew 80.8 ps (244.4 to 325.2), target 77.0
  clock trim: u_gate_ctl/clock_pad_ctl_19937 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, skew 80.8 -> 72.0 ps
  scan flops 6752, swapped to RVT 6275 (setup >= 60.0 ps, hold >= 8.0 ps)
  round 2: worst flop-pin setup 16.4 ps, hold 18.8 ps; put back 0
  kept on RVT: 6261

and the clock report on the result passed every item, with the skew over
all sinks at 71.9 ps (244.4 to 316.3 ps) and insertion 316.3 ps.

2 Hold recovery at 15 ps
========================

The ECO stage took out a hold cell only when every endpoint that it serves
kept 20 ps of hold slack without it on the extracted wires. The flow's
20 ps margin covers the shift from the global-route estimate at which
repair works to the extracted wires (up to 17.4 ps, run 019); on extracted
wires that shift is gone. A scan hop within one leaf has about 17 ps of
hold slack at FF without a cell (run 025), so at 20 ps nearly every SI pin
kept the cell that repair gave it. The stage now keeps 15 ps, for the
difference between the flow's extraction and sign-off's.

The stage's own ranking, rerun offline on run 034's six recovery sessions
(func and shift at SS, TT and FF), takes out:

=======  ====================  ==========
Margin   Hold cells taken out  of them SI
=======  ====================  ==========
20 ps    186                   170
15 ps    2,480                 2,249
12 ps    3,900                 3,436
10 ps    4,090                 3,530
=======  ====================  ==========

of 4,896 endpoint-only hold cells. The ECO stage run on run 034's 6_final
with the new margin took out 2,480 cells (155.4 um2). Its detailed route
stopped with DRT-1231 on u_rewrite/out_data_inverted[107]/SI (a pin whose
hold cell went) and, in the first retry, on the smoother pin that stopped
run 034's ECO stage (g_lane[5].u_lane/_3658_/A); the second retry was
stopped by hand after 56 minutes, because it and this run's detailed route
together took the machine's 47 GB, so that trial gave no routed figures.

3 The release run
=================

The release commit is 174564e: commit 5811068 with the trunk plan
rewritten from this run's routed block. A fresh clone of 5811068 with an
empty build folder and an empty home folder, at 8 threads, ran ``make
signoff THREADS=8`` from 08:13 UTC: synthesis to 6_final by 09:15
(detailed route 34 minutes, 0 violations), the ECO stage to 09:47, the
threshold stage to 09:55 and the whole sign-off run with ``--record`` to
10:13. That run ended

::

  ERROR faults       10 of 11 items passed, 302 s
        error sym_gate_moved: the command fails without the fault: make[1]: *** [scripts/own_checks.mk:26: trunk-check] Error 1
  SIGNOFF FAIL nenagh_csc_1_3 (not signed off): 27 passed; failed: faults; ...

because the committed trunk plan was run 034's, and the clean trunk check
read four differences, all from the trim: the ctl pad's cell (LVT for RVT),
the ctl latency (316.4 ps for 325.1 ps), the latest sink and the skew over
all sinks (71.6 ps for 80.7 ps). ``make trunk-plan`` in the clone rewrote
doc/trunk_plan.rst, which is commit 174564e. The clone pulled it, and a
second ``make signoff THREADS=8`` (10:31 to 10:55) found every flow stage up
to date by its key and ran the whole sign-off run and the own checks:

::

  PASS  faults       11 of 11 items passed, 318 s
  figures: bench_symbols_per_cycle=32 bench_latency_cycles=114 synth_cells=66454 die_area_um2=24637 core_area_um2=23950 cell_area_um2=9544.8 wire_length_um=4.1553e+05 power_mw=118.76 period_ns=1 setup_slack_ns=0.013447 hold_slack_ns=0.011281 timed_endpoints=30351 exceptions=11 excepted_endpoints=1008 max_delays_ns=1 latency_spread_cycles=0
  SIGNOFF PASS nenagh_csc_1_3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check is not applicable in the clone, which has no locked limits
beside it; the limits file it includes is the committed copy.

The ECO stage took out 2,484 of 4,897 endpoint-only hold cells (155.1 um2),
split two leaf nets for slew and rerouted the nets of 53 cells beside the
touched ones; its detailed route ended with 0 violations at the first
attempt (no DRT-1231). The threshold stage read:

::

  clock trim: u_gate_ctl/clock_pad_ctl_19937 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, core_clk skew 80.5 -> 71.7 ps
  round 2: worst flop-pin setup 13.4 ps, hold 11.5 ps; put back 0
  kept on RVT: 6270

The placement of the cells and the trunk is run 034's: the trunk plan's
positions are unchanged, and only the trim's entries differ.

4 Figures
=========

From the second whole sign-off run and the own checks on 7_pwr of the
release clone; scripts/cell_area.tcl on the same database reads CORE
9,429.6 um2, tie cells 40.1 um2, spares 75.1 um2 and 3,501 hold cells.

==========================================  =====================  =====================  =====================
Figure (sign-off at SS unless stated)       Release 1.2 (run 030)  Run 034, 7_pwr         Run 035, 7_pwr
==========================================  =====================  =====================  =====================
setup WNS                                   +28.1 ps               +16.4 ps                +13.4 ps
hold WNS                                    +10.3 ps (FF)          +19.0 ps                +11.3 ps (shift, SS)
power, sustained workload                   119.67 mW              118.92 mW               118.76 mW
standard-cell area without spares           9,632.2 um2            9,613.2 um2             9,469.7 um2
hold cells                                  5,289                  5,795                   3,501
static drop, VDD / VSS                      1.33% / 1.08%          1.10% / 1.08%           1.10% / 1.08%
core_clk insertion / skew (own check)       311.7 / 76.2 ps        325.1 / 80.7 ps         316.4 / 71.6 ps
clock slew at TT                            56.5 ps                \-                      53.1 ps
utilization, routed                         56.8%                  \-                      56.1%
==========================================  =====================  =====================  =====================

The worst setup path is in the phase model (shift_q[2] to offset[111], SS),
and the worst hold path the reset from core_rst_n to u_bridge_h/guard[0] in
shift at SS; the worst hold at FF is a scan hop, +15.2 ps from
u_phase_model/entry_first[3] to offset[116]/SI in both modes. Power is
0.16 mW below run 034's; how it splits between the hold cells taken out and
the trim was not measured. The own checks passed: clock report (gated share 99.6%),
SLVT share 0.4%, trunk check (0 differences), port distance (0 of 1,178
ports over 20 um), spares (750 cells, reach 17.6 um), scan clocks (6,752
scan flops), scan shift (16 chains, 8,496 bits) and the four-state reset
(control outputs known from cycle 33). The picture of the routed block is
doc/images/routed-035.png, and the drop map doc/images/ir-vdd.png is drawn
from this run's sign-off folder.

5 Release bars and hand-off
===========================

Beside each other, in the same clone at 174564e after the second ``make
signoff``:

=====  ===============================================================  =================
Step   Command                                                          Time (UTC)
=====  ===============================================================  =================
C      ``signoff run signoff/nenagh_csc_1_3.toml --release -j 4 --out    10:55 to 11:24
       build/signoff/release``
D      ``make handoff``                                                 10:55 to 11:05
=====  ===============================================================  =================

::

  C: SIGNOFF PASS nenagh_csc_1_3: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  D: LEF CHECK PASS, SDC CHECK PASS, MODEL CHECK PASS

The hand-off SDC agrees with the source SDC within 0.00 ps on every worst
slack and port path in both modes at SS, TT and FF (setup +13.45 ps and
hold +37.57 ps in func at SS, hold +15.16 ps at FF, +11.28 ps in shift at
SS). The LEF has 1,241 pins on the west (594, M4), east (521, M4) and
south (124, M5) edges and 35 M7 shapes each of VDD and VSS; its MD5 sum is
3e14a6cdd3b04e2bee6224686b1e257a. The scan clock may reach the core_clk
port at most 44.0 ps after and 20.6 ps before the hclk port. The lock
check, not applicable in the clone, passes in the development tree
(``signoff lock``: LOCK PASS). doc/integration.rst, sections 3.2, 4.2, 4.3,
8, 11 and 13, carries these figures.
