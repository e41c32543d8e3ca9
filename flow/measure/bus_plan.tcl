# inputs
set odb $::env(BUS_ODB)
set report $::env(BUS_REPORT)
if {![file isfile $odb]} {
  puts stderr "bus plan: no database $odb"
  exit 1
}

source [file join [file dirname [info script]] annotation.tcl]
define_corners slow fast
foreach lib $::env(BUS_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(BUS_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $odb
source $::env(BUS_RC)

# routes: the detailed routes if the database has them, else a global route
# of this session, with the top's layers and adjustment; nothing is written
# back to the database
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}

# a routed top has its trees: the SDC counts the port budgets from the mean
# clock arrival, so it is read once the parasitics are in
if {!$routed} { read_sdc $::env(BUS_SDC) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# register names without the synthesis suffix and bit index
proc group_of {name} {
  regsub {\$.*$} $name {} name
  regsub -all {\\} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# bus definitions
set buses {}
proc bus {name args} {
  lappend ::buses [dict merge [dict create name $name] $args]
}
source $::env(BUS_BUSES)

proc sink_terms {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [matches $patterns [$bterm getName]]} {
      lappend found [list [$bterm getName] [$bterm getNet] port]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal] && [matches $patterns $name]} {
        lappend found [list $name [$iterm getNet] [$inst getName]]
      }
    }
  }
  return $found
}

proc data_inputs {inst} {
  set sequential [[$inst getMaster] isSequential]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {$sequential && [[$iterm getMTerm] getName] ne "D"} continue
    lappend nets [$iterm getNet]
  }
  return $nets
}

# backward search from a sink net, level by level: a register adds a cycle,
# logic none; it ends at the sources, at ports and at macros
proc trace {sink sources limit} {
  set cost [dict create $sink 0]
  set back [dict create]
  set found {}
  set best [expr {$limit + 1}]
  set level [list $sink]
  for {set c 0} {$c <= $limit && $c < $best} {incr c} {
    set next {}
    for {set i 0} {$i < [llength $level]} {incr i} {
      set net [lindex $level $i]
      if {[dict get $cost $net] != $c} continue
      set drivers {}
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend drivers [list [$bterm getName] NULL] }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [list [[$iterm getInst] getName] [$iterm getInst]] }
      }
      foreach driver $drivers {
        lassign $driver name inst
        set cycles ""
        foreach {pattern add} $sources {
          if {[string match $pattern $name]} { set cycles $add; break }
        }
        if {$cycles ne ""} {
          lappend found [list $net $name $inst [expr {$c + $cycles}]]
          set best [expr {min($best, $c + $cycles)}]
          continue
        }
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set step [[$inst getMaster] isSequential]
        foreach input [data_inputs $inst] {
          set known [expr {[dict exists $cost $input] ? [dict get $cost $input] : $limit + 2}]
          if {$c + $step < $known} {
            dict set cost $input [expr {$c + $step}]
            dict set back $input [list [list $net $inst]]
            if {$step} { lappend next $input } else { lappend level $input }
          } elseif {$c + $step == $known} {
            dict lappend back $input [list $net $inst]
          }
        }
      }
    }
    set level $next
  }
  return [list $best $found $cost $back]
}

# the cells and nets (by name) on the shortest paths, each with the number
# of registers between it and the sink
proc collect {bus_name result} {
  upvar #0 plan_$bus_name plan
  lassign $result best found cost back
  foreach entry $found {
    lassign $entry net name inst latency
    if {$latency != $best} continue
    dict set plan sources $name [list $inst [dict get $cost $net]]
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo]} {
      set todo [lassign $todo net]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      dict set plan nets [$net getName] [dict get $cost $net]
      if {![dict exists $back $net]} continue
      foreach pair [dict get $back $net] {
        lassign $pair next inst
        set kind [expr {[[$inst getMaster] isSequential] ? "stations" : "cells"}]
        dict set plan $kind $inst [dict get $cost $next]
        lappend todo $next
      }
    }
  }
}

