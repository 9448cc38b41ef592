.. ============================================================================
.. integration.rst  Chip integration notes of Nenagh-CSC
.. ============================================================================

=================================
Nenagh-CSC chip integration notes
=================================

1 Block
=======

The chip places four copies of ``nenagh_csc``, each serving four subcarriers.
A copy is one hard block in ASAP7 with 14 register files inside. It takes the
symbol words of carrier recovery on its west edge, gives the rotated words
and slip flags to the demapper on its east edge, and has its clocks, resets,
AHB-Lite slave and scan ports on its south edge. Function, ports and
registers are given in the specification and the interface description.

The outline is given in the following table. Coordinates are in um from the
block's origin, the lower left corner of the die in orientation R0.

=====  ==============  ==============  ===============  ==========
Item   Lower left      Upper right     Size             Area (um2)
=====  ==============  ==============  ===============  ==========
die    0.00, 0.00      191.70, 128.52  191.70 x 128.52  24,637
core   1.08, 1.08      190.62, 127.44  189.54 x 126.36  23,950
=====  ==============  ==============  ===============  ==========

The die is 3,550 sites by 476 rows of the kit's 0.054 x 0.27 um site, and the
core leaves four rows (1.08 um) free on every side. Nothing is routed above
M7, so the chip can route over a copy on M8 and M9.

2 Pins
======

Signal pins are on M4 on the west and east edges and on M5 on the south edge,
each on a track of the block (M4 at y = 0.012 + 0.048n, M5 at
x = 0.012 + 0.048n). A pin shape is 0.024 um wide and reaches 0.084 um into
the die. The north edge has no pins. The pin positions on the routed
database of run 022, as pin centres in R0 within the regions of the
specification, section 11.4, are given in the following table.

=====  =====  ====================  =========================================
Edge   Layer  Position (um)         Ports
=====  =====  ====================  =========================================
west   M4     y 1.548 to 127.692    in_valid, in_data[591:0], in_ready
east   M4     y 0.780 to 99.948     out_valid, out_data[519:0]
south  M5     x 5.964               core_clk
south  M5     x 9.996               hclk
south  M5     x 10.092 to 93.804    core_rst_n, hresetn, AHB-Lite
south  M5     x 97.932 to 101.100   test_mode, scan_en, scan_in[15:0],
                                    scan_out[15:0]
top    M7     section 3.1           VDD, VSS
=====  =====  ====================  =========================================

3 Supplies
==========

3.1 Supply pins
---------------

VDD and VSS are pins on M7 only. Each net has 35 vertical straps, 0.288 um
wide at a pitch of 5.4 um, running from y 1.071 to 127.449 um. They are the
top of the block's grid, in which M6 straps every 5.4 um join them to the M5
straps over the cells and register files (specification, section 11.5). The
straps of run 022, as centres in R0, are given in the following table.

=====  ==========================  ==========  ==========  =====
Net    Centre x (um)               Width (um)  Pitch (um)  Count
=====  ==========================  ==========  ==========  =====
VSS    3.080 + 5.4k, k = 0 to 34   0.288       5.4         35
VDD    3.688 + 5.4k, k = 0 to 34   0.288       5.4         35
=====  ==========================  ==========  ==========  =====

In MY and R180 copies VDD stands west of VSS within each pair.

The chip grid must land on every M7 strap of both nets, because the block's
drop is computed with each strap held at the supply along its whole length.
M8 straps of the chip that cross the block land on them through V7 cuts.
Over a symbol memory an M7 strap carries about a third of the memory's 11 mA
over its 33.6 um height. At 1.39 ohm per um (0.401 ohm per square in the
sign-off extraction), a strap then drops about 0.019 P\ :sup:`2` mV between
two landings P um apart, 0.55 mV at P = 5.4 um and 2.2 mV at P = 10.8 um,
and that drop is part of the chip's share (section 3.2).

3.2 Static IR drop
------------------

