# ============================================================================
# clock_balance.tcl  Register file clocks, tap padding and repair
# ============================================================================

# Sourced after clock tree synthesis, in the session of clock_trunk.tcl.
namespace eval ::clock_plan {
  variable pad_cell   BUFx2_ASAP7_75t_R
  variable macro_cell BUFx10_ASAP7_75t_SL
  variable tolerance  6.0
  variable macro_root_cell BUFx16f_ASAP7_75t_L
  variable macro_lead 62.0
}

proc ::clock_plan::is_tree_cell {ref_name} {
  return [regexp {^(BUF|INV|CKINV|HB)} $ref_name]
}

# Register and register-file clock pins below a net, through the tree's
# buffers and inverters.
proc ::clock_plan::tree_sinks {net_name} {
  set sinks {}
  set pending [list [get_nets $net_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[is_tree_cell [get_property $cell ref_name]]} {
        # The tree builder's dummy loads have no output net.
        set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {$output ne "" && $output ne "NULL"} { lappend pending $output }
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Late arrival at the slow corner, derates included, in ps.
proc ::clock_plan::arrivals {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time < 1e20} { lappend times $time }
  }
  return $times
}

proc ::clock_plan::statistics {times} {
  if {![llength $times]} { return {0 0 0 0} }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Groups: each region's gated tree, each ungated branch and hclk, each with
# the pin ahead of which its padding goes.
proc ::clock_plan::groups {} {
  set block [ord::get_db_block]
  set found {}
  foreach region $::clock_plan::regions {
    dict set found $region [list "u_gate_$region/u_icg/CLK" \
      [get_full_name [get_nets -of_objects [get_pins u_gate_$region/u_icg/GCLK]]]]
    if {[$block findInst clock_free_$region] ne "NULL"} {
      dict set found free_$region [list "clock_free_$region/A" clock_free_${region}_out]
    }
  }
  dict set found hclk [list "clock_bus_root/A" clock_bus_root_out]
  return $found
}

proc ::clock_plan::measure {} {
  estimate_parasitics -placement
  set table {}
  dict for {group entry} [groups] {
    dict set table $group [statistics [arrivals [tree_sinks [lindex $entry 1]]]]
  }
  return $table
}

proc ::clock_plan::report {table title} {
  set lines [list $title [format "%-10s %6s %8s %8s %8s %8s" group sinks min mean max spread]]
  set all_min 1e9
  set all_max 0
  dict for {group figures} $table {
    lassign $figures count low mean high
    lappend lines [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $group $count $low $mean $high [expr {$high - $low}]]
    if {$group ne "hclk" && $count} {
      set all_min [expr {min($all_min, $low)}]
      set all_max [expr {max($all_max, $high)}]
    }
  }
  lappend lines [format "core_clk insertion %.1f ps, skew %.1f ps" $all_max [expr {$all_max - $all_min}]]
  set taps {}
  foreach region $::clock_plan::regions {
    lappend taps [format "%s %.1f" $region [get_property [get_pins u_gate_$region/u_icg/CLK] arrival_max_rise]]
  }
  lappend lines "gate clock pins: [join $taps {, }] ps"
  foreach line $lines { utl::info FLW 961 $line }
  return $lines
}

# Buffers in series ahead of one pin, each new one driving the next.
proc ::clock_plan::pad {pin count prefix cell} {
  set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
  set location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
  for {set index 0} {$index < $count} {incr index} {
    set name "${prefix}_[incr ::clock_plan::pad_serial]"
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
      -buffer_name $name -net_name ${name}_out
  }
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clock_plan::pad_serial 0

# ---------------------------------------------------------------- hclk leaf buffers
# The tree builder leaves some hclk leaf buffers 20 um from their registers,
# with their dummy loads beside them, and those long leaf wires break the
# 60 ps clock slew at TT. Each such buffer and its dummy loads move to the
# centroid of the registers that it drives before legalization.
set hclk_leaves {}
foreach sink [::clock_plan::tree_sinks clock_bus_root_out] {
  set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
  dict lappend hclk_leaves [get_full_name [get_cells -of_objects $driver]] \
    [sta::sta_to_db_inst [get_cells -of_objects $sink]]
}
set moved 0
dict for {driver_name sinks} $hclk_leaves {
  set driver [$block findInst $driver_name]
  if {$driver eq "NULL" || [$driver getPlacementStatus] eq "FIRM"} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $sinks {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {round($sum_x / [llength $sinks])}]
  set y [expr {round($sum_y / [llength $sinks])}]
  lassign [$driver getLocation] old_x old_y
  set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
  if {$distance < 5.0} continue
  $driver setLocation $x $y
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![::clock_plan::is_tree_cell [[$load getMaster] getName]]} continue
    set output [$load findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} continue
    $load setLocation $x $y
  }
  utl::info FLW 965 [format "%s moved %.1f um to its %d registers" $driver_name $distance [llength $sinks]]
  incr moved
}
utl::info FLW 966 "$moved hclk leaf buffers moved"
detailed_placement

# ---------------------------------------------------------------- leaf splits
# A leaf whose slowest pin reads over 38 ps here, at SS on placement
# parasitics, is split: the half of its pins farther from the buffer moves to
# a new BUFx16f at their centroid, on the same input net. In run 025 the two
# leaves that came within 3 ps of the 60 ps clock slew limit at TT once
# routed read 50.2 and 40.9 ps here, and no other leaf over 40.5 ps.
estimate_parasitics -placement
set split_serial 0
foreach cell [get_cells clkbuf_leaf_*] {
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set pins [get_pins -of_objects $net -filter "direction == input"]
  set slowest 0.0
  foreach pin $pins {
    set slowest [expr {max($slowest, [get_property $pin slew_max_rise])}]
  }
  if {$slowest <= 38.0} continue

  set leaf [sta::sta_to_db_inst $cell]
  lassign [$leaf getLocation] leaf_x leaf_y
  set ranked {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    lappend ranked [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $iterm]
  }
  set far [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] \
    clock_split_[incr split_serial]]
  set split_net [odb::dbNet_create $block clock_split_${split_serial}_out]
  $split_net setSigType CLOCK
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $far {
    set iterm [lindex $entry 1]
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
    $iterm connect $split_net
  }
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $split_net
  $buffer setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 964 [format "%s split, slowest pin %.1f ps, %d of %d pins to clock_split_%d" \
    [get_full_name $cell] $slowest [llength $far] [llength $ranked] $split_serial]
}
detailed_placement