# buses: trace every sink back to its sources
set errors {}
foreach bus $buses {
  set name [dict get $bus name]
  set latency [dict get $bus -latency]
  set limit [expr {$latency + 2}]
  set plan_$name [dict create sources {} nets {} stations {} cells {} sinks {}]
  set sinks [sink_terms [dict get $bus -sinks]]
  if {![llength $sinks]} { lappend errors "bus $name: no sink matches [dict get $bus -sinks]" }
  set traced [dict create]
  set wrong [dict create]
  foreach sink $sinks {
    lassign $sink pin net owner
    dict lappend plan_$name sinks [list $pin $owner]
    if {$net eq "NULL"} {
      dict lappend wrong unconnected $pin
      continue
    }
    if {![dict exists $traced $net]} {
      dict set traced $net [trace $net [dict get $bus -sources] $limit]
      collect $name [dict get $traced $net]
    }
    set found [lindex [dict get $traced $net] 0]
    if {$found != $latency} { dict lappend wrong $found $pin }
  }
  foreach {pattern cycles} [dict get $bus -sources] {
    set reached [lsearch -glob [dict keys [dict get [set plan_$name] sources]] $pattern]
    if {$reached < 0} { lappend errors "bus $name: no sink reaches source $pattern" }
  }
  dict for {found pins} $wrong {
    set count "[llength $pins] of [llength $sinks] sinks"
    set example "first [lindex [lsort -dictionary $pins] 0]"
    if {$found eq "unconnected"} {
      lappend errors "bus $name: $count are not connected ($example)"
    } elseif {$found > $limit} {
      lappend errors "bus $name: $count reach no source within $limit registers ($example)"
    } else {
      lappend errors "bus $name: $count are $found cycles from their sources, the specification gives $latency ($example)"
    }
  }
}
if {[llength $errors]} {
  foreach line $errors { puts stderr "bus plan: $line" }
  puts stderr "bus plan: [llength $errors] errors, no report written"
  exit 1
}

proc wire_segments {net} {
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && $point ne $last} { lappend segments [list $layer {*}$last {*}$point] }
      set last $point
    }
  }
  return $segments
}

set segments [dict create]
if {$routed} {
  set wires "detailed routes of the database"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    dict set segments [$net getName] [wire_segments $net]
  }
  set margin 0
  set overflows {}

  # the extractor does not annotate the timer: its parasitics reach it
  # through a SPEF, read for each corner, as in the flow's final report
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(BUS_RCX_RULES)
  set spef [file join $::env(BUS_WORK) bus_plan.spef]
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }

  # every net with a load must have parasitics at both corners; the
  # annotation report covers the command scene only
  foreach corner {slow fast} {
    sta::set_cmd_scene [sta::find_scene $corner]
    set bare [lsort -dictionary [unannotated_drivers]]
    if {[llength $bare]} {
      puts stderr "bus plan: [llength $bare] nets with loads have no parasitics or only part of them at the $corner corner, first driver [lindex $bare 0]"
      exit 1
    }
  }
  sta::set_cmd_scene [sta::find_scene slow]
  set ::clock_tree_built 1
  read_sdc $::env(BUS_SDC)
  set_propagated_clock [all_clocks]
  set parasitics "extracted from the detailed routes, propagated clocks"
} else {
  set wires "global route of this run (M2 to M7, 25% adjustment, 5 congestion iterations)"
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7 -clock M4-M7
  set congestion [file join $::env(BUS_WORK) congestion.rpt]
  file delete $congestion
  global_route -congestion_iterations 5 -allow_congestion -verbose -congestion_report_file $congestion
  set routes [file join $::env(BUS_WORK) segments.txt]
  grt::write_segments $routes
  set stream [open $routes]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\d+) (\d+) (\S+) (\d+) (\d+) (\S+)$} $line -> x1 y1 from x2 y2 to]} {
      if {$from eq $to && ($x1 != $x2 || $y1 != $y2)} { dict lappend segments $net [list $from $x1 $y1 $x2 $y2] }
    } elseif {$line ni {( )}} {
      set net $line
    }
  }
  close $stream

  # overflow by gcell, from the congestion report: direction, centre, units
  set overflows {}
  if {[file exists $congestion]} {
    set stream [open $congestion]
    set text [read $stream]
    close $stream
    foreach {-> direction units x0 y0 x1 y1} [regexp -all -inline {violation type: (\w+) congestion\n[^\n]*\n[^\n]*overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
      lappend overflows [list $direction [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $units]
    }
  }
  append wires ", overflow [::tcl::mathop::+ 0 {*}[lmap entry $overflows { lindex $entry 3 }]] units"

  # a global segment runs between gcell centres
  set grid [[$block getGCellGrid] getGridX]
  set margin [expr {[lindex $grid 1] - [lindex $grid 0]}]
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route, ideal clocks"
}

set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} { lappend layers [$layer getName] }
}
set horizontal [lmap name $layers { expr {[[$tech findLayer $name] getDirection] eq "HORIZONTAL" ? $name : [continue]} }]
set vertical [lmap name $layers { expr {[[$tech findLayer $name] getDirection] eq "VERTICAL" ? $name : [continue]} }]