The limit of 2% of 0.63 V (12.6 mV) holds from the chip's supply to every
cell, and the drops of the two levels add. The block's drop is measured
by sign-off with ideal supplies on its M7 pins, on the sustained workload at
SS, with 2 mW per register file beyond its Liberty view. The block's figures
and the share that they leave to the chip's grid are given in the following
table.

==========================================  ===============  ===============
Figure                                      VDD              VSS
==========================================  ===============  ===============
block drop, release 1.3 (run 032)           1.33% (8.4 mV)   1.08% (6.8 mV)
left to the chip's grid, release 1.3        0.67% (4.2 mV)   0.92% (5.8 mV)
block drop, release 1.4 (run 035)           1.10% (6.9 mV)   1.08% (6.8 mV)
left to the chip's grid, release 1.4        0.90% (5.7 mV)   0.92% (5.8 mV)
block drop, release 1.5 (run 036)           1.10% (6.9 mV)   1.08% (6.8 mV)
left to the chip's grid, release 1.5        0.90% (5.7 mV)   0.92% (5.8 mV)
==========================================  ===============  ===============

A chip grid must be sized to the share of the block it carries, so with
release 1.2 or 1.3 the VDD share is 4.2 mV, and with releases 1.4 and 1.5
5.7 mV. The worst points of runs 035 and 036 are the east survivor pair,
g_survivor[2] on VDD at (121.36, 113.33) um and g_survivor[3] on VSS at
(121.36, 83.33) um, as in the first layout of the mended RTL (run 034, the
same drops). The
worst points of run 032 were not kept. The chip's grid must hold its drop
at the M7 straps, with all four copies drawing the current of section 8,
within the share that the block leaves. The drop map of run 036 is
doc/images/ir-vdd.png.

4 Clocks
========

4.1 Clock ports
---------------

The clocks are given in the following table.

========  ==============  =========  ==========================================
Clock     Ports           Frequency  Use
========  ==============  =========  ==========================================
core_clk  core_clk        1.0 GHz    datapath and register files, func
hclk      hclk            500 MHz    AHB-Lite slave, asynchronous to core_clk
scan_clk  core_clk, hclk  100 MHz    every scan flop, shift only
========  ==============  =========  ==========================================

core_clk enters at the south-west corner, where the chip's clock spine lands,
and hclk 4 um east of it. Inside, core_clk drives a trunk along the
south side and four regional clock gates (trunk plan). The block has no clock
mux. In shift the chip's scan clock mux, ahead of both clock ports, gives
them the same scan_clk, and the block is timed with one clock on both.

4.2 Clock arrival
-----------------

The chip balances its clock to the mean arrival of each clock at the block's
flops, the reference of the port budgets (section 5). Each flop counts
midway between its early and late arrival with the 5% derates. Earliest is
the earliest early arrival and insertion the latest late arrival at any flop
or register-file clock pin. All count from the clock port. The figures were
measured by ``make handoff`` on the run 036 database (release 1.5), with the source SDC
read as sign-off reads it, one corner a session, and are given in ps in the
following table.

========  ======  =====  ========  ============  =========
Clock     Corner  Sinks  Earliest  Mean arrival  Insertion
========  ======  =====  ========  ============  =========
core_clk  SS      6756   214.0     262.3         319.8
core_clk  TT      6756   159.7     196.1         243.3
core_clk  FF      6756   127.6     159.9         202.7
hclk      SS      90     271.4     294.3         317.4
hclk      TT      90     190.7     206.4         222.3
hclk      FF      90     144.8     156.4         168.1
========  ======  =====  ========  ============  =========

In shift, scan_clk gives the registers of each port the same earliest, mean
and latest arrival as the functional clock of that port, and its mean over
both trees is 262.7 ps at SS, 196.2 ps at TT and 159.8 ps at FF. The latest
sink is the survivor register
``u_datapath/u_viterbi/g_acs[6].u_acs/survivor[4]`` at every corner.

