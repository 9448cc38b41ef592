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

On the routed block of this run the ECO stage's detailed route stopped in
its first pass with DRT-1231 (pin access) on
u_datapath/u_smoother/g_lane[5].u_lane/_3658_/A, a cell the ECO does not
touch, beside the scan enable leaf that the stage splits for slew. Rerouting
the nets of the cells beside each touched one, and a site of padding for the
new cells, did not clear it. flow/eco.tcl now catches the error, reads the
pins named in its log, destroys the wires of every net within 2 um of their
cells (clock nets aside) and routes again, at most three times.

4 Figures so far
================

``make signoff`` at 8 threads in the development tree of commits 2df381b to
d1584ce, with an empty build folder (the machine's caches were gone), from
02:32 UTC. Synthesis to the routed block (6_final) took about an hour.
The flow's own report on 6_final (reports/.../6_nenagh_slack.rpt, both
corners in one session) and scripts/cell_area.tcl read:

::

  worst slack max 17.1
  worst slack min 14.0
  CORE                   72421 cells     9584.1 um2
  CORE_TIEHIGH             916 cells       40.1 um2
  hold-named or HB cells: 5981
  spare                    800 cells       75.1 um2

==========================================  =====================  =====================
Figure                                      Release 1.2 (run 030)  Run 034, 6_final
==========================================  =====================  =====================
setup WNS at SS                             +28.2 ps (6_final)     +17.1 ps
hold WNS                                    +10.3 ps (6_final)     +14.0 ps
standard-cell area without spares           9,632.2 um2 (7_eco)    9,624.2 um2
hold cells                                  5,289 (7_eco)          5,981 (186 to go)
global route overflow                       0                      0
detailed route violations                   0                      0
==========================================  =====================  =====================

The synthesized netlist is 12,242.5 um2 against 12,297.9 um2 for the RTL
before the mends (both synthesized from revision 1.3 on this machine), the
weight normalizer taking 101.5 um2 of it.

Not yet run or read: the ECO stage on this block (section 3), the power
recovery stage, the whole sign-off run, the own checks, the hand-off views
and the static drop map. The hold cell count is over its target of 5,500
before the ECO stage's recovery, and its cause is not yet traced.