# ---------------------------------------------------------------- tap padding
# Every region, ungated branch and hclk is brought to the latest region's mean
# arrival, in up to three rounds, since each pad's delay depends on where it
# lands.
set before [::clock_plan::measure]
set report_lines [::clock_plan::report $before "before padding"]
# The target is the latest region's mean before padding; it never moves, so a
# pad that overshoots is not chased by the others.
set target 0
foreach region $::clock_plan::regions {
  set target [expr {max($target, [lindex [dict get $before $region] 2])}]
}
# A pad never takes a group's latest sink past the latest before padding.
set insertion_cap 0
dict for {group figures} $before {
  set insertion_cap [expr {max($insertion_cap, [lindex $figures 3])}]
}
set stage_delay {}
set table $before
for {set round 0} {$round < 3} {incr round} {
  set added {}
  dict for {group entry} [::clock_plan::groups] {
    set deficit [expr {$target - [lindex [dict get $table $group] 2]}]
    if {$deficit < $::clock_plan::tolerance} continue
    set delay [expr {[dict exists $stage_delay $group] ? [dict get $stage_delay $group] : 32.0}]
    set count [expr {int(floor($deficit / $delay + 0.3))}]
    set room [expr {$insertion_cap - [lindex [dict get $table $group] 3]}]
    set count [expr {min($count, int(floor($room / $delay)))}]
    if {$count == 0} continue
    ::clock_plan::pad [get_pins [lindex $entry 0]] $count clock_pad_$group $::clock_plan::pad_cell
    dict set added $group $count
  }
  if {![dict size $added]} break
  detailed_placement
  set padded_table [::clock_plan::measure]
  ::clock_plan::report $padded_table "after padding round [expr {$round + 1}]"

  # The next round's count uses the delay that a pad really added.
  dict for {group count} $added {
    set gained [expr {[lindex [dict get $padded_table $group] 2] - [lindex [dict get $table $group] 2]}]
    dict set stage_delay $group [expr {max(4.0, $gained / $count)}]
  }
  set table $padded_table
}
lappend report_lines {*}[::clock_plan::report $table "after padding"]

# ---------------------------------------------------------------- register file clocks
# The register files of a region hang on a branch of their own: a BUFx16f
# beside the gate, on its output net, drives an SLVT BUFx10 at each file's
# clock pins. Clocked ahead of the registers that write them, the files need
# less hold delay on their inputs. Pads ahead of each file's buffer bring it
# to no earlier than the latest register less 62 ps, so the 80 ps skew limit
# over all sinks keeps 18 ps to spare.
proc ::clock_plan::macro_arrivals {region} {
  set times {}
  foreach pin [tree_sinks clock_macro_root_${region}_out] {
    lappend times [get_property $pin arrival_max_rise]
  }
  return $times
}

