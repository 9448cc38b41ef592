# ============================================================================
# metal_eco.tcl  Revision 1.3 from spare cells and wiring only
# ============================================================================

# Run by ORFS's run target (make metal-eco) for the rev_1_3 variant. It reads
# the routed base block, builds the change from spare cells found by query,
# reroutes the touched nets and writes 8_metal.odb, .def, .spef and .gds.
set base_results $::env(BASE_RESULTS)
set results      $::env(RESULTS_DIR)
set block_name   8_metal

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIB_FILES) { read_liberty -corner fast $library }
read_db $base_results/7_eco.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/${block_name}_patch.txt w]

# ---------------------------------------------------------------- netlist queries
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc driver_of {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# The net above a chain of buffers.
proc root_of {net} {
  while {1} {
    set inst [driver_of $net]
    if {$inst eq "NULL" || ![is_buffer $inst]} { return $net }
    set net [lindex [input_nets $inst] 0]
  }
}

# Registers and ports that a cell's output reaches through logic.
proc endpoints_of {inst} {
  set found {}
  set seen [dict create [$inst getName] 1]
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [output_net $current]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { dict set found port 1 }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $seen [$load getName]]} continue
      dict set seen [$load getName] 1
      set master [$load getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        dict set found [$load getName] 1
      } else {
        lappend pending $load
      }
    }
  }
  return [dict keys $found]
}

proc serves_only {inst registers} {
  foreach endpoint [endpoints_of $inst] {
    if {[lsearch -exact $registers $endpoint] < 0} { return 0 }
  }
  return 1
}

# Cells in the fan-in of the given pins, through logic, up to depth levels.
proc fanin_cells {iterms depth} {
  set cells {}
  set pending [lmap iterm $iterms { list [$iterm getNet] 0 }]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || $level >= $depth} continue
    set inst [driver_of $net]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
    if {[dict exists $cells [$inst getName]]} continue
    dict set cells [$inst getName] $inst
    foreach input [input_nets $inst] { lappend pending [list $input [expr {$level + 1}]] }
  }
  return [dict values $cells]
}

# ---------------------------------------------------------------- spares
# A free spare has every input on its cluster's tie net. Spares are taken a
# group at a time from the one cluster, nearest to the group's loads, that
# has every kind the group needs, so that a patch's cells sit together.
proc free_spares {} {
  set free {}
  foreach inst [$::block getInsts] {
    if {![regexp {^(spare_\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} continue
    if {[lsearch -exact $::used_spares [$inst getName]] >= 0} continue
    set tied 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne "${cluster}_tie_low"} { set tied 0 }
    }
    if {$tied} { dict lappend free $cluster [list $kind $inst] }
  }
  return $free
}

set used_spares {}
proc take_spares {kinds x y} {
  set best {}
  set best_distance inf
  dict for {cluster cells} [free_spares] {
    set chosen {}
    foreach kind $kinds {
      set found 0
      foreach cell $cells {
        lassign $cell cell_kind inst
        if {$cell_kind ne $kind || [lsearch -exact $chosen $inst] >= 0} continue
        lappend chosen $inst
        set found 1
        break
      }
      if {!$found} break
    }
    if {[llength $chosen] != [llength $kinds]} continue
    lassign [[lindex $chosen 0] getLocation] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best_distance} {
      set best $chosen
      set best_distance $distance
    }
  }
  if {![llength $best]} { utl::error FLW 940 "no cluster has free spares of kinds $kinds" }
  foreach inst $best {
    lappend ::used_spares [$inst getName]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set tie_net [$iterm getNet]
      $tie_net setDoNotTouch 0
      $iterm disconnect
      dict set ::touched_nets [$tie_net getName] $tie_net
    }
    lassign [$inst getLocation] sx sy
    puts $::report [format "spare %-22s %-22s at (%.2f, %.2f), %.1f um from the loads' centre (%.2f, %.2f)" \
      [$inst getName] [[$inst getMaster] getName] [expr {$sx / double($::dbu)}] [expr {$sy / double($::dbu)}] \
      [expr {hypot($sx - $x, $sy - $y) / $::dbu}] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  }
  return $best
}

set touched_nets {}
set skip_spares {}
set copies 0
proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched_nets [$old getName] $old
  }
  $iterm connect $net
  dict set ::touched_nets [$net getName] $net
}

proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $insts])}] [expr {round($sum_y / [llength $insts])}]]
}

