# The scan enable step, sourced at the end of post_grt.tcl. It times the scan_en tree in the
# shift mode, with scan_en free, and repairs it: buffers where a pin of the tree is over its slew
# limit, then delay cells at the port, between it and the whole tree, until hold is met. New
# cells go on free sites next to what they drive; no other cell moves. Legalization and the
# incremental route are left to the caller.
#
# The session holds the globally routed top with the route's parasitics, the Liberty of the
# corners slow and fast and the functional constraints GSDF_SDC. The step reads the shift
# constraints, times and repairs, and reads GSDF_SDC again at its end, which sets every
# constraint that the shift constraints set.
#
# env: SCAN_ENABLE_SDC (the shift constraints, read in order), GSDF_SDC (the session's
# constraints), SCAN_ENABLE_BUFFER (the buffer of the slew repair), SCAN_ENABLE_DELAY (the cell
# of the delay chain at the port), SCAN_ENABLE_SLEW_MARGIN (% of each slew limit kept free at
# the slow corner), SCAN_ENABLE_HOLD_MARGIN and SCAN_ENABLE_SETUP_MARGIN (ps, on the scan_en
# paths at both corners), REPORTS_DIR (the step writes scan_enable.txt there), CORNERS
namespace eval ::scan_enable {
  foreach name {SCAN_ENABLE_SDC GSDF_SDC SCAN_ENABLE_BUFFER SCAN_ENABLE_DELAY SCAN_ENABLE_SLEW_MARGIN
      SCAN_ENABLE_HOLD_MARGIN SCAN_ENABLE_SETUP_MARGIN REPORTS_DIR CORNERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "scan_enable could not run: $name is not set" }
  }
  foreach file [concat $::env(SCAN_ENABLE_SDC) $::env(GSDF_SDC)] {
    if {![file readable $file]} { error "scan_enable could not run: no readable file $file" }
  }
  variable block [ord::get_db_block]
  variable added {}
  file mkdir $::env(REPORTS_DIR)
  variable report [open [file join $::env(REPORTS_DIR) scan_enable.txt] w]
}

proc ::scan_enable::say {line} {
  puts $::scan_enable::report $line
  flush $::scan_enable::report
  puts "scan enable: $line"
}

proc ::scan_enable::microns {dbu} { ord::dbu_to_microns $dbu }

# the timer's pin or net of a database object, and the database pin of a timer's pin name
proc ::scan_enable::sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} { error "scan_enable: the timer has [llength $pin] pins for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return $pin
}
proc ::scan_enable::sta_net {net} {
  set found [get_nets -quiet [$net getName]]
  if {[llength $found] != 1} { error "scan_enable: the timer has [llength $found] nets for [$net getName]" }
  return $found
}
proc ::scan_enable::db_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { error "scan_enable: the timer has [llength $pin] pins named $name" }
  return [sta::sta_to_db_pin $pin]
}
proc ::scan_enable::port_net {} { [$::scan_enable::block findBTerm scan_en] getNet }
proc ::scan_enable::is_repeater {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

# the nets of the scan_en tree, from the port through buffers and inverters
proc ::scan_enable::tree_nets {} {
  set nets [list [port_net]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} continue
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
      }
    }
  }
  return $nets
}

# the input pins that end the tree: flops, partitions and any other cell that is no repeater
proc ::scan_enable::tree_loads {} {
  set loads {}
  foreach net [tree_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_repeater [$iterm getInst]]} { lappend loads $iterm }
    }
  }
  return $loads
}

# the constraints, read in order at the top level
proc ::scan_enable::constrain {files} {
  set ::clock_tree_built 1
  foreach file $files { uplevel #0 [list source $file] }
  set_propagated_clock [all_clocks]
}

# the worst slack of the paths from scan_en at one corner, in ps, and their endpoint
proc ::scan_enable::slack {scene side} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -scenes $scene -group_path_count 1]
  if {![llength $paths]} { error "scan_enable: no timed path from scan_en at $scene" }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# the slew and slew limit of each pin of the tree over its limit less the margin at the slow
