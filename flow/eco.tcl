# ============================================================================
# eco.tcl  Late clock pins and hold misses mended on the routed block
# ============================================================================

# Run by ORFS's run target (make eco), which exports the flow's settings. The
# work is found by query on 6_final.odb and its SPEF: core_clk sinks later
# than the insertion target or with an edge near 60 ps at TT, endpoints with
# less than 3 ps of hold slack, pins over their slew limit, output ports
# without a buffer, nets whose rule gives M6 or M7 an even width, and hold
# cells that the endpoints they serve no longer need. With nothing found, the
# final views are copied to 7_eco unchanged.
set results $::env(RESULTS_DIR)
set block_name 7_eco

# ---------------------------------------------------------------- targets by mode
# The insertion target leaves 5 ps below the specification's 350 ps, for the
# difference between this view and sign-off's.
set insertion_target 345.0
set hold_target      3.0
set clock_slew_target 60.0
set clock_slew_near   57.0
set clock_split_cell BUFx8_ASAP7_75t_L
set slew_split_cell  BUFx4_ASAP7_75t_L
set slew_target      300.0
set hold_cell        $::env(HOLD_BUF_CELL)
set hold_stage       20.0
set faster_cell {
  BUFx4_ASAP7_75t_L   BUFx6f_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L  BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L   BUFx10_ASAP7_75t_SL
  BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL
}

set late_drivers {}
set hold_pins {}
set setup_misses {}
set slew_pins {}
set unbuffered {}
set slow_clock_pins {}
set near_clock_pins {}
set over_clock_drivers {}
foreach mode {func shift clock_tt} {
  set target_file $::env(REPORTS_DIR)/7_eco_targets_$mode.txt
  exec env ECO_MODE=$mode ECO_TARGETS=$target_file ECO_INSERTION_TARGET=$insertion_target \
    ECO_HOLD_TARGET=$hold_target ECO_CLOCK_SLEW_NEAR=$clock_slew_near \
    $::env(OPENROAD_EXE) -no_init -exit [file join [file dirname [info script]] eco_query.tcl] \
    > $::env(LOG_DIR)/7_eco_query_$mode.log 2>@1
  set channel [open $target_file]
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    switch [lindex $line 0] {
      late {
        lassign $line - pin arrival cell master
        dict set late_drivers $cell $master
        utl::info FLW 971 [format "%s: late clock pin %s at %.1f ps, driven by %s" $mode $pin $arrival $cell]
      }
      hold {
        lassign $line - pin slack
        if {![dict exists $hold_pins $pin] || $slack < [dict get $hold_pins $pin]} {
          dict set hold_pins $pin $slack
        }
        utl::info FLW 972 [format "%s: hold slack %.1f ps at %s" $mode $slack $pin]
      }
      setup {
        lassign $line - pin slack
        dict set setup_misses $mode,$pin $slack
      }
      clockslew {
        lassign $line - pin slew cell master
        dict lappend near_clock_pins $cell $pin
        if {$slew > $clock_slew_target} { dict set over_clock_drivers $cell 1 }
        utl::info FLW 985 [format "TT: clock slew %.1f ps at %s, driven by %s" $slew $pin $cell]
      }
      slew {
        lassign $line - pin slack
        dict set slew_pins $pin $slack
        utl::info FLW 980 "$mode: slew over the limit at $pin, slack $slack in the report's unit"
      }
      unbuffered {
        lassign $line - port master
        dict set unbuffered $port $master
        utl::info FLW 981 "$mode: output port $port is driven by $master, not a buffer"
      }
      default {
        utl::error FLW 979 "unread line in $target_file: $line"
      }
    }
  }
  close $channel
}
utl::info FLW 975 "[dict size $setup_misses] setup endpoints below zero over both modes, left to sign-off's report"

