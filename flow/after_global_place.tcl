# ============================================================================
# after_global_place.tcl  Port registers freed, scan chains stitched
# ============================================================================

# The port registers were held FIRM through global placement. They are freed
# so that repair may resize them and legalization may shift them by a site.
set block [ord::get_db_block]
set freed 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] ne "FIRM"} continue
  $inst setPlacementStatus PLACED
  incr freed
}
utl::info FLW 984 "$freed port registers freed after global placement"

# The chains are stitched by location once the port registers stand at
# their edges, so that the chains pass them where they are.
source [file join [file dirname [info script]] scan_stitch.tcl]

# Spare cells go in once the chains are stitched, so that no chain takes
# their flops.
source [file join [file dirname [info script]] spare_cells.tcl]