The core_clk port registers lie within 24.0 ps of their clock's mean at
every corner, against the sign-off limit of 50 ps, and the hclk port
registers within 1.1 ps (run 036, sign-off clocks check); the scan_clk port
registers lie within 32.5 ps of their mean (limit 500 ps). The core_clk
skew over all sinks at SS is 74.0 ps (run 036; 76.2 ps in release 1.2), and
the latency of each region is given in the trunk plan. Release 1.2's
figures (run 030) were 311.7 ps of core_clk insertion at SS and a mean of
262.5 ps, and hclk's mean 271.1 ps: the hclk tree is now 23 ps later at SS
against core_clk's mean, which the chip's balance of its two clocks takes in.

4.3 Scan clock at the two ports
-------------------------------

In shift the paths between the core_clk and hclk trees (the AHB-Lite bridge
and its synchronizers) are timed within scan_clk with the same edge at both
ports, so skew between the two ports comes off their slack. A core_clk port
that is late takes the skew from the hold slack of the paths from the hclk
tree to the core_clk tree, and an early one from the hold slack of the other
direction. The worst slack of these paths on the run 036 database, measured
by ``make handoff`` with constraints/shift.sdc one corner a session, is given
in ps in the following table. It includes the 8 ps hold uncertainty of the
SDC.

======  ======================  ======================  ============
Corner  Hold, hclk to core_clk  Hold, core_clk to hclk  Setup, least
======  ======================  ======================  ============
SS      133.0                   53.2                    9073.5
TT      76.6                    39.0                    9363.8
FF      43.0                    33.1                    9523.7
======  ======================  ======================  ============

The chip balances its two scan clock paths so that scan_clk reaches the
core_clk port at most 43.0 ps after and at most 33.1 ps before the hclk port.
FF binds in both directions. On the run 035 database (release 1.4) the
figures were 44.0 ps and 20.6 ps. On the run 030 database (release 1.2) the
figures were 36.9 ps and 33.6 ps, on the run 026 database (release 1.1)
22.2 ps and 22.2 ps, on the run 025 database 30.7 ps and 33.8 ps, and on
the run 023 database 8.2 ps and 26.9 ps; the flow's hold repair covers the
crossings in shift.

5 Port budgets
==============

Each budget counts from the mean arrival of the port's clock at the block's
flops (section 4.2), so the block's insertion lies inside the reference
(specification, section 9.4), and a chip register that launches into an
input or captures an output is clocked at that mean arrival. All outputs have
a minimum output delay of 0. The budgets of both modes, in ps, are given in
the following table.

========  ======  ======  ======  =============================================
Clock     Input   Input   Output  Ports
          min     max
========  ======  ======  ======  =============================================
core_clk  40      400     \-      in_valid, in_data
core_clk  \-      \-      450     in_ready, out_valid, out_data
hclk      0       1000    \-      hsel, haddr, htrans, hwrite, hsize, hwdata,
                                  hready
hclk      \-      \-      1000    hreadyout, hresp, hrdata
core_clk  0       400     400     scan_en, scan_in[13:0], scan_out[13:0] (func)
hclk      0       800     800     scan_en, scan_in[15:14], scan_out[15:14]
                                  (func)
scan_clk  0       4000    4000    every port but the clocks and test_mode
                                  (shift)
========  ======  ======  ======  =============================================

Every input is timed as driven by BUFx4_ASAP7_75t_R with 5 fF on the net, and
every output as loaded with 5 fF. At 0.19 fF per um of M4 in the platform's
wire model, that is about 25 um of wire from the chip's driver to an input
pin, and about 24 um from an output pin to a BUFx2 receiver (0.51 fF). The
chip's drivers and receivers must stand that close to the pins. Every port
register stands within 6.3 um of its pin's edge, behind an input buffer
beside the pin, so a weaker driver or a longer wire on the chip side adds to
the slew of that short port net alone.

core_rst_n and hresetn are asynchronous in func. The block bounds the path
from each pin to its synchronizer to 1.0 ns and checks no hold, so the chip
needs no timing relation between either reset and a clock. test_mode is
static, held at 0 in func and at 1 in shift.

6 Resets and power-up
=====================

core_rst_n and hresetn are active low and asynchronous at the port. Each
passes a two-stage synchronizer into logic that uses it synchronously, so a
reset takes effect only while its clock runs (specification, section 9.3).
The power-up order is given in the following table.

