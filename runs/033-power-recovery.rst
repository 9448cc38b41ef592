.. ============================================================================
.. 033-power-recovery.rst  Release 1.2's power target: scan flops moved to RVT
.. ============================================================================

==========================================================
033 Release 1.2's power target: scan flops moved to RVT
==========================================================

A development run, not a release. Release 1.2 (run 030, and again run 032)
reads 119.67 mW on sign-off's sustained workload at SS, against its target
of release 1.1's 119.49 mW plus the spares' leakage (0.005 mW): a miss of
0.18 mW. This run is the first attempt aimed at that miss.

1 The cause and the change
==========================

Sign-off's instance report of release 1.2 (run 032,
build/signoff/nenagh_csc/power/instances.tsv) puts 8.88 mW in the 6,415
SDFHx1 LVT scan flops, 7.36 mW of it internal (mostly their clock pins,
which switch every cycle behind the open regional gates) and 0.16 mW
leakage. The RVT SDFHx1 has the same footprint and pins, and its LEF
differs from the LVT one only in the threshold layers, so a swap on the
routed block changes no wire, only the GDS's threshold layers; at the slow
corner its clock pin takes about 9% less internal energy an edge, and it
leaks far less. It is slower (clock to QN and setup), so only flops with
slack move.

flow/power_recovery.tcl (``make power-eco``, the pwr variant, which no
release target calls) reads the routed base (7_eco.odb and its SPEF) and
queries, in one session a mode (func and shift) with the slow and fast
corners loaded (flow/power_query.tcl), the worst setup slack over each scan
flop's D, SI, SE and QN pins and the worst hold slack over its D and SI
pins. A flop whose pins all have at least 60 ps of setup and 8 ps of hold
in both modes moves to RVT. The queries then run again on the result, and
every moved flop under 25 ps of setup, or under 8 ps of hold and worse than
before, goes back, until none does. It writes 7_pwr.odb, .def, .gds, the
base's SPEF and the base's netlist.

2 The run
=========

On release run 032's routed base (7_eco.def MD5
8d691a7e72d083fd389abb9078ffbf94, the same as release 1.2's), from the
working tree of f99f68c with the two scripts added, through ORFS's run
target with the variables that ``make power-eco`` now passes, at 4
threads, 14:18 to 14:27 UTC. Its report (build/flow/reports/asap7/nenagh_csc/pwr/7_pwr.txt):

::

  scan flops 6734, swapped to RVT 6241 (setup >= 60.0 ps, hold >= 8.0 ps)
  round 1: worst flop-pin setup 19.0 ps, hold 15.8 ps; put back 8
  round 2: worst flop-pin setup 25.3 ps, hold 15.8 ps; put back 0
  kept on RVT: 6233

Of the 6,233, 6,226 are SDFHx1, 6 SDFHx2 and 1 SDFHx4.

3 Sign-off's reading
====================

``signoff run signoff/nenagh_csc.toml --only power,slack,clocks,electrical,equiv
-j 3 -D results=<pwr results> -D stage=7_pwr`` (14:27 to 14:54 UTC):

::

  PASS  equiv        6 of 6 items passed, 265 s
  PASS  power        4 of 4 items passed, 525 s
  PASS  electrical   13 of 13 items passed, 560 s
  PASS  slack        36 of 36 items passed, 561 s
  PASS  clocks       13 of 13 items passed, 1635 s
  figures: power_mw=118.94 period_ns=1 setup_slack_ns=0.025349 hold_slack_ns=0.015915
  SIGNOFF PARTIAL nenagh_csc (not signed off): 5 passed; ...

