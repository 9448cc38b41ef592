.. ============================================================================
.. 026-release-1-1.rst  Release 1.1: fresh clone, whole sign-off, release bars, hand-off
.. ============================================================================

========================================================
026 Release 1.1: whole sign-off from a fresh clone
========================================================

The release commit is d6ef646. Its flow is that of run 025 with the chains
balanced within each domain and slew repaired to 80% of each limit at global
route (runs/025, sections 6 and 7), and doc/trunk_plan.rst written from the
routed block of an earlier attempt of this run (section 1).

1 An earlier attempt at f5761b5
===============================

A first release run was made from a fresh clone of f5761b5 with an empty
build folder, started first in its session at 8 threads. Its whole sign-off
run ended in SIGNOFF FAIL with 28 checks passing: the faults check failed,
because the clean run of its trunk_plan fault compared the routed block with
the trunk plan of run 025, which the balanced chains had changed, and the
record check was not applicable once the run had recorded. ``make
trunk-plan`` on that run's 7_eco wrote doc/trunk_plan.rst, committed as
d6ef646, which changes no file that the flow reads. Its other figures are
the ones given below for run 026, digit for digit; its --release run and
``make handoff`` were not made. That machine was then replaced.

2 The run
=========

A fresh clone of d6ef646 with an empty build folder, on a new machine, in a
session whose first run it was, at 8 threads with an empty home folder:
``make signoff THREADS=8`` (the flow to GDS, the ECO stage, the whole
sign-off run with ``--record``, then the own checks), from 14:14 to 17:53
UTC (3 h 39 min). While it ran, a development run (run 027) used 6 threads
up to global route, and the stage check of section 3 ran beside the ECO
stage. Once 7_eco existed, ``signoff run signoff/nenagh_csc.toml --release
-j 4 --out build/signoff/release`` ran beside the whole run (54 min), and
``make handoff`` after it (20 min).

The whole run ended:

::

  PASS  faults       10 of 10 items passed, 633 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_symbols_per_cycle=32 bench_latency_cycles=114 synth_cells=66122 die_area_um2=24637 core_area_um2=23950 cell_area_um2=9670.6 wire_length_um=4.1683e+05 power_mw=119.49 period_ns=1 setup_slack_ns=0.028412 hold_slack_ns=0.008414 ...
  SIGNOFF PASS nenagh_csc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and the run with the release bars:

::

  SIGNOFF PASS nenagh_csc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks on 7_eco.odb and its SPEF:

::

  PASS  insertion                296.7 ps at u_datapath/u_rewrite/rewrite_data[138]$_SDFF_PP1_/CLK over 6672 sinks, limit 350
  PASS  skew                     58.1 ps (238.6 to 296.7), limit 80
  PASS  gated_share              99.6% (6615 of 6644 core_clk flops behind a regional gate), limit 90%
  PASS  enable_phm_ss            setup slack 158.2 ps at u_gate_phm/u_icg/ENA
  PASS  slvt_share                 0.6% (418 of 72670 cells, fill, decaps and taps aside), limit 28%
  PASS  trunk_plan               0 differences from trunk_plan.rst
  port_distance: PASS
  PASS  all 6734 scan flops have a scan_clk arrival
  SCAN SHIFT PASS  16 chains, 6734 flops, 8482 bits compared
  XCHECK PASS: control outputs known from cycle 33 to 400

The trunk plan of d6ef646, written from the f5761b5 attempt, has no
difference from this run's routed block. ``make handoff`` passed as a
whole: LEF and model checks pass, and every port path of the stand-alone
SDC agrees with sign-off within 0.00 ps at SS, TT and FF in both modes
(build/handoff/sdc_check.txt).

3 The routed block before the ECO stage
========================================

Sign-off's slack, electrical, clocks and drc checks on 6_final as it stands
(``-D stage=6_final``, build/signoff/stage6):

::

  FAIL  electrical   11 of 13 items passed, 418 s
        fail slew/func/SS: 3 pins over; worst place10950/A 0.3703 ns (at most 0.32), u_datapath/u_ingress/symbols[404]$_DFF_P_/SI 0.3617 ns (at most 0.32)
        fail slew/shift/SS: 3 pins over; worst place10950/A 0.3703 ns (at most 0.32), u_datapath/u_ingress/symbols[404]$_DFF_P_/SI 0.3617 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 418 s
  PASS  clocks       13 of 13 items passed, 1129 s
  PASS  drc          3 of 3 items passed, 1439 s

