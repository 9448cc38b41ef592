# ============================================================================
# clock_trunk.tcl  core_clk trunk, regional gates and hclk root
# ============================================================================

# Sourced before clock tree synthesis. The trunk, the gates and the roots of
# the ungated branches are placed here and held FIRM, and CTS_ARGS is set so
# that the tree builder works only below them.
namespace eval ::clock_plan {
  variable block [ord::get_db_block]
  variable dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  variable trunk_cell   BUFx12f_ASAP7_75t_L
  variable branch_cell  BUFx4_ASAP7_75t_L
  variable repeat_um    90.0
  variable regions      {ctl phm vit sym}
  variable tap_nets     {}
  variable macro_pins   {}
  variable region_sinks {}
}

proc ::clock_plan::um {value} {
  variable dbu
  return [expr {round($value * $dbu)}]
}

# Snap to the row that holds the point, on its site grid and orientation.
proc ::clock_plan::place {inst x y} {
  variable block
  set px [um $x]
  set py [um $y]
  set best ""
  set best_distance 1e12
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$px < [$box xMin] || $px > [$box xMax] - 2000} continue
    set distance [expr {abs([$box yMin] - $py)}]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  set site_width [[$best getSite] getWidth]
  lassign [$best getOrigin] row_x row_y
  set snapped_x [expr {$row_x + round(($px - $row_x) / double($site_width)) * $site_width}]

  # A tap cell under the point pushes the cell east of it, since the
  # placer cannot move a FIRM cell off a fixed one
  set width [[$inst getMaster] getWidth]
  set moved 1
  while {$moved} {
    set moved 0
    foreach other [$block getInsts] {
      if {[[$other getMaster] getType] ne "CORE_WELLTAP"} continue
      set box [$other getBBox]
      if {[$box yMin] != $row_y} continue
      if {[$box xMax] <= $snapped_x || [$box xMin] >= $snapped_x + $width} continue
      set snapped_x [expr {$row_x + int(ceil(([$box xMax] - $row_x) / double($site_width))) * $site_width}]
      set moved 1
    }
  }

  $inst setOrient [$best getOrient]
  $inst setLocation $snapped_x $row_y
  $inst setPlacementStatus FIRM
}

proc ::clock_plan::new_buffer {name master_name x y input_net} {
  variable block
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  place $inst $x $y
  return $net
}

proc ::clock_plan::sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}

proc ::clock_plan::centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  variable dbu
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

set block $::clock_plan::block
set tech  [ord::get_db_tech]
set dbu   $::clock_plan::dbu
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]

# Clock wires are estimated on M5, not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- gates and their sinks
set core_clock_net [[$block findBTerm core_clk] getNet]
set gates {}
foreach region $::clock_plan::regions {
  set gate [$block findInst "u_gate_$region/u_icg"]
  if {$gate eq "NULL"} {
    utl::error FLW 951 "no clock gate u_gate_$region/u_icg"
  }
  if {[[$gate findITerm CLK] getNet] ne $core_clock_net} {
    utl::error FLW 952 "u_gate_$region/u_icg is not clocked by core_clk"
  }
  dict set gates $region $gate
}

# The gates drive the roots of their trees, so they take the LVT x4 cell.
foreach gate [dict values $gates] {
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
}

# The register files are taken off their gated nets, so that the tree builder
# does not give them a macro tree of their own, and are hung on the register
# tree once it is built.
foreach region $::clock_plan::regions {
  set gated_net [[[dict get $gates $region] findITerm GCLK] getNet]
  foreach iterm [$gated_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lappend ::clock_plan::macro_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $region]
    $iterm disconnect
  }
  dict set ::clock_plan::region_sinks $region [::clock_plan::sink_pins $gated_net]
}
utl::info FLW 953 "[llength $::clock_plan::macro_pins] register file clock pins held back from the tree"

# ---------------------------------------------------------------- trunk route
# The trunk runs just north of the register files that stand on the core's
# south edge, so its buffers find free rows all the way east.
set south_top $core_ly
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] < [::clock_plan::um 2.0]} {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
  }
}
set trunk_y [expr {$south_top + 1.5}]

set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {[$port_box xCenter] / double($dbu)}]

# Each gate stands over the trunk at the x of its sinks' centroid.
set taps {}
foreach region $::clock_plan::regions {
  lassign [::clock_plan::centroid [dict get $::clock_plan::region_sinks $region]] x y
  set x [expr {min(max($x, $core_lx + 4.0), $core_ux - 4.0)}]
  lappend taps [list $x $region $y]
}
set taps [lsort -real -index 0 $taps]

# ---------------------------------------------------------------- root and trunk buffers
# The trunk leaves the port northward and turns east. A repeater stands every
# repeat_um of its length, and each gate taps the segment that passes it, so
# a far tap sees few buffer stages. No repeater stands within 30 um of the
# last tap, where it would add a stage and save no wire.
set root_net [::clock_plan::new_buffer clock_trunk_root $::clock_plan::trunk_cell \
  $port_x [expr {$core_ly + 0.3}] $core_clock_net]