proc layer_lengths {nets} {
  set lengths [dict create]
  foreach layer $::layers { dict set lengths $layer 0.0 }
  foreach net $nets {
    if {![dict exists $::segments $net]} continue
    foreach segment [dict get $::segments $net] {
      lassign $segment layer x1 y1 x2 y2
      if {[dict exists $lengths $layer]} { dict set lengths $layer [expr {[dict get $lengths $layer] + [microns [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]}] }
    }
  }
  return $lengths
}

# worst slack of the paths from one stage to the next
proc stage_slack {from to delay scene} {
  set paths [find_timing_paths -from $from -to $to -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "none" }
  return [format %.1f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
}

proc timing_objects {names} {
  set objects {}
  foreach name $names {
    if {[set port [get_ports -quiet $name]] ne ""} { lappend objects $port } else { lappend objects [get_cells $name] }
  }
  return $objects
}

proc bbox_of {insts} {
  set boxes [lmap inst $insts { $inst getBBox }]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  set x [expr {[::tcl::mathop::+ {*}[lmap box $boxes { expr {[$box xMin] + [$box xMax]} }]] / 2.0 / [llength $boxes]}]
  set y [expr {[::tcl::mathop::+ {*}[lmap box $boxes { expr {[$box yMin] + [$box yMax]} }]] / 2.0 / [llength $boxes]}]
  return [format "centre %.1f, %.1f; x %.1f to %.1f, y %.1f to %.1f" [microns $x] [microns $y] [microns $x0] [microns $x1] [microns $y0] [microns $y1]]
}

proc shown {path} {
  set here "[pwd]/"
  if {[string first $here $path] == 0} { return [string range $path [string length $here] end] }
  return $path
}

set out {}
lappend out "# generated by flow/measure/bus_plan.tcl"
lappend out "database: [shown $odb], written [clock format [file mtime $odb] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
lappend out "wires: $wires"
lappend out "timing: [shown $::env(BUS_SDC)], setup at the slow corner, hold at the fast corner, parasitics $parasitics"
lappend out "stage cycles: a register named at cycle t+n holds in cycle t+n what the source held or read in cycle t"

# buses: stations, wires, repeaters and slack of each stage
set owner [dict create]
foreach bus $buses {
  set name [dict get $bus name]
  set latency [dict get $bus -latency]
  set plan [set plan_$name]
  dict for {net level} [dict get $plan nets] {
    if {![dict exists $owner $net]} { dict set owner $net $name }
  }

  set sinks [dict create]
  foreach sink [dict get $plan sinks] { dict lappend sinks [lindex $sink 1] [lindex $sink 0] }
  set counts [lmap key [lsort -dictionary [dict keys $sinks]] { format "%s %d" $key [llength [dict get $sinks $key]] }]
  set sources [dict create]
  dict for {source entry} [dict get $plan sources] { dict lappend sources [group_of $source] $source }
  set names [lmap key [lsort [dict keys $sources]] { expr {[llength [dict get $sources $key]] > 1 ? "$key ([llength [dict get $sources $key]])" : $key} }]

  lappend out ""
  lappend out "bus $name"
  lappend out "  sinks: [llength [dict get $plan sinks]] pins ([join $counts {, }])"
  lappend out "  sources: [join $names {, }]"
  lappend out "  latency: $latency cycles from every source to every sink, as the specification gives"

  set top [tcl::mathfunc::max {*}[dict values [dict get $plan nets]]]
  lappend out "  stations:"
  for {set level $top} {$level >= 0} {incr level -1} {
    set groups [dict create]
    dict for {inst at} [dict get $plan stations] {
      if {$at == $level} { dict lappend groups [group_of [$inst getName]] $inst }
    }
    foreach group [lsort -dictionary [dict keys $groups]] {
      set insts [dict get $groups $group]
      lappend out [format "    t+%d  %-32s %4d registers, %s" [expr {$latency - $level}] $group [llength $insts] [bbox_of $insts]]
    }
  }

  lappend out "  stages, by the cycle their wires carry (wire length in um):"
  for {set level $top} {$level >= 0} {incr level -1} {
    set nets {}
    dict for {net at} [dict get $plan nets] {
      if {$at == $level} { lappend nets $net }
    }
    set lengths [layer_lengths $nets]
    set repeaters [dict create]
    set added 0
    set logic 0
    dict for {inst at} [dict get $plan cells] {
      if {$at != $level} continue
      if {![is_repeater $inst]} { incr logic; continue }
      dict incr repeaters [[$inst getMaster] getName]
      # synthesis names its cells _N_; the flow's buffers have other names
      if {![regexp {(^|/)_[0-9]+_$} [$inst getName]]} { incr added }
    }
    set count [::tcl::mathop::+ 0 {*}[dict values $repeaters]]

    set from {}
    dict for {inst at} [dict get $plan stations] {
      if {$at == $level} { lappend from [$inst getName] }
    }
    dict for {source entry} [dict get $plan sources] {
      if {[lindex $entry 1] == $level} { lappend from $source }
    }
    set to {}
    if {$level == 0} {
      foreach sink [dict get $plan sinks] {
        lassign $sink pin kind
        lappend to [expr {$kind eq "port" ? [get_ports $pin] : [get_pins $pin]}]
      }
    } else {
      dict for {inst at} [dict get $plan stations] {
        if {$at == $level - 1} { lappend to [get_pins [$inst getName]/D] }
      }
    }
    set setup [stage_slack [timing_objects $from] $to max slow]
    set hold [stage_slack [timing_objects $from] $to min fast]

    set targets [expr {$level == 0 ? [lmap key [dict keys $sinks] { expr {$key eq "port" ? "ports" : $key} }] : [lsort -unique [lmap {inst at} [dict get $plan stations] { expr {$at == $level - 1 ? [group_of [$inst getName]] : [continue]} }]]}]
    set wire [join [lmap layer $layers { format "%s %.0f" $layer [dict get $lengths $layer] }] ", "]
    lappend out "    t+[expr {$latency - $level}]: [join [lsort -unique [lmap name $from { group_of $name }]] {, }] to [join $targets {, }]"
    lappend out "      [llength $nets] nets; $wire; setup $setup ps, hold $hold ps"
    if {$count} {
      set kinds [lmap master [lsort [dict keys $repeaters]] { format "%s %d" $master [dict get $repeaters $master] }]
      lappend out "      $count repeaters ($added added by the flow): [join $kinds {, }]"
    }
    lappend out "      $logic other logic cells"
  }
}

# columns: each macro flush with the core's north edge, from the macro
# below it (or the core's south edge) to the north edge
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

# a box of the master in die coordinates, for the orientations macros take
proc placed_box {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]] }
    MY { return [list [expr {[$box xMin] + $width - $x1}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $width - $x0}] [expr {[$box yMin] + $y1}]] }
    MX { return [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $height - $y1}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $height - $y0}]] }
    R180 { return [list [expr {[$box xMin] + $width - $x1}] [expr {[$box yMin] + $height - $y1}] [expr {[$box xMin] + $width - $x0}] [expr {[$box yMin] + $height - $y0}]] }
  }
  error "macro [$inst getName] has orientation [$inst getOrient]"
}