# corner, worst first: {pin slew limit}
proc ::scan_enable::slew_violations {margin} {
  set found {}
  foreach net [tree_nets] {
    sta::redirect_string_begin
    report_check_types -max_slew -net [sta_net $net] -scenes slow -verbose -digits 3
    set text [sta::redirect_string_end]
    foreach {- pin limit slew} [regexp -all -inline {Pin (\S+) [v^] \([^)]*\)\s+max slew\s+([-0-9.]+)\s+slew\s+([-0-9.]+)} $text] {
      if {$slew > $limit * $margin} { lappend found [list $pin $slew $limit] }
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

# the worst slew over the tree's pins at the slow corner, in ps, and its pin
proc ::scan_enable::worst_slew {} {
  set worst {0 none}
  foreach net [tree_nets] {
    foreach iterm [$net getITerms] {
      set pin [sta_pin $iterm]
      foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
      }
    }
  }
  return $worst
}

# the figures of the tree: cells, slack at each corner, worst slew and pins over their limit
proc ::scan_enable::figures {label} {
  set repeaters [expr {[llength [tree_nets]] - 1}]
  set line [format "%s: %d buffers and inverters, %d loads" $label $repeaters [llength [tree_loads]]]
  foreach scene $::env(CORNERS) {
    foreach side {max min} {
      lassign [slack $scene $side] value endpoint
      append line [format ", %s %s %.1f ps (%s)" $scene [expr {$side eq "max" ? "setup" : "hold"}] $value $endpoint]
    }
  }
  lassign [worst_slew] slew pin
  append line [format ", slew up to %.1f ps at %s, %d nets with a pin over its limit at slow" $slew $pin \
    [llength [slew_violations 1.0]]]
  say $line
}

# Free sites: the stretches of each row between the cells on it, by the row's lower edge. Fillers,
# where there are any, count as free
namespace eval ::scan_enable {
  variable rows {}
  variable spans {}
  variable row_height 0
  foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
    set row_height [[$row getSite] getHeight]
  }
  variable first_row [lindex [lsort -integer [dict keys $rows]] 0]
}
proc ::scan_enable::occupy {box} {
  variable rows
  variable spans
  variable row_height
  variable first_row
  set first $first_row
  for {set y [expr {$first + (max([$box yMin] - $first, 0) / $row_height) * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $rows $y]} { dict lappend spans $y [list [$box xMin] [$box xMax]] }
  }
}
namespace eval ::scan_enable {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    occupy [$inst getBBox]
  }
}

# the free sites for a master nearest a point (dbu): {x y orient}
proc ::scan_enable::free_spot {master x y} {
  variable rows
  variable spans
  set width [$master getWidth]
  set best {}
  foreach pair [lsort -integer -index 0 [lmap row_y [dict keys $rows] { list [expr {abs($row_y - $y)}] $row_y }]] {
    lassign $pair dy row_y
    if {[llength $best] && $dy >= [lindex $best 0]} break
    set taken [lsort -integer -index 0 [expr {[dict exists $spans $row_y] ? [dict get $spans $row_y] : {}}]]
    foreach row [dict get $rows $row_y] {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set from [$box xMin]
      foreach span [concat $taken [list [list [$box xMax] [$box xMax]]]] {
        lassign $span left right
        if {$right <= [$box xMin]} continue
        # the whole sites between the last cell and this one
        set low [expr {[$box xMin] + (($from - [$box xMin] + $site - 1) / $site) * $site}]
        set high [expr {[$box xMin] + ((min($left, [$box xMax]) - $width - [$box xMin]) / $site) * $site}]
        if {$high >= $low} {
          set spot [expr {[$box xMin] + ((min(max($x, $low), $high) - [$box xMin]) / $site) * $site}]
          if {$spot < $low} { incr spot $site }
          set cost [expr {$dy + abs($spot - $x)}]
          if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $spot $row_y [$row getOrient]] }
        }
        set from [expr {max($from, $right)}]
        if {$from >= [$box xMax]} break
      }
    }
  }
  if {![llength $best]} { error "scan_enable: no free site for [$master getName] near ([microns $x], [microns $y]) um" }
  return [lrange $best 1 3]
}

