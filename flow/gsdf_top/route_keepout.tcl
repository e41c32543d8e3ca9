# Sourced before the top's detailed route (PRE_DETAIL_ROUTE_TCL of the top-route rule).
#
# The partition's abstract covers its M1 to M3 with one obstruction over its core, so
# the router sees one long edge where the partition's layout has the short ends of its
# rails and wires. The kit's rules M1-M3 S.2 to S.6 (ASAP7 design rule manual,
# table 3.12.1) ask 20 to 31 nm from such ends, and the router keeps only the
# 18 nm that it keeps from a long edge. An obstruction of the top's own, the core
# enlarged by TOP_KEEPOUT_UM on each side, keeps the top's wires on M1 to M3 at
# least that far, plus the layer's spacing, from any shape of the partition.
# The partition's pins are on M5 and M6, which stay open.

set keepout_um [expr {[info exists ::env(TOP_KEEPOUT_UM)] ? $::env(TOP_KEEPOUT_UM) : 0.1}]
set keepout_layers {M1 M2 M3}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set margin [ord::microns_to_dbu $keepout_um]
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "gsdf_part"} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "route_keepout: [$inst getName] is placed [$inst getOrient]; this script places keep-outs for R0 only"
  }
  # the abstract's core: the box of its obstructions on M2
  set core {}
  foreach obs [$master getObstructions] {
    if {[[$obs getTechLayer] getName] ne "M2"} {
      continue
    }
    set box [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]]
    if {$core eq {}} {
      set core $box
    } else {
      set core [list [expr {min([lindex $core 0], [lindex $box 0])}] [expr {min([lindex $core 1], [lindex $box 1])}] \
                     [expr {max([lindex $core 2], [lindex $box 2])}] [expr {max([lindex $core 3], [lindex $box 3])}]]
    }
  }
  if {$core eq {}} {
    error "route_keepout: the abstract of gsdf_part has no obstruction on M2"
  }
  set origin [$inst getLocation]
  lassign $origin x0 y0
  lassign $core left bottom right top
  foreach name $keepout_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} {
      error "route_keepout: the technology has no layer $name"
    }
    odb::dbObstruction_create $block $layer [expr {$x0 + $left - $margin}] [expr {$y0 + $bottom - $margin}] \
      [expr {$x0 + $right + $margin}] [expr {$y0 + $top + $margin}]
  }
  incr placed
}
if {$placed != 4} {
  error "route_keepout: found $placed placements of gsdf_part, not 4"
}
puts "route_keepout: $placed placements of gsdf_part, keep-outs on $keepout_layers over each core enlarged by $keepout_um um"
