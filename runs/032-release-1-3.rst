.. ============================================================================
.. 032-release-1-3.rst  Release 1.3: base flow, metal-only change, both sign-offs, hand-off
.. ============================================================================

==============================================================
032 Release 1.3: base flow, metal-only change, both sign-offs
==============================================================

The release commit is f99f68c. Every step below ended with exit status 0
and its verdict line is quoted. A fresh clone of it with an empty build
folder and an empty home folder, at 8 threads, was the first run of its
session. The machine was a new one of the same kind as run 030's, and
slower: the base flow took 3 h to the end of the own checks, against
1 h 54 min in run 030.

1 The run
=========

One driver script ran, in this order (times UTC):

=====  ==============================================================  =================
Step   Command                                                         Time
=====  ==============================================================  =================
A      ``make signoff THREADS=8`` (base flow to GDS, the ECO stage,    11:51 to 14:54
       the whole sign-off run of release 1.2 with ``--record``, the
       own checks on 7_eco)
C      ``signoff run signoff/nenagh_csc.toml --release -j 4 --out      14:54 to 15:50
       build/signoff/release``, beside B and D
D      ``make handoff``, beside B and C                                14:54 to 15:17
B      ``make signoff-1-3 THREADS=8`` (revision 1.3's synthesis, the   14:54 to 16:16
       base check, the metal-only change, the whole sign-off run of
       signoff/nenagh_csc_1_3.toml with ``--record``, the own checks
       on 8_metal)
E      ``signoff run signoff/nenagh_csc_1_3.toml --release -j 4 --out  16:16 to 16:56
       build/signoff/release_1_3``, beside F
F      ``make handoff-1-3``, beside E                                  16:16 to 16:37
=====  ==============================================================  =================

A development run (run 033) read A's routed base beside C, D and B, in
folders of its own, never beside a detailed route of this run.

2 Release 1.2's base, rebuilt
=============================

Step A ended:

::

  PASS  faults       12 of 12 items passed, 538 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_symbols_per_cycle=32 bench_latency_cycles=114 synth_cells=66122 die_area_um2=24637 core_area_um2=23950 cell_area_um2=9707.3 wire_length_um=4.1282e+05 power_mw=119.67 period_ns=1 setup_slack_ns=0.028116 hold_slack_ns=0.010278 ...
  SIGNOFF PASS nenagh_csc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its 7_eco.def has the MD5 sum 8d691a7e72d083fd389abb9078ffbf94, that of
release 1.2 (run 030): the routed base is release 1.2's, byte for byte in
its DEF, and the figures that it wrote to runs/signoff.csv equal run 030's
(the file was unchanged). Every own check passed on 7_eco, with run 030's
figures (insertion 311.7 ps, skew 76.2 ps, gated share 99.6%, trunk plan
0 differences, spare reach 17.5 um, scan shift over 16 chains and 6,734
flops, the four-state reset check).

Step C:

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS nenagh_csc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Step D passed as a whole (LEF CHECK PASS, SDC CHECK PASS, MODEL CHECK
PASS). The LEF's MD5 sum is 997d077026d3771af732eff254ac50ec, release
1.2's; the stand-alone SDC agrees with sign-off on all 36 port and
register rows of build/handoff/sdc_check.txt with a difference of 0.00 ps;
scan_clk may reach the core_clk port at most 36.9 ps after and 33.6 ps
before the hclk port, as in run 030.

3 Revision 1.3
==============

``make metal-eco`` first ran the base check:

::

  BASE CHECK PASS: .../base/7_eco.def is release 1.2's routed block (8d691a7e72d083fd389abb9078ffbf94)

The change used 42 spare cells (12 OAI21x1, 10 INVx1, 9 NAND2x1, 6 NOR2x1,
5 AOI21x1) and rerouted 98 nets, the same cells and count as run 031's try
3 (build/flow/reports/asap7/nenagh_csc/rev_1_3/8_metal_patch.txt lists
each spare, where it stands and how far from its loads, and each rerouted
net). Its 8_metal.def has the MD5 sum d107d0119cd0e0a4791b999015bca01a.
Run 031 kept no sum of its DEF, so the two were not compared byte for
byte; every figure below equals run 031's.

