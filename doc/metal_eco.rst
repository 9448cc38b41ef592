.. ============================================================================
.. metal_eco.rst  Metal-only change of revision 1.3
.. ============================================================================

=================================
Metal-only change of revision 1.3
=================================

1 Change
========

Revision 1.3 changes two things against the base (specification, sections
8.3 and 13). SLIP_CAPTURE k keeps the first slip of trace k until that
trace's next clear, and the ID register's version field reads 0x02. It is
built on the routed block of release 1.2 with that release's spare cells
and new wiring alone. Every cell of the base keeps its master and place,
taps, fill and decaps included, and the ports, pins and outline are those
of release 1.2. The routing of M6 and M7 and of the vias between them (the
clock trunk, the upper clock levels and the supply straps) is meant to stay
as it is, so that only the masks of M1 to M5 and their vias change.

The change is made by flow/metal_eco.tcl (``make metal-eco``), which finds
its patch points and its spares by query, reconnects them, reroutes the
touched nets and writes 8_metal.odb, .def, .spef and .gds in the rev_1_3
results folder. Revision 1.3's RTL is synthesized on its own
(``make synth-1-3``) only so that sign-off can prove the patched netlist
equal to it.

2 Capture cones
===============

In the base netlist the 19 capture registers of trace k read the slip of
that trace through two signals only, both of them built from out_valid and
slip[k]:

- ns_k = NAND2(out_valid, slip[k]), in every trace;
- s_k = AND2(out_valid, slip[k]), in traces 0, 1 and 4 to 7.

s_k is the complement of ns_k. Revision 1.3 loads the capture only when
the captured bit is clear or the trace is cleared in the same cycle, which
is the base function with the slip qualified by p_k = ~flag_k | clear_k. The
patch therefore gives the capture cone

- ns'_k = NOT(out_valid AND slip[k] AND p_k) = OAI21(A1 = flag_k's QN,
  A2 = clear_slip[k], B = s_k),
- s'_k = NOT(ns'_k),

in place of ns_k and s_k. In traces 2 and 3, which have no s_k, an inverter
on ns_k gives the OAI21's B input. The counters keep the old signals.

A load of ns_k or s_k is moved to the new signal where every register that
it reaches through logic is a capture register of trace k. A buffer that
serves only such registers moves whole. A two-input gate that serves the
capture and other registers (in the base netlist, the AND2 that gives trace
4's capture and slip counter ~rst AND s_4) is copied from spare cells, with
the new signal on its input, and its capture loads move to the copy. Where
the gate's other input comes from an inverter, the copy is one NOR2 of that
inverter's input and the new signal's complement (NOR2(rst, ns'_4)).

3 Identification register
=========================

HRDATA[9:8] of the ID read change from 01 to 10. The read register's bit 8
is set and bit 9 cleared by a read of the ID word. In the base netlist,
not_id_status (the OR4 u_ahb_slave/_409_) is low for a read of the ID or
STATUS word, and haddr[2] tells them apart. The patch inserts in front of
the two registers' D pins

- bit 8: D' = D AND not_id_status, from a NAND2 and an INV;
- bit 9: D' = D OR (NOT not_id_status AND NOT haddr[2]), from an INV and
  an OAI21.

The other bits of the ID and every other register are unchanged.

4 Spare cells used
==================

The spares are taken from the clusters of specification 11.7, the nearest
free one of its kind to the registers it serves. The expected use is given
in the following table, and the run record lists each cell used and its
place.

===========================  =========  ===================================
Patch                        Cells      Kinds
===========================  =========  ===================================
capture, per trace           2          OAI21x1, INVx1
copy of a shared AND2        1          NOR2x1
identification               4          NAND2x1, INVx1, INVx1, OAI21x1
total                        21         9 OAI21x1, 10 INVx1, NAND2x1, NOR2x1
===========================  =========  ===================================

No spare flop is used, so no clock tree changes. The capture registers of
the slip counters lie in the ctl region, whose own clusters (specification
11.7) sit among its registers. Each patch takes all its cells from the one
nearest cluster that has them.

5 Clocks, scan and timing
=========================

No register is added, removed or moved, and no clock net changes, so
insertion, skew and the gated share are those of release 1.2. The scan
chains are unchanged. The patch is in the functional D cone, which the scan
flops' SE multiplexer deselects in shift, so shift mode only sees the new
gates as extra loads on the flag registers' QN nets, which also carry SI of
the next flop in the chain.

The new gates sit on core_clk paths from the rewrite stage's out_valid and
slip registers and from the CLEAR decode to the capture registers, and on
hclk paths from the address phase to HRDATA. Their slack before and after
the change is given in the run record.

6 Masks
=======

Only wiring changes. The touched nets are guided over their pins' box on
M2 to M5 and routed by the detailed router alone, and every other net keeps
its guides, so that the router may move it to clear the new wires. In the
development of the change (run 029) the router still took some touched
nets up to M6 and moved nine clock nets' wires on M6 by a few nm, so M1 to
M6 and V1 to V5 changed and M7 and V6 were held. Sign-off's frozen check
compares the change's database with release 1.2's for the base layers
(cells in their places), the clock tree, pins, pin order, outline and
ports, and for the wires and vias on M7 and V6. scripts/mask_diff.py
compares the two GDS files layer by layer, and the run record lists the
masks that changed.