# ---------------------------------------------------------------- hold recovery
# A hold cell that reaches only endpoints is taken out when every endpoint
# that it serves keeps recovery_margin ps of hold slack without it, now on
# extracted wires, in func and shift at SS, TT and FF, each read as sign-off
# reads it. One HB4 adds about 40 ps at FF, so an endpoint that lacked a few
# ps at global route can stand 60 ps over zero. Each endpoint's slack is a
# budget that every cell taken out on the way to it spends, so cells in
# series are never both counted on one slack.
#
# The flow's 20 ps margin (flow/config.mk) covers the shift from the
# global-route estimate at which repair works to the extracted wires, up to
# 17.4 ps (runs/019). Here the wires are extracted, so that shift is gone,
# and 15 ps is kept for the difference between this view and sign-off's
# own extraction. A scan hop within one
# leaf has about 17 ps of hold slack at FF without a cell (runs/025), so at
# 20 ps nearly every SI pin kept the cell that repair gave it.
set recovery_margin 15.0
set sessions {}
foreach mode {func shift} {
  foreach corner {slow typical fast} {
    set stem $::env(REPORTS_DIR)/7_eco_recovery_${mode}_$corner
    file delete -force $stem.done
    exec sh -c "env ECO_MODE=$mode ECO_CORNER=$corner ECO_TARGETS=$stem.txt \
      $::env(OPENROAD_EXE) -no_init -threads 1 -exit [file join [file dirname [info script]] eco_recovery.tcl] \
      > $::env(LOG_DIR)/7_eco_recovery_${mode}_$corner.log 2>&1; echo \$? > $stem.done" &
    lappend sessions $stem
  }
}
foreach stem $sessions {
  while {![file exists $stem.done]} { after 5000 }
  set channel [open $stem.done]
  set status [string trim [read $channel]]
  close $channel
  if {$status ne "0"} {
    utl::error FLW 989 "hold recovery session [file tail $stem] failed, log in $::env(LOG_DIR)"
  }
}

set cell_facts {}
set budgets {}
foreach stem $sessions {
  set session [file tail $stem]
  set channel [open $stem.txt]
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    switch [lindex $line 0] {
      holdcell {
        lassign $line - name delay driver served
        dict set cell_facts $name served $served
        dict set cell_facts $name delay $session $delay
      }
      holdend {
        lassign $line - pin slack
        dict set budgets $pin $session [expr {$slack - $recovery_margin}]
      }
      default {
        utl::error FLW 990 "unread line in $stem.txt: $line"
      }
    }
  }
  close $channel
}

set ranked {}
dict for {name facts} $cell_facts {
  set room 1e9
  set complete [expr {[dict size [dict get $facts delay]] == [llength $sessions]}]
  foreach pin [dict get $facts served] {
    foreach stem $sessions {
      set session [file tail $stem]
      if {![dict exists $budgets $pin $session] || ![dict exists $facts delay $session]} {
        set complete 0
        continue
      }
      set room [expr {min($room, [dict get $budgets $pin $session] - [dict get $facts delay $session])}]
    }
  }
  if {$complete && $room >= 0} { lappend ranked [list $room $name] }
}

set recovered {}
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  set name [lindex $entry 1]
  set facts [dict get $cell_facts $name]
  set fits 1
  foreach pin [dict get $facts served] {
    dict for {session delay} [dict get $facts delay] {
      if {[dict get $budgets $pin $session] < $delay} { set fits 0 }
    }
  }
  if {!$fits} continue
  foreach pin [dict get $facts served] {
    dict for {session delay} [dict get $facts delay] {
      dict set budgets $pin $session [expr {[dict get $budgets $pin $session] - $delay}]
    }
  }
  lappend recovered $name
}
utl::info FLW 991 "hold recovery: [llength $recovered] of [dict size $cell_facts] hold cells that reach only endpoints can go"
set channel [open $::env(REPORTS_DIR)/7_eco_recovered.txt w]
foreach name $recovered { puts $channel $name }
close $channel

# A leaf with a pin over the limit is split for all of its pins near it, since
# the split buffer's own input load slows the pins that it leaves behind.
# A leaf with no pin over the limit is left alone, because a split puts its
# pins about 20 ps later.
dict for {cell pins} $near_clock_pins {
  if {[dict exists $over_clock_drivers $cell]} { dict set slow_clock_pins $cell $pins }
}

# ---------------------------------------------------------------- libraries and database
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIB_FILES) { read_liberty -corner fast $library }

read_db $results/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
set ::clock_tree_built 1
source $::env(NENAGH_SDC)
set_propagated_clock [all_clocks]

