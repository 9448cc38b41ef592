# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ============================================================================

# Chains 0 to 13 take the core_clk flops and chains 14 and 15 the hclk flops.
# Each chain takes one vertical strip of its region's or domain's flops, runs
# up its west half and back down its east half, and so starts and ends near
# the south edge where its ports are.
set block [ord::get_db_block]

proc bus_term {name index} {
  return [[ord::get_db_block] findBTerm "$name\[$index\]"]
}

proc flop_x {flop} { return [lindex [$flop getLocation] 0] }
proc flop_y {flop} { return [lindex [$flop getLocation] 1] }

# ---------------------------------------------------------------- flops by domain
# Before the tree, a flop's clock net is a clock port's own net or the output
# of a regional clock gate, and every gate is on core_clk.
set hclk_net [[$block findBTerm hclk] getNet]
set units {core {} hclk {}}
set second_stages {}

foreach flop [$block getInsts] {
  if {![string match SDFH* [[$flop getMaster] getName]]} continue
  set name [$flop getName]

  # The second stage of a synchronizer follows its first stage directly, so
  # the first stage feeds nothing but the next flop and never ends a chain.
  if {[regexp {^(.*)/q\$_DFF_P_$} $name -> parent] &&
      [$block findInst "$parent/stage\$_DFF_P_"] ne "NULL"} {
    dict set second_stages $parent $flop
    continue
  }

  set domain [expr {[[$flop findITerm CLK] getNet] eq $hclk_net ? "hclk" : "core"}]
  dict lappend units $domain [list $flop]
}

foreach domain {core hclk} {
  set joined {}
  foreach unit [dict get $units $domain] {
    set flop [lindex $unit 0]
    if {[regexp {^(.*)/stage\$_DFF_P_$} [$flop getName] -> parent] &&
        [dict exists $second_stages $parent]} {
      lappend unit [dict get $second_stages $parent]
    }
    lappend joined $unit
  }
  dict set units $domain $joined
}

# ---------------------------------------------------------------- chain order
proc by_x {units} {
  return [lsort -command {apply {{a b} {
    expr {[flop_x [lindex $a 0]] - [flop_x [lindex $b 0]]}
  }}} $units]
}

# Units come in the order in which the chains take them, and each chain's
# strip runs up its west half and back down its east half.
proc order_chains {by_x count} {
  set total 0
  foreach unit $by_x { incr total [llength $unit] }

  set chains {}
  set strip {}
  set filled 0
  set chain 0
  foreach unit $by_x {
    lappend strip $unit
    incr filled [llength $unit]
    if {$filled >= ($chain + 1) * double($total) / $count || $unit eq [lindex $by_x end]} {
      set half [expr {[llength $strip] / 2}]
      set up   [lsort -command {apply {{a b} {
        expr {[flop_y [lindex $a 0]] - [flop_y [lindex $b 0]]}
      }}} [lrange $strip 0 [expr {$half - 1}]]]
      set down [lsort -command {apply {{a b} {
        expr {[flop_y [lindex $b 0]] - [flop_y [lindex $a 0]]}
      }}} [lrange $strip $half end]]
      set flops {}
      foreach unit [concat $up $down] { lappend flops {*}$unit }
      lappend chains $flops
      set strip {}
      incr chain
    }
  }
  return $chains
}

# ---------------------------------------------------------------- stitching
proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc stitch {flops index} {
  set block [ord::get_db_block]

  set scan_in [bus_term scan_in $index]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  # scan_out is tied low in the RTL until the chain takes it over.
  set scan_out [bus_term scan_out $index]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $previous
}

# ---------------------------------------------------------------- chains by clock region
# The core_clk flops are taken region by region from west to east, and by x
# within each region, and cut into 14 chains of equal length. A chain then
# crosses the skew between two regions' trees at most once, and at most
# three chains do. Ungated flops join ctl.
proc flop_region {flop} {
  set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^u_gate_(\w+)/u_icg$} [[$driver getInst] getName] -> region]} {
    return $region
  }
  return ctl
}

set regions {}
foreach unit [dict get $units core] {
  dict lappend regions [flop_region [lindex $unit 0]] $unit
}
set order {}
dict for {region region_units} $regions {
  set sum_x 0.0
  foreach unit $region_units {
    set sum_x [expr {$sum_x + [flop_x [lindex $unit 0]]}]
  }
  lappend order [list $region [expr {$sum_x / [llength $region_units]}]]
}
set sequence {}
foreach entry [lsort -real -index 1 $order] {
  lappend sequence {*}[by_x [dict get $regions [lindex $entry 0]]]
}

