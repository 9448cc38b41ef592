# ============================================================================
# cell_area.tcl  Cell count and area by LEF class, and hold cells, of one database
# ============================================================================
# Usage: ODB=path/to/stage.odb openroad -no_init -exit scripts/cell_area.tcl
# A measurement for run records, not a check. CORE is every standard cell but
# tie, tap and fill cells; sign-off's cell_area_um2 adds the tie cells
# (CORE_TIEHIGH) to it. Hold cells are counted by repair's name (hold*) or
# by an HB master. Spare cells (spare_*) are counted on their own line and
# left out of the classes.
set db [ord::get_db]
read_db $::env(ODB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
array set a {}; array set n {}
set hold 0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
    continue
  }
  set t [$m getType]
  set ar [expr {double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
  if {![info exists a($t)]} {set a($t) 0; set n($t) 0}
  set a($t) [expr {$a($t) + $ar}]; incr n($t)
  set nm [$inst getName]
  if {[string match hold* $nm] || [string match *HB*_ASAP7* [$m getName]]} {incr hold}
}
foreach t [lsort [array names a]] {puts [format "%-20s %7d cells %10.1f um2" $t $n($t) $a($t)]}
puts "hold-named or HB cells: $hold"
puts [format "%-20s %7d cells %10.1f um2" spare $spare_count $spare_area]