Then the whole sign-off run on it, ``signoff run signoff/nenagh_csc.toml
-j 4 -D results=<pwr results> -D stage=7_pwr`` without ``--record``, in a
folder of its own (15:51 to 16:42 UTC; its faults check planted the faults
in copies of release run 032's base databases):

::

  PASS  lvs          7 of 7 items passed, 419 s
  PASS  drc          3 of 3 items passed, 2196 s
  PASS  faults       12 of 12 items passed, 683 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... cell_area_um2=9707.3 wire_length_um=4.1282e+05 power_mw=118.94 period_ns=1 setup_slack_ns=0.025349 hold_slack_ns=0.015915 ...
  SIGNOFF PASS nenagh_csc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

This is a development run on a database that no release chain builds:
it shows that the swapped block passes every check of the sign-off
command, not that a release does.

The own checks (``make own-checks FINAL_ODB=<pwr results>/7_pwr.odb``)
all passed: insertion 311.5 ps and skew 76.0 ps (release 1.2: 311.7 and
76.2), gated share 99.6%, phm enable +175.1 ps at SS, the trunk plan with 0
differences (every region's latency within 0.3 ps of the plan), port
distance, the spare check (750 cells, reach 17.5 um), scan clocks, scan
shift (16 chains, 6,734 flops, 8,482 bits) and the four-state reset check.

========================================  ======================  ======================
Figure (sign-off at SS unless stated)     Release 1.2, run 032    Run 033, 7_pwr
========================================  ======================  ======================
power, sustained workload                 119.67 mW               118.94 mW
internal / switching / leakage            80.31 / 9.04 / 2.33     79.75 / 8.99 / 2.20
clock / sequential / combinational        4.18 / 9.52 / 9.15      4.15 / 8.80 / 9.16
SDFHx1 scan flops, total                  8.88 mW (6,415 LVT)     8.16 mW (189 LVT, 6,226 RVT)
setup WNS (func, SS)                      +28.1 ps                +25.3 ps
hold WNS (FF)                             +10.3 ps                +15.9 ps
clock slew at TT, worst pin               56.5 ps                 55.8 ps
core_clk insertion, skew (own check)      311.7 ps, 76.2 ps       311.5 ps, 76.0 ps
========================================  ======================  ======================

The power target of release 1.2 (at most 119.495 mW) is met on this
database, by 0.56 mW, and setup stays 25.3 ps above zero.

4 Why it is not in release 1.2
==============================

The swap changes the threshold layers of 6,233 cells, which are base
layers: release 1.2 with it is another base, with another 7_eco.def, and
revision 1.3, a metal-only change on release 1.2's base, would have to be
built and signed off on that base again (flow/base_1_2.md5 names the
base's DEF). Release 1.2 (run 030) and release 1.3 (run 032) were built
and signed off without it. Taking it is a new release of both: the pwr
stage in the chain between the ECO stage and the metal-only change, the
base check's sum taken from its DEF, and one release run from a fresh
clone. That is open, and section 5 shows that this attempt cannot enter
it as it stands.

5 Revision 1.3's change on this base
====================================

The metal-only change (flow/metal_eco.tcl, through ORFS's run target as
``make metal-eco`` runs it, at 8 threads, 16:47 to 17:23 UTC) was run on
7_pwr in place of 7_eco, and sign-off's slack, frozen, equiv and power
checks read the result with signoff/nenagh_csc_1_3.toml and its frozen
start on 7_pwr (17:23 to 17:33 UTC):

::

  PASS  equiv        6 of 6 items passed, 186 s
  PASS  frozen       10 of 10 items passed, 193 s
  FAIL  slack        35 of 36 items passed, 374 s
          fail setup/func/SS: -0.024014 ns (at least 0), u_bridge_c/u_sync_request/q$_DFF_P_/QN to u_slip_counters/slip_capture[4]$_SDFFE_PP0P_/D; 9 of 14567 endpoints miss, by 0.1898 ns in all
  PASS  power        4 of 4 items passed, 601 s
  figures: power_mw=118.94 period_ns=1 setup_slack_ns=-0.024014 hold_slack_ns=0.015915

The path is the CLEAR path of trace 0, which reads +33.6 ps on release
1.3 (run 031, section 5) and about +107 ps on the base. The power stage
judged its flops on the base, where they had over 60 ps, and moved both
the request synchronizer's second stage (u_bridge_c/u_sync_request/q, whose
QN now takes 144.7 ps at SS) and the capture registers to RVT; the change
then adds its new gate (spare_47_oai21_1, 21.3 um away) to the path, and it
misses by 24.0 ps.

So attempt 1 meets release 1.2's power target but leaves no room for the
metal-only change of 1.3, which a base with spare cells exists to take.
The next attempt keeps on LVT the flops at both ends of the paths that the
planned change lengthens (the request synchronizer and the SLIP_CAPTURE
registers, about 130 flops; at the mean saving of 0.12 uW a flop measured
here, about 0.015 mW of the 0.73 mW saved) and is judged on both 7_pwr and
the 1.3 change on it before it enters a release. It was not run in this
session.

