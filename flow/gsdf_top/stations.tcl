# traj stations about a third and two thirds across, in the band below the
# tiles: each is placed as a block in bit order and held through global
# placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc register_beside {net side} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {$side eq "load" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} { return $inst }
      if {![regexp {^(BUF|INV|HB)} $master]} continue
      foreach other [$inst getITerms] {
        if {$side eq "load" ? [$other isOutputSignal] : [$other isInputSignal]} { set next [$other getNet] }
      }
    }
    set net $next
  }
  error "no register behind [$net getName]"
}

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} { return $row }
  }
  error "no row at y = $y"
}

proc place_station {insts west south width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [row_at [expr {round($south * $dbu)}]]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set west [expr {$origin + int(ceil(($west * $dbu - $origin) / double($site))) * $site}]
  set east [expr {$west + round($width * $dbu)}]
  set x $west
  foreach inst $insts {
    set step [[$inst getMaster] getWidth]
    if {$x + $step > $east} {
      set x $west
      set row [row_at [[$row getBBox] yMax]]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr x $step
  }
}

# the band starts at the partitions' north edge
set band 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gsdf_part"} { set band [expr {max($band, [[$inst getBBox] yMax])}] }
}
set band [expr {double($band) / $dbu}]

proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
  }
  return [lsort -dictionary $found]
}

set first [lmap name [ports traj_in*] { register_beside [[$block findBTerm $name] getNet] load }]
set second [lmap name [ports traj_out*] { register_beside [[$block findBTerm $name] getNet] driver }]
foreach insts [list $first $second] third {1 2} {
  set middle [expr {([$core xMin] + ([$core xMax] - [$core xMin]) * $third / 3.0) / $dbu}]
  place_station $insts [expr {$middle - 10}] [expr {$band + 3}] 20
}
puts "traj stations: [llength $first] and [llength $second] registers"