proc serves_some {net registers} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[serves_only $load $registers]} { return 1 }
    if {[is_buffer $load] && [serves_some [output_net $load] $registers]} { return 1 }
  }
  return 0
}

# A two-input AND, NAND, OR or NOR, or an inverter, rebuilt from spares with
# one input on a new net. An AND whose other input comes from an inverter,
# where the new net's complement exists, becomes one NOR2 of the two
# complements. Returns the copy's output net.
proc copy_gate {inst pin new complement} {
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set output [new_net eco_copy_[incr ::copies]]
  set other_pin [expr {$pin eq "A" ? "B" : "A"}]
  set other_driver NULL
  if {[regexp {^AND2} $master] && $complement ne "NULL"} {
    set other_driver [driver_of [root_of [[$inst findITerm $other_pin] getNet]]]
  }
  if {$other_driver ne "NULL" && [regexp {^INV} [[$other_driver getMaster] getName]]} {
    set gates [take_spares nor2 $x $y]
    hook [lindex $gates 0] A [[$other_driver findITerm A] getNet]
    hook [lindex $gates 0] B $complement
  } elseif {[regexp {^INV} $master]} {
    set gates [take_spares inv $x $y]
  } elseif {[regexp {^(N?)(AND|OR)2} $master -> inverted kind]} {
    set kinds [expr {$kind eq "AND" ? "nand2" : "nor2"}]
    if {$inverted eq ""} { lappend kinds inv }
    set gates [take_spares $kinds $x $y]
    foreach input {A B} {
      hook [lindex $gates 0] $input [expr {$input eq $pin ? $new : [[$inst findITerm $input] getNet]}]
    }
  } else {
    utl::error FLW 947 "[$inst getName] ($master) is shared and has no spare equivalent"
  }
  if {[llength $gates] == 1} {
    if {[regexp {^INV} $master] && $other_driver eq "NULL"} { hook [lindex $gates 0] A $new }
    hook [lindex $gates 0] Y $output
  } else {
    set middle [new_net eco_copy_[incr ::copies]]
    hook [lindex $gates 0] Y $middle
    hook [lindex $gates 1] A $middle
    hook [lindex $gates 1] Y $output
  }
  puts $::report "copy of [$inst getName] ($master) from [lmap gate $gates { $gate getName }]"
  lappend ::skip_spares {*}[lmap gate $gates { $gate getName }]
  return $output
}

# Moves the loads of a signal's tree that serve only the given registers
# onto a new net. A buffer that serves only them moves whole, and a shared
# gate in front of such loads is copied from spares.
proc move_loads {net new registers {complement NULL}} {
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[lsearch -exact $::skip_spares [$load getName]] >= 0} continue
    set output [output_net $load]
    if {[serves_only $load $registers]} {
      hook $load [[$iterm getMTerm] getName] $new
      incr moved
    } elseif {[is_buffer $load]} {
      incr moved [move_loads $output $new $registers $complement]
    } elseif {$output ne "NULL" && [serves_some $output $registers]} {
      set copy [copy_gate $load [[$iterm getMTerm] getName] $new $complement]
      incr moved [move_loads $output $copy $registers]
    }
  }
  return $moved
}

# ---------------------------------------------------------------- first-slip capture
# Each trace's capture registers read the slip only through ns = NAND(valid,
# slip) and, in most traces, s = AND(valid, slip). In revision 1.3 they read
# ns' = OAI21(~flag, clear, s) and s' = ~ns' in their place, so that a slip
# loads the capture only when it is empty or cleared in the same cycle.
set valid_port [[$block findBTerm out_valid] getNet]
set valid_root [root_of [lindex [input_nets [driver_of $valid_port]] 0]]

proc in_tree {net root} {
  return [expr {[root_of $net] eq $root}]
}