The spares used and left, by cluster (each cluster holds 15 cells: an
AOI21, two OAI21, two NAND2, two NOR2, three inverters, an XOR2, a buffer,
a flop, a tie-high and a tie-low, all x1 or x2; the names are
spare_<cluster>_<kind>_<n>):

=======  ====  ===================================================  ====
Cluster  Used  Cells used                                           Left
=======  ====  ===================================================  ====
16       6     nand2_0, nand2_1, inv_1, oai21_0, oai21_1, aoi21_0   9
21       6     inv_0, nor2_0, nand2_1, oai21_0, oai21_1, aoi21_0    9
47       5     oai21_0, oai21_1, nand2_0, inv_0, inv_1              10
48       10    inv_0, inv_1, inv_2, nand2_0, nand2_1, nor2_0,       5
               nor2_1, aoi21_0, oai21_0, oai21_1
49       6     inv_1, nand2_0, nor2_1, oai21_0, oai21_1, aoi21_0    9
50       9     inv_0, inv_1, nand2_0, nand2_1, nor2_0, nor2_1,      6
               oai21_0, oai21_1, aoi21_0
others   0     none (44 clusters)                                   15
=======  ====  ===================================================  ====

Cluster 48 is left with its buffer, flop, XOR2 and two ties. The 50 spare
flops and every other cluster's cells are untouched.

Step B ended:

::

  PASS  frozen       10 of 10 items passed, 453 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_symbols_per_cycle=32 bench_latency_cycles=114 synth_cells=66287 die_area_um2=24637 core_area_um2=23950 cell_area_um2=9707.3 wire_length_um=4.1352e+05 power_mw=119.67 period_ns=1 setup_slack_ns=0.028116 hold_slack_ns=0.010278 ...
  SIGNOFF PASS nenagh_csc_1_3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen reads 0 changes on the base layers, clock tree, pins, pin order,
outline, ports and on V5, M6, V6 and M7. Every own check passed on
8_metal (trunk plan 0 differences, every region's latency within 0.1 ps of
the plan, port distance, spare check, scan clocks, scan shift over 16
chains, the four-state reset check). runs/signoff.csv was unchanged by
both records.

scripts/mask_diff.py on 7_eco.gds and 8_metal.gds (6.5 minutes):

::

  changed: 19/0 M1 drawing, 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing, 30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing, 45/0 V4 drawing, 50/0 M5 drawing

so the masks of M1 to M5 and V1 to V4 change, and V5, M6, V6, M7 and
every base layer (gate, active, implants, threshold layers, LIG, LISD, V0)
are unchanged.

Step E:

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS nenagh_csc_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Step F passed as a whole (LEF CHECK PASS, SDC CHECK PASS, MODEL CHECK
PASS). The LEF of the 1.3 block has release 1.2's MD5 sum
(997d077026d3771af732eff254ac50ec): pins and outline unchanged. The
stand-alone SDC agrees with sign-off on all 36 rows of
build/handoff_1_3/sdc_check.txt with a difference of 0.00 ps, and scan_clk
may reach the core_clk port at most 36.9 ps after and 33.5 ps before the
hclk port (release 1.2: 36.9 and 33.6 ps).

4 Figures
=========

Sign-off's figures of the whole runs of steps A and B, in ps unless
stated:

=============================  =====================  =====================
Figure                         Release 1.2 (A)        Release 1.3 (B)
=============================  =====================  =====================
setup, func, SS                +28.1                  +28.1
hold, func, SS / TT / FF       +29.8 / +19.7 / +10.3  +29.7 / +19.4 / +10.3
output setup, func, SS         +254.3                 +255.6
output hold, func, SS / FF     +77.1 / +40.8          +78.4 / +39.6
power, sustained workload      119.673 mW             119.675 mW
clock slew at TT, worst pin    56.5                   56.5
wire length                    412,821 um             413,515 um
=============================  =====================  =====================

The changed paths' slack before and after is that of run 031, section 5,
whose change this is: the worst CLEAR path of each trace +33.6 ps (trace
0) to +91.2 ps, against about +105 ps on the base. Release 1.2's power
target stays missed (119.67 mW against 119.495 mW); run 033 is the first
attempt at it.
