# ============================================================================
# spare_cluster_removed.tcl  Deliberate test bug: spare clusters taken out
# ============================================================================

# Writes over the database that ODB names, so it is run only as the build of
# a fault, in the faults check's copy of the project.
read_db $::env(ODB)
set block [ord::get_db_block]

# Every cluster whose tie lies in the middle third of the core goes, which
# leaves a band of the standard-cell area far from any spare.
set core [$block getCoreArea]
set third [expr {([$core xMax] - [$core xMin]) / 3}]
set removed {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_tie$} [$inst getName] -> cluster]} continue
  set x [lindex [$inst getLocation] 0]
  if {$x > [$core xMin] + $third && $x < [$core xMax] - $third} { lappend removed $cluster }
}
foreach net [$block getNets] {
  if {[regexp {^(spare_\d+)_} [$net getName] -> cluster] && [lsearch -exact $removed $cluster] >= 0} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} continue
  if {[lsearch -exact $removed $cluster] < 0} continue
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
puts "fault: [llength $removed] spare clusters removed"

write_db $::env(ODB)