for {set trace 0} {$trace < 8} {incr trace} {
  set registers {}
  set captures {}
  for {set bit 0} {$bit < 19} {incr bit} {
    set name [format {u_slip_counters/slip_capture\[%d\]$_SDFFE_PP0P_} [expr {19 * $trace + $bit}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 941 "capture register $name not found" }
    lappend registers $name
    lappend captures $inst
  }
  set flag [lindex $captures 18]
  set clear [$block findNet [format {clear_slip\[%d\]} $trace]]
  if {$clear eq "NULL"} { utl::error FLW 942 "net clear_slip\[$trace\] not found" }

  set nand_gate NULL
  set and_gate NULL
  foreach inst [fanin_cells [lmap capture $captures { $capture findITerm D }] 10] {
    set master [[$inst getMaster] getName]
    set inputs [input_nets $inst]
    if {[llength $inputs] != 2} continue
    set on_valid [lmap input $inputs { in_tree $input $valid_root }]
    if {[lsearch $on_valid 1] < 0} continue
    set slip [root_of [lindex $inputs [lsearch $on_valid 0]]]
    if {[string match NAND2* $master]} {
      set nand_gate $inst
      set slip_net $slip
    } elseif {[string match AND2* $master]} {
      set and_gate $inst
      set and_slip $slip
    }
  }
  if {$nand_gate eq "NULL"} { utl::error FLW 943 "trace $trace: no NAND of valid and slip in the capture cone" }
  if {$and_gate ne "NULL" && $and_slip ne $slip_net} {
    utl::error FLW 944 "trace $trace: AND and NAND read different slip nets"
  }

  lassign [centroid $captures] x y
  set hold_n [new_net eco_capture_slip_n_$trace]
  lassign [take_spares {oai21 inv} $x $y] oai inverter
  hook $oai A1 [[$flag findITerm QN] getNet]
  hook $oai A2 $clear
  hook $oai Y  $hold_n
  lappend skip_spares [$oai getName] [$inverter getName]
  set ns [output_net $nand_gate]
  if {$and_gate ne "NULL"} {
    set load [new_net eco_capture_slip_$trace]
    hook $oai B [output_net $and_gate]
    hook $inverter A $hold_n
    hook $inverter Y $load
    set moved_and [move_loads [output_net $and_gate] $load $registers $hold_n]
  } else {
    set slipped [new_net eco_capture_valid_slip_$trace]
    hook $inverter A $ns
    hook $inverter Y $slipped
    hook $oai B $slipped
    set moved_and 0
  }
  set moved_nand [move_loads $ns $hold_n $registers]

  # No capture register may still read the old signals other than through
  # this trace's OAI21.
  set old_gates [list [$nand_gate getName]]
  if {$and_gate ne "NULL"} { lappend old_gates [$and_gate getName] }
  set pending [lmap capture $captures { $capture findITerm D }]
  set seen {}
  while {[llength $pending]} {
    set net [[lindex $pending 0] getNet]
    set pending [lrange $pending 1 end]
    set inst [driver_of $net]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential] || $inst eq $oai} continue
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[lsearch -exact $old_gates [$inst getName]] >= 0} {
      utl::error FLW 948 "trace $trace: a capture register still reads [$inst getName]"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending $iterm }
    }
  }
  puts $report [format "trace %d: ns %s (%s), s %s, %d pins moved to ns', %d to s'" $trace \
    [$nand_gate getName] [[$nand_gate getMaster] getName] \
    [expr {$and_gate eq "NULL" ? "-" : [$and_gate getName]}] $moved_nand $moved_and]
  if {$moved_nand == 0} { utl::error FLW 945 "trace $trace: no capture pin read ns" }
}

# ---------------------------------------------------------------- identification version
# ID reads 0x02 in bits 15:8. A read of the ID or STATUS word (not_id_status
# low) clears HRDATA[8], and an ID read (haddr[2] low) sets HRDATA[9].
set bit8 [$block findInst {u_ahb_slave/hrdata\[8\]$_DFFE_PP_}]
set bit9 [$block findInst {u_ahb_slave/hrdata\[9\]$_SDFFCE_PP0P_}]
set decode [$block findInst {u_ahb_slave/_409_}]
if {$bit8 eq "NULL" || $bit9 eq "NULL" || $decode eq "NULL" || ![string match OR4* [[$decode getMaster] getName]]} {
  utl::error FLW 946 "ID read registers or their address decode not found"
}
set not_id_status [output_net $decode]
# haddr[2] is taken behind its input buffer.
set haddr2 [[$block findBTerm haddr\[2\]] getNet]
foreach iterm [$haddr2 getITerms] {
  if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} { set haddr2 [output_net [$iterm getInst]] }
}

lassign [centroid [list $bit8 $bit9]] x y
set d8 [[$bit8 findITerm D] getNet]
lassign [take_spares {nand2 inv inv oai21} $x $y] nand inverter inverter_9 oai
set cleared [new_net eco_id_bit8_n]
set d8_new [new_net eco_id_bit8]
hook $nand A $d8
hook $nand B $not_id_status
hook $nand Y $cleared
hook $inverter A $cleared
hook $inverter Y $d8_new
hook $bit8 D $d8_new

