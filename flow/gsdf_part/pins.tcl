set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set layer [$tech findLayer M5]
set die [$block getDieArea]
set core [$block getCoreArea]

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
  return 0
}

# ports of a bus, lowest bit first, optionally filtered by an expression of the bit
proc bus_ports {base {keep 1}} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regsub {\[\d+\]$} $name {}] ne $base} continue
    set bit [bit_of $name]
    if {[expr $keep]} { lappend found [list $bit $name] }
  }
  if {![llength $found]} { error "pins: no port matches $base" }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# pin order, west to east, with core_clk near the centre. Window words of bank column px = 0
# sit above gather channel 0 in the west, those of px = 1 above channel 1 in the east.
set west [concat \
  [bus_ports win_data {($bit / 64) % 2 == 0}] \
  [bus_ports win_valid] [bus_ports win_zodd] [bus_ports win_addr] \
  [bus_ports op_pose] \
  [bus_ports rst_n] [bus_ports scan_en] [bus_ports scan_mode] [bus_ports scan_in]]
set east [concat \
  [bus_ports scan_out] \
  [bus_ports op_valid] [bus_ports op_last] [bus_ports op_sphere] [bus_ports op_tag] \
  [bus_ports cfg_origin_x] [bus_ports cfg_origin_y] [bus_ports cfg_origin_z] [bus_ports cfg_margin] \
  [bus_ports part_res_valid] [bus_ports part_res_data] [bus_ports part_res_tag] \
  [bus_ports part_res_miss] \
  [bus_ports win_data {($bit / 64) % 2 == 1}]]
set names [concat $west core_clk $east]

# every signal port once
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend signal_ports [$bterm getName] }
}
if {[lsort $names] ne [lsort $signal_ports]} {
  error "pins: ports not in the pin order: [lmap p $signal_ports {if {$p in $names} continue; set p}]"
}

# M5 tracks clear of the power stripes of pdn.tcl, by the wide-wire spacing of 0.072 um. The
# stripe offset is that of the first stripe's centre.
set track_grid [$block findTrackGrid $layer]
set stripe_width [expr {round($::env(PDN_M5_WIDTH) * $dbu)}]
set stripe_pitch [expr {round($::env(PDN_M5_PITCH) * $dbu)}]
set stripe_pair [expr {round((2 * $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING)) * $dbu)}]
set clearance [expr {round(0.072 * $dbu) + [$layer getWidth] / 2}]
set first_stripe [expr {[$core xMin] + round(($::env(PDN_M5_OFFSET) - $::env(PDN_M5_WIDTH) / 2) * $dbu)}]
set edge_margin [expr {round(1.0 * $dbu)}]
set free {}
foreach x [$track_grid getGridX] {
  if {$x < [$die xMin] + $edge_margin || $x > [$die xMax] - $edge_margin} continue
  set phase [expr {($x - $first_stripe) % $stripe_pitch}]
  if {$phase < $stripe_pair + $clearance || $phase > $stripe_pitch - $clearance} continue
  lappend free $x
}

# evenly spread, at least two tracks apart
set count [llength $names]
if {2 * $count > [llength $free]} { error "pins: $count pins need [expr {2 * $count}] free M5 tracks, have [llength $free]" }
set step [expr {double([llength $free]) / $count}]
set top [expr {double([$die yMax]) / $dbu}]
for {set i 0} {$i < $count} {incr i} {
  set x [lindex $free [expr {int(($i + 0.5) * $step)}]]
  place_pin -pin_name [lindex $names $i] -layer M5 -location [list [expr {double($x) / $dbu}] $top] \
    -pin_size {0.024 0.192} -force_to_die_boundary
}