Setup is +29.1 ps (func, SS) and hold +8.4 ps (FF) there. The three pins
are on one net, net3728: the QN of the ingress scan flop
``symbols[400]``, which drives the SI of its neighbour ``symbols[404]`` and
the BUFx3 place10950 about 25 um away. Scan flops are barred from sizing
(SDF* is dont-use in the flow), so repair can only buffer the net, and the
repair at global route, with its 20% slew margin, did not; why it left this
net was not read. The aim of a 6_final that needs no repair from the ECO
stage is therefore not met in the release run, although try 8 of run 025
met it on an earlier placement. It stays open in signoff/pending.

4 What the ECO stage changed
============================

From its log (build/flow/logs/asap7/nenagh_csc/base/7_eco.log):

::

  [INFO FLW-0980] func: slew over the limit at place10950/A, slack -50.27 in the report's unit
  [INFO FLW-0980] func: slew over the limit at u_datapath/u_ingress/symbols[404]$_DFF_P_/SI, slack -41.69 in the report's unit
  [INFO FLW-0980] func: slew over the limit at u_datapath/u_ingress/symbols[400]$_DFF_P_/QN, slack -41.68 in the report's unit
  [INFO FLW-0975] 0 setup endpoints below zero over both modes, left to sign-off's report
  [INFO FLW-0991] hold recovery: 170 of 4632 hold cells that reach only endpoints can go
  [INFO FLW-0992] hold recovery: 170 cells taken out, 10.6 um2
  [INFO FLW-0982] repair_design added or resized 1 cells
  [INFO DRT-0199]   Number of violations = 0.

It found no hold or setup miss, no clock pin near 60 ps at TT, no port
without its buffer and no even-width rule; it took out 170 hold cells by
the recovery rule and resized one cell for the slew of net3728, after which
sign-off's electrical check passes (worst place10949/A, 280.4 ps).

5 Release 1.0 and release 1.1
=============================

Hold cells are counted on 7_eco by repair's name and the HB masters
(``scripts/cell_area.tcl``), power is sign-off's sustained workload at SS
by its categories (report.json of the whole run), insertion and skew are
the own clock report's at SS, and clock slew is sign-off's at TT. The
figures are given in the following table.

================================================  ====================  ========================
Figure (sign-off at SS unless stated)             Release 1.0, run 023  Release 1.1, run 026
================================================  ====================  ========================
hold cells                                        10,951 BUFx2          5,300 (1,872 HB4,
                                                                        3,357 HB1, 71 BUFx2)
standard-cell area (cell_area_um2)                10,034.7 um2          9,670.6 um2
utilization, routed                               58.2%                 56.7%
wire length                                       451,356 um            416,830 um
power, sustained workload                         121.10 mW             119.49 mW
register files                                    96.83 mW              96.83 mW
clock                                             3.93 mW               3.97 mW
sequential                                        9.40 mW               9.37 mW
combinational                                     10.95 mW              9.31 mW
leakage                                           2.33 mW               2.32 mW
setup WNS                                         +6.8 ps               +28.4 ps
hold WNS                                          +6.5 ps (TT)          +8.4 ps (FF)
core_clk insertion, skew                          317.4 ps, 68.5 ps     296.7 ps, 58.1 ps
clock slew at TT, worst pin                       57.2 ps               41.6 ps
static IR drop, VDD / VSS                         1.10% / 1.08%         1.10% / 1.08%
scan_clk between the two clock ports, FF          8.2 / 26.9 ps         22.2 / 22.2 ps
changed by the ECO stage                          13 port buffers,      170 hold cells out,
                                                  31 trunk rules,       1 cell resized for
                                                  49 slew pins, 5 hold, 3 slew pins
                                                  2 clock leaves
================================================  ====================  ========================

The scan clock row is how far the core_clk port may lag and lead the hclk
port in shift (doc/integration.rst, section 4.3). Power fell by 1.61 mW,
all of it in the combinational category (fewer, smaller hold cells); the
clock category rose by 0.04 mW. The hold-cell target (at most 5,500) is met.
The standard-cell area target of 9,650 um2 is missed by 20.6 um2, and
stays open in signoff/pending with its attempts and cause (run 025,
sections 7 and 8; run 027).
