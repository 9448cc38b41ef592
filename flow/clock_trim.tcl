# ============================================================================
# clock_trim.tcl  Faster clock buffer flavors on the latest path for skew
# ============================================================================

# Run by power_recovery.tcl in a session of its own on the routed block
# (TRIM_ODB, TRIM_SPEF), with the slow corner and the functional constraints
# loaded as the clock report (scripts/clock_report.tcl) reads them: the
# late rising arrival, 5% derate included, at every register clock pin that
# core_clk reaches and at every register-file clock pin. While the spread
# of those arrivals exceeds trim_target ps, the padding buffers
# (clock_pad_*, placed by clock_balance.tcl) on the clock path of the latest
# sink are tried one at a time, nearest the root first: each RVT pad is
# swapped to its LVT twin, which has the same footprint and pins, and the
# swap is kept if the spread falls, and undone otherwise. The LVT buffers
# between the region's gate and the latest sink are tried after the pads,
# nearest the sink first, for their SLVT twins: a leaf that the ECO stage
# split for slew runs late behind its split buffer and has no pad on its
# path. Writes one line a
# kept swap to TRIM_SWAPS: instance, old master, new master, and the spread
# before and after in ps. A session that cannot measure the spread writes
# nothing and stops with an error.
set trim_target 77.0
set trim_rounds 8

suppress_message STA 1212
foreach library $::env(SLOW_LIB_FILES) { read_liberty $library }
read_db $::env(TRIM_ODB)
read_spef $::env(TRIM_SPEF)
set ::clock_tree_built 1
unset -nocomplain ::env(TEST_CONTROLS_FREE)
source $::env(NENAGH_SDC)
read_spef $::env(TRIM_SPEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set to_ps [expr {[sta::unit_scale time] * 1e12}]

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# Every core_clk register clock pin and register-file clock pin.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  if {"core_clk" in [clock_names $pin]} { lappend sinks $pin }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[[[sta::sta_to_db_pin $pin] getMTerm] getSigType] ne "CLOCK"} continue
    if {"core_clk" in [clock_names $pin]} { lappend sinks $pin }
  }
}
if {![llength $sinks]} { error "clock trim: core_clk reaches no sink" }

# {spread earliest latest latest_pin}
proc spread {} {
  set earliest 1e30
  set latest  -1e30
  set latest_pin ""
  foreach pin $::sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      error "clock trim: no clock arrival at [get_full_name $pin]"
    }
    set arrival [expr {$arrival * $::to_ps}]
    if {$arrival < $earliest} { set earliest $arrival }
    if {$arrival > $latest} { set latest $arrival; set latest_pin $pin }
  }
  return [list [expr {$latest - $earliest}] $earliest $latest $latest_pin]
}

# The padding buffers from a clock pin back to the port, nearest the root first.
proc pads {pin} {
  set chain {}
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match clock_pad_* [$inst getName]] || [string match */clock_pad_* [$inst getName]]} {
      set chain [linsert $chain 0 $inst]
    }
    # A clock gate passes its CLK pin; buffers and inverters have one input.
    set input [$inst findITerm CLK]
    if {$input ne "NULL"} { set iterm $input; continue }
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate getIoType] eq "INPUT" && [[$candidate getMTerm] getSigType] ni {POWER GROUND}} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} break
    set iterm $input
  }
  return $chain
}

# The buffers from a clock pin back to its regional gate, nearest the pin
# first, pads left out.
proc leaf_buffers {pin} {
  set chain {}
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} break
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate getIoType] eq "INPUT" && [[$candidate getMTerm] getSigType] ni {POWER GROUND}} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} break
    if {![string match *clock_pad_* [$inst getName]]} { lappend chain $inst }
    set iterm $input
  }
  return $chain
}

# {instance new_master} for each swap to try on a sink's path
proc candidates {pin} {
  set list {}
  foreach inst [pads $pin] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_R $master]} { lappend list [list $inst [regsub {_R$} $master _L]] }
  }
  foreach inst [leaf_buffers $pin] {
    set master [[$inst getMaster] getName]
    if {[string match BUF*_ASAP7_75t_L $master]} { lappend list [list $inst [regsub {_L$} $master _SL]] }
  }
  return $list
}

set channel [open $::env(TRIM_SWAPS) w]
set tried {}
lassign [spread] skew earliest latest latest_pin
puts [format "clock trim: skew %.1f ps (%.1f to %.1f), target %.1f" $skew $earliest $latest $trim_target]
for {set round 1} {$round <= $trim_rounds && $skew > $trim_target} {incr round} {
  set kept 0
  foreach candidate [candidates $latest_pin] {
    lassign $candidate inst target
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$name in $tried} continue
    lappend tried $name
    set lvt [$db findMaster $target]
    if {$lvt eq "NULL"} continue
    $inst swapMaster $lvt
    lassign [spread] new_skew new_earliest new_latest new_pin
    if {$new_skew < $skew - 0.05} {
      puts $channel [list $name $master [$lvt getName] [format %.1f $skew] [format %.1f $new_skew]]
      puts [format "clock trim: %s %s -> %s, skew %.1f -> %.1f ps" $name $master [$lvt getName] $skew $new_skew]
      lassign [list $new_skew $new_earliest $new_latest $new_pin] skew earliest latest latest_pin
      set kept 1
      break
    }
    $inst swapMaster [$db findMaster $master]
  }
  if {!$kept} break
}
close $channel
puts [format "clock trim: skew %.1f ps (%.1f to %.1f) at %s" $skew $earliest $latest [get_full_name $latest_pin]]
