# ============================================================================
# check_floorplan.tcl  Floorplan, pin and scan targets on the placed design
# ============================================================================

set project [file normalize [file join [file dirname [info script]] ..]]
set results $project/build/flow/results/asap7/nenagh_csc/base

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set placed_odb    [setting PLACED_ODB    $results/3_place.odb]
set floorplan_odb [setting FLOORPLAN_ODB $results/2_floorplan.odb]
set flow_config   [setting FLOW_CONFIG   $project/flow/config.mk]

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

foreach file [list $placed_odb $floorplan_odb $flow_config] {
  if {![file readable $file]} {
    puts "FAIL  input                  $file is missing"
    exit 1
  }
}

# ---------------------------------------------------------------- limits
set target_utilization 53.0
set utilization_margin 2.0
set aspect             1.5
set aspect_margin      0.01
set macro_halo         1.0
set flush_margin       0.1
set top_layer          M7

# ---------------------------------------------------------------- procedures
proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc core_utilization {block} {
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
}

# Centre of a macro's signal pins against its own box, after orientation.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum [expr {$sum + $x}]
    incr count
  }
  if {$count == 0} { return none }
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  return [expr {$sum / $count > $centre ? "east" : "west"}]
}

# ---------------------------------------------------------------- flow settings
set config [open $flow_config]
set config_text [read $config]
close $config

set layers_ok [expr {[regexp -line {^export MIN_ROUTING_LAYER\s*=\s*M2\s*$} $config_text] &&
                     [regexp -line "^export MAX_ROUTING_LAYER\\s*=\\s*$top_layer\\s*$" $config_text]}]
verdict routing_layers $layers_ok "signal routing M2 to $top_layer in [file tail $flow_config], rails on M1"

# ---------------------------------------------------------------- utilization at floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set utilization [core_utilization $floorplan_block]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
  [format "%.1f%% of the core at floorplan, target %.0f +/- %.0f" $utilization $target_utilization $utilization_margin]

# ---------------------------------------------------------------- outline
read_db $placed_odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set core_width  [microns $block [$core dx]]
set core_height [microns $block [$core dy]]
verdict outline [expr {abs($core_width / $core_height - $aspect) <= $aspect_margin}] \
  [format "core %.2f x %.2f um, aspect %.3f, long east-west" $core_width $core_height [expr {$core_width / $core_height}]]

# ---------------------------------------------------------------- macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict macro_count [expr {[llength $macros] == 14}] "[llength $macros] register files placed"

set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set intruders {}
set row_hits {}
foreach macro $macros {
  set box [$macro getBBox]
  set x_low  [expr {[$box xMin] - $halo}]
  set y_low  [expr {[$box yMin] - $halo}]
  set x_high [expr {[$box xMax] + $halo}]
  set y_high [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x_high && [$row_box xMax] > $x_low &&
        [$row_box yMin] < $y_high && [$row_box yMax] > $y_low} {
      lappend row_hits "[$row getName] at [$macro getName]"
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] &&
        [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      lappend intruders [$inst getName]
    }
  }
}
verdict macro_keepout [expr {[llength $row_hits] == 0 && [llength $intruders] == 0}] \
  "[llength $row_hits] rows within the ${macro_halo} um halo, [llength $intruders] cells over a macro [lrange $row_hits 0 2] [lrange $intruders 0 2]"

set symbol_faults {}
set viterbi_faults {}
set viterbi_x {}
foreach macro $macros {
  if {![string match "u_datapath/*symbol*/u_macro" [$macro getName]]} {
    lappend viterbi_x [[$macro getBBox] xMin]
  }
}
set viterbi_middle [expr {([tcl::mathfunc::min {*}$viterbi_x] + [tcl::mathfunc::max {*}$viterbi_x]) / 2.0}]
set flush [expr {round($flush_margin * [$block getDbUnitsPerMicron])}]
set symbol_columns {}
foreach macro $macros {
  set name [$macro getName]
  set side [pin_side $macro]
  set box  [$macro getBBox]
  if {[string match "u_datapath/*symbol*/u_macro" $name]} {
    if {$side ne "east"} { lappend symbol_faults "$name pins $side" }
    dict lappend symbol_columns [$box xMin] $box
  } else {
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set facing [expr {$centre < $viterbi_middle ? "east" : "west"}]
    if {$side ne $facing} { lappend viterbi_faults "$name pins $side" }
  }
}
verdict symbol_pins_east [expr {[llength $symbol_faults] == 0}] \
  "symbol memories face the rewrite strip [lrange $symbol_faults 0 2]"
verdict viterbi_pins_inward [expr {[llength $viterbi_faults] == 0}] \
  "survivor and trace memories face the add-compare-select strip [lrange $viterbi_faults 0 2]"

