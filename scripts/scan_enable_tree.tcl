# ============================================================================
# scan_enable_tree.tcl  Buffers of the scan enable tree and what repair hung on it
# ============================================================================
# Usage: ODB=path/to/stage.odb openroad -no_init -exit scripts/scan_enable_tree.tcl
# A measurement for run records, not a check. Walks from the scan_en port
# through buffer and HB cells only; cells not named scan_enable_* are those
# that the input buffering and repair added.
set db [ord::get_db]
read_db $::env(ODB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set todo {}
foreach bt [$block getBTerms] { if {[string equal scan_en [$bt getName]]} { lappend todo [$bt getNet] } }
set seen [dict create]; set area 0.0; set n 0; set repair 0; set rarea 0.0
while {[llength $todo]} {
  set net [lindex $todo 0]; set todo [lrange $todo 1 end]
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]; set m [$inst getMaster]
    if {![string match BUF* [$m getName]] && ![string match HB* [$m getName]]} continue
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set a [expr {double([$m getWidth])*[$m getHeight]/$dbu/$dbu}]
    set area [expr {$area+$a}]; incr n
    if {![string match scan_enable* [$inst getName]]} { incr repair; set rarea [expr {$rarea+$a}] }
    foreach o [$inst getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend todo [$o getNet] } }
  }
}
puts [format "scan enable tree: %d buffers, %.1f um2; of them %d added by repair, %.1f um2" $n $area $repair $rarea]
