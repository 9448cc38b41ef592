.. ============================================================================
.. 028-spare-cells.rst  Spare cells in the base, and scan flop sizing
.. ============================================================================

=================================================
028 Spare cells in the base, and scan flop sizing
=================================================

This is the development run of release 1.2's base. It adds the spare cell
clusters of specification 11.7 and the scan enable leaf sizing of run 027
to release 1.1's flow, and routes the block through the ECO stage. A second
build from the same floorplan then tries repair with the SDFH scan flops
free to size, judged at global route.

1 Runs
======

Both builds start from one floorplan, made by the flow from release 1.1's
netlist (the base RTL of af3fa38 and later synthesizes to the identical
netlist, commit 66a9894). Run 028a is the flow of commit 21794e1 at 8
threads, routed and taken through the ECO stage. Run 028b differs only in
the dont-use list (SDFH cells allowed, SDFL still barred), at 6 threads,
and stops at global route. The release 1.1 run is the reference. Areas are
read by ``scripts/cell_area.tcl`` (CORE class, spares apart) and the spares
by ``scripts/spare_check.tcl``.

::

  [INFO FLW-0930] spare cells: 45 clusters (ctl 2, phm 14, vit 14, sym 15), 675 cells, 65.6 um2
  PASS  reach            farthest point of 71013 from a cluster: 17.8 um at (1.1, 1.2), limit 20 um
  [INFO FLW-0991] hold recovery: 182 of 4620 hold cells that reach only endpoints can go

The figures of the three builds are given in the following table.

==========================================  ============  ============  ============
Figure                                      Release 1.1   Run 028a      Run 028b
==========================================  ============  ============  ============
standard cells (CORE), placement            9,074.0 um2   9,066.2 um2   9,062.7 um2
standard cells (CORE), tree step            9,580.0 um2   9,574.5 um2   9,575.1 um2
slew violations, repair at global route     120           66            51
setup buffers at global route               151           142           6
hold cells at global route                  \-            5,483         5,521
standard cells (CORE), global route         9,641.2 um2   9,616.3 um2   9,598.2 um2
setup WNS, end of repair at global route    +15.3 ps      +15.0 ps      +15.0 ps
standard cells (CORE), 7_eco                9,630.5 um2   9,604.6 um2   not routed
hold cells, 7_eco                           5,300         5,301         not routed
spare cells and their ties                  none          67.6 um2      67.6 um2
6_final setup, hold (sign-off, SS and FF)   +29.1, +8.4   +28.5, +11.9  not routed
6_final electrical                          FAIL, 3 pins  PASS          not routed
==========================================  ============  ============  ============

2 Reading
=========

The spare cells cost nothing in repair: run 028a's placement and global
route areas are those of run 027, which had no spares. Sign-off's timing
group on run 028a's 6_final passes as a whole (slack, electrical, clocks,
constrained, sdc, exceptions, corners, parasitics), so the ingress scan
flop net that failed electrical in release 1.1's 6_final does not recur
here, and the clocked spare flops raise no check. On 7_eco the standard
cells without the spares come to 9,604.6 um2, which with the 40.1 um2 of
tie cells gives 9,644.7 um2 against the 9,650 um2 target, measured by the
script and not yet by sign-off.

At global route run 028a still hangs a buffer on most long nets of the
SDFHx1 scan flops (53 BUFx6f, 84 BUFx2 and 22 BUFx4f behind SDFHx1
outputs), because the dont-use list kept every scan flop at its first size.
With SDFH free to size (run 028b), 205 flops became SDFHx2 and setup repair
needed 6 buffers instead of 142, for 18.1 um2 less at global route. Hold
cells at that stage rose by 38. Run 028b is not routed, so its figures after
the ECO stage are not known. The dont-use change went into the flow
(commit a7cdc1f).

3 The committed flow at global route
====================================

Run 028c is the flow of commit 1367632 (50 clusters with their supply pins
joined, leaf sizing, SDFH sizing) at 8 threads from the same floorplan,
judged at global route. Local CI of that commit's successor (a clean clone,
empty HOME, 4 threads) passed its 9 steps.

::

  PASS  content          50 clusters, 750 spare cells, 72.9 um2; missing 0 , unplaced 0, supply pins off their net 0
  PASS  reach            farthest point of 71013 from a cluster: 17.5 um at (1.1, 77.4), limit 20 um

==========================================  ============
Figure                                      Run 028c
==========================================  ============
slew violations, repair at global route     86
setup buffers at global route               12
hold cells at global route                  5,479
standard cells (CORE), global route         9,603.9 um2
spare cells and their ties                  75.1 um2
setup WNS, end of repair at global route    +15.1 ps
==========================================  ============

Run 028c was then routed and taken through the ECO stage (190 hold cells
out, 11.8 um2). Sign-off's timing group passes on its 6_final, and its
placement, grid and power checks pass on 7_eco; the whole sign-off run was
not made.

::

  PASS  slack        36 of 36 items passed, 189 s      (6_final)
  PASS  electrical   13 of 13 items passed, 188 s      (6_final)
  PASS  grid         7 of 7 items passed, 99 s         (7_eco)
  figures: cell_area_um2=9707.3 power_mw=119.67         (7_eco)

=============================================  ============  ============
Figure                                         Run 028a      Run 028c
=============================================  ============  ============
6_final setup, hold (sign-off, SS and FF)      +28.5, +11.9  +28.2, +10.3
standard cells without spares, 7_eco           9,644.7 um2   9,632.2 um2
hold cells, 7_eco                              5,301         5,289
power (sign-off, sustained workload)           119.61 mW     119.67 mW
clock power                                    4.10 mW       4.18 mW
sequential power                               9.43 mW       9.52 mW
combinational power                            9.25 mW       9.15 mW
=============================================  ============  ============

The standard cells without spares (sign-off's cell_area_um2 less the 75.1
um2 of spares and their ties) meet the 9,650 um2 target by 17.8 um2 in this
run. Power is 0.18 mW over release 1.1's 119.49 mW, against a limit of that
figure plus the spares' leakage: the sized scan flops took 0.1 mW more in
the flops and the clock tree than the buffers they saved.
