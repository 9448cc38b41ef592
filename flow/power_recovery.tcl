# ============================================================================
# power_recovery.tcl  Clock padding trim, then scan flops with slack moved
#                     from LVT to RVT
# ============================================================================

# Run by ORFS's run target (make power-eco) on the routed block (BASE_RESULTS,
# 7_eco). Both steps only swap cells between threshold flavors, which share
# one footprint and pin shapes and differ only in their threshold layers, so
# they need no placement or routing, only a new GDS.
#
# First, the clock trim (flow/clock_trim.tcl, a session of its own) moves
# clock padding buffers on the latest sink's path from RVT to LVT while the
# core_clk skew over all sinks, as the clock report measures it, exceeds
# its trim target. The power step then reads the trimmed block.
#
# Then the power step: at the slow corner the RVT flop's clock pin takes
# about 9% less internal energy an edge; the flops' clock pins are most of
# their power. A flop is swapped when every data, scan and output pin has at
# least power_pick ps of setup slack and its data pins power_hold_floor ps of
# hold slack, in both modes; after the swap, every swapped flop whose pins
# fall under power_setup_floor or power_hold_floor is put back, until none
# does. Writes 7_pwr.odb, .def, .spef (the base's, since no wire changes)
# and .gds.
set results $::env(RESULTS_DIR)
set base    $::env(BASE_RESULTS)
set block_name 7_pwr

set power_pick        60.0
set power_setup_floor 25.0
set power_hold_floor   8.0

file copy -force $base/7_eco.spef $results/$block_name.spef
# The sign-off run of this variant proves it against the base's netlist.
file copy -force $base/1_2_yosys.v $results/1_2_yosys.v
set report [open $::env(REPORTS_DIR)/${block_name}.txt w]

# [info script] is empty inside a proc called later, so keep the folder.
set ::power_dir [file dirname [info script]]
proc query_script {} { return [file join $::power_dir power_query.tcl] }
proc query {odb tag} {
  set targets {}
  set commands {}
  foreach mode {func shift} {
    set file $::env(REPORTS_DIR)/7_pwr_${tag}_$mode.txt
    file delete -force $file
    dict set targets $mode $file
    lappend commands "env POWER_MODE=$mode POWER_ODB=$odb POWER_SPEF=$::env(RESULTS_DIR)/7_pwr.spef\
 POWER_TARGETS=$file $::env(OPENROAD_EXE) -no_init -exit [query_script]\
 > $::env(LOG_DIR)/7_pwr_${tag}_$mode.log 2>&1 &"
  }
  # Both modes run side by side; the shell waits for them.
  exec sh -c "[join $commands "\n"]\nwait"
  set flops {}
  dict for {mode file} $targets {
    if {![file exists $file]} { utl::error FLW 961 "power query $tag $mode wrote nothing; see its log" }
    set channel [open $file]
    set count 0
    foreach line [split [read $channel] "\n"] {
      if {$line eq ""} continue
      lassign $line name master setup hold
      incr count
      if {[dict exists $flops $name]} {
        lassign [dict get $flops $name] - s h
        set setup [expr {min($setup, $s)}]
        set hold  [expr {min($hold, $h)}]
      }
      dict set flops $name [list $master $setup $hold]
    }
    close $channel
    if {$count == 0} { utl::error FLW 960 "power query $tag $mode read no flop; see its log" }
  }
  return $flops
}

# ---------------------------------------------------------------- clock trim
set swaps_file $::env(REPORTS_DIR)/7_pwr_trim.txt
file delete -force $swaps_file
exec env TRIM_ODB=$base/7_eco.odb TRIM_SPEF=$results/$block_name.spef TRIM_SWAPS=$swaps_file \
  $::env(OPENROAD_EXE) -no_init -exit [file join $::power_dir clock_trim.tcl] \
  > $::env(LOG_DIR)/7_pwr_trim.log 2>@1
if {![file exists $swaps_file]} { utl::error FLW 963 "clock trim wrote nothing; see 7_pwr_trim.log" }

read_db $base/7_eco.odb
set db    [ord::get_db]
set block [ord::get_db_block]

set channel [open $swaps_file]
set trims 0
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} continue
  lassign $line name from to skew_before skew_after
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    utl::error FLW 964 "clock trim names $name ($from), which the block does not hold"
  }
  $inst swapMaster [$db findMaster $to]
  puts $report "clock trim: $name $from -> $to, core_clk skew $skew_before -> $skew_after ps"
  incr trims
}
close $channel
puts $report "clock trim: $trims padding buffers swapped"
write_db $results/${block_name}_trim.odb

# ---------------------------------------------------------------- choice
set before [query $results/${block_name}_trim.odb base]
set swapped {}
dict for {name entry} $before {
  lassign $entry master setup hold
  if {![string match *_ASAP7_75t_L $master]} continue
  if {$setup < $power_pick || $hold < $power_hold_floor} continue
  set rvt [$db findMaster [regsub {_L$} $master _R]]
  if {$rvt eq "NULL"} continue
  [$block findInst $name] swapMaster $rvt
  dict set swapped $name $master
}
puts $report "scan flops [dict size $before], swapped to RVT [dict size $swapped] (setup >= $power_pick ps, hold >= $power_hold_floor ps)"

# ---------------------------------------------------------------- check and put back
for {set round 1} {$round <= 6} {incr round} {
  write_db $results/${block_name}_try.odb
  set after [query $results/${block_name}_try.odb round$round]
  set back {}
  dict for {name master} $swapped {
    lassign [dict get $after $name] - setup hold
    lassign [dict get $before $name] - setup0 hold0
    if {$setup < $power_setup_floor || ($hold < $power_hold_floor && $hold < $hold0)} {
      lappend back $name
    }
  }
  set worst_setup 1e6
  set worst_hold  1e6
  dict for {name entry} $after {
    lassign $entry - setup hold
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold  [expr {min($worst_hold, $hold)}]
  }
  puts $report [format "round %d: worst flop-pin setup %.1f ps, hold %.1f ps; put back %d" \
    $round $worst_setup $worst_hold [llength $back]]
  flush $report
  if {![llength $back]} break
  foreach name $back {
    [$block findInst $name] swapMaster [$db findMaster [dict get $swapped $name]]
    dict unset swapped $name
  }
}
if {[llength $back]} { utl::error FLW 962 "power recovery still put flops back after six rounds" }
file delete $results/${block_name}_try.odb $results/${block_name}_trim.odb
puts $report "kept on RVT: [dict size $swapped]"
dict for {name master} $swapped { puts $report "swap $name $master" }
close $report

# ---------------------------------------------------------------- write
write_db $results/$block_name.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/$block_name.def

exec $::env(KLAYOUT_CMD) -zz -rd design_name=$::env(DESIGN_NAME) \
  -rd in_def=$results/$block_name.def \
  -rd in_files=$::env(GDS_FILES) \
  -rd seal_file= \
  -rd out_file=$results/$block_name.gds \
  -rd tech_file=$::env(OBJECTS_DIR)/klayout.lyt \
  -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
