# ============================================================================
# handoff_slack.tcl  Worst slack of one mode and corner, either SDC
# ============================================================================

source [file join [file dirname [info script]] handoff_common.tcl]

set project [file normalize [file join [file dirname [info script]] ..]]
set view    [setting VIEW]
set mode    [setting MODE]
set corner  [setting CORNER]
set spef    [readable [setting SPEF]]
set out     [setting HANDOFF]
set work    [setting HANDOFF_WORK]
set design  [setting DESIGN]
set report  $work/${view}_${mode}_$corner.txt

if {$view ni {original handoff}} {
  stop "VIEW is '$view', not original or handoff"
}
file delete $report
read_corner $corner

# ---------------------------------------------------------------- source SDC on the database
# Read in openroad in the order of the sign-off timing: parasitics before the
# SDC, so that at_mean_arrival sees the wires, and again after it, because a
# net reduced before set_load keeps its old load.
if {$view eq "original"} {
  read_db [readable [setting ODB]]
  read_spef $spef
  set ::clock_tree_built 1
  cd $project
  source [readable constraints/$mode.sdc]
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  analysis_settings
  read_spef $spef
}

# ---------------------------------------------------------------- stand-alone SDC on the hand-off netlist
if {$view eq "handoff"} {
  read_verilog [readable $out/$design.v]
  link_design $design
  read_sdc [readable $out/${design}_${mode}_[string tolower $corner].sdc]
  analysis_settings
  read_spef $spef
}

# ---------------------------------------------------------------- clock arrival
if {$view eq "original"} {
  source [file join [file dirname [info script]] handoff_clocks.tcl]
}

# ---------------------------------------------------------------- figures
set channel [open $report.partial w]
foreach {name value} [slack_figures] {
  puts $channel [list slack $name $value]
}

# Where the reference pin of the stand-alone SDC stands against the mean that
# sign-off measures at this corner, and which pin sign-off took, for the
# report.
if {$view eq "original"} {
  write_sdc $work/source_${mode}_$corner.sdc
  set chosen [reference_pins $work/source_${mode}_$corner.sdc]
  dict for {clock pin} [reference_pins $out/${design}_${mode}_[string tolower $corner].sdc] {
    set mean [mean_clock_arrival $clock]
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late  [get_property [get_pins $pin] arrival_max_rise]
    set source_pin [expr {[dict exists $chosen $clock] ? [dict get $chosen $clock] : "-"}]
    puts $channel "reference $clock $pin $mean [expr {($early + $late) / 2.0}] $source_pin"
  }
}
close $channel
file rename -force $report.partial $report

puts "slack: $view $mode $corner"
puts [exec cat $report]