set leg [expr {$trunk_y - $core_ly}]
set last_x [lindex [lindex $taps end] 0]
set segments [list [list -1e9 $root_net]]
set trunk_count 0
for {set distance $::clock_plan::repeat_um} {$distance < $leg + $last_x - $port_x - 30.0} \
    {set distance [expr {$distance + $::clock_plan::repeat_um}]} {
  if {$distance <= $leg} {
    set x $port_x
    set y [expr {$core_ly + $distance}]
  } else {
    set x [expr {$port_x + $distance - $leg}]
    set y $trunk_y
  }
  set net [::clock_plan::new_buffer clock_trunk_$trunk_count $::clock_plan::trunk_cell \
    $x $y [lindex [lindex $segments end] 1]]
  lappend segments [list $x $net]
  incr trunk_count
}

set tap_net_of {}
foreach tap $taps {
  lassign $tap x region
  foreach segment $segments {
    if {[lindex $segment 0] <= $x} { dict set tap_net_of $region [lindex $segment 1] }
  }
}

# ---------------------------------------------------------------- gates and ungated branches
# Every core_clk flop outside the gates (enables, counters, synchronizers and
# reset logic) hangs on the ungated branch of its nearest tap.
set free_sinks {}
foreach iterm [::clock_plan::sink_pins $core_clock_net] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  if {[$inst getName] eq "clock_trunk_root"} continue
  lassign [$inst getLocation] x y
  set nearest ""
  set nearest_distance 1e12
  foreach tap $taps {
    set distance [expr {abs($x / double($dbu) - [lindex $tap 0]) + abs($y / double($dbu) - $trunk_y)}]
    if {$distance < $nearest_distance} {
      set nearest [lindex $tap 1]
      set nearest_distance $distance
    }
  }
  dict lappend free_sinks $nearest $iterm
}

set row_height 0.27
set clock_nets {}
foreach tap $taps {
  lassign $tap x region sink_y
  set side [expr {$sink_y >= $trunk_y ? 1 : -1}]
  set gate [dict get $gates $region]
  set tap_net [dict get $tap_net_of $region]
  [$gate findITerm CLK] connect $tap_net
  set gate_y [expr {$trunk_y + $side * 2 * $row_height}]
  ::clock_plan::place $gate $x $gate_y
  lappend clock_nets [[$gate findITerm GCLK] getNet]
  lappend ::clock_plan::tap_nets $region $tap_net
  utl::info FLW 954 [format "tap %s at (%.2f, %.2f), gate at (%.2f, %.2f), %d sinks" $region \
    $x $trunk_y $x $gate_y [llength [dict get $::clock_plan::region_sinks $region]]]

  if {![dict exists $free_sinks $region]} continue
  set free_net [::clock_plan::new_buffer clock_free_$region $::clock_plan::branch_cell \
    [expr {$x + 2.0}] [expr {$trunk_y + $side * 2 * $row_height}] $tap_net]
  foreach iterm [dict get $free_sinks $region] {
    $iterm disconnect
    $iterm connect $free_net
  }
  lappend clock_nets $free_net
  utl::info FLW 955 "ungated branch $region: [llength [dict get $free_sinks $region]] sinks"
}
utl::info FLW 956 "trunk of [expr {$trunk_count + 1}] buffers at y $trunk_y um"

# ---------------------------------------------------------------- hclk root
set bus_clock_net [[$block findBTerm hclk] getNet]
set bus_box [[lindex [[$block findBTerm hclk] getBPins] 0] getBBox]
set bus_root_net [::clock_plan::new_buffer clock_bus_root $::clock_plan::trunk_cell \
  [expr {[$bus_box xCenter] / double($dbu)}] [expr {$core_ly + 0.3}] $bus_clock_net]
foreach iterm [::clock_plan::sink_pins $bus_clock_net] {
  if {[[$iterm getInst] getName] eq "clock_bus_root"} continue
  $iterm disconnect
  $iterm connect $bus_root_net
}
lappend clock_nets $bus_root_net

# ---------------------------------------------------------------- trunk wiring rule
# Trunk nets take double spacing on M6 and M7 at the minimum width. The DRC
# deck forbids an even multiple of the minimum width there (M6.W.3, M7.W.3),
# so a double-width rule is not used.
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -spacing {M6 *2 M7 *2}
}
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net [$block getNets] {
  if {[string match clock_trunk_* [$net getName]] || [$net getName] eq "clock_bus_root_out"} {
    $net setNonDefaultRule $trunk_rule
  }
}
$core_clock_net setNonDefaultRule $trunk_rule
$bus_clock_net setNonDefaultRule $trunk_rule

# ---------------------------------------------------------------- tree builder
# Only the nets below the gates, the ungated branches and hclk get a tree;
# the trunk above them is left as placed.
set clock_net_names {}
foreach net $clock_nets { lappend clock_net_names [$net getName] }
# Clusters of up to 30 sinks within 60 um, with levels balanced, spread the
# regions' arrivals least. At 80 um a vit leaf net reached 62.7 ps of slew at
# TT, against the 60 ps limit.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -clk_nets $clock_net_names -root_buf $::clock_plan::trunk_cell \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 -balance_levels \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}]
utl::info FLW 957 "tree below: $clock_net_names"
