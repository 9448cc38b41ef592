# ============================================================================
# clock_report.tcl  core_clk insertion, skew, regional gates and trunk plan
# ============================================================================

set project [file normalize [file join [file dirname [info script]] ..]]
set results $project/build/flow/results/asap7/nenagh_csc/base

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb_file  [setting ODB       $results/7_eco.odb]
set spef_slow [setting SPEF      ""]
set spef_fast [setting SPEF_FAST $spef_slow]
set plan      [setting PLAN      ""]
set plan_file [setting PLAN_FILE $project/doc/trunk_plan.rst]

# ---------------------------------------------------------------- targets
set insertion_limit    350.0
set skew_limit          80.0
set gated_share_min     90.0
set enable_slack_min     0.0
set position_tolerance   1.0
set time_tolerance       5.0
set trunk_upper_share   80.0
set trunk_short_um      10.0
set regions {ctl phm vit sym}

# ---------------------------------------------------------------- reporting
set failures 0

proc verdict {ok name detail} {
  puts [format "%-5s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc note {name detail} {
  puts [format "%-5s %-24s %s" INFO $name $detail]
}

proc stop {name detail} {
  puts [format "%-5s %-24s %s" FAIL $name $detail]
  exit 1
}

if {$plan ni {"" check write}} {
  stop plan "PLAN is '$plan', not check or write"
}
foreach file [list $odb_file $spef_slow $spef_fast] {
  if {$file ne "" && ![file readable $file]} {
    stop input "$file is missing"
  }
}

# ---------------------------------------------------------------- libraries
# The Liberty lists are the flow's own, as flow/config.mk names them. The
# trunk plan needs the slow corner only.
if {![info exists ::env(FLOW_HOME)]} {
  stop libraries "FLOW_HOME is not set"
}

proc flow_list {name} {
  if {[catch {exec make --no-print-directory -s -C $::env(FLOW_HOME) \
                DESIGN_CONFIG=$::project/flow/config.mk print-$name 2>@1} text] ||
      ![regexp -line "^$name: (.+)$" $text -> value]} {
    stop libraries "no $name from the flow: [string range $text 0 200]"
  }
  return $value
}

set corners [expr {$plan eq "" ? {ss ff} : {ss}}]
set libraries [dict create ss [flow_list SLOW_LIB_FILES] ff [flow_list FAST_LIB_FILES]]

define_corners {*}$corners
foreach corner $corners {
  foreach library [dict get $libraries $corner] {
    if {![file readable $library]} {
      stop libraries "$library is missing"
    }
    read_liberty -corner $corner $library
  }
}

# ---------------------------------------------------------------- database
read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set to_ps [expr {[sta::unit_scale time] * 1e12}]

proc routed {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- parasitics
# Parasitics are read both before and after the SDC. Its port loads come too
# late for nets annotated before it, and its mean-arrival reference must see
# the wires.
if {$spef_slow eq "" && [routed $block]} {
  stop parasitics "$odb_file is routed: give its SPEF (SPEF=...)"
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

proc load_parasitics {} {
  if {$::spef_slow ne ""} {
    foreach corner $::corners {
      read_spef -corner $corner [expr {$corner eq "ff" ? $::spef_fast : $::spef_slow}]
    }
    return "SPEF [file tail $::spef_slow]"
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "estimated from global routing"
  }
  estimate_parasitics -placement
  return "estimated from placement"
}

load_parasitics

# ---------------------------------------------------------------- constraints
# Functional mode as sign-off reads it, with test_mode and scan_en held low
# even where the flow's own setting leaves them free.
unset -nocomplain ::env(TEST_CONTROLS_FREE)
set ::clock_tree_built 1
source $project/constraints/func.sdc

set parasitics [load_parasitics]
note parasitics "$parasitics, corners $corners"

if {[get_clocks -quiet core_clk] eq ""} {
  stop clock "func.sdc creates no core_clk"
}

# ---------------------------------------------------------------- clock network
set repeater_cache {}

proc repeater {inst} {
  set name [[$inst getMaster] getName]
  if {![dict exists $::repeater_cache $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set ::repeater_cache $name [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
  }
  return [dict get $::repeater_cache $name]
}

proc repeater_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $direction && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  stop clock_network "[$inst getName] has no $direction pin"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc position {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Every input pin that a net reaches through buffers and inverters.
proc clock_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[repeater $inst]} {
        set next [[repeater_pin $inst OUTPUT] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# The buffers and inverters from a clock pin back to the core_clk port,
# nearest the pin first.
proc clock_source {iterm} {
  set chain {}
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      stop clock_network "[pin_name $iterm] is unconnected"
    }
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {"core_clk" in $ports} {
      return $chain
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      stop clock_network "[$net getName] at [pin_name $iterm] has no driver"
    }
    set inst [$driver getInst]
    if {![repeater $inst]} {
      stop clock_network "[pin_name $iterm] is clocked through [$inst getName] ([[$inst getMaster] getName]), not from core_clk"
    }
    lappend chain $inst
    set iterm [repeater_pin $inst INPUT]
  }
}

# ---------------------------------------------------------------- regional gates
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_gate_([a-z]+)/} [$inst getName] -> region] &&
      [string match ICG* [[$inst getMaster] getName]]} {
    dict lappend gates $region $inst
  }
}

set trunk {}
foreach region $regions {
  if {![dict exists $gates $region]} {
    stop gate_$region "no clock gate u_gate_$region"
  }
  if {[llength [dict get $gates $region]] != 1} {
    stop gate_$region "[llength [dict get $gates $region]] clock gates under u_gate_$region"
  }
  set gate [dict get $gates $region]

  set chain [clock_source [$gate findITerm CLK]]
  set level [llength $chain]
  foreach inst $chain {
    if {![dict exists $trunk $inst]} {
      dict set trunk $inst [dict create level $level regions {}]
    }
    dict set trunk $inst regions [linsert [dict get $trunk $inst regions] end $region]
    incr level -1
  }
  dict set taps $region [expr {[llength $chain] ? [lindex $chain 0] : ""}]
}

# ---------------------------------------------------------------- sinks
# Every edge-triggered register clock pin that core_clk reaches, and both
# clock pins of every register file.
proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

set sinks {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set clocks [clock_names $pin]
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
  } elseif {"core_clk" in $clocks} {
    dict set sinks $iterm [dict create pin $pin kind flop region ungated]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    if {"core_clk" ni [clock_names $pin]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict set sinks $iterm [dict create pin $pin kind macro region ungated]
  }
}

set detail "[llength $unclocked] register or register-file clock pins without a clock"
if {[llength $unclocked]} {
  append detail ", such as [join [lrange $unclocked 0 1] {, }]"
}
verdict [expr {![llength $unclocked]}] unclocked $detail
if {![dict size $sinks]} {
  stop sinks "core_clk reaches no flop or register file"
}

foreach region $regions {
  set gate [dict get $gates $region]
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [clock_loads $net] {
    if {[dict exists $sinks $iterm]} {
      dict set sinks $iterm region $region
    }
  }
}

# ---------------------------------------------------------------- arrivals
# Late arrival of the rising edge at SS with the SDC's 5% derate. With both
# corners loaded the property is the latest over them, which is always SS.
set arrivals {}
foreach iterm [dict keys $sinks] {
  set pin [dict get $sinks $iterm pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < -1e20 || $arrival > 1e20} {
    stop arrival "no clock arrival at [get_full_name $pin]"
  }
  set arrival [expr {$arrival * $to_ps}]
  dict lappend arrivals [dict get $sinks $iterm region] [list $arrival [get_full_name $pin]]
  dict lappend arrivals all [list $arrival [get_full_name $pin]]
}

foreach region $regions {
  if {![dict exists $arrivals $region]} {
    verdict 0 sinks_$region "no flop or register file behind u_gate_$region"
  }
}
if {$plan ne "" && $failures} {
  stop trunk_plan "no plan is written or checked from a database with the faults above"
}

# {sinks earliest latest latest_pin} of one group
proc spread {group} {
  if {![dict exists $::arrivals $group]} {
    return {0 0 0 {}}
  }
  set sorted [lsort -real -index 0 [dict get $::arrivals $group]]
  return [list [llength $sorted] [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $sorted end 1]]
}

# ---------------------------------------------------------------- trunk plan
proc rst_table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap cell $row width $widths {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [linsert $rows 0 $header] {
    lappend lines [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
    if {$row eq $header} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return [join $lines \n]
}

# Simple tables of a reStructuredText file: {header rows} each, split at the
# columns of the rules, with literal quotes taken off.
proc rst_tables {text} {
  set tables {}
  set lines [split $text \n]
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set rule [lindex $lines $index]
    if {![regexp {^=+( +=+)+$} $rule]} continue
    set columns [regexp -all -inline -indices {=+} $rule]
    set body {}
    set rules 1
    while {$rules < 3 && [incr index] < [llength $lines]} {
      set line [lindex $lines $index]
      if {$line eq $rule} {
        incr rules
        continue
      }
      set cells {}
      foreach column $columns next [lrange $columns 1 end] {
        set last [expr {$next eq "" ? "end" : [lindex $next 0] - 1}]
        lappend cells [string map {`` ""} [string trim [string range $line [lindex $column 0] $last]]]
      }
      lappend body $cells
    }
    lappend tables [list [lindex $body 0] [lrange $body 1 end]]
  }
  return $tables
}

proc microns {value} {
  return [format %.2f $value]
}

proc picoseconds {value} {
  return [format %.1f $value]
}

set gate_rows {}
foreach region $regions {
  set gate [dict get $gates $region]
  set tap  [dict get $taps $region]
  lassign [position $gate] gate_x gate_y
  if {$tap eq ""} {
    set tap_row [list port - -]
  } else {
    lassign [position $tap] tap_x tap_y
    set tap_row [list "``[$tap getName]``" [microns $tap_x] [microns $tap_y]]
  }
  lappend gate_rows [list $region "``[$gate getName]``" [microns $gate_x] [microns $gate_y] {*}$tap_row]
}

set trunk_rows {}
dict for {inst fields} $trunk {
  lassign [position $inst] x y
  lappend trunk_rows [list "``[$inst getName]``" [[$inst getMaster] getName] [microns $x] [microns $y] \
                        [dict get $fields level] [join [dict get $fields regions] " "]]
}
set trunk_rows [lsort -integer -index 4 [lsort -index 0 $trunk_rows]]

set latency_rows {}
foreach group [list {*}$regions ungated all] {
  lassign [spread $group] count earliest latest
  lappend latency_rows [list $group $count [picoseconds $earliest] [picoseconds $latest] [picoseconds [expr {$latest - $earliest}]]]
}

# Where each region's latest arrival is spent: from the port to its gate's
# clock pin, then from the gate to its latest flop and to its latest
# register file clock pin, through that file's own buffer.
set breakdown_rows {}
foreach region $regions {
  set gate_pin [get_pins [[dict get $gates $region] getName]/CLK]
  set gate_arrival [expr {[get_property $gate_pin arrival_max_rise] * $to_ps}]
  set latest [dict create flop 0.0 macro 0.0]
  dict for {iterm fields} $sinks {
    if {[dict get $fields region] ne $region} continue
    set arrival [expr {[get_property [dict get $fields pin] arrival_max_rise] * $to_ps}]
    set kind [dict get $fields kind]
    dict set latest $kind [expr {max([dict get $latest $kind], $arrival)}]
  }
  set macro_text -
  if {[dict get $latest macro] > 0} {
    set macro_text [picoseconds [expr {[dict get $latest macro] - $gate_arrival}]]
  }
  lappend breakdown_rows [list $region [picoseconds $gate_arrival] \
    [picoseconds [expr {[dict get $latest flop] - $gate_arrival}]] $macro_text \
    [picoseconds [expr {max([dict get $latest flop], [dict get $latest macro])}]]]
}

set gate_header    {Region Gate x y Tap x y}
set trunk_header   {Buffer Cell x y Level Regions}
set latency_header {Region Sinks Earliest Latency Skew}
set breakdown_header {Region "Port to gate" "Gate to flop" "Gate to file" Latest}

if {$plan eq "write"} {
  set source [string map [list $project/ ""] $odb_file]
  set text [join [list \
".. ============================================================================
.. trunk_plan.rst  core_clk trunk, regional gates and measured latency
.. ============================================================================
.. Generated by scripts/clock_report.tcl (make trunk-plan). Edit the script,
.. not this file.

==========
Trunk plan
==========

core_clk enters on the south edge near the southwest corner and is carried
by a trunk of buffers to the taps of four regional clock gates (instance
u_gate_<region>). A tree below each gate reaches the flops and register files
of its region. The enable registers, synchronizers and reset logic are
clocked from the trunk without a gate and are listed as ungated.

The tables were generated from ``$source``
with parasitics [string map {SPEF "read from"} $parasitics], at the slow corner (SS)
with the 5% late derate of constraints/func.sdc. ``make trunk-check`` holds a
database to them within [format %.0f $position_tolerance] um for every position and [format %.0f $time_tolerance] ps for every latency
and skew, with the same names, cells and sink counts.

1 Gates and taps
================

Positions are the lower left corners of the cells, in um from the die
origin. The tap is the trunk cell that drives the gate's clock pin. The gates
and taps are given in the following table.
" \
[rst_table $gate_header $gate_rows] \
"
2 Trunk
=======

The trunk holds every buffer and inverter between the core_clk port and a
gate. Level 1 is driven by the port, and the regions are those whose gate the
cell feeds. The trunk cells are given in the following table.
" \
[rst_table $trunk_header $trunk_rows] \
"
3 Latency and skew
==================

Latency is the latest arrival of the rising edge of core_clk at a flop or
register-file clock pin of the region, counted from the port, and skew is
the spread of those arrivals (all times in ps). A sink belongs to the region
whose gate drives its tree, and the ungated row holds the rest. The limits
are [format %.0f $insertion_limit] ps of insertion and [format %.0f $skew_limit] ps of skew over all sinks. The figures are
given in the following table.
" \
[rst_table $latency_header $latency_rows] \
"
4 Where the latency is spent
============================

For each region, the latest arrival is split into the time from the port to
the gate's clock pin and from there to the region's latest flop and latest
register-file clock pin, which hangs on a branch of its own from the gate
(all times in ps). The figures are given in the following table.
" \
[rst_table $breakdown_header $breakdown_rows] \
""] \n]
  set channel [open $plan_file w]
  puts -nonewline $channel $text
  close $channel
  note trunk_plan "written to $plan_file"
  exit 0
}

if {$plan eq "check"} {
  if {![file readable $plan_file]} {
    stop trunk_plan "$plan_file is missing"
  }
  set channel [open $plan_file]
  set tables [rst_tables [read $channel]]
  close $channel
  foreach table $tables {
    lassign $table header rows
    foreach name {gate trunk latency} {
      if {$header eq [set ${name}_header]} {
        set planned($name) $rows
      }
    }
  }
  foreach name {gate trunk latency} {
    if {![info exists planned($name)]} {
      stop trunk_plan "$plan_file has no table headed [set ${name}_header]"
    }
  }

  proc near {a b tolerance} {
    return [expr {[string is double -strict $a] && [string is double -strict $b] && abs($a - $b) <= $tolerance}]
  }
  proc strip {row} {
    return [lmap cell $row {string map {`` ""} $cell}]
  }

  foreach row $gate_rows {
    lassign [strip $row] region gate gate_x gate_y tap tap_x tap_y
    set match [lsearch -inline -index 0 $planned(gate) $region]
    if {$match eq ""} {
      verdict 0 gate_$region "not in the plan"
      continue
    }
    lassign $match - plan_gate plan_gate_x plan_gate_y plan_tap plan_tap_x plan_tap_y
    verdict [expr {$gate eq $plan_gate && [near $gate_x $plan_gate_x $position_tolerance] &&
                   [near $gate_y $plan_gate_y $position_tolerance]}] gate_$region \
      "$gate at ($gate_x, $gate_y), plan $plan_gate at ($plan_gate_x, $plan_gate_y)"
    verdict [expr {$tap eq $plan_tap && ($tap eq "port" || ([near $tap_x $plan_tap_x $position_tolerance] &&
                   [near $tap_y $plan_tap_y $position_tolerance]))}] tap_$region \
      "$tap at ($tap_x, $tap_y), plan $plan_tap at ($plan_tap_x, $plan_tap_y)"
  }

  set trunk_found {}
  foreach row $trunk_rows {
    lassign [strip $row] name cell x y level fed
    dict set trunk_found $name 1
    set match [lsearch -inline -index 0 $planned(trunk) $name]
    if {$match eq ""} {
      verdict 0 trunk "$name ($cell) at ($x, $y) is not in the plan"
      continue
    }
    lassign $match - plan_cell plan_x plan_y plan_level plan_fed
    verdict [expr {$cell eq $plan_cell && $level eq $plan_level && $fed eq $plan_fed &&
                   [near $x $plan_x $position_tolerance] && [near $y $plan_y $position_tolerance]}] trunk \
      "$name $cell at ($x, $y) level $level ($fed), plan $plan_cell at ($plan_x, $plan_y) level $plan_level ($plan_fed)"
  }
  foreach row $planned(trunk) {
    if {![dict exists $trunk_found [lindex $row 0]]} {
      verdict 0 trunk "[lindex $row 0] of the plan is not in the trunk"
    }
  }

  foreach row $latency_rows {
    lassign $row group count earliest latest skew
    set match [lsearch -inline -index 0 $planned(latency) $group]
    if {$match eq ""} {
      verdict 0 latency_$group "not in the plan"
      continue
    }
    lassign $match - plan_count - plan_latest plan_skew
    verdict [expr {$count eq $plan_count && [near $latest $plan_latest $time_tolerance]}] latency_$group \
      "$latest ps over $count sinks, plan $plan_latest ps over $plan_count"
    verdict [expr {[near $skew $plan_skew $time_tolerance]}] skew_$group "$skew ps, plan $plan_skew ps"
  }

  # The trunk's own nets are routed above the leaf layers, so the routed
  # wire of each net that a trunk cell drives lies mostly on M6 and M7.
  if {![routed $block]} {
    stop trunk_layers "$odb_file is not routed"
  }
  foreach inst [dict keys $trunk] {
    set net [[$inst findITerm Y] getNet]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      verdict 0 trunk_layers "[$net getName] has no routed wire"
      continue
    }
    set lengths {}
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} continue
        dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
    set total 0
    set upper 0
    dict for {layer length} $lengths {
      incr total $length
      if {$layer in {M6 M7}} { incr upper $length }
    }
    set share [expr {$total ? 100.0 * $upper / $total : 0.0}]
    # A net between two abutting pad buffers has no trunk wire to judge.
    if {$total < $trunk_short_um * $dbu} {
      note trunk_layers [format "%s %.1f um, shorter than %.0f um, not judged" [$net getName] \
        [expr {$total / double($dbu)}] $trunk_short_um]
      continue
    }
    verdict [expr {$share >= $trunk_upper_share}] trunk_layers \
      [format "%s %.1f um, %.0f%% on M6 and M7 (%s), limit %.0f%%" [$net getName] [expr {$total / double($dbu)}] \
        $share [join [lmap {layer length} $lengths {format "%s %.1f" $layer [expr {$length / double($dbu)}]}] ", "] \
        $trunk_upper_share]
  }

  puts [format "%-5s %-24s %s" [expr {$failures ? "FAIL" : "PASS"}] trunk_plan \
    "$failures differences from [file tail $plan_file]"]
  exit [expr {$failures ? 1 : 0}]
}

# ---------------------------------------------------------------- insertion and skew
lassign [spread all] count earliest latest latest_pin
verdict [expr {$latest <= $insertion_limit}] insertion \
  [format "%.1f ps at %s over %d sinks, limit %.0f" $latest $latest_pin $count $insertion_limit]
verdict [expr {$latest - $earliest <= $skew_limit}] skew \
  [format "%.1f ps (%.1f to %.1f), limit %.0f" [expr {$latest - $earliest}] $earliest $latest $skew_limit]

foreach group [list {*}$regions ungated] {
  lassign [spread $group] count earliest latest latest_pin
  if {$count == 0} continue
  verdict [expr {$latest <= $insertion_limit}] insertion_$group \
    [format "%.1f ps over %d sinks, limit %.0f" $latest $count $insertion_limit]
  verdict [expr {$latest - $earliest <= $skew_limit}] skew_$group \
    [format "%.1f ps (%.1f to %.1f), limit %.0f" [expr {$latest - $earliest}] $earliest $latest $skew_limit]
}

# ---------------------------------------------------------------- gated share
set flops 0
set gated 0
dict for {iterm fields} $sinks {
  if {[dict get $fields kind] ne "flop"} continue
  incr flops
  if {[dict get $fields region] ne "ungated"} {
    incr gated
  }
}
set share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
verdict [expr {$flops && $share >= $gated_share_min}] gated_share \
  [format "%.1f%% (%d of %d core_clk flops behind a regional gate), limit %.0f%%" $share $gated $flops $gated_share_min]

# ---------------------------------------------------------------- gate enables
# The ICG's setup check at ENA. SE carries scan_en, which func.sdc holds low,
# so its check is timed in the shift mode only.
foreach region $regions {
  set enable [get_pins [[dict get $gates $region] getName]/ENA]
  foreach corner $corners {
    set ends [find_timing_paths -to $enable -scenes $corner -path_delay max]
    if {![llength $ends]} {
      verdict 0 enable_${region}_$corner "no timed path to [get_full_name $enable]"
      continue
    }
    set slack [tcl::mathfunc::min {*}[lmap end $ends {expr {[$end slack] * 1e12}}]]
    verdict [expr {$slack >= $enable_slack_min}] enable_${region}_$corner \
      [format "setup slack %.1f ps at %s" $slack [get_full_name $enable]]
  }
}

# ---------------------------------------------------------------- positions
foreach row $gate_rows {
  lassign [string map {`` ""} $row] region gate gate_x gate_y tap tap_x tap_y
  note gate_$region "$gate at ($gate_x, $gate_y) um, tap $tap at ($tap_x, $tap_y)"
}
foreach row $trunk_rows {
  lassign [string map {`` ""} $row] name cell x y level fed
  note trunk "$name $cell at ($x, $y) um, level $level, feeds $fed"
}

exit [expr {$failures ? 1 : 0}]