set latest 0.0
dict for {group figures} $table {
  if {$group ne "hclk"} { set latest [expr {max($latest, [lindex $figures 3])}] }
}
set macro_target [expr {$latest - $::clock_plan::macro_lead}]
utl::info FLW 967 [format "register file clock target %.1f ps, latest register %.1f ps" $macro_target $latest]

set macro_entries {}
foreach entry $::clock_plan::macro_pins {
  lassign $entry inst_name pin_name region
  dict lappend macro_entries [list $inst_name $region] $pin_name
}

set macro_regions {}
set macro_serial 0
dict for {key pin_names} $macro_entries {
  lassign $key inst_name region
  if {$region ni $macro_regions} {
    set gate [$block findInst u_gate_$region/u_icg]
    lassign [$gate getLocation] gate_x gate_y
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_plan::macro_root_cell] \
      clock_macro_root_$region]
    set root_net [odb::dbNet_create $block clock_macro_root_${region}_out]
    $root_net setSigType CLOCK
    [$root findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$root findITerm Y] connect $root_net
    $root setLocation [expr {$gate_x + round(3.0 * $dbu)}] $gate_y
    $root setPlacementStatus PLACED
    lappend macro_regions $region
  }
  set macro [$block findInst $inst_name]
  set pin_box [[$macro findITerm [lindex $pin_names 0]] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_plan::macro_cell] \
    clock_macro_$macro_serial]
  set net [odb::dbNet_create $block clock_macro_${macro_serial}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet clock_macro_root_${region}_out]
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names { [$macro findITerm $pin_name] connect $net }
  $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
  utl::info FLW 962 "$inst_name clocked by clock_macro_$macro_serial on the $region branch"
  incr macro_serial
}
detailed_placement
estimate_parasitics -placement