# blocking shapes by layer: macro obstructions and pins, supply wires and
# routing obstructions
set shapes [dict create]
foreach inst $macros {
  set boxes [[$inst getMaster] getObstructions]
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
  }
  foreach box $boxes {
    if {[$box getTechLayer] eq "NULL"} continue
    dict lappend shapes [[$box getTechLayer] getName] [placed_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# a track is free when a minimum-width wire on it runs through the box in
# the layer's direction at minimum spacing from every blocking shape; a
# vertical layer is counted with x and y swapped
proc free_tracks {name x0 y0 x1 y1} {
  set layer [[ord::get_db_tech] findLayer $name]
  set keep [expr {[$layer getSpacing] + [$layer getWidth] / 2.0}]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical} { lassign [list $y0 $x0 $y1 $x1] x0 y0 x1 y1 }
  set blocked {}
  if {[dict exists $::shapes $name]} {
    foreach shape [dict get $::shapes $name] {
      lassign $shape sx0 sy0 sx1 sy1
      if {$vertical} { lassign $shape sy0 sx0 sy1 sx1 }
      if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 + $keep <= $y0 || $sy0 - $keep >= $y1} continue
      lappend blocked [list [expr {$sy0 - $keep}] [expr {$sy1 + $keep}]]
    }
  }
  set tracks 0
  set free 0
  set grid [[ord::get_db_block] findTrackGrid $layer]
  foreach y [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
    if {$y < $y0 || $y > $y1} continue
    incr tracks
    set clear 1
    foreach interval $blocked {
      if {$y > [lindex $interval 0] && $y < [lindex $interval 1]} { set clear 0; break }
    }
    incr free $clear
  }
  return [list $tracks $free]
}

