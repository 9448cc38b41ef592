# ============================================================================
# handoff_clocks.tcl  Clock arrival at the registers, one mode and corner
# ============================================================================

# Sourced by handoff_slack.tcl in the session that reads the source SDC on
# the database at one corner, as sign-off reads it.
set figures $work/clocks_${mode}_$corner.txt
file delete $figures

# ---------------------------------------------------------------- sinks
# Every edge-triggered flop clock pin, and the clock pins of the register
# files. Every register of the block takes the rising edge.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend sinks [list $pin flop]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[[[sta::sta_to_db_pin $pin] getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks [list $pin macro]
    }
  }
}

# ---------------------------------------------------------------- clock port of each sink
# In shift both ports carry scan_clk, so each sink is given the port whose
# fanout reaches it.
set port_of {}
foreach port {core_clk hclk} {
  foreach pin [get_fanout -from [get_ports $port] -flat] {
    set name [get_full_name $pin]
    if {[dict exists $port_of $name]} {
      stop "$name is reached from both clock ports"
    }
    dict set port_of $name $port
  }
}

set groups {}
foreach sink $sinks {
  lassign $sink pin kind
  set name [get_full_name $pin]
  if {![dict exists $port_of $name]} {
    stop "$name is reached from neither clock port"
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e20} {
    stop "no clock arrival at $name"
  }
  foreach clock [get_property $pin clocks] {
    dict lappend groups [list [get_name $clock] [dict get $port_of $name]] [list $pin $kind $early $late]
  }
}
if {![dict size $groups]} {
  stop "no clocked register in $mode at $corner"
}

# ---------------------------------------------------------------- arrival figures
# Earliest is the early and latest the late arrival at any flop or register
# file, so the latest is the insertion. The mean is midway between early and
# late arrival over the flops alone, as sign-off counts it.
set channel [open $figures.partial w]
set clock_ports {}
dict for {key entries} $groups {
  lassign $key clock port
  dict lappend clock_ports $clock $port
  set sorted [lsort -real -index 3 $entries]
  set total 0.0
  set flops 0
  foreach entry $entries {
    lassign $entry pin kind early late
    if {$kind eq "flop"} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr flops
    }
  }
  set earliest [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 2}]]
  puts $channel "arrival $mode $clock $port [llength $entries] $earliest\
                 [expr {$total / $flops}] [lindex $sorted end 3] [get_full_name [lindex $sorted end 0]]"
}
dict for {clock ports} $clock_ports {
  puts $channel "mean $mode $clock [mean_clock_arrival $clock] [join $ports ,]"
}

# ---------------------------------------------------------------- scan clock between the two ports
# Paths between the two trees are timed with the same scan_clk edge at both
# ports, so their slack bounds the skew that the chip may leave between the
# ports. A later core_clk port takes it from the hold slack of hclk to
# core_clk, an earlier one from that of core_clk to hclk.
if {$mode eq "shift"} {
  foreach {from to} {hclk core_clk core_clk hclk} {
    set launch  [lmap entry [dict get $groups [list scan_clk $from]] {lindex $entry 0}]
    set capture [get_cells -of_objects [lmap entry [dict get $groups [list scan_clk $to]] {lindex $entry 0}]]
    set hold  [worst_slack min -from $launch -to $capture]
    set setup [worst_slack max -from $launch -to $capture]
    puts $channel "between $from $to $hold $setup"
  }
}
close $channel
file rename -force $figures.partial $figures
puts [exec cat $figures]
