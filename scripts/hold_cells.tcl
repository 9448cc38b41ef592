# ============================================================================
# hold_cells.tcl  Hold cells of a routed block and the endpoints they serve
# ============================================================================

set project [file normalize [file join [file dirname [info script]] ..]]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

proc stop {detail} {
  puts "HOLD CELLS FAIL  $detail"
  exit 1
}

set odb_file  [setting HOLD_CELLS_DB]
set spef_file [setting HOLD_CELLS_SPEF [file rootname $odb_file].spef]
set mode      [setting HOLD_CELLS_MODE]
set corner    [setting HOLD_CELLS_CORNER]
set out_file  [setting HOLD_CELLS_OUT]
set sdc_file  $project/constraints/$mode.sdc

foreach file [list $odb_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}

# ---------------------------------------------------------------- libraries
proc flow_list {name} {
  if {[catch {exec make --no-print-directory -s -C $::env(FLOW_HOME) \
                DESIGN_CONFIG=$::project/flow/config.mk print-$name 2>@1} text] ||
      ![regexp -line "^$name: (.+)$" $text -> value]} {
    stop "no $name from the flow: [string range $text 0 200]"
  }
  return $value
}

set lists {SS {WC_NLDM_LIB_FILES MACRO_LIBS} TT {TC_NLDM_LIB_FILES MACRO_LIBS} FF {BC_NLDM_LIB_FILES MACRO_LIBS}}
if {![dict exists $lists $corner]} {
  stop "corner $corner is not SS, TT or FF"
}
suppress_message STA 1212
foreach name [dict get $lists $corner] {
  foreach library [flow_list $name] {
    if {![file readable $library]} {
      stop "$library is missing"
    }
    read_liberty $library
  }
}

# ---------------------------------------------------------------- database, parasitics, constraints
# Each mode is read as sign-off reads it, with the test controls held.
read_db $odb_file
set block [ord::get_db_block]
read_spef $spef_file
unset -nocomplain ::env(TEST_CONTROLS_FREE)
set ::clock_tree_built 1
source $sdc_file

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "cannot read report_parasitic_annotation"
}

# ---------------------------------------------------------------- clock regions
# A register's region is the first named clock cell above its clock pin.
set region_of_net [dict create]
proc clock_region {iterm} {
  set net [$iterm getNet]
  set seen 0
  while {$net ne "NULL" && [incr seen] < 40} {
    set key [$net getName]
    if {[dict exists $::region_of_net $key]} {
      return [dict get $::region_of_net $key]
    }
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return none }
    set name [[$driver getInst] getName]
    set region ""
    if {[regexp {^u_gate_(\w+)/u_icg$} $name -> found]} { set region $found }
    if {[regexp {^clock_free_(\w+)$} $name -> found]} { set region free_$found }
    if {$name eq "clock_bus_root"} { set region hclk }
    if {$name eq "clock_trunk_root" || [string match clock_trunk_* $name]} { set region trunk }
    if {$region ne ""} {
      dict set ::region_of_net $key $region
      return $region
    }
    set input ""
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} { set input $candidate }
    }
    if {$input eq ""} { return none }
    set net [$input getNet]
  }
  return none
}

# Timing reports name instances without the database's escapes.
set inst_of_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_of_name [string map {\\ {}} [$inst getName]] $inst
}

proc pin_region {pin_name} {
  set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
  if {$inst_name eq ""} { return port }
  if {![dict exists $::inst_of_name $inst_name]} { return unknown }
  set inst [dict get $::inst_of_name $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      return [clock_region $iterm]
    }
  }
  foreach name {CLK clk wclk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [clock_region $iterm] }
  }
  return none
}

# ---------------------------------------------------------------- endpoints
set out [open $out_file w]
puts $out [join [list session $mode $corner $odb_file $unannotated] \t]

set ends [dict create]
foreach end [sta::find_timing_paths -path_delay min -group_path_count 10000000] {
  set slack [$end slack]
  if {$slack > 1e20} continue
  set label [sta::get_full_name [$end pin]]
  if {[dict exists $ends $label] && [lindex [dict get $ends $label] 0] <= $slack} continue
  set start [get_property $end startpoint]
  set start_label [expr {$start in {NULL {}} ? "-" : [sta::get_full_name $start]}]
  dict set ends $label [list $slack $start_label]
}
if {![dict size $ends]} {
  stop "no hold endpoint"
}
set region_cache [dict create]
dict for {label facts} $ends {
  lassign $facts slack start_label
  set start_region [expr {$start_label eq "-" ? "-" : [pin_region $start_label]}]
  puts $out [join [list end $label [pin_region $label] $start_label $start_region \
    [format %.3f [expr {$slack * 1e12}]]] \t]
}

# ---------------------------------------------------------------- hold cells
# Each hold cell is followed forward through other hold cells to the pins
# that it finally serves.
proc is_hold_cell {name} {
  return [regexp {(^|/)hold\d+$|^hold_input_\d+$|^eco_hold} $name]
}

set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_hold_cell $name]} continue
  set served {}
  set pending [list $inst]
  set depth 0
  while {[llength $pending] && [incr depth] < 200} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] { lappend served [$bterm getName] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold_cell [$load getName]]} {
        lappend pending $load
      } else {
        lappend served [string map {\\ {}} "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  puts $out [join [list cell $name [[$inst getMaster] getName] [join $served " "]] \t]
  incr cells
}
puts $out [join [list cells $cells [dict size $ends]] \t]
close $out
puts "hold cells session $mode $corner: $cells hold cells, [dict size $ends] endpoints"