# whether the union of a net's intervals covers the column
proc covers {intervals x0 x1} {
  set reach $x0
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval a b
    if {$a > $reach} { return 0 }
    set reach [expr {max($reach, $b)}]
    if {$reach >= $x1} { return 1 }
  }
  return [expr {$reach >= $x1}]
}

set columns {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] > $dbu} continue
  set south [$core yMin]
  foreach other $macros {
    set below [$other getBBox]
    if {[$below xMax] <= [$box xMin] || [$below xMin] >= [$box xMax] || [$below yMax] > [$box yMin]} continue
    set south [expr {max($south, [$below yMax])}]
  }
  lappend columns [list [$inst getName] [$box xMin] $south [$box xMax] [$core yMax] [$box yMin]]
}
set columns [lsort -integer -index 1 $columns]

set runs {}
set vertical_runs {}
dict for {net list} $segments {
  foreach segment $list {
    lassign $segment layer sx0 sy0 sx1 sy1
    if {$layer in $horizontal && $sy0 == $sy1} { lappend runs [list $net $layer $sy0 [expr {min($sx0, $sx1)}] [expr {max($sx0, $sx1)}]] }
    if {$layer in $vertical && $sx0 == $sx1} { lappend vertical_runs [list $layer $sx0 [expr {min($sy0, $sy1)}] [expr {max($sy0, $sy1)}]] }
  }
}