set_false_path -setup -from [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Nets whose non-default rule makes M6 or M7 an even multiple of the layer's
# minimum width, which the DRC deck forbids in a wire's short direction.
set even_width_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  foreach layer_name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    set ratio [expr {double([$layer_rule getWidth]) / [$layer getWidth]}]
    if {abs($ratio - round($ratio)) < 1e-6 && round($ratio) % 2 == 0} {
      lappend even_width_nets $net
      utl::info FLW 984 "[$net getName]: rule [$rule getName] gives [$layer getName] [format %.0f $ratio] times its minimum width"
      break
    }
  }
}

# ---------------------------------------------------------------- nothing to do
proc copy_final {} {
  foreach extension {odb def spef gds} {
    file copy -force $::results/6_final.$extension $::results/$::block_name.$extension
  }
}

if {![dict size $late_drivers] && ![dict size $hold_pins] && ![dict size $slew_pins] &&
    ![dict size $unbuffered] && ![llength $even_width_nets] && ![dict size $slow_clock_pins] &&
    ![llength $recovered]} {
  utl::info FLW 976 "no late clock pin and no hold miss: 6_final copied to $block_name"
  copy_final
  exit 0
}

# ---------------------------------------------------------------- changes
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

set touched {}
set port_serial 0

# Each recovered cell's loads go back on its input net, which is routed again.
set merged_nets {}
set recovered_area 0.0
foreach name $recovered {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set recovered_area [expr {$recovered_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  dict set merged_nets [$input_net getName] $input_net
}
utl::info FLW 992 [format "hold recovery: %d cells taken out, %.1f um2" [llength $recovered] $recovered_area]
dict for {name master} $late_drivers {
  if {![dict exists $faster_cell $master]} {
    utl::warn FLW 977 "$name ($master) drives a late clock pin and has no faster cell listed"
    continue
  }
  replace_cell $name [dict get $faster_cell $master]
  utl::info FLW 973 "$name: $master replaced by [dict get $faster_cell $master]"
  lappend touched [[sta::sta_to_db_inst [get_cells $name]] getName]
}

# A slow clock edge at the far end of a leaf net comes from the wire, not
# its driver, so the slow pins get a buffer of their own at their centroid.
dict for {driver pins} $slow_clock_pins {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
  insert_buffer -buffer_cell $clock_split_cell -load_pins [get_pins $pins] -location $location \
    -buffer_name eco_clock_split -net_name eco_clock_split_net
  set split [[sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects \
    [get_nets -of_objects [get_pins [lindex $pins 0]]] -filter "direction == output"]]] getName]
  lappend touched $split
  utl::info FLW 986 "$split ($clock_split_cell) drives [llength $pins] clock pins of $driver"
}

# Slew: repair_design on the extracted wires, with the cells that it adds or
# resizes found by comparing the instances before and after.
if {[dict size $slew_pins]} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  # The limit is tightened by 20 ps for this repair and the check after it,
  # because the wires routed again come out a few ps slower than estimated.
  set_max_transition $slew_target [current_design]
  repair_design
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend touched $name
    }
  }
  utl::info FLW 982 "repair_design added or resized [llength $touched] cells"

  # Input pins that repair_design leaves over their limit (scan enable nets
  # of wide fan-out among them) get a buffer of their own at the centroid of
  # each driver's slow pins.
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set slow_inputs {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend slow_inputs [get_full_name $driver] $pin_name
  }
  dict for {driver pins} $slow_inputs {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin [lsort -unique $pins] {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set pins [lsort -unique $pins]
    set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
    insert_buffer -buffer_cell $slew_split_cell -load_pins [get_pins $pins] -location $location \
      -buffer_name eco_slew_split -net_name eco_slew_split_net
    set split [[sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects \
      [get_nets -of_objects [get_pins [lindex $pins 0]]] -filter "direction == output"]]] getName]
    lappend touched $split
    utl::info FLW 988 "$split ($slew_split_cell) drives [llength $pins] slow pins of $driver"
  }
}

