.. ============================================================================
.. 034-phase-model-mends.rst  New layout with the phase model and reset mends
.. ============================================================================

==============================================================
034 New layout with the phase model and AHB reset mends
==============================================================

The block is laid out anew from revision 1.3's RTL with three mends, which
both revisions share (commit 2df381b):

- the common phase is a weighted mean for every setting of WEIGHT and
  CARRIER_EN, because a sequential divider scales the enabled weights to a
  sum of 256 (specification 4.5). Before, the sum was divided by 256 whatever
  the weights, so at a sum of 2040 about 83% of the trace-words of a clean
  link left rotated (bench run ``weights`` on the previous RTL);
- a common move of any size between two accepted words is followed, because
  each word is taken against its reference trace and the quarter turn is the
  one most enabled traces agree on, each less its own slip state
  (specification 4.2 to 4.4). Before, a move of +150 or -170 LSB across a
  gap made every trace slip (bench run ``common_jump``);
- hreadyout is high and hresp OKAY while the hresetn port is low. Before,
  both came from flops that only the synchronized reset cleared, and
  hreadyout stayed low up to the third hclk edge (bench run
  ``hreset_wait``).

1 Timing of the new phase model
===============================

The first RTL took the reference as phi_r - o_r and then y_k in a
three-input adder, with the reference chosen by the enables from the
register file. At placement (scripts/placed_timing.tcl, ideal clocks) P1
missed by 127.3 ps, from u_core_regs/carrier_en[1] through the reference
adder to p1_y. Three changes brought the placed block to -3.6 ps (the
previous RTL read -19.6 ps at the same point):

=====================================================  ========  ========  ========
Placed block, worst setup at SS                        P1        P2        P3
=====================================================  ========  ========  ========
reference adder, enables from the register file        -127.3    -74.3     -77.7
reference from a local copy of the entry enables       -75.2     -44.8     -71.9
disabled carriers masked in the weight register        -90.5     -46.6     -60.1
x_k = phi_k - o_k first, reference selected one-hot    -3.6      -0.2      -0.6
=====================================================  ========  ========  ========

The agreed quarter turn joins the product tree at its seventh level, since
its vote is as deep as the first levels.

2 The slip state
================

The first form of the agreement voted on each trace's quarter turn against
the reference alone. The reference model's self-test and the ``slips`` case
showed its flaw: a trace that slips stays a quarter turn off, which the
trellis follows, so traces that had slipped one at a time at different words
came to outnumber the others and the vote flipped every trace's quadrant
(model accuracy on the ``slips`` case 0.185). Each trace now keeps a slip
state s_k, the quarter turn of its last residual, and votes with its
position less that state (specification 4.3). The ``slips`` and ``carriers``
cases then read 0.99991 and 1.00000 again on their earlier inputs, and the
bench passes on them.

3 The ECO stage and DRT-1231
============================