====  ================================================  ===========================================
Step  Chip                                              Block
====  ================================================  ===========================================
1     supplies up, core_rst_n and hresetn low           in_ready and out_valid undefined until
                                                        core_clk has run four cycles with its reset
                                                        low, hreadyout high and hresp OKAY
2     hclk runs, hresetn low for at least 3 hclk        slave idle, hreadyout high
      cycles, master drives IDLE
3     hresetn released, core_clk still stopped          ID and STATUS answer, STATUS.CORE_RESET is
                                                        1, every core-domain access ends with ERROR
4     core_clk runs, core_rst_n low for at least 16     datapath, configuration and counters
      core_clk cycles                                   cleared, in_ready low
5     core_rst_n released                               in_ready rises in cycle 0,
                                                        STATUS.CORE_RESET falls
6     two hclk cycles after STATUS.CORE_RESET reads 0,  core-domain accesses served
      configuration written
====  ================================================  ===========================================

The table follows a chip whose PLL locks after the fabric clock runs, so
hclk runs with core_clk stopped in steps 2 and 3, which the testbench covers
(test=clock_stopped). The two resets may also be released in the other
order, and a reset of one domain alone behaves as given in the interface
description, section 5.

core_clk must not be stopped while the core is out of reset and the bus can
reach a core-domain register, because such an access waits with hreadyout
low until a reset ends it and stalls the chip's AHB-Lite bus. To stop
core_clk, the chip first asserts core_rst_n, which the hclk side sees through
its own synchronizer, so core-domain accesses end with ERROR. core_rst_n then
stays low for 16 core_clk cycles after the clock restarts.

7 Scan
======

Each copy has 16 scan chains of SDFHx1 flops, and no chain mixes clock
domains. The chains of the routed netlist of run 022 are given in the
following table.

=======  ========  ==========  ==============================
Chains   Clock     Flops       Ports
=======  ========  ==========  ==============================
0 to 13  core_clk  474 or 475  scan_in[13:0], scan_out[13:0]
14, 15   hclk      45          scan_in[15:14], scan_out[15:14]
=======  ========  ==========  ==============================

The scan flop has only a QN output, so a chain that passes an odd number of
inversions gives its data out inverted, and the tester's patterns follow the
chain order of the netlist. A full load takes 475 shift cycles, and the
shift simulation of ``make scan-shift`` passes through all 16 chains of the
routed netlist.

test_mode is held high through test and bypasses the reset synchronizers,
so the tester drives core_rst_n and hresetn directly. scan_en is high in
shift, where it selects the scan input of every flop and opens every regional
clock gate through its test enable. scan_clk reaches both clock ports through
the chip's scan clock mux (section 4.3).

8 Power
=======

The power of one copy on the sustained workload of the sign-off testbench
(test=workload, a word in each core_clk cycle) at SS, 0.63 V and 100 C, is
given in the following table (run 036, release 1.5; run 022, release 1.0,
for comparison).

==========================================  ==========  ==========
Part                                        Release     Release
                                            1.5 (mW)    1.0 (mW)
==========================================  ==========  ==========
register files, 14 x 6.9                    96.9        96.8
sequential cells                            8.8         9.4
combinational cells                         9.0         10.9
clock network                               4.2         3.9
total                                       118.9       121.1
leakage, included above                     2.3         2.3
==========================================  ==========  ==========

The total of release 1.5 is 188.7 mA at 0.63 V for one copy, and four
copies take 475.6 mW and 755 mA. The activity comes from a simulation without cell delays, so
glitch power is not included. The register files' share is an estimate
(section 10).

9 Placement of the four copies
==============================

9.1 Orientation
---------------

A copy may be placed in R0, MX, MY or R180. A rotation by 90 degrees is not
allowed, because the pins and the routing would leave the preferred direction
of their layers. The edges and the core_clk pin of each orientation, measured
from the placed copy's lower left corner, are given in the following table.

