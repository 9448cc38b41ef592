# ============================================================================
# spare_cells.tcl  Spare cell clusters for metal-only changes
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------- cluster content
# One cluster serves a patch of a few gates. The flop is a sink of its
# region's gated tree, so that a change can use it without touching the tree.
set spare_content {
  inv    INVx1_ASAP7_75t_L    3
  nand2  NAND2x1_ASAP7_75t_L  2
  nor2   NOR2x1_ASAP7_75t_L   2
  aoi21  AOI21x1_ASAP7_75t_L  1
  oai21  OAI21x1_ASAP7_75t_L  2
  xor2   XOR2x1_ASAP7_75t_L   1
  buf    BUFx2_ASAP7_75t_L    1
  dff    DFFHQNx1_ASAP7_75t_L 1
  tiehi  TIEHIx1_ASAP7_75t_L  1
  tielo  TIELOx1_ASAP7_75t_L  1
}

# ---------------------------------------------------------------- standard-cell area
# Points every 1 um along each row stand for the standard-cell area.
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $dbu} {
    lappend samples [list $x $y]
  }
}

proc nearest {points x y} {
  set best {}
  set best_distance inf
  foreach point $points {
    lassign $point px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# ---------------------------------------------------------------- cluster sites
# A grid of 8 by 5 over the core, each point moved onto the nearest row,
# reaches all but the channels between the symbol memories within 18.3 um.
# Clusters then go at the farthest point until every point lies within
# 17.5 um, which leaves 2.5 um of the 20 um rule to legalization.
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set sites {}
for {set column 0} {$column < 8} {incr column} {
  for {set row 0} {$row < 5} {incr row} {
    set x [expr {[$core xMin] + ($column + 0.5) * $core_width / 8}]
    set y [expr {[$core yMin] + ($row + 0.5) * $core_height / 5}]
    set site [lindex [nearest $samples $x $y] 0]
    if {[lsearch -exact $sites $site] < 0} { lappend sites $site }
  }
}

set distances [lmap sample $samples { lindex [nearest $sites {*}$sample] 1 }]
set reach [expr {17.5 * $dbu}]
while {1} {
  set worst [tcl::mathfunc::max {*}$distances]
  if {$worst <= $reach} break
  set site [lindex $samples [lsearch -exact -real $distances $worst]]
  lappend sites $site
  lassign $site sx sy
  set distances [lmap sample $samples distance $distances {
    lassign $sample x y
    expr {min($distance, hypot($x - $sx, $y - $sy))}
  }]
}

# ---------------------------------------------------------------- regions
# A cluster belongs to the region of the nearest register behind a regional
# gate, and its flop joins that gate's clock net.
set gated_nets {}
foreach region {ctl phm vit sym} {
  set gate [$block findInst u_gate_$region/u_icg]
  dict set gated_nets $region [[$gate findITerm GCLK] getNet]
}

set sinks {}
dict for {region net} $gated_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    lappend sinks [list $x $y $region]
  }
}

proc region_of {sinks x y} {
  set best {}
  set best_distance inf
  foreach sink $sinks {
    lassign $sink sx sy region
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best $region
      set best_distance $distance
    }
  }
  return $best
}

set regions {}
foreach site $sites {
  lappend regions [region_of $sinks {*}$site]
}

# A region that no grid point reached gets a cluster at its registers' centroid.
foreach region {ctl phm vit sym} {
  if {[lsearch -exact $regions $region] >= 0} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach sink $sinks {
    if {[lindex $sink 2] ne $region} continue
    set sum_x [expr {$sum_x + [lindex $sink 0]}]
    set sum_y [expr {$sum_y + [lindex $sink 1]}]
    incr count
  }
  lappend sites [lindex [nearest $samples [expr {$sum_x / $count}] [expr {$sum_y / $count}]] 0]
  lappend regions $region
}

# The ctl region holds the register map and counters, where functional
# changes land most often, so it gets one more cluster for every 100 of its
# registers, each at the centroid of an equal share of them taken by x.
set control_sinks [lsort -integer -index 0 [lsearch -all -inline -index 2 $sinks ctl]]
set shares [expr {([llength $control_sinks] + 99) / 100}]
for {set share 0} {$share < $shares} {incr share} {
  set first [expr {$share * [llength $control_sinks] / $shares}]
  set last [expr {($share + 1) * [llength $control_sinks] / $shares - 1}]
  set members [lrange $control_sinks $first $last]
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $members {
    set sum_x [expr {$sum_x + [lindex $sink 0]}]
    set sum_y [expr {$sum_y + [lindex $sink 1]}]
  }
  lappend sites [lindex [nearest $samples [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] 0]
  lappend regions ctl
}

# ---------------------------------------------------------------- clusters
# Every spare input is tied low by the cluster's own tie cell. The gates and
# ties are dont_touch, so that repair neither sizes nor removes them. The
# flop is left free, because the tree builder stops at a dont_touch sink.
# Supply pins are joined here, because global_connect skips dont_touch cells.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set spare_count 0
set spare_area 0
set per_region [dict create ctl 0 phm 0 vit 0 sym 0]
set serial 0
foreach site $sites region $regions {
  lassign $site x y
  set cluster [format "spare_%02d" [incr serial]]
  dict incr per_region $region

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${cluster}_tie]
  set tie_net [odb::dbNet_create $block ${cluster}_tie_low]
  [$tie findITerm L] connect $tie_net
  [$tie findITerm VDD] connect $vdd
  [$tie findITerm VSS] connect $vss
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  set offset [[$tie getMaster] getWidth]
  foreach {kind master_name count} $spare_content {
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${cluster}_${kind}_$index]
      [$inst findITerm VDD] connect $vdd
      [$inst findITerm VSS] connect $vss
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect [dict get $gated_nets $region]
        } else {
          $iterm connect $tie_net
        }
      }
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      if {$kind ne "dff"} { $inst setDoNotTouch 1 }
      incr offset [$master getWidth]
      incr spare_count
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    }
  }
  $tie_net setDoNotTouch 1
}

utl::info FLW 930 [format "spare cells: %d clusters (ctl %d, phm %d, vit %d, sym %d), %d cells, %.1f um2" \
  [llength $sites] [dict get $per_region ctl] [dict get $per_region phm] [dict get $per_region vit] \
  [dict get $per_region sym] $spare_count [expr {double($spare_area) / $dbu / $dbu}]]