set column_faults {}
set heights {}
dict for {x boxes} $symbol_columns {
  lappend heights [llength $boxes]
  set low  [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  if {$low - [$core yMin] > $flush || [$core yMax] - $high > $flush} {
    lappend column_faults "column at [format %.2f [microns $block $x]] um not flush"
  }
}
verdict symbol_columns [expr {[lsort -integer $heights] eq {2 3 3} && [llength $column_faults] == 0}] \
  "columns of [join $heights {, }] flush with the north and south edges [lrange $column_faults 0 2]"

# ---------------------------------------------------------------- pins
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set pin_faults {}
set placed_pins 0
set supply_faults {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_layer} { lappend supply_faults "$name on [[$box getTechLayer] getName]" }
      }
    }
    continue
  }
  set boxes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] { lappend boxes $box }
  }
  if {[llength $boxes] == 0} {
    lappend pin_faults "$name unplaced"
    continue
  }
  incr placed_pins
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set layer [[$box getTechLayer] getRoutingLevel]
  if {$layer < 1 || $layer > 7} {
    lappend pin_faults "$name on [[$box getTechLayer] getName]"
  }
  set on_west  [expr {[$box xMin] <= [$die xMin]}]
  set on_east  [expr {[$box xMax] >= [$die xMax]}]
  set on_south [expr {[$box yMin] <= [$die yMin]}]
  switch -glob -- $name {
    in_*      { set ok $on_west }
    out_*     { set ok $on_east }
    test_mode -
    scan_*    { set ok [expr {$on_south && $x > $die_middle}] }
    core_clk  -
    core_rst_n -
    h*        { set ok [expr {$on_south && $x < $die_middle}] }
    default   { set ok 0 }
  }
  if {!$ok} { lappend pin_faults "$name at ([format %.2f [microns $block $x]], [format %.2f [microns $block $y]])" }
}
verdict pin_sides [expr {[llength $pin_faults] == 0 && $placed_pins > 0}] \
  "$placed_pins pins, [llength $pin_faults] off their side [lrange $pin_faults 0 3]"

verdict supply_pins [expr {[llength $supply_faults] == 0}] \
  "supply pins on $top_layer only [lrange [lsort -unique $supply_faults] 0 2]"

# ---------------------------------------------------------------- supply layers
set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} { set layer [[$box getBlockVia] getTopLayer] }
      if {[$layer getRoutingLevel] > 7} { lappend high_wires "[$net getName] [$layer getName]" }
    }
  }
}
verdict supply_layers [expr {[llength $high_wires] == 0}] \
  "no supply shape above $top_layer [lrange [lsort -unique $high_wires] 0 2]"

# ---------------------------------------------------------------- scan flops
set scan_flops 0
set plain_flops {}
set loose_enables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} { lappend loose_enables [$inst getName] }
  } elseif {([string match DFF* $master] || [string match SDFL* $master]) &&
            ![string match spare_* [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
}
verdict scan_flops [expr {$scan_flops > 0 && [llength $plain_flops] == 0 && [llength $loose_enables] == 0}] \
  "$scan_flops scan flops, [llength $plain_flops] plain flops, [llength $loose_enables] with SE open [lrange $plain_flops 0 2]"

# ---------------------------------------------------------------- scan chains
# A chain runs from scan_in[k] through SI pins to scan_out[k], across any
# buffers or inverters that repair put on the way.
proc passes_through {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc next_link {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[passes_through $inst]} {
        lappend queue [output_of $inst]
      }
    }
  }
  return $found
}

proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set clock_pin [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$driver findITerm $clock_pin] getNet]
  }
  return unknown
}

set chain_faults {}
set chained 0
set lengths {core_clk {} hclk {}}
for {set index 0} {$index < 16} {incr index} {
  set expected [expr {$index < 14 ? "core_clk" : "hclk"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set domains {}
  set end ""
  while {1} {
    set links [next_link $net]
    if {[llength $links] != 1} {
      lappend chain_faults "chain $index breaks after $length flops"
      break
    }
    lassign [lindex $links 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr length
    dict set domains [clock_root $object] 1
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$index\]"} { lappend chain_faults "chain $index ends at $end" }
  if {[dict keys $domains] ne [list $expected]} { lappend chain_faults "chain $index clocks [dict keys $domains]" }
  dict lappend lengths $expected $length
  incr chained $length
}
foreach domain {core_clk hclk} {
  set list [dict get $lengths $domain]
  if {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list] > 2} {
    lappend chain_faults "$domain chains unbalanced: $list"
  }
}
if {$chained != $scan_flops} { lappend chain_faults "$chained of $scan_flops scan flops on a chain" }
verdict scan_chains [expr {[llength $chain_faults] == 0}] \
  "16 chains, core_clk lengths [lsort -integer -unique [dict get $lengths core_clk]], hclk [lsort -integer -unique [dict get $lengths hclk]] [lrange $chain_faults 0 3]"

# ---------------------------------------------------------------- verdict
if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