======  ============  ==========  ============  =================
Orient  Clock corner  Input edge  Pinless edge  core_clk pin (um)
======  ============  ==========  ============  =================
R0      south-west    west        north         5.964, 0
MX      north-west    west        south         5.964, 128.52
MY      south-east    east        north         185.736, 0
R180    north-east    east        south         185.736, 128.52
======  ============  ==========  ============  =================

9.2 Placement on the routing grid
---------------------------------

The chip uses the platform's tracks, with M4 at y = 0.012 + 0.048n and M5 at
x = 0.012 + 0.048n, M6 and M7 at a pitch of 0.064 um (offset 0.016 um), and
the kit's site of 0.054 x 0.27 um. A copy's pins land on the chip's M4 and M5
tracks only at certain origins, because the outline is 3,993.75 M5 pitches
wide and 2,677.5 M4 pitches tall. The origins, as the lower left corner of
the placed copy counted from the origin of the chip's tracks and rows, are
given in the following table.

======  ==============  ==========  ==================================
Orient  Origin x        Origin y    Also on sites and rows
======  ==============  ==========  ==================================
R0      0.048n          0.048n      x = 0.432n, y = 2.16n
MX      0.048n          0.048n      x = 0.432n, y = 2.16n
MY      0.036 + 0.048n  0.048n      x = 0.324 + 0.432n, y = 2.16n
R180    0.036 + 0.048n  0.048n      x = 0.324 + 0.432n, y = 2.16n
======  ==============  ==========  ==================================

Copies are placed with place_macro, which moves a copy up and to the right
to the nearest origin that puts all its M4 and M5 pins on chip tracks, in
each of the four orientations. A location set directly on the instance is not
moved and can leave a mirrored copy's pins off track. An origin in the last
column also lies on whole sites and rows, so the rows cut around each copy
end on a site. The block has no signal pins on M6 or M7, and its M7 supply
straps need no track (5.4 um is 84.375 pitches), because the chip reaches
them from M8.

9.3 Halo
--------

The chip cuts its rows 1.08 um (four rows, 20 sites) around each copy. The
block's core stands 1.08 um inside its outline, so chip cells and block cells
are at least 2.16 um apart, and no chip cell touches the pin shapes. The LEF
abstract blocks M1 to M7 over the whole copy, so the chip reaches each pin on
its layer from outside, M4 from the west or east and M5 from the south.
The port drivers and receivers stand just outside the halo, within the wire
lengths of section 5. Between two copies, facing edges with pins need room
for the halos and the port cells of both, and facing pinless edges need only
the halos.

10 Estimates
============

The kit's register files (fakeregfile_64x64 and fakeregfile_128x64) have one
typical Liberty view (0.7 V, 25 C) and no layout. The figures that rest on
them are estimates and are given in the following table.

===============================  ==============================================
Figure                           Basis
===============================  ==============================================
timing through a register file   typical view at every corner, derated by 10%
                                 each way (early 0.90, late 1.10)
insertion at TT (section 4.2)    latest sink is a register-file clock pin
register-file power (section 8)  Liberty clock-pin energy, 4.9 mW a macro at
                                 1 GHz, plus 2 mW a macro of the sign-off
                                 limits (run 022)
static IR drop (section 3.2)     follows from the register-file power
timing models (section 11)       inherit the register files' timing
===============================  ==============================================

The GDS holds the register files as empty cells, so the chip's DRC and LVS
take them as black boxes with their LEF pins, as the block's sign-off did.

11 Hand-off views
=================

``make handoff`` builds the views from the routed database into
build/handoff, checks them and writes a summary there (README.txt). It also
measures the clock figures of sections 4.2 and 4.3 (clocks.txt), which the
summary repeats. The views are given in the following table.

=======================  =======================================================
File                     Content
=======================  =======================================================
nenagh_csc.gds           Layout as sign-off judged it, register files empty.
nenagh_csc.lef           Abstract, signal pins on M4 and M5, supply pins on M7,
                         and M1 to M7 blocked.
nenagh_csc_ss.lib        Timing model at SS, written in a session of its own
                         from the functional constraints without
                         set_driving_cell and without on-chip variation
                         derates, which the chip applies.