On the routed block of this run the ECO stage's detailed route stopped with
DRT-1231 (no access point) on u_datapath/u_smoother/g_lane[5].u_lane/_3658_/A,
a cell that the stage does not touch, near the scan enable leaf that it
splits for slew. Rerouting the nets of the cells beside each touched one,
and a site of padding for the new cells, did not clear it (three stops, one
of them a fault in the first retry's parsing of the pin name). flow/eco.tcl
now catches the error, reads the pins that the log names, destroys the
wires of every net within 2 um of their cells (clock nets aside) and routes
again, at most three times. One retry, with 176 nets, routed through, but
the router ended its 64 passes with 48 violations of its own:

::

  Viol/Layer          M1     M2     M3     M4
  Metal Spacing        8     30      4      0
  Recheck              1      1      0      0
  Short                0      0      0      1
  eolKeepOut           0      0      3      0

42 of them put a trunk or upper clock net (clknet_0_clk_phm,
clock_bus_root_out, clock_free_vit_out and others) beside VDD or VSS on M2.
The first pass had 49 of the same kinds before any retry. Sign-off's DRC
deck reported none of them (drc 3 of 3 passed on the windows it ran), and
routing passed 6 of 6, with the note that nets with a non-default rule are
held to the LEF's spacing. Why the router flags clock wires that it did not
touch was not traced.

4 Figures
=========

``make signoff`` at 8 threads in the development tree of commits 2df381b to
9e699dc, with an empty build folder (the machine's caches were gone): the
flow from 02:32 UTC, the ECO stage's last attempt from 05:22, the power
recovery stage (6,260 scan flops to RVT, worst flop-pin setup after it
16.4 ps) and the whole sign-off run from about 06:14 to 06:40 UTC:

::

  figures: ... synth_cells=66454 ... cell_area_um2=9688.3 wire_length_um=4.175e+05 power_mw=118.92 period_ns=1 setup_slack_ns=0.016394 hold_slack_ns=0.019011 ...
  SIGNOFF FAIL nenagh_csc_1_3 (not signed off): 26 passed; failed: sdc, constrained, faults

scripts/cell_area.tcl on 7_pwr reads CORE 9,573.1 um2, tie cells 40.1 um2,
spares 75.1 um2 and 5,795 hold cells.

==========================================  =====================  =====================
Figure (sign-off at SS unless stated)       Release 1.2 (run 030)  Run 034, 7_pwr
==========================================  =====================  =====================
setup WNS                                   +28.1 ps               +16.4 ps
hold WNS                                    +10.3 ps (FF)          +19.0 ps
power, sustained workload                   119.67 mW              118.92 mW
standard-cell area without spares           9,632.2 um2            9,613.2 um2
hold cells                                  5,289                  5,795
static drop, VDD / VSS                      1.33% / 1.08%          1.10% / 1.08%
core_clk insertion / skew (own check)       311.7 / 76.2 ps        325.1 / 80.7 ps
synthesized cells (sign-off size)           66,122                 66,454
==========================================  =====================  =====================

The power target of release 1.2 (at most 119.495 mW) and the area target are
met on this block, the hold cell target (5,500) and the skew limit (80 ps)
are not.

5 What sign-off failed
======================

::

  FAIL  constrained  18 of 19 items passed
        fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): hresetn
  FAIL  sdc          22 of 23 items passed
        fail input_delay/func: hresetn: [0, 0] ns against the mean clock arrival at SS (min at most 0, max at least 1)
  FAIL  faults       4 of 11 items passed
        fail viterbi_slvt: the command exited with 0 and did not print 'FAIL  slvt_share'
        error clock_buffer_unfixed: the command fails without the fault: ... clock-report ...

The first two come from constraints/func.sdc's handling of the new path
from hresetn to hreadyout and hresp. It was timed as a bus input to a bus
output, so hresetn became a clocked port with a zero input delay and its
hold cut. A set_max_delay from hresetn to the two ports, as the checks ask
of an asynchronous input, counts the ports' 1.0 ns output delay into the
bound (OpenSTA on 7_pwr: arrival 229.4 ps against a required time of 0 at
set_max_delay 1000), so within the lock's longest bound of 1.0 ns it cannot
be met. That is open.

The faults check failed for two causes. Its planted faults damaged copies
of 7_eco.odb while the own checks now read 7_pwr.odb, so four faults went
unseen: signoff/faults.toml now names 7_pwr. And the clock report and trunk
check failed on the clean database: the trunk plan was the previous
layout's, now rewritten from this run (``make trunk-plan``, doc/trunk_plan.rst,
``make trunk-check`` then passes with 0 differences), and the skew over all
core_clk sinks reads 80.7 ps against the 80 ps limit, which is open. The
own checks after the sign-off run did not run, because make stopped at its
failure. Not rerun after these changes: the faults check and the own checks
on 7_pwr.

6 Sign-off again on the committed constraints
=============================================

The path from hresetn to hreadyout and hresp now has a setup false path
with its reason beside the reset ports' 1.0 ns bound to registers
(constraints/func.sdc, commit ecd663e). An early run on this run's placed
block passed sdc (23 of 23), constrained (19 of 19) and exceptions (3 of 3),
which the previous form failed. With signoff/faults.toml naming 7_pwr and
the trunk plan rewritten, the whole sign-off run on 7_pwr (07:10 to 07:29
UTC, with ``--record``) read:

::

  PASS  slack        36 of 36 items passed
  PASS  sdc          23 of 23 items passed
  PASS  constrained  19 of 19 items passed
  PASS  drc          3 of 3 items passed
  OPEN  faults       8 of 11 items passed
  figures: ... cell_area_um2=9688.3 ... power_mw=118.92 period_ns=1 setup_slack_ns=0.016394 hold_slack_ns=0.019011 timed_endpoints=30351 exceptions=11 ...
  SIGNOFF OPEN nenagh_csc_1_3 (not signed off): 28 passed; open: faults; not applicable: frozen, antenna, rebuilt, levels, record

The three open faults are the clock report's, which fails on the clean
database because of the 80.7 ps skew (signoff/pending). The own checks on
7_pwr outside the clock report passed: SLVT share 0.3%, port distance (0 of
1,178 ports over 20 um), spares (750 cells, reach 17.6 um), scan clocks
(6,752 scan flops) and scan shift (16 chains, 8,496 bits). Not run: the
hand-off views, the release bars and a run from a fresh clone.
