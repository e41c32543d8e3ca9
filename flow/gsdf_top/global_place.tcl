# the stations placed in the floorplan are free again for legalization and
# repair, and the scan chains are stitched by location
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
source [file join [file dirname [info script]] scan_stitch.tcl]