nenagh_csc_tt.lib        Timing model at TT, written in the same way.
nenagh_csc_ff.lib        Timing model at FF, written in the same way.
nenagh_csc.v             Gate-level netlist without supply pins or physical
                         cells.
nenagh_csc_pg.v          Gate-level netlist with VDD and VSS and all instances.
nenagh_csc.spef          Parasitics of the routed database, for all corners.
nenagh_csc_func_ss.sdc   Stand-alone functional constraints at SS from
                         constraints/func.sdc, with the port-budget reference
                         resolved to a register clock pin of the routed
                         database, so that no file of the sign-off installation
                         is read.
nenagh_csc_func_tt.sdc   The same at TT.
nenagh_csc_func_ff.sdc   The same at FF.
nenagh_csc_shift_ss.sdc  Stand-alone scan shift constraints at SS from
                         constraints/shift.sdc, resolved in the same way.
nenagh_csc_shift_tt.sdc  The same at TT.
nenagh_csc_shift_ff.sdc  The same at FF.
=======================  =======================================================

11.1 Stand-alone constraints
----------------------------

Sign-off counts each port budget from the register clock pin nearest the
mean clock arrival, which it picks in every session with one corner loaded.
That register differs between corners. A pin picked with SS, TT and FF
loaded together stands 1.9 ps (core_clk) and 2.1 ps (scan_clk) after the FF
mean, which moves port hold at FF by up to 2.7 ps.
Each stand-alone SDC therefore holds at its own corner only. Its reference
pins are measured in a session that loads that corner alone and reads the
source SDC in the order of the sign-off timing, and the chip must time each
corner with the file of that corner. The reference pins of run 023 are given
in the following table.

=====  ======  ========  ==================================================================
Mode   Corner  Clock     Reference pin
=====  ======  ========  ==================================================================
func   SS      core_clk  ``u_datapath/u_rewrite/rewrite_data[481]$_SDFF_PP1_/CLK``
func   TT      core_clk  ``u_datapath/u_ingress/write_inverted[355]$_DFF_P_/CLK``
func   FF      core_clk  ``u_datapath/u_phase_model/offset[124]$_SDFFE_PP0P_/CLK``
func   all     hclk      ``u_ahb_slave/hrdata[26]$_DFFE_PP_/CLK``
shift  SS      scan_clk  ``u_datapath/u_ingress/write_inverted[423]$_DFF_P_/CLK``
shift  TT      scan_clk  ``u_datapath/u_smoother/g_lane[4].u_lane/s1_pair[25]$_DFF_P_/CLK``
shift  FF      scan_clk  ``u_slip_counters/slip_count[10]$_SDFFE_PP0P_/CLK``
=====  ======  ========  ==================================================================

Each pin lies within 0.04 ps of the mean at its corner, and sign-off picked
the same pin in every session.

11.2 Comparison with sign-off
-----------------------------

``make handoff`` times both modes at SS, TT and FF twice: with the source SDC
on the routed database in openroad, as sign-off reads it, and with the
stand-alone SDC of the same corner on the hand-off netlist in sta. Both read
the SPEF and load one corner a session. Every worst slack, and the worst
slack of the paths from inputs and to outputs, must agree within 2 ps. The
results are given in ps in the following table, as source against
stand-alone, with the largest difference on port paths. On the run 025
database every difference is 0.00 ps as well (build/handoff/sdc_check.txt:
setup +26.78 ps and hold +24.18 ps in func at SS, hold +11.21 ps at FF), and
on the run 026 database of release 1.1 (setup +28.41 ps and hold
+34.53 ps in func at SS, hold +8.41 ps at FF) and the run 030 database of
release 1.2 too (setup +28.12 ps and hold +29.84 ps in func at SS, hold
+10.28 ps at FF), the run 035 database of release 1.4 (setup +13.45 ps
and hold +37.57 ps in func at SS, hold +15.16 ps at FF and +11.28 ps in
shift at SS), and the run 036 database of release 1.5 (setup +4.44 ps and
hold +31.92 ps in func at SS, hold +11.49 ps at FF and +28.50 ps in shift
at SS).

