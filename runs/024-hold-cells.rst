.. ============================================================================
.. 024-hold-cells.rst  Hold cells of release 1.0 by endpoint, mode and corner
.. ============================================================================

=============================================
024 Hold cells of release 1.0 by their cause
=============================================

The routed database of release 1.0 (run 023, 7_eco.odb with its SPEF) holds
10,957 hold cells: 8,427 BUFx2_ASAP7_75t_R from hold repair (8,259 at the
tree step and 168 at global route, by the two logs), 2,524 BUFx2_ASAP7_75t_L
that the tree step put ahead of the symbol input registers, and 6 from the
ECO. They take 798 um2, 8.0% of the standard-cell area.

scripts/hold_cells.tcl follows each hold cell forward through other hold
cells to the pins that it serves, and reads the hold slack and startpoint of
every endpoint in four sessions, func and shift at FF and at SS, one corner
a session with the constraints as sign-off reads them. scripts/hold_cells.py
assigns each cell to the served endpoint with the least slack in any session,
classes that endpoint by its pin and by the clock regions of its start and
end registers, and names the mode and corner of that least slack. The table
is from ``python3 scripts/hold_cells.py build/hold_cells``:

::

  origin                             endpoint class                           binding    cells
  input register pads (tree step)    input port to register                   shift FF    2524
  repair                             scan in, same region                     func FF     3275
  repair                             register file data                       func FF     2532
  repair                             scan in, across regions                  func FF     1048
  repair                             no timed endpoint                        -            894
  repair                             register to register, same region        func FF      611
  repair                             register to register, across regions     func FF       32
  repair                             register file address                    func FF       23
  repair                             input port to register                   shift FF       6
  repair                             scan in, across regions                  func SS        4
  repair                             register file enable                     func FF        1
  repair                             input port to register                   func FF        1
  ECO                                register to register, across regions     shift FF       3
  ECO                                input port to register                   shift SS       2
  ECO                                reset                                    shift FF       1

  Served endpoints by class and hold slack at FF (ps)
    input port to register                      596 endpoints, slack min   19.58 median   42.45 max   95.99
    register file address                        35 endpoints, slack min   23.93 median   29.35 max   58.33
    register file data                          588 endpoints, slack min   13.13 median   28.25 max   62.95
    register to register, across regions         35 endpoints, slack min   11.14 median   39.56 max   59.93
    register to register, same region           635 endpoints, slack min   17.87 median   28.80 max   43.66
    scan in, across regions                     451 endpoints, slack min   10.99 median   30.64 max   54.75
    scan in, same region                       3645 endpoints, slack min   16.69 median   32.79 max   91.85

The 894 cells with no timed endpoint serve pins that no session times as a
hold endpoint (combinational inputs ahead of a register, or pins held by case
analysis), and were not traced further. Scan-in hold binds in func as well as
in shift, because func.sdc holds scan_en at 0 at the port but the SI pin's
hold check does not depend on it. The least slack of each class sits between
11 and 24 ps at FF, and the medians between 28 and 42 ps, against the 20 ps
margin at which repair worked.

Four causes follow from the table.

Register files. 588 data and 35 address pins take 2,555 cells, 4.3 a pin.
A write path at FF reads (symbol memory 4, ``wdata_in[44]``)::

  147.2 ^ u_datapath/u_ingress/write_inverted[300]$_DFF_P_/CLK
  175.8 ^ u_datapath/u_ingress/write_inverted[300]$_DFF_P_/QN
  252.1 ^ u_datapath/u_symbol_store/g_trace[4].u_sram/u_macro/wdata_in[44]   (six BUFx2)
  185.3 ^ u_datapath/u_symbol_store/g_trace[4].u_sram/u_macro/wclk
   50.0     library hold time
   22.5     slack (MET)

The file clock is 38 ps later than the writing register's, so each input
needs 50 + 8 + 38 - 29 ps of delay after its clock to output. The write
setup slack is 274.7 ps at SS at worst (wdata_in, 263.7 ps on raddr_in), the
read data setup 178.0 ps at SS and the read hold 147.5 ps at FF, so the file
clocks can move earlier. The skew limit of 80 ps over all sinks bounds the
move: the files stood at 272.7 to 313.1 ps at SS, the registers at 248.9 to
317.4 ps.

Scan. 3,645 same-region SI pins take 3,275 cells, and 451 SI pins that a
chain enters from another region take 1,052, 2.3 a pin, against the block's
68.5 ps of skew. Each chain crosses regions 32 times on average, because it
runs through a vertical strip of the whole core_clk domain.

Input registers. The 2,524 cells ahead of the 596 input registers were sized
by a fixed 8 ps a stage against a 60 ps target taken from func's 40 ps minimum
input delay and the margin. Shift mode, whose minimum input delay is 0 (the
specification, section 9.4), binds every one of them, and they leave a median
42.5 ps of slack at FF: about two cells a pin are surplus. The specification
gives that budget, so it stays, and the fix is repair in the shift view.

Margin. scripts/hold_gap.sh on the same database counts the cells that could
be taken out with every endpoint still at or above a margin, after routing:

::

  margin          alone  with chains   beyond 20 ps
  20 ps            3177         2400              0
  10 ps            3613         2770            370
  8 ps             3903         2982            582
  6 ps             4314         3212            812

2,400 cells are surplus at the 20 ps margin itself, because placement
parasitics, at which the tree step's repair placed 98% of the cells,
understate the routed data delay. Lowering the margin to 10 ps would save
370 more. The margin stays at 20 ps for the reason in record 019, and the
count is cut at the causes above.

Not run: TT sessions (the register files' hold is the same at every corner,
and BUFx2 delay is least at FF, which binds every class but one).