# Output ports driven by logic get a buffer of their own beside the pin.
dict for {port master} $unbuffered {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $hold_cell] eco_port_[incr port_serial]]
  set port_net [odb::dbNet_create $block eco_port_net_$port_serial]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
  lappend touched [$buffer getName]
  utl::info FLW 983 "[$buffer getName] ($hold_cell) drives $port"
}

dict for {pin slack} $hold_pins {
  set count [expr {max(1, int(ceil(($hold_target - $slack) / $hold_stage)))}]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold -net_name eco_hold_net
    # insert_buffer appends a number to the name given, so the new cell is
    # found as the driver of the pin.
    lappend touched [[sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects \
      [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]]] getName]
  }
  utl::info FLW 974 "$count $hold_cell ahead of $pin"
}

# Those nets keep double spacing on M6 and M7 at the minimum width, and are
# routed again.
if {[llength $even_width_nets]} {
  if {[$block findNonDefaultRule clock_trunk_spaced] eq "NULL"} {
    create_ndr -name clock_trunk_spaced -spacing {M6 *2 M7 *2}
  }
  set spaced_rule [$block findNonDefaultRule clock_trunk_spaced]
  foreach net $even_width_nets {
    $net setNonDefaultRule $spaced_rule
  }
}

# ---------------------------------------------------------------- placement
# Only the touched cells may move, so every other placed cell is locked
# around legalisation and released after it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $touched} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A site of padding on each side keeps a new cell from abutting one whose pin
# then has no access point left (DRT-1231 on a smoother cell in run 034).
if {[llength $touched]} {
  set_placement_padding -instances [get_cells $touched] -left 1 -right 1
}
detailed_placement
if {[llength $touched]} {
  set_placement_padding -instances [get_cells $touched] -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------- routing
set rerouted {}
foreach name $touched {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 987 "changed cell $name is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rerouted [$net getName] $net
  }
}
foreach net $even_width_nets {
  dict set rerouted [$net getName] $net
}
dict for {name net} $merged_nets {
  dict set rerouted $name $net
}

# The nets of every cell within 1.5 um of a touched one in its row are
# rerouted too, so that their pins find access around the new cells.
set reach [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
set touched_boxes {}
foreach name $touched {
  set box [[$block findInst $name] getBBox]
  lappend touched_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach touched_box $touched_boxes {
    lassign $touched_box x0 y0 x1 y1
    if {[$box yMin] > $y1 || [$box yMax] < $y0} continue
    if {[$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getSigType] in {POWER GROUND}} continue
      dict set rerouted [$net getName] $net
    }
    incr neighbours
    break
  }
}
utl::info FLW 989 "$neighbours cells beside the touched ones have their nets rerouted"

dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 978 "rerouting $name"
}
global_route -end_incremental

# An untouched pin can still find no access point among the wires left in
# place (DRT-1231). The pins named in the log then have the wires of every
# net within 2 um of their cell destroyed, and the router runs again.
set log_file [file join $::env(LOG_DIR) 7_eco.log]
set reach [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/${block_name}_drc.rpt \
                 -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  set channel [open $log_file]
  set pins {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]] {
    lappend pins $pin
  }
  close $channel
  set pins [lsort -unique $pins]
  if {$attempt > 3 || ![llength $pins]} {
    error $message
  }
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "$message: no cell for $pin"
    }
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
      if {[$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} continue
        odb::dbWire_destroy [$net getWire]
        utl::info FLW 979 "attempt $attempt: rerouting [$net getName] beside $pin"
      }
    }
  }
}

# ---------------------------------------------------------------- finishing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/$block_name.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/$block_name.def

# ---------------------------------------------------------------- extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$block_name.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/$block_name.spef
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_check_types -max_slew -violators

# ---------------------------------------------------------------- stream
# The same merge as ORFS's do-gds-merged, from this stage's DEF. The DEF must
# stay in the results folder, because klayout.lyt finds its LEFs from there.
exec $::env(KLAYOUT_CMD) -zz -rd design_name=$::env(DESIGN_NAME) \
  -rd in_def=$results/$block_name.def \
  -rd in_files=$::env(GDS_FILES) \
  -rd seal_file= \
  -rd out_file=$results/$block_name.gds \
  -rd tech_file=$::env(OBJECTS_DIR)/klayout.lyt \
  -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