Run 023:

=====  ======  =================  =============  ==========
Mode   Corner  Setup              Hold           Port paths
=====  ======  =================  =============  ==========
func   SS      6.80 / 6.80        8.52 / 8.52    0.00
func   TT      297.09 / 297.09    6.53 / 6.53    0.00
func   FF      352.40 / 352.40    10.99 / 10.99  0.00
shift  SS      1713.29 / 1713.29  8.52 / 8.52    0.00
shift  TT      1773.20 / 1773.20  6.53 / 6.53    0.00
shift  FF      1804.18 / 1804.18  8.21 / 8.21    0.00
=====  ======  =================  =============  ==========

The comparison was seen to fail on a bad input, on the same run 023
database. The two FF files were replaced by the former stand-alone SDC of
each mode, whose reference pin (``u_datapath/u_rewrite/rewrite_data[44]``) was
picked with all three corners loaded, and the four FF timing steps and the
comparison were run again through the make step runner. The comparison
failed on func output hold (2.66 ps) and on shift input and output hold
(2.13 ps each), with the pin 1.90 ps (core_clk) and 2.09 ps (scan_clk) after
the FF mean. With the files of this section restored, the same steps passed
with every difference at 0.00 ps.

11.3 Timing model check
-----------------------

The timing models are compared with the flat block at their ports, and
input setup, input hold and clock to output must agree within 8 ps. On the
run 023 database the clock-to-output arcs of scan_out[1] and scan_out[2]
were 8.3 to 9.3 ps more optimistic in the model than in the flat block at
every corner, because each port was driven by a buffer about 87 um from its
pin whose wire the model leaves out. The flow now gives every scan port a
buffer beside its pin (specification 9.5), and on the run 025 database the
model check passes at SS, TT and FF, and ``make handoff`` passes as a whole
(build/handoff, 11 minutes at two jobs of two threads). On the run 026
database of release 1.1 the model check and ``make handoff`` pass as well
(20 minutes, beside the run with the release bars), and on the run 030
database of release 1.2 (12 minutes, beside both sign-off runs), on
the run 035 database of release 1.4 (11 minutes, beside the run with the
release bars), and on the run 036 database of release 1.5 (11 minutes,
beside the whole sign-off run).

12 Revision 1.3
===============

Revision 1.3 is a metal-only change of release 1.2 (doc/metal_eco.rst):
spare cells of the base are joined to the logic by new wiring on M1 to M5.
What an integrator sees change:

- The ID register reads 0x4E430208 (version field 0x02), against
  0x4E430108 in releases 1.0 to 1.2 (interface, section 3.2). Software can
  tell the two revisions apart by it.
- SLIP_CAPTURE k keeps the first slip of trace k after reset or after a
  CLEAR of that trace, where the base keeps the latest (specification,
  section 8.3; interface, sections 3.3 and 5). SLIP_COUNT, WORD_COUNT and
  the data path are unchanged.
- The gate-level netlist holds the spare cells that the change uses as
  logic, and its Liberty models, SPEF and stand-alone SDC are written again
  from the changed block by ``make handoff-1-3`` (build/handoff_1_3). On
  run 031's database, sign-off's output setup and hold slack is that of
  release 1.2 within 1.3 ps in both modes at SS, TT and FF, and the
  hand-off's input setup and hold at SS within 1.3 ps (171.8 and 33.5 ps
  against 173.1 and 34.8 ps). The change touches no port path; the
  differences come with the new extraction. The scan clock balance of
  section 4.3 reads 36.9 ps after and 33.5 ps before (33.6 ps in release
  1.2).