# horizontal wires in a box: their length by layer, and the nets that cross
# its whole width on each layer, on any mix of layers ("all") and by bus
proc crossings {x0 y0 x1 y1} {
  set by_layer [dict create]
  set by_net [dict create]
  set used [dict create]
  foreach layer $::horizontal { dict set used $layer 0 }
  foreach run $::runs {
    lassign $run net layer y a b
    if {$y <= $y0 || $y >= $y1 || $b <= $x0 || $a >= $x1} continue
    dict incr used $layer [expr {min($b, $x1) - max($a, $x0)}]
    dict lappend by_layer [list $layer $net] [list $a $b]
    dict lappend by_net $net [list $a $b]
  }
  set counts [dict create]
  foreach layer $::horizontal {
    set count 0
    dict for {key intervals} $by_layer {
      if {[lindex $key 0] eq $layer && [covers $intervals [expr {$x0 + $::margin}] [expr {$x1 - $::margin}]]} { incr count }
    }
    dict set counts $layer $count
  }
  set groups [dict create]
  dict for {net intervals} $by_net {
    if {![covers $intervals [expr {$x0 + $::margin}] [expr {$x1 - $::margin}]]} continue
    dict incr groups [expr {[dict exists $::owner $net] ? [dict get $::owner $net] : "other"}]
  }
  dict set counts all [::tcl::mathop::+ 0 {*}[dict values $groups]]
  return [list $used $counts $groups]
}

lappend out ""
lappend out "SRAM columns: horizontal wires that cross the whole column, against its tracks"
lappend out "(used: horizontal wire length inside the column over its width, in tracks; all: nets that cross"
lappend out "on any mix of horizontal layers; a net of several buses counts under the first)"
if {$margin} { lappend out "(global segments run between gcell centres, so a wire counts when it spans the column less [format %.2f [microns $margin]] um at each side)" }
foreach column $columns {
  lassign $column name x0 y0 x1 y1 macro_south
  lappend out ""
  lappend out [format "column %s, x %.1f to %.1f, y %.1f to %.1f um" [group_of $name] [microns $x0] [microns $x1] [microns $y0] [microns $y1]]
  lappend out [format "  %-6s %8s %8s %8s %8s" layer crossing used free tracks]
  lassign [crossings $x0 $y0 $x1 $y1] used counts groups
  set totals [list 0 0]
  foreach layer $horizontal {
    lassign [free_tracks $layer $x0 $y0 $x1 $y1] tracks free
    set totals [list [expr {[lindex $totals 0] + $free}] [expr {[lindex $totals 1] + $tracks}]]
    set tracks_used [expr {round([dict get $used $layer] / double($x1 - $x0))}]
    lappend out [format "  %-6s %8d %8d %8d %8d" $layer [dict get $counts $layer] $tracks_used $free $tracks]
  }
  set tracks_used [expr {round([::tcl::mathop::+ 0 {*}[dict values $used]] / double($x1 - $x0))}]
  lappend out [format "  %-6s %8d %8d %8d %8d" all [dict get $counts all] $tracks_used {*}$totals]
  lappend out "  by bus:[join [lmap key [lsort [dict keys $groups]] { format " %s %d" $key [dict get $groups $key] }] ,]"
  if {!$routed} {
    set units [dict create Horizontal,over 0 Horizontal,below 0 Vertical,over 0 Vertical,below 0]
    foreach entry $overflows {
      lassign $entry direction x y count
      if {$x * $dbu < $x0 || $x * $dbu > $x1 || $y * $dbu < $y0 || $y * $dbu > $y1} continue
      dict incr units $direction,[expr {$y * $dbu >= $macro_south ? "over" : "below"}] $count
    }
    lappend out "  global-route overflow over the SRAM: [dict get $units Horizontal,over] horizontal, [dict get $units Vertical,over] vertical;\
 below it: [dict get $units Horizontal,below] horizontal, [dict get $units Vertical,below] vertical"
  }
}

