.. ============================================================================
.. metal_eco.rst  Metal-only change of revision 1.3
.. ============================================================================

=================================
Metal-only change of revision 1.3
=================================

1 Change
========

This change built release 1.3 (commit f99f68c, run 032). The block has
since been laid out from revision 1.3's RTL in a run of its own, so the
change's scripts (flow/metal_eco.tcl, scripts/base_check.sh,
flow/base_1_2.md5) stay in the tree outside the build and CI, and ``make
metal-eco``, ``make base-check`` and ``make signoff-1-3`` run them at
f99f68c. The rest of this note describes the change as it ran there.

Revision 1.3 changes two things against the base (specification, sections
8.3 and 13). SLIP_CAPTURE k keeps the first slip of trace k until that
trace's next clear, and the ID register's version field reads 0x02. It is
built on the routed block of release 1.2 with that release's spare cells
and new wiring alone. Every cell of the base keeps its master and place,
taps, fill and decaps included, and the ports, pins and outline are those
of release 1.2. The routing of M6 and M7 and of the vias between them (the
clock trunk, the upper clock levels and the supply straps) is meant to stay
as it is, so that only the masks of M1 to M5 and their vias change.

The change runs only on release 1.2's routed block: ``make metal-eco``
first compares the base's 7_eco.def with release 1.2's MD5 sum
(scripts/base_check.sh, flow/base_1_2.md5), since the GDS holds its write
date. The change is made by flow/metal_eco.tcl, which finds
its patch points and its spares by query, reconnects them, reroutes the
touched nets and writes 8_metal.odb, .def, .spef and .gds in the rev_1_3
results folder. Revision 1.3's RTL is synthesized on its own
(``make synth-1-3``) only so that sign-off can prove the patched netlist
equal to it.

2 Capture cones
===============

In the base netlist each of the 19 capture registers of trace k is loaded
by one of three gates, all built from the same few signals: rc = NOR(rst,
CLEAR of trace k), the load enable e = ~rst AND s (an AND2 of ~rst and s,
or a NOR2 of rst and ns), s = out_valid AND slip[k] and its complement ns:

- AO32(old, rc, ns, e, new), most data bits: hold when ~clear and ~s, load
  new when e;
- AOI21(NAND2(new, s), OR3(~old, clear, s), rst), a few data bits in
  traces 0, 1 and 4 to 7;
- AO21(flag, rc, e), the captured flag (bit 18).

Revision 1.3 loads the capture only when the flag is clear or the trace is
cleared in the same cycle, which is the base function with s replaced by
s' = s AND (~flag OR clear). Because every hold term already contains
~clear (through rc or the OR3's clear input), only the load terms need
CLEAR, and the hold terms can take a signal without it. The patch builds
three signals for each trace:

- nt = NAND2(e, ~flag), where ~flag is the flag register's QN: in place of
  ns on the AO32's hold input A3 (old AND ~clear AND ~s' = old AND ~clear
  AND nt once rst is low);
- e' = OAI21(A1 = ~e, A2 = rc, B = nt) = AOI21(A1 = flag, A2 = rc, B = ~e)
  = e AND ~(flag AND rc): in place of e on the AO32's B1, on the AO21's B
  and on the slip input of the AOI21 gates' NAND2, with ~e from an
  inverter. Its 19 pins are split by position between two such gates, so
  that no x1 gate drives more than ten of them on the CLEAR path;
- t = NOR2(~e, flag) = e AND ~flag: in place of s on the AOI21 gates' OR3.

Reset still loads zero: e is low under rst, so e', nt's hold term and t
follow it. CLEAR reaches the new cells only through rc and the OAI21, so
that its path, the tightest into the capture, gains one gate against the
base; run 029's first patch, an OAI21 on CLEAR followed by an inverter and
the base AND2, lost 137 ps on it. The slip counters keep the old signals,
and e's own gate is not changed (in trace 4 it also feeds a counter). A
buffer whose every load moves is moved whole; otherwise the pins move one
by one. A self-check stops the stage (FLW-0948) if any capture register
still reads e, s or ns other than through the trace's new cells.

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

The spares are taken from the clusters of specification 11.7. The capture
patch of each trace takes its inverter, NAND2 and NOR2 each on its own, the
nearest free cell of its kind to the trace's registers. The 16 e' gates
(OAI21 or AOI21) are chosen for all traces together: every pair of a pin
group and a free gate is ranked by distance, the nearest pair is taken
first, and no gate is taken whose straight way to its pins crosses a
register file. The identification patch takes its four cells from the one
nearest cluster that has them all; its paths are on hclk, with hundreds of
ps to spare. The expected use is given in the following table,
and the run record lists each cell used and its place.

===============================  =====  =====================================
Patch                            Cells  Kinds
===============================  =====  =====================================
capture, traces 0, 1, 4 to 7     5      INVx1, NAND2x1, NOR2x1, two of
                                        OAI21x1 or AOI21x1
capture, traces 2 and 3          4      INVx1, NAND2x1, two of OAI21x1 or
                                        AOI21x1
identification                   4      NAND2x1, INVx1, INVx1, OAI21x1
total                            42     17 OAI21x1 or AOI21x1, 10 INVx1,
                                        9 NAND2x1, 6 NOR2x1
===============================  =====  =====================================

No spare flop is used, so no clock tree changes. The capture registers of
the slip counters lie in the ctl region, whose own clusters (specification
11.7) sit among its registers; the five clusters along them hold 15 OAI21
and AOI21 cells, so one of the 16 e' gates comes from a cluster farther
off (21.3 um in run 031).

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
M2 to M5 and routed by the detailed router alone. Every other net keeps its
guides, so that the router may move it to clear the new wires, except the
nets that have a wire or via on M6 or M7: these are held. For the detailed
route each held net's wiring is written again with the FIXED wire type,
which the router keeps as it is, and after it the wiring is written back as
ROUTED and compared with its saved data word for word (FLW-0952 warns for
each held net that changed). The detailed router is kept to M5 and below,
so that no other net gains a via to M6. In the development of the change before this
hold (run 029) the router moved nine clock nets' wires on M6 by a few nm
and one clock root net on M7 and V6. Sign-off's frozen check compares the
change's database with release 1.2's for the base layers (cells in their
places), the clock tree, pins, pin order, outline and ports, and for the
wires and vias on V5, M6, V6 and M7. scripts/mask_diff.py compares the two
GDS files layer by layer, and the run record lists the masks that changed.
