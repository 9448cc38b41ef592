# ============================================================================
# spare_check.tcl  Spare cell clusters: reach, content and regions
# ============================================================================

set project [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb_file [setting ODB $project/build/flow/results/asap7/nenagh_csc/base/7_eco.odb]
set reach_um [setting REACH_UM 20]
set step_um  [setting STEP_UM 1]

set failures 0
proc verdict {name pass detail} {
  puts [format "%-5s %-16s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
  if {!$pass} { incr ::failures }
}

proc stop {name detail} {
  verdict $name 0 $detail
  puts "spare_check: FAIL (not run: $name)"
  exit 1
}

if {![file readable $odb_file]} { stop input "$odb_file is missing" }
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} { stop input "$odb_file holds no block" }
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- clusters
# Spare cells are named spare_NN_KIND_I, and each cluster's input tie spare_NN_tie.
set clusters {}
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(spare_\d+)_tie$} $name -> cluster]} {
    dict lappend clusters $cluster [list tie $inst]
    continue
  }
  if {![regexp {^(spare_\d+)_([a-z0-9]+)_\d+$} $name -> cluster kind]} continue
  dict lappend clusters $cluster [list $kind $inst]
  incr spare_count
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {![dict size $clusters]} { stop clusters "no spare cell in $odb_file" }

# ---------------------------------------------------------------- content
set needed {inv nand2 nor2 aoi21 oai21 xor2 buf dff tiehi tielo tie}
set short {}
set unplaced {}
set unpowered {}
dict for {cluster cells} $clusters {
  set kinds [lsort -unique [lmap cell $cells { lindex $cell 0 }]]
  foreach kind $needed {
    if {[lsearch -exact $kinds $kind] < 0} { lappend short "$cluster:$kind" }
  }
  foreach cell $cells {
    set inst [lindex $cell 1]
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} { lappend unpowered [$inst getName]/[[$iterm getMTerm] getName] }
    }
  }
}
verdict content [expr {![llength $short] && ![llength $unplaced] && ![llength $unpowered]}] \
  "[dict size $clusters] clusters, $spare_count spare cells, [format %.1f $spare_area] um2; missing [llength $short] [lrange $short 0 3], unplaced [llength $unplaced], supply pins off their net [llength $unpowered] [lrange $unpowered 0 2]"

# ---------------------------------------------------------------- state
# An unused spare has every input on its cluster's tie net and no load. A
# used one is listed, since a metal-only change connects some.
set used {}
dict for {cluster cells} $clusters {
  foreach cell $cells {
    lassign $cell kind inst
    if {$kind eq "tie"} continue
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        if {$net eq "NULL" || [$net getName] ne "${cluster}_tie_low"} { set free 0 }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set free 0 }
      }
    }
    if {!$free} { lappend used [$inst getName] }
  }
}
puts [format "%-5s %-16s %s" INFO used "[llength $used] spare cells in use [lrange $used 0 9]"]

# ---------------------------------------------------------------- regions
# The flop's clock is followed up through the tree's buffers to its gate.
proc clock_gate_of {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[regexp {^u_gate_(ctl|phm|vit|sym)/u_icg$} [$inst getName] -> region]} { return $region }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

set per_region [dict create ctl 0 phm 0 vit 0 sym 0]
set unclocked {}
dict for {cluster cells} $clusters {
  foreach cell $cells {
    lassign $cell kind inst
    if {$kind ne "dff"} continue
    set region [clock_gate_of [$inst findITerm CLK]]
    if {$region eq ""} {
      lappend unclocked [$inst getName]
    } else {
      dict incr per_region $region
    }
  }
}
set empty {}
foreach region {ctl phm vit sym} {
  if {![dict get $per_region $region]} { lappend empty $region }
}
verdict regions [expr {![llength $empty] && ![llength $unclocked]}] \
  "flops by region: ctl [dict get $per_region ctl], phm [dict get $per_region phm], vit [dict get $per_region vit], sym [dict get $per_region sym]; no cluster in [llength $empty] [lrange $empty 0 3]; flops under no regional gate [llength $unclocked] [lrange $unclocked 0 3]"

# ---------------------------------------------------------------- reach
# Points every STEP_UM along each row's centre line stand for the
# standard-cell area; each is measured to the nearest cell of any cluster.
# A cluster's cells are read only where its outline is nearer than the best
# distance found so far.
proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
  return [expr {hypot($dx, $dy)}]
}

set outlines {}
dict for {cluster cells} $clusters {
  set boxes {}
  foreach cell $cells {
    set box [[lindex $cell 1] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set outline [list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
                    [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
                    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
                    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]
  lappend outlines [list $outline $boxes]
}

set step [expr {round($step_um * $dbu)}]
set worst 0.0
set worst_at {}
set points 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
  for {set x [$row_box xMin]} {$x <= [$row_box xMax]} {incr x $step} {
    incr points
    set order [lsort -real -index 0 [lmap outline $outlines {
      list [box_distance $x $y [lindex $outline 0]] [lindex $outline 1]
    }]]
    set nearest inf
    foreach entry $order {
      lassign $entry outline_distance boxes
      if {$outline_distance >= $nearest} break
      foreach box $boxes {
        set distance [box_distance $x $y $box]
        if {$distance < $nearest} { set nearest $distance }
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}
if {!$points} { stop reach "no placement row in $odb_file" }
set worst_um [expr {$worst / $dbu}]
verdict reach [expr {$worst_um <= $reach_um}] \
  [format "farthest point of %d from a cluster: %.1f um at (%.1f, %.1f), limit %s um" \
     $points $worst_um {*}$worst_at $reach_um]

puts "spare_check: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
