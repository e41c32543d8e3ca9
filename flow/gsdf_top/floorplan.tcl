# core box
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach name {x0 y0 x1 y1} value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  set $name [expr {double($value) / $dbu}]
}
set centre [expr {($x0 + $x1) / 2}]

# place_macro puts macro pins on the M4 tracks, so rows start on their pitch
set south [expr {ceil($y0 / 0.048 - 1e-6) * 0.048}]
set north [expr {floor($y1 / 0.048 + 1e-6) * 0.048}]

proc insts_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# partitions: west to east along the south edge, channels of at most 12 um
set parts [insts_of gsdf_part]
lassign [size_of [lindex $parts 0]] part_width part_height
set channel [expr {min(12.0, ($x1 - $x0 - 4 * $part_width) / 3)}]
set x [expr {$centre - 2 * $part_width - 1.5 * $channel}]
foreach inst $parts {
  place $inst $x $south R0
  set x [expr {$x + $part_width + $channel}]
}
set band [expr {$south + $part_height}]

# pose buffer and sphere table face each other across dispatch, near the west
set small [insts_of fakeram7_64x256]
set pose [lsearch -inline -glob [lmap inst $small { list [$inst getName] $inst }] *pose*]
if {[llength $small] != 2 || $pose eq ""} { error "expected the pose buffer and the sphere table, found [llength $small] fakeram7_64x256" }
set pose [lindex $pose 1]
set table [lindex [lsearch -inline -all -not -exact $small $pose] 0]
lassign [size_of $pose] small_width small_height
set dispatch_width 20.0
place $pose $x0 [expr {$north - $small_height}] MY
set dispatch_x [expr {$x0 + $small_width}]
place $table [expr {$dispatch_x + $dispatch_width}] [expr {$north - $small_height}] R0
set table_east [expr {$dispatch_x + $dispatch_width + $small_width}]

# tiles T0 to T3 in a row of 180 um about the centre: T0, T1 face slot A's
# channel and T2, T3 slot B's, with their backs to each other in the middle
set tiles [insts_of fakeram7_256x256]
if {[llength $tiles] != 4} { error "expected four tile SRAMs, found [llength $tiles]" }
lassign [size_of [lindex $tiles 0]] tile_width tile_height
set tile_channel 20.0
set row_west [expr {$centre - 90.0}]
set gap [expr {180.0 - 4 * $tile_width - 2 * $tile_channel}]
set tile_y [expr {$north - $tile_height}]
set slot_a [expr {$row_west + $tile_width}]
set slot_b [expr {$centre + $gap / 2 + $tile_width}]
place [lindex $tiles 0] $row_west $tile_y MY
place [lindex $tiles 1] [expr {$slot_a + $tile_channel}] $tile_y R0
place [lindex $tiles 2] [expr {$centre + $gap / 2}] $tile_y MY
place [lindex $tiles 3] [expr {$slot_b + $tile_channel}] $tile_y R0

# pins by name patterns, in bit order
proc ports {args} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName]; break }
    }
  }
  return [lsort -dictionary $found]
}

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# one pin per step along an edge from start, on the layer's tracks
proc place_edge {names edge layer start step} {
  set block [ord::get_db_block]
  set die_width [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
  set die_height [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
  set tracks [dict create M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}]
  lassign [dict get $tracks $layer] offset pitch
  set width [dict get {M4 0.024 M5 0.024 M6 0.032 M7 0.032} $layer]
  set position $start
  foreach name $names {
    set along [on_track $position $offset $pitch]
    switch $edge {
      west { place_pin -pin_name $name -layer $layer -location [list 0.2 $along] -pin_size [list 0.4 $width] -force_to_die_boundary }
      east { place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - 0.2}] $along] -pin_size [list 0.4 $width] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $layer -location [list $along [expr {$die_height - 0.2}]] -pin_size [list $width 0.4] -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

proc centred {names middle step} {
  return [expr {$middle - $step * ([llength $names] - 1) / 2.0}]
}

# west and east: traj_in[k] and traj_out[k] at one y, below the pose buffer
set traj_y [expr {$band + 3.0}]
place_edge [ports traj_in*] west M4 $traj_y 0.192
place_edge [ports traj_out*] east M4 $traj_y 0.192
set pose_ports [ports pose_valid pose_ready pose_tag* pose_data*]
place_edge $pose_ports west M6 [expr {$y1 - 2.0 - 0.192 * [llength $pose_ports]}] 0.192
set result_ports [ports res_valid res_credit res_tag* res_data*]
place_edge $result_ports east M4 [expr {$y1 - 2.0 - 0.288 * [llength $result_ports]}] 0.288

# north: the tile stream over the tile channels, AXI4-Lite beside the sphere
# table, clocks, reset and scan at the centre
set tile_data [ports tile_tdata*]
set tile_a [concat [ports tile_tvalid tile_tready tile_tlast tile_tdest] [lrange $tile_data 0 127]]
set tile_b [lrange $tile_data 128 end]
place_edge $tile_a north M5 [centred $tile_a [expr {$slot_a + $tile_channel / 2}] 0.096] 0.096
place_edge $tile_b north M5 [centred $tile_b [expr {$slot_b + $tile_channel / 2}] 0.096] 0.096
set axil [ports axil_*]
place_edge $axil north M5 [centred $axil [expr {($table_east + $row_west) / 2}] 0.192] 0.192
set middle [concat [ports scan_in*] [ports rst_n scan_en] [ports core_clk ctrl_clk] [ports scan_mode] [ports scan_out*]]
place_edge $middle north M5 [centred $middle $centre 0.192] 0.192