# a new cell at the free sites nearest a point: ahead of some load pins ({pins PINS}), or
# between a net's driver and all its loads ({net NAME})
proc ::scan_enable::add_cell {master_name name x y target} {
  variable block
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "scan_enable: no master $master_name" }
  lassign [free_spot $master $x $y] spot_x spot_y orient
  set location [list [microns $spot_x] [microns $spot_y]]
  lassign $target kind objects
  if {$kind eq "net"} {
    set net [$block findNet $objects]
    set sources [concat [$net getBTerms] [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]]
    if {[llength $sources] != 1} { error "scan_enable: $objects has [llength $sources] drivers" }
    insert_buffer -buffer_cell $master_name -net [sta_net $net] -location $location \
      -buffer_name $name -net_name ${name}_net
    # the new cell is the only load left on its driver's net
    set loads [lmap iterm [[[lindex $sources 0] getNet] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set inst [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
  } else {
    set first [sta::sta_to_db_pin [lindex $objects 0]]
    insert_buffer -buffer_cell $master_name -load_pins $objects -location $location \
      -buffer_name $name -net_name ${name}_net
    # insert_buffer may append a number to the names given: the new cell drives the loads now
    set inst NULL
    foreach iterm [[$first getNet] getITerms] { if {[$iterm isOutputSignal]} { set inst [$iterm getInst] } }
  }
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
    error "scan_enable: insert_buffer put no $master_name in place for $name"
  }
  $inst setOrient $orient
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus PLACED
  occupy [$inst getBBox]
  lappend ::scan_enable::added [$inst getName]
  return $inst
}

proc ::scan_enable::distance {a b} {
  lassign [$a getAvgXY] - ax ay
  lassign [$b getAvgXY] - bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The timer must see scan_en free and every endpoint behind it clocked. The session's Liberty
# is the kit's, in which a clock gate whose SE is held at 1 passes no rising edge in OpenSTA.
# scan_mode reaches the clock gates' SE, the partitions' pins and the gates of the top's own
# scan_out ports, none of them on a path from scan_en; so it is left free here, which gives
# every register the clock arrival that it has with the gates held open
::scan_enable::constrain $::env(SCAN_ENABLE_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_propagated_clock [all_clocks]
namespace eval ::scan_enable {
  set value [sta::pin_sim_logic_value [lindex [get_pins -of_objects [sta_net [port_net]] \
    -filter "direction == input"] 0]]
  if {$value in {0 1}} { error "scan_enable: scan_en is held at $value after the shift constraints" }
  set unclocked {}
  foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat -trace_arcs timing] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e20} { lappend unclocked [get_full_name $pin] }
  }
  if {[llength $unclocked]} {
    error "scan_enable: [llength $unclocked] endpoints of scan_en are not timed, e.g. [lrange $unclocked 0 2]"
  }
  say "shift constraints [join $::env(SCAN_ENABLE_SDC) {, }], scan_en and scan_mode free"
  figures before
}