What stays: the outline, pins, pin order and LEF of release 1.2 (the LEF
that ``make handoff-1-3`` writes has release 1.2's MD5 sum), the cells
and their places (the same base layers), the clock tree and its insertion
(no cell, register or clock net is added, removed or moved), the supply
grid, and the masks of V5, M6, V6 and M7. Only the masks of M1 to M5 and
V1 to V4 change (run 031, scripts/mask_diff.py). Section 4's clock
figures and section 4.3's scan clock balance are those of release 1.2.

13 Release 1.4
==============

Release 1.4 is a new layout of revision 1.3's RTL with the mends of
specification 4.2 to 4.5 and interface 5.2 (run 035), not a metal-only
change: every layer and the GDS, netlist, SPEF, timing models and
stand-alone SDC are new, and ``make handoff`` writes them from its 7_pwr
database. What an integrator sees change against release 1.3:

- The common phase is a weighted mean for every setting of WEIGHT and
  CARRIER_EN, and the normalized weights follow a write of CTRL or WEIGHT
  within 74 cycles (specification 4.5; interface 3.2). Software no longer
  has to keep the enabled weights at a sum of 256.
- A common phase move of any size between two accepted words, across a gap
  of in_valid low or of CARRIER_EN at 0, is followed without a slip
  (specification 4.2 to 4.4).
- hreadyout is high and hresp OKAY from the first hclk edge after hresetn
  falls until it rises (interface 5.2), so step 2 of section 6 holds from
  the assertion of hresetn on.
- The ID register reads 0x4E430208, as in release 1.3: software cannot tell
  release 1.4 from 1.3 by it.
- Clock arrival: section 4.2 gives run 035's figures; core_clk's mean at
  SS is 261.3 ps (262.5 ps in release 1.2) and hclk's 297.1 ps (271.1 ps).
  The scan clock balance of section 4.3 reads 44.0 ps after and 20.6 ps
  before.
- Power at SS on the sustained workload is 118.76 mW (119.675 mW in
  release 1.3), and the static drop 1.10% on VDD and 1.08% on VSS, worst
  at the survivor memories g_survivor[2] and [3] (section 3.2).

What stays: the outline, the pin sides and layers (1,241 pins: 594 on the
west edge on M4, 521 on the east edge on M4, 124 on the south edge on M5;
the LEF check passes), the supply pins (35 shapes each of VDD and VSS on
M7), the ports, the modes and the constraints' budgets. The LEF's MD5 sum
is 3e14a6cdd3b04e2bee6224686b1e257a, not release 1.2's, since the
obstructions follow the new routing; whether every pin stands where it
stood was not compared.

14 Release 1.5
==============

Release 1.5 is a new layout of release 1.4's RTL with the tie-break of
specification 4.3 (run 036). Every layer and the GDS, netlist, SPEF, timing
models and stand-alone SDC are new, and ``make handoff`` writes them from
its 7_pwr database. What an integrator sees change against release 1.4:

- With one carrier enabled, a slip of either of its traces is flagged on
  that trace and undone, and with any setting of CARRIER_EN a slip of any
  one enabled trace is found on that trace while words flow (specification
  4.3). In release 1.4 a slip of the lower trace of a lone carrier was
  flagged on the upper trace and left both traces rotated.
- The ID register reads 0x4E430208, as in releases 1.3 and 1.4: software
  cannot tell release 1.5 from them by it.
- Pins: the 1,241 pins keep their edges, layers and count, but 1,164 of
  them stand elsewhere along their edge than in release 1.4 (median
  2.5 um, at most 26.0 um at out_data[24]), because pin placement follows
  the cell placement. A chip floorplan that routes to release 1.4's pins
  must take the new LEF (MD5 sum 705eb880a10cf8eb9f24fe06aca49d04).
- Clock arrival: section 4.2 gives run 036's figures; core_clk's mean at SS
  is 262.3 ps (261.3 ps in release 1.4) and hclk's 294.3 ps (297.1 ps). The
  scan clock balance of section 4.3 reads 43.0 ps after and 33.1 ps before.
- Power at SS on the sustained workload is 118.89 mW (118.76 mW in release
  1.4), and the static drop 1.10% on VDD and 1.08% on VSS, at the same
  survivor memories (section 3.2).

What stays: the outline, the supply pins (35 shapes each of VDD and VSS on
M7), the ports, the modes and the constraints' budgets.
