# ============================================================================
# power_query.tcl  Slack at the pins of each scan flop, one mode
# ============================================================================

# Run by power_recovery.tcl in a session of its own for each mode, with the
# slow and fast corners loaded and the constraints as eco_query.tcl reads
# them. Writes one line a scan flop: its name, its master, the worst setup
# slack over its data, scan and output pins, and the worst hold slack over
# its data and scan pins, in ps. A pin with no timed path gives 1e6.
set mode $::env(POWER_MODE)

set corners {slow fast}
set libraries [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)]
define_corners {*}$corners
foreach corner $corners {
  foreach library [dict get $libraries $corner] { read_liberty -corner $corner $library }
}
read_db $::env(POWER_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(POWER_SPEF)
}
set ::clock_tree_built 1

if {$mode eq "func"} {
  source $::env(NENAGH_SDC)
  set_propagated_clock [all_clocks]
  set_false_path -setup -from [get_ports {scan_en test_mode}]
  unset_path_exceptions -hold -from [get_ports {core_rst_n hresetn}]
} else {
  unset -nocomplain ::env(TEST_CONTROLS_FREE)
  source $::env(NENAGH_SHIFT_SDC)
  set_propagated_clock [all_clocks]
}

set to_ps [expr {[sta::unit_scale time] * 1e12}]
proc pin_slack {pin property} {
  set slack [get_property $pin $property]
  if {![string is double -strict $slack] || abs($slack) > 1e20} { return 1e6 }
  return [expr {$slack * $::to_ps}]
}

set channel [open $::env(POWER_TARGETS) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} continue
  set name  [$inst getName]
  set setup 1e6
  set hold  1e6
  foreach term {D SI SE QN} {
    set pin [get_pins -quiet $name/$term]
    if {$pin eq ""} continue
    set setup [expr {min($setup, [pin_slack $pin slack_max])}]
    if {$term in {D SI}} { set hold [expr {min($hold, [pin_slack $pin slack_min])}] }
  }
  puts $channel [list $name $master $setup $hold]
}
close $channel