# channels: the gaps between neighbouring partitions and between the two
# SRAMs of each facing pair, over the height that both boxes share
proc add_channel {list name first second} {
  upvar $list channels
  set a [$first getBBox]
  set b [$second getBBox]
  if {[$a xMin] > [$b xMin]} { lassign [list $b $a] a b }
  set y0 [expr {max([$a yMin], [$b yMin])}]
  set y1 [expr {min([$a yMax], [$b yMax])}]
  if {[$b xMin] > [$a xMax] && $y1 > $y0} { lappend channels [list $name [$a xMax] $y0 [$b xMin] $y1] }
}

set partitions {}
set pairs [dict create]
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] eq "gsdf_part"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  } elseif {[regexp {^u_tile_fill/g_slot\[(\d+)\]\.g_tile\[\d+\]} $name -> slot]} {
    dict lappend pairs "tile slot $slot (between T[expr {2 * $slot}] and T[expr {2 * $slot + 1}])" $inst
  } elseif {[regexp {^(u_pose_in|u_sph_tab)/} $name]} {
    dict lappend pairs "pose and sphere table (between u_pose_in and u_sph_tab)" $inst
  }
}
set channels {}
set partitions [lsort -integer -index 0 $partitions]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  add_channel channels "between [[lindex $west 1] getName] and [[lindex $east 1] getName]" [lindex $west 1] [lindex $east 1]
}
set band {}
dict for {name insts} $pairs {
  if {[llength $insts] == 2} { add_channel band $name {*}$insts }
}
lappend channels {*}[lsort -integer -index 1 $band]
if {![llength $channels]} {
  puts stderr "bus plan: no channel between neighbouring partitions or facing SRAMs, no report written"
  exit 1
}

lappend out ""
lappend out "channels: tracks along each channel between partitions or facing SRAMs, and the wires across it"
lappend out "(used: vertical wire length inside the channel over its length, in tracks; crossing: horizontal wires"
lappend out "that cross the whole channel, by layer and on any mix of horizontal layers; a net of several buses"
lappend out "counts under the first)"
if {$margin} { lappend out "(global segments run between gcell centres, so a wire counts when it spans the channel less [format %.2f [microns $margin]] um at each side)" }
foreach channel $channels {
  lassign $channel name x0 y0 x1 y1
  lappend out ""
  lappend out [format "channel %s, x %.1f to %.1f, y %.1f to %.1f um" $name [microns $x0] [microns $x1] [microns $y0] [microns $y1]]
  lappend out [format "  %-6s %8s %8s %8s" layer used free tracks]
  set used [dict create]
  foreach layer $vertical { dict set used $layer 0 }
  foreach run $vertical_runs {
    lassign $run layer x a b
    if {$x <= $x0 || $x >= $x1 || $b <= $y0 || $a >= $y1} continue
    dict incr used $layer [expr {min($b, $y1) - max($a, $y0)}]
  }
  set totals [list 0 0]
  foreach layer $vertical {
    lassign [free_tracks $layer $x0 $y0 $x1 $y1] tracks free
    set totals [list [expr {[lindex $totals 0] + $free}] [expr {[lindex $totals 1] + $tracks}]]
    set tracks_used [expr {round([dict get $used $layer] / double($y1 - $y0))}]
    lappend out [format "  %-6s %8d %8d %8d" $layer $tracks_used $free $tracks]
  }
  set tracks_used [expr {round([::tcl::mathop::+ 0 {*}[dict values $used]] / double($y1 - $y0))}]
  lappend out [format "  %-6s %8d %8d %8d" all $tracks_used {*}$totals]
  lassign [crossings $x0 $y0 $x1 $y1] - counts groups
  lappend out "  crossing: [join [lmap key [dict keys $counts] { format "%s %d" $key [dict get $counts $key] }] {, }]"
  lappend out "  by bus:[join [lmap key [lsort [dict keys $groups]] { format " %s %d" $key [dict get $groups $key] }] ,]"
}

set stream [open $report w]
puts $stream [join $out \n]
close $stream
puts "bus plan: [llength $buses] buses, [llength $columns] columns and [llength $channels] channels written to [shown $report]"
