# ============================================================================
# eco_recovery.tcl  Hold cells and endpoint slack of one mode and corner
# ============================================================================

# Run by eco.tcl in a session of its own for each mode and corner, with the
# constraints as sign-off reads them. Lists every hold cell that reaches only
# timing endpoints, through other hold cells at most, with its early delay,
# and the hold slack of those endpoints, all in ps.
set results $::env(RESULTS_DIR)
set mode    $::env(ECO_MODE)
set corner  $::env(ECO_CORNER)

set libraries [dict create \
  slow    $::env(SLOW_LIB_FILES) \
  fast    $::env(FAST_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
foreach library [dict get $libraries $corner] { read_liberty $library }

read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
unset -nocomplain ::env(TEST_CONTROLS_FREE)
source [expr {$mode eq "func" ? $::env(NENAGH_SDC) : $::env(NENAGH_SHIFT_SDC)}]
set_propagated_clock [all_clocks]

set to_ps [expr {[sta::unit_scale time] * 1e12}]
set block [ord::get_db_block]

proc is_hold_cell {inst} {
  return [regexp {(^|/)hold\d+$} [$inst getName]]
}

# ---------------------------------------------------------------- hold cells
set channel [open $::env(ECO_TARGETS) w]
set ends {}
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  set served {}
  set pending [list $inst]
  set only_ends 1
  while {[llength $pending] && $only_ends} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      set only_ends 0
      break
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[is_hold_cell $load]} {
        lappend pending $load
      } elseif {[$master isBlock] || [string match SDFH* [$master getName]]} {
        lappend served "[$load getName]/[[$iterm getMTerm] getName]"
      } else {
        set only_ends 0
      }
    }
  }
  if {!$only_ends || ![llength $served]} continue

  set name [$inst getName]
  set steps {}
  foreach edge {rise fall} {
    set before [get_property [get_pins $name/A] arrival_min_$edge]
    set after  [get_property [get_pins $name/Y] arrival_min_$edge]
    if {[string is double -strict $before] && [string is double -strict $after] &&
        abs($before) < 1e20 && abs($after) < 1e20} {
      lappend steps [expr {($after - $before) * $to_ps}]
    }
  }
  if {![llength $steps]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
  puts $channel [list holdcell $name [tcl::mathfunc::max {*}$steps] $driver_name $served]
  foreach pin $served { dict set ends $pin 1 }
}

# ---------------------------------------------------------------- endpoint slack
foreach pin [dict keys $ends] {
  set slack [get_property [get_pins $pin] slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e20} continue
  puts $channel [list holdend $pin [expr {$slack * $to_ps}]]
}
close $channel