# Slew: a net whose worst pin is over its limit less the margin moves some loads behind a new
# buffer. A partition's pin, which its view limits to 100 ps, gets a buffer of its own next to
# it; otherwise the loads nearer the worst pin than the driver get one halfway between the
# driver and their centre, which halves the wire on each side. New nets are checked in turn
proc ::scan_enable::repair_slew {} {
  variable buffers
  set margin [expr {1 - $::env(SCAN_ENABLE_SLEW_MARGIN) / 100.0}]
  for {set round 0} {$round < 200} {incr round} {
    set violations [slew_violations $margin]
    if {![llength $violations]} return
    lassign [lindex $violations 0] pin_name slew limit
    set worst_iterm [db_pin $pin_name]
    set net [$worst_iterm getNet]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    foreach bterm [$net getBTerms] { set driver $bterm }
    if {$driver eq ""} { error "scan_enable: $pin_name on [$net getName] has no driver" }
    set inputs [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    # a driver over its limit: its furthest load stands for the worst
    if {[$worst_iterm isOutputSignal]} {
      foreach iterm $inputs {
        if {[$worst_iterm isOutputSignal] || [distance $iterm $driver] > [distance $worst_iterm $driver]} {
          set worst_iterm $iterm
        }
      }
    }
    if {[[[$worst_iterm getInst] getMaster] isBlock]} {
      set loads [list $worst_iterm]
      lassign [$worst_iterm getAvgXY] - x y
    } else {
      set loads [lmap iterm $inputs {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        if {[distance $iterm $worst_iterm] >= [distance $iterm $driver]} continue
        set iterm
      }]
      if {[llength $loads] == [llength $inputs] && [llength $loads] > 1} {
        # every load is nearer the worst pin than the driver: the half nearest it
        set pairs [lsort -integer -index 1 [lmap iterm $loads { list $iterm [distance $iterm $worst_iterm] }]]
        set loads [lmap pair [lrange $pairs 0 [expr {[llength $pairs] / 2 - 1}]] { lindex $pair 0 }]
      }
      lassign [$driver getAvgXY] - driver_x driver_y
      set x [expr {($driver_x + [tcl::mathop::+ {*}[lmap iterm $loads { lindex [$iterm getAvgXY] 1 }]] / [llength $loads]) / 2}]
      set y [expr {($driver_y + [tcl::mathop::+ {*}[lmap iterm $loads { lindex [$iterm getAvgXY] 2 }]] / [llength $loads]) / 2}]
    }
    set pins [lmap iterm $loads { sta_pin $iterm }]
    set inst [add_cell $::env(SCAN_ENABLE_BUFFER) scan_enable_buffer_$buffers $x $y [list pins $pins]]
    incr buffers
    say [format "slew %.1f ps at %s against %.1f ps: %d loads behind %s at (%.1f, %.1f) um" $slew $pin_name \
      $limit [llength $loads] [$inst getName] {*}[lmap value [$inst getLocation] { microns $value }]]
  }
  error "scan_enable: slew still over its limit after $buffers buffers"
}

# the worst hold or setup slack of the scan_en paths over the corners, in ps
proc ::scan_enable::worst {side} {
  tcl::mathfunc::min {*}[lmap scene $::env(CORNERS) { lindex [slack $scene $side] 0 }]
}

# Hold: delay cells next to the port, between it and the whole tree, until the scan_en paths
# hold with the margin at both corners
proc ::scan_enable::repair_hold {} {
  variable block
  variable delays
  set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  while {[set hold [worst min]] < $::env(SCAN_ENABLE_HOLD_MARGIN)} {
    if {$delays == 40} { error "scan_enable: hold slack [format %.1f $hold] ps after 40 delay cells" }
    set inst [add_cell $::env(SCAN_ENABLE_DELAY) scan_enable_delay_$delays $port_x $port_y [list net [[port_net] getName]]]
    incr delays
    say [format "hold %.1f ps: %s at (%.1f, %.1f) um" $hold [$inst getName] {*}[lmap value [$inst getLocation] { microns $value }]]
  }
}

# slew first, then hold at the root, whose last cell drives what the port drove, in turn until
# neither adds a cell
namespace eval ::scan_enable {
  variable buffers 0
  variable delays 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set before [llength $added]
    repair_slew
    repair_hold
    if {[llength $added] == $before} break
  }
  set hold [worst min]
  set setup [worst max]
  if {$hold < $::env(SCAN_ENABLE_HOLD_MARGIN)} { error "scan_enable: hold slack [format %.1f $hold] ps after the repair" }
  if {$setup < $::env(SCAN_ENABLE_SETUP_MARGIN)} { error "scan_enable: setup slack [format %.1f $setup] ps after the repair" }
  say "$buffers buffers and $delays delay cells added[expr {[llength $added] ? ": [join $added {, }]" : ""}]"
  figures after
}

# the session's constraints again
::scan_enable::constrain $::env(GSDF_SDC)
close $::scan_enable::report