set d9 [[$bit9 findITerm D] getNet]
set inverter $inverter_9
set d9_n [new_net eco_id_bit9_n]
set d9_new [new_net eco_id_bit9]
hook $inverter A $d9
hook $inverter Y $d9_n
hook $oai A1 $not_id_status
hook $oai A2 $haddr2
hook $oai B $d9_n
hook $oai Y $d9_new
hook $bit9 D $d9_new
puts $report "ID: bit 8 behind [$nand getName], bit 9 behind [$oai getName], address from [$haddr2 getName]"

# M6 and M7, where a net's wire has shapes on them.
proc high_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set high {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[[$decoder getVia] getTopLayer] getName]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
    } else {
      continue
    }
    if {$layer in {M6 M7} && $layer ni $high} { lappend high $layer }
  }
  return $high
}

# ---------------------------------------------------------------- routing
# Cells stay where they are. Only the nets whose pins changed are routed
# again, and the spares' tie nets keep their remaining pins. A touched net
# that had wires on M6 or above is reported, because those wires go.
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set high [high_layers $net]
    if {[llength $high]} { utl::warn FLW 949 "$name loses its wires on $high" }
    odb::dbWire_destroy $wire
  }
  puts $report "rerouted $name"
}

# Untouched nets keep their guides, so that the router may move them to
# clear the new wires. Taking the guides off the nets with wires on M6 or M7,
# or off the clock nets among them, to hold those wires left spacing faults
# at the new wires that the router could not clear (run 029). A
# touched net is guided over its pins' bounding box on M2 to M5, one gcell
# wider on each side, with M1 guides at its pins. The global router is not
# run, because its incremental mode keeps old guides on M6 for nets that
# only gain a pin.
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

proc gcell_box {box} {
  set x_lines $::grid_x
  set y_lines $::grid_y
  set x0 [lindex $x_lines 0]
  set y0 [lindex $y_lines 0]
  foreach x $x_lines { if {$x <= [$box xMin]} { set x0 $x } }
  foreach y $y_lines { if {$y <= [$box yMin]} { set y0 $y } }
  set x1 [lindex $x_lines end]
  set y1 [lindex $y_lines end]
  foreach x [lreverse $x_lines] { if {$x > [$box xMax]} { set x1 $x } }
  foreach y [lreverse $y_lines] { if {$y > [$box yMax]} { set y1 $y } }
  return [list $x0 $y0 $x1 $y1]
}

proc widen {corners} {
  lassign $corners x0 y0 x1 y1
  set i [lsearch -exact $::grid_x $x0]
  set j [lsearch -exact $::grid_x $x1]
  set k [lsearch -exact $::grid_y $y0]
  set l [lsearch -exact $::grid_y $y1]
  return [list [lindex $::grid_x [expr {max($i - 1, 0)}]] [lindex $::grid_y [expr {max($k - 1, 0)}]] \
               [lindex $::grid_x [expr {min($j + 1, [llength $::grid_x] - 1)}]] \
               [lindex $::grid_y [expr {min($l + 1, [llength $::grid_y] - 1)}]]]
}

set routing_layers [lmap name {M2 M3 M4 M5} { $tech findLayer $name }]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {![dict exists $touched_nets [$net getName]]} continue
  $net clearGuides
  set boxes {}
  foreach iterm [$net getITerms] {
    set pin_box [gcell_box [$iterm getBBox]]
    lappend boxes $pin_box
    set guide [odb::dbGuide_create $net [$tech findLayer M1] [$tech findLayer M2] [odb::new_Rect {*}$pin_box] 0]
    $guide setIsConnectedToTerm 1
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  set area [odb::new_Rect {*}[widen [list $x0 $y0 $x1 $y1]]]
  foreach layer $routing_layers upper [concat [lrange $routing_layers 1 end] NULL] {
    odb::dbGuide_create $net $layer $layer $area 0
    if {$upper ne "NULL"} { odb::dbGuide_create $net $layer $upper $area 0 }
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/${block_name}_drc.rpt -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 4
global_connect
close $report

write_db $results/$block_name.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/$block_name.def

# ---------------------------------------------------------------- extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$block_name.spef

# ---------------------------------------------------------------- stream
exec $::env(KLAYOUT_CMD) -zz -rd design_name=$::env(DESIGN_NAME) \
  -rd in_def=$results/$block_name.def \
  -rd in_files=$::env(GDS_FILES) \
  -rd seal_file= \
  -rd out_file=$results/$block_name.gds \
  -rd tech_file=$::env(OBJECTS_DIR)/klayout.lyt \
  -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