for {set serial 0} {$serial < $macro_serial} {incr serial} {
  set arrivals [lmap pin [::clock_plan::tree_sinks clock_macro_${serial}_out] {get_property $pin arrival_max_rise}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set count [expr {max(0, int(ceil(($macro_target - $earliest) / 32.0)))}]
  if {$count} {
    ::clock_plan::pad [get_pins clock_macro_$serial/A] $count clock_pad_macro_$serial $::clock_plan::pad_cell
  }
  utl::info FLW 968 [format "clock_macro_%d: %.1f ps before padding, %d pads" $serial $earliest $count]
}
detailed_placement

set table [::clock_plan::measure]
foreach region $macro_regions {
  lassign [::clock_plan::statistics [::clock_plan::macro_arrivals $region]] count low mean high
  lappend report_lines [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" "files_$region" $count $low $mean $high [expr {$high - $low}]]
}
lappend report_lines {*}[::clock_plan::report $table "after register file clocks"]

# ---------------------------------------------------------------- scan chains by leaf
# Each chain keeps its flops and ports and is stitched again by leaf buffer:
# from its scan_in pin it takes the nearest leaf's flops, nearest first, then
# the leaf nearest to where it stands, and so on. A hop within a leaf sees
# almost no skew, so few SI pins need hold delay. A synchronizer's two stages
# stay together, the first ahead.
# The flops of a chain in order from its scan_in port, and the buffers that
# placement repair put on its hops.
proc ::clock_plan::chain_flops {index} {
  set block [ord::get_db_block]
  set flops {}
  set buffers {}
  set pending [list [[$block findBTerm "scan_in\[$index\]"] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
        lappend pending [[$inst findITerm QN] getNet]
      } elseif {[string match BUF* $master_name] && ![string match scan_out_buffer_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        set serves_chain 0
        foreach load [$output getITerms] {
          if {[[$load getMTerm] getName] eq "SI" || [string match BUF* [[[$load getInst] getMaster] getName]]} {
            set serves_chain 1
          }
        }
        if {!$serves_chain} continue
        lappend buffers $inst
        lappend pending $output
      }
    }
  }
  return [list $flops $buffers]
}

proc ::clock_plan::unit_location {unit} {
  return [[lindex $unit 0] getLocation]
}

proc ::clock_plan::nearest_walk {units start} {
  set order {}
  lassign $start x y
  while {[llength $units]} {
    set best 0
    set best_distance 1e18
    set position 0
    foreach unit $units {
      lassign [unit_location $unit] ux uy
      set distance [expr {abs($ux - $x) + abs($uy - $y)}]
      if {$distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    lassign [unit_location [lindex $unit end]] x y
  }
  return $order
}

set restitched_hops 0
set removed_buffers 0
for {set index 0} {$index < 16} {incr index} {
  lassign [::clock_plan::chain_flops $index] flops chain_buffers
  set first_net [[[lindex $flops 0] findITerm SI] getNet]
  set out_buffer [$block findInst scan_out_buffer_$index]

  # Units, with a synchronizer's second stage joined to its first.
  set names {}
  foreach flop $flops { dict set names [$flop getName] $flop }
  set units {}
  foreach flop $flops {
    set name [$flop getName]
    if {[regexp {^(.*)/q\$_DFF_P_$} $name -> parent] && [dict exists $names "$parent/stage\$_DFF_P_"]} continue
    set unit [list $flop]
    if {[regexp {^(.*)/stage\$_DFF_P_$} $name -> parent] && [dict exists $names "$parent/q\$_DFF_P_"]} {
      lappend unit [dict get $names "$parent/q\$_DFF_P_"]
    }
    lappend units $unit
  }

  # Leaves in the order of a nearest-neighbour walk from the scan_in pin.
  set leaves {}
  foreach unit $units {
    set leaf [[[[lindex $unit 0] findITerm CLK] getNet] getFirstOutput]
    dict lappend leaves [[$leaf getInst] getName] $unit
  }
  set port_box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  set position [list [$port_box xCenter] [$port_box yCenter]]
  set order {}
  while {[dict size $leaves]} {
    set nearest ""
    set nearest_distance 1e18
    dict for {leaf members} $leaves {
      foreach unit $members {
        lassign [::clock_plan::unit_location $unit] x y
        set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
        if {$distance < $nearest_distance} {
          set nearest $leaf
          set nearest_distance $distance
        }
      }
    }
    set walk [::clock_plan::nearest_walk [dict get $leaves $nearest] $position]
    dict unset leaves $nearest
    lappend order {*}$walk
    set position [::clock_plan::unit_location [lindex $walk end]]
  }

  # Stitch again, then drop buffers that served only the old hops.
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set out_input [$out_buffer findITerm A]
  $out_input disconnect
  set previous $first_net
  foreach unit $order {
    foreach flop $unit {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      incr restitched_hops
    }
  }
  $out_input connect $previous

  foreach inst [lreverse $chain_buffers] {
    set output [[$inst findITerm Y] getNet]
    set loads [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed_buffers
  }
}
utl::info FLW 969 "scan chains stitched again by leaf: $restitched_hops flops, $removed_buffers buffers removed"

# ---------------------------------------------------------------- constraints and repair
# The port budgets follow the built tree, so the SDC is read again now.
set ::clock_tree_built 1
source $::env(NENAGH_SDC)
set_propagated_clock [all_clocks]

# The flow's view also covers shift-mode hold. func.sdc leaves the resets'
# hold and the crossings' hold unchecked, but with test_mode free the reset
# bypass takes the resets straight to the registers, and in shift both clock
# ports carry one scan clock. Shift also gives in_valid and in_data no hold
# delay, where func.sdc gives them 40 ps.
unset_path_exceptions -hold -from [get_ports {core_rst_n hresetn}]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks hclk]
unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_data[*]}]

# A scan_in net runs from the south edge to its chain's first flop and can
# route faster than its estimate: in run 025 one such path lost 25 ps of hold
# slack from global route to the routed block. Those inputs are held 15 ps
# earlier here.
set_input_delay {*}$core_outside -min -15 $core_scan_in
set_input_delay {*}$bus_outside -min -15 $bus_scan_in

# The flow leaves scan_en and test_mode free so that repair sees the test
# paths, but their setup is only real in shift mode, at 10 ns. Functional
# budgets on a net of 6,700 scan enables read as -540 ps, so setup from them
# is left to sign-off's shift mode; hold stays checked.
set_false_path -setup -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

repair_timing_helper -setup

# Hold alone may also use the kit's HB delay cells, which stay barred from
# every other repair. HB4 gives about 2.5 times the delay of a BUFx2 in 1.4
# times its area. A scan hop between neighbouring flops lacks only a few ps,
# so the SI pins are repaired in a second pass with HB1, which is smaller
# than a BUFx2 and about as fast.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
set scan_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] \
  -filter "lib_pin_name == SI"]
unset_dont_use $delay_cells
set_false_path -hold -to $scan_inputs
repair_timing_helper -hold
unset_path_exceptions -hold -to $scan_inputs
set_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper -hold
set_dont_use $delay_cells

detailed_placement
check_placement -verbose

set table [::clock_plan::measure]
lappend report_lines {*}[::clock_plan::report $table "after repair"]
set report_file [open $::env(REPORTS_DIR)/4_clock_plan.rpt w]
puts $report_file [join $report_lines "\n"]
close $report_file