set index 0
foreach flops [order_chains $sequence 14] {
  stitch $flops $index
  set chain_regions [lsort -unique [lmap flop $flops {flop_region $flop}]]
  utl::info FLW 921 "chain $index: [llength $flops] core_clk flops of [join $chain_regions {, }]"
  incr index
}
foreach flops [order_chains [by_x [dict get $units hclk]] 2] {
  stitch $flops $index
  utl::info FLW 921 "chain $index: [llength $flops] hclk flops"
  incr index
}
if {$index != 16} {
  utl::error FLW 923 "$index scan chains stitched, not 16"
}

# ---------------------------------------------------------------- scan port buffers
# buffer_ports ran before the chains took the scan ports, so each port gets
# its buffer here, beside its pin.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$index < 16} {incr index} {
  set bterm [bus_term scan_in $index]
  set port_net [$bterm getNet]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
  set chain_net [odb::dbNet_create $block "scan_in_chain_$index"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $chain_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $chain_net
  $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
}
for {set index 0} {$index < 16} {incr index} {
  set bterm [bus_term scan_out $index]
  set chain_net [$bterm getNet]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
}

# ---------------------------------------------------------------- scan enable tree
# Timing-driven global placement has already buffered scan_en. Its SE pins
# are taken off those buffers and grouped on a 12 um grid, each group under a
# leaf buffer at its centroid, and the leaves of each 48 um tile under a
# BUFx12f.
# Left to placement repair, the net kept leaf nets of 100 pins that broke the
# slew limit in the smoother lanes once routed.
set scan_enable_net [lindex [[[$block findBTerm scan_en] getNet] getITerms] 0]
set scan_enable_net [[[$scan_enable_net getInst] findITerm Y] getNet]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set placement_buffers {}
set scan_enable_pins {}
set pending [list $scan_enable_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SE"} {
      lappend scan_enable_pins $iterm
    } elseif {[string match BUF* $master_name]} {
      lappend placement_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

proc scan_enable_buffer {name master_name pins} {
  set block [ord::get_db_block]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block "${name}_out"]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($sum_x / [llength $pins])}] [expr {round($sum_y / [llength $pins])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set groups {}
foreach iterm $scan_enable_pins {
  lassign [[$iterm getInst] getLocation] x y
  dict lappend groups [list [expr {$x / (12 * $dbu)}] [expr {$y / (12 * $dbu)}]] $iterm
}

# Each grid cell's leaf buffer is sized for its pins, at about 1.05 fF a
# pin: BUFx4 for up to 40, BUFx8 up to 80 and BUFx12f up to 120, which keeps
# each leaf near half of the slew limit with its wire. A cell of more pins is
# cut by x into strips of equal count, one buffer a strip.
proc scan_enable_leaf_master {count} {
  if {$count <= 40} { return BUFx4_ASAP7_75t_L }
  if {$count <= 80} { return BUFx8_ASAP7_75t_L }
  return BUFx12f_ASAP7_75t_L
}

set tiles {}
set leaves 0
set serial 0
dict for {key pins} $groups {
  set count [llength $pins]
  set strips [expr {($count + 119) / 120}]
  set by_x [lsort -integer -index 1 [lmap iterm $pins {
    list $iterm [lindex [[$iterm getInst] getLocation] 0]
  }]]
  lassign $key column row
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set strip_pins [lmap pair [lrange $by_x $first $last] { lindex $pair 0 }]
    set buffer [scan_enable_buffer scan_enable_leaf_[incr serial] \
      [scan_enable_leaf_master [llength $strip_pins]] $strip_pins]
    incr leaves
    dict lappend tiles [list [expr {$column / 4}] [expr {$row / 4}]] [$buffer findITerm A]
  }
}

set serial 0
dict for {key inputs} $tiles {
  set buffer [scan_enable_buffer scan_enable_tile_[incr serial] BUFx12f_ASAP7_75t_L $inputs]
  [$buffer findITerm A] connect $scan_enable_net
}

# Placement's buffers that now drive nothing go, the deepest first.
set removed 0
foreach inst [lreverse $placement_buffers] {
  set net [[$inst findITerm Y] getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
utl::info FLW 922 [format "scan enable tree: %d SE pins, %d leaf buffers under %d tile buffers, %d placement buffers removed" \
  [llength $scan_enable_pins] $leaves [dict size $tiles] $removed]
