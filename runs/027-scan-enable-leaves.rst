.. ============================================================================
.. 027-scan-enable-leaves.rst  Scan enable leaf buffers sized for their pins
.. ============================================================================

=====================================================
027 Scan enable leaf buffers sized for their pins
=====================================================

This is a development run after release 1.1, judged at global route only.
It tries the fix at the cause that run 025 (section 8) named for the area
that the global-route slew margin costs: the scan enable tree's leaf groups
(one BUFx4 for all SE pins in a 12 um grid cell, up to about 200 pins in the
smoother lanes) are too large for their buffer, so repair hangs buffers on
the leaf nets, before global route and again at global route. The change
is not in the committed flow. It was not routed, because detailed routing
needs about 23 GB and could not run beside the release run on the machine.

1 Change
========

In flow/scan_stitch.tcl, where the leaf buffers are made, each grid cell's
SE pins get a leaf buffer sized for their count: BUFx4 for up to 40 pins,
BUFx8 up to 80 and BUFx12f up to 120, and a cell of more than 120 pins is
cut into strips by x of equal size, one buffer a strip. At 1.05 fF a pin,
BUFx4 reaches about 141 ps at 46 fF at SS, so each leaf stays near half of
the 320 ps slew limit with its wire. The tile buffers above the leaves, the
grid and the chains are unchanged, and so are the FLW-0922 line's other
counts.

2 Run
=====

A clone of commit f5761b5 (the flow of release 1.1) with the change, built
with ``make cts`` into its own folder from an empty one, then ORFS's
``do-grt``, at 6 threads (the release run at 8 threads took the rest of the
machine). Synthesis and floorplan are those of the release; the chains are
the same 14 balanced core_clk chains (474 and 475 flops). The release run's
databases of the same stages are the reference, read the same way. Area is
read by ``scripts/cell_area.tcl`` (CORE class: every standard cell but tie,
tap and fill cells; sign-off's cell_area_um2 adds 40.1 um2 of tie cells),
and the tree by ``scripts/scan_enable_tree.tcl``.

::

  release 1.1, 3_place: scan enable tree: 219 buffers, 36.2 um2; of them 52 added by repair, 16.5 um2
  run 027,     3_place: scan enable tree: 183 buffers, 28.4 um2; of them 8 added by repair, 1.7 um2
  release 1.1, 5_1_grt: scan enable tree: 252 buffers, 46.9 um2; of them 85 added by repair, 26.9 um2
  run 027,     5_1_grt: scan enable tree: 184 buffers, 28.5 um2; of them 9 added by repair, 1.8 um2

  [INFO FLW-0922] scan enable tree: 6734 SE pins, 163 leaf buffers under 12 tile buffers, 294 placement buffers removed

The figures at each stage are given in the following table.

==========================================  ===============  =============
Figure                                      Release 1.1      Run 027
==========================================  ===============  =============
leaf buffers at stitching                   155              163
slew violations, repair before placement    24               4
  buffers inserted there                    53 in 24 nets    9 in 4 nets
standard cells (CORE), placement            9,074.0 um2      9,066.2 um2
standard cells (CORE), tree step            9,580.0 um2      9,576.1 um2
hold cells, tree step                       5,424            5,452
slew violations, repair at global route     120              76
  buffers inserted there                    182 in 108 nets  114 in 60 nets
setup repair at global route, buffers       151              170
hold repair at global route, buffers        124              120
standard cells (CORE), global route         9,641.2 um2      9,616.8 um2
setup WNS, end of repair at global route    +15.3 ps         +10.8 ps
global route overflow                       0                0
global route wire length                    532,674 um       530,660 um
==========================================  ===============  =============

Setup WNS is the flow's own figure at global route, with SS and FF loaded in
one session; run 027's worst endpoint is the output port in_ready, the
release's a phase model register. Hold ends at the 20 ps margin in both.

3 Reading
=========

At global route the change takes 24.4 um2 off the standard cells, of which
18.4 um2 is the scan enable tree itself (76 fewer repair buffers on its leaf
nets); the rest is fewer slew buffers elsewhere at global route, partly
spent again by 19 more setup buffers. In the release run, sign-off's
cell_area_um2 (9,670.6 um2) is 29.4 um2 above the CORE area at global route
(9,641.2 um2): 40.1 um2 of tie cells, less 10.7 um2 from detailed routing
and the ECO stage's hold recovery. If run 027 moved the same, it would end
near 9,646 um2, within the 9,650 um2 target; that is an estimate, not a
measured figure. What it does to the slew of the routed SE nets, and to the
three slew pins of net3728 that the release's 6_final holds (runs/026), is
not known until it is routed. Run 027's
worst setup endpoint at global route is 4.5 ps worse than the release's.

The change is the next step for the area target. It needs a routed block,
the ECO stage and a whole sign-off run before it can go into the flow.
