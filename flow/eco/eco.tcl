# env: ECO_STEP (before, repair, then route), ECO_ODB (a routed database), ECO_SDC (constraint
# files, read in order), ECO_OUT (output folder), ECO_REPAIR (any of clock, design, hold and setup,
# or vt alone: threshold voltage swaps that keep every wire, below),
# ECO_HOLD_MARGIN and ECO_SETUP_MARGIN (ps), ECO_ROUTE_PASSES (repair passes of the router),
# ECO_WIRE_RES and ECO_WIRE_CAP (kOhm/um and fF/um for the slew repair's buffering),
# ECO_SLEW_MARGIN (% of each slew limit that the slew repair keeps free),
# ECO_CLOCK_SLEW (ps at the slow corner), ECO_CLOCK_REACH (um) and ECO_CLOCK_BUFFER for
# the clock step, ECO_WIRE_SLEW (ps at the slow corner) and ECO_WIRE_BUFFER for the wire
# step, ECO_BASELINE and ECO_ALLOW_WORSE for the verdict (below)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# each step is a session of its own. Extraction rewrites the routed wires in
# the database (a net's wire keeps its length but loses about half its
# entries), and the router then finds more than a thousand routed nets broken
# and crashes; so the repair reads the parasitics that the step before
# extracted, and the final database is written before its own extraction.
set step $::env(ECO_STEP)
set out $::env(ECO_OUT)
set database [expr {$step eq "route" ? "$out/eco_repaired.odb" : $::env(ECO_ODB)}]
set inputs [concat $database $::env(ECO_SDC)]
if {$step eq "repair"} { lappend inputs $out/eco_before.spef }
foreach input $inputs {
  if {![file readable $input]} { error "eco could not run: no readable file $input" }
}
file mkdir $out
set report [open $out/eco_report.txt [expr {$step eq "before" ? "w" : "a"}]]
proc note {line} {
  puts $::report $line
  flush $::report
  puts "eco: $line"
}
if {$step eq "before"} {
  note "[file tail $::env(ECO_ODB)] under [join [lmap sdc $::env(ECO_SDC) { file tail $sdc }] {, }],\
 repair: $::env(ECO_REPAIR)"
}

read_db $database
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# a net named like an instance loses its parasitics in the SPEF, where
# net:node reads as instance:pin
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_out" }
}

proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::out/$name.spef
  foreach corner $::env(CORNERS) { read_spef -corner $corner $::out/$name.spef }
}
define_process_corner -ext_model_index 0 X

# the constraints give the ports' delays against the register nearest the
# mean clock arrival when they are read, so they are read once the parasitics
# are in, as in the final report
set ::clock_tree_built 1
proc constrain {} {
  foreach sdc $::env(ECO_SDC) { uplevel #0 [list source $sdc] }
  set_propagated_clock [all_clocks]
}

proc ps {value} { format %.1f [sta::time_sta_ui $value] }

# worst slack of each corner and side, and of the max slew checks
proc slacks {} {
  set result {}
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      dict set result "$corner $side" [sta::worst_slack_scene [sta::find_scene $corner] $side]
    }
  }
  # the slew check's slack comes in the session's time unit
  dict set result "max slew" [sta::time_ui_sta [sta::max_slew_check_slack]]
  return $result
}

proc timing {label} {
  note "$label:"
  note [format {  %-6s %10s %10s %10s %10s} corner {setup WNS} {setup TNS} {hold WNS} {hold TNS}]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set row [list $corner]
    foreach side {max min} {
      lappend row [ps [sta::worst_slack_scene $scene $side]] [ps [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    note [format {  %-6s %10s %10s %10s %10s} {*}$row]
  }
  note "  max slew violations [sta::max_slew_violation_count] (worst slack [format %.1f [sta::max_slew_check_slack]] ps),\
 max capacitance violations [sta::max_capacitance_violation_count]"
}

# routed length in um over the routing layers, and each net's wire as a string to compare
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getNumber] }
}
proc wires {} {
  set length 0
  set shapes {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set lengths [drt::route_layer_lengths $wire]
    foreach layer $::routing_layers { incr length [lindex $lengths $layer] }
    set data {}
    for {set i 0} {$i < [$wire length]} {incr i} { lappend data [$wire getOpcode $i] [$wire getData $i] }
    dict set shapes [$net getName] $data
  }
  return [list [expr {$length / double([$::block getDbUnitsPerMicron])}] $shapes]
}

# each cell's master, place and signal connections (pin to net), to find what the repair changes
proc cells {} {
  set result {}
  foreach inst [$::block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set pins [[$iterm getMTerm] getName] [$net getName]
    }
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $result
}

# a master's outline, pin shapes and metal obstructions; a threshold voltage
# swap keeps them all, and the wires stay valid
proc layout {name} {
  if {![info exists ::layouts($name)]} {
    set master [[ord::get_db] findMaster $name]
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getType] ni {ROUTING CUT}} continue
      lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    set ::layouts($name) $shapes
  }
  return $::layouts($name)
}

if {$step eq "before"} {
  lassign [wires] length_before wires_before
  extract eco_before
  constrain
  timing "before"
  set slacks_before [slacks]
  note [format "wire length before: %.1f um" $length_before]
  set state [open $out/eco_before.tcl w]
  foreach name {slacks_before length_before wires_before} { puts $state [list set $name [set $name]] }
  close $state
  exit
}

# legalization of new and resized cells only, then the nets that lose their
# wires: all nets of a new, resized or moved cell, and the old and new net of
# a pin connected otherwise. A swap to a master of the same layout keeps the
# wires
proc legalize_and_strip {label} {
  global block cells_before unrouted
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [layout [lindex [dict get $cells_before $name] 0]] eq [layout [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_connect

  set cells_after [cells]
  set count [dict create added 0 resized 0 swapped 0 moved 0 reconnected 0 removed 0]
  set changed {}
  dict for {name cell} $cells_after {
    lassign $cell master location orient pins
    if {![dict exists $cells_before $name]} {
      dict incr count added
      lappend changed {*}[dict values $pins]
      continue
    }
    lassign [dict get $cells_before $name] master_before location_before orient_before pins_before
    if {[layout $master] ne [layout $master_before]} {
      dict incr count resized
      lappend changed {*}[dict values $pins] {*}[dict values $pins_before]
      continue
    }
    if {$master ne $master_before} { dict incr count swapped }
    if {$location ne $location_before || $orient ne $orient_before} {
      dict incr count moved
      lappend changed {*}[dict values $pins] {*}[dict values $pins_before]
      continue
    }
    set reconnected 0
    foreach pin [lsort -unique [concat [dict keys $pins] [dict keys $pins_before]]] {
      set net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
      set net_before [expr {[dict exists $pins_before $pin] ? [dict get $pins_before $pin] : ""}]
      if {$net ne $net_before} {
        lappend changed $net $net_before
        set reconnected 1
      }
    }
    dict incr count reconnected $reconnected
  }
  dict for {name cell} $cells_before {
    if {[dict exists $cells_after $name]} continue
    dict incr count removed
    lappend changed {*}[dict values [lindex $cell 3]]
  }
  set stripped 0
  foreach name [lsort -unique $changed] {
    if {$name ne ""} { dict set unrouted $name 1 }
    set net [expr {$name eq "" ? "NULL" : [$block findNet $name]}]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
  note "$label: cells [dict get $count added] added, [dict get $count resized] resized to another layout,\
 [dict get $count swapped] swapped to the same layout, [dict get $count moved] moved,\
 [dict get $count reconnected] connected otherwise, [dict get $count removed] removed;\
 [dict size $unrouted] nets changed in all, $stripped wires removed here"
}

# Clock pins of registers, macros and clock gates over ECO_CLOCK_SLEW ps at
# the slow corner: the loads of their net that lie far from its driver get
# clock buffers of their own. On the routed top of the make signoff run of
# da1ffe3 (14 pins over 60 ps at SS; sign-off read 10 over its limit of 60 ps
# at TT) the clock-tree step and the balance chains had left a driver's
# registers close to it and some loads 30 to 90 um away: SRAM clock pins at
# the band's edge behind the chains' last stage (u_win_bcast/read_data_beat[6]
# at 167.7 ps at SS), a leaf's register 60 um off (u_win_bcast/root_slot, 80.9
# ps), and a control staging register group 45 um from its leaf buffer (66.9
# ps). Loads more than ECO_CLOCK_REACH um from the driver are grouped, a load
# joining a group when it lies within ECO_CLOCK_REACH of one of its loads, and
# each group that holds a pin over the limit or a macro's clock pin moves
# behind a new buffer at its centre. The timing repairs after this step see
# the clock that it moves
proc driver_iterm {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
proc distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}
proc slew_of {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc clock_slew {label} {
  set limit $::env(ECO_CLOCK_SLEW)
  set reach $::env(ECO_CLOCK_REACH)
  # registers, macros and clock gates
  set clock_pins {}
  foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */CLK]] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  set over {}
  foreach pin [dict values $clock_pins] {
    set slew [slew_of $pin]
    if {$slew <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    dict lappend over [$net getName] $pin
  }
  set tag [string map {/ _} [file tail $::out]]_[string map {" " _} $label]
  set buffers 0
  set pins 0
  dict for {name violators} $over {
    set net [[sta::sta_to_db_pin [lindex $violators 0]] getNet]
    set worst [tcl::mathfunc::max {*}[lmap pin $violators { slew_of $pin }]]
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      note "clock slew: $name has no cell driver, [llength $violators] pins left over $limit ps"
      continue
    }
    set far {}
    set timer_pins {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [lindex $violators 0]]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq $driver || [distance $iterm $driver] <= $reach} continue
      lappend far $iterm
      dict set timer_pins $iterm $pin
    }

    # groups of far loads, each within reach of another of its group
    set groups {}
    while {[llength $far]} {
      set group [list [lindex $far 0]]
      set far [lrange $far 1 end]
      for {set i 0} {$i < [llength $group]} {incr i} {
        set rest {}
        foreach iterm $far {
          if {[distance $iterm [lindex $group $i]] <= $reach} { lappend group $iterm } else { lappend rest $iterm }
        }
        set far $rest
      }
      # a group moves if it holds a pin over the limit or a macro's clock pin
      set moves 0
      foreach iterm $group {
        if {[[[$iterm getInst] getMaster] isBlock] || [dict get $timer_pins $iterm] in $violators} { set moves 1 }
      }
      if {$moves} { lappend groups $group }
    }

    if {![llength $groups]} {
      note [format "clock slew: %s, %d pins over %s ps (worst %.1f ps), no such load beyond %s um: left" \
        $name [llength $violators] $limit $worst $reach]
      continue
    }
    set placed {}
    foreach group $groups {
      set xs [lmap iterm $group { lindex [$iterm getAvgXY] 1 }]
      set ys [lmap iterm $group { lindex [$iterm getAvgXY] 2 }]
      set x [ord::dbu_to_microns [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]]
      set y [ord::dbu_to_microns [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
      # insert_buffer may append a number to the names given: the new net is
      # the one that the group's loads are on now
      insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) \
        -load_pins [lmap iterm $group { dict get $timer_pins $iterm }] -location [list $x $y] \
        -buffer_name "eco_clock_${tag}_$buffers" -net_name "eco_clock_${tag}_${buffers}_net"
      set new_net [[lindex $group 0] getNet]
      set new_driver [driver_iterm $new_net]
      if {$new_net eq $net || $new_driver eq ""
          || [[[$new_driver getInst] getMaster] getName] ne $::env(ECO_CLOCK_BUFFER)} {
        error "clock slew: insert_buffer put no $::env(ECO_CLOCK_BUFFER) ahead of loads of $name"
      }
      $new_net setSigType CLOCK
      lappend placed [format "%d loads at (%.1f, %.1f) um" [llength $group] $x $y]
      incr buffers
    }
    incr pins [llength $violators]
    set after [tcl::mathfunc::max {*}[lmap pin $violators { slew_of $pin }]]
    note [format "clock slew: %s, %d pins over %s ps (worst %.1f ps); buffers for %s; worst %.1f ps\
 after them on the resizer's estimate" $name [llength $violators] $limit $worst [join $placed {, }] $after]
  }
  note "clock slew: $pins clock pins over $limit ps on [dict size $over] nets, $buffers clock buffers added"
}

# Loads that their wire leaves over ECO_WIRE_SLEW ps at the slow corner after
# repair_design, which judges a net by its wire model and not by the
# extraction: on the ECO of T13's third round, u_win_bcast/_0769_/B at 321.2 ps
# against 320 ps sat 78.7 um from its driver on a wire of 34.1 fF and 7.1 kOhm,
# which the model puts at about 15.7 fF and 8.7 kOhm. The loads of such a net
# that lie nearer the worst of them than the driver move behind a new
# ECO_WIRE_BUFFER halfway between the driver and their centre, which halves
# the wire on each side
proc wire_slew {label} {
  set limit $::env(ECO_WIRE_SLEW)
  set over {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[sta::is_clock $pin]} continue
    set slew [slew_of $pin]
    if {$slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend over [$net getName] [list $slew $pin $iterm]
  }
  set tag [string map {/ _} [file tail $::out]]_[string map {" " _} $label]
  set buffers 0
  dict for {name violators} $over {
    set net [$::block findNet $name]
    set driver [driver_iterm $net]
    lassign [lindex [lsort -real -decreasing -index 0 $violators] 0] worst worst_pin worst_iterm
    if {$driver eq ""} {
      note [format "wire slew: %s has no cell driver, %d loads left over %s ps (worst %.1f ps)" \
        $name [llength $violators] $limit $worst]
      continue
    }
    set loads {}
    set timer_pins {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $worst_pin] -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq $driver} continue
      if {[distance $iterm $worst_iterm] < [distance $iterm $driver]} {
        lappend loads $iterm
        lappend timer_pins $pin
      }
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    set xs [lmap iterm $loads { lindex [$iterm getAvgXY] 1 }]
    set ys [lmap iterm $loads { lindex [$iterm getAvgXY] 2 }]
    set x [ord::dbu_to_microns [expr {($driver_x + ([tcl::mathop::+ {*}$xs]) / [llength $xs]) / 2}]]
    set y [ord::dbu_to_microns [expr {($driver_y + ([tcl::mathop::+ {*}$ys]) / [llength $ys]) / 2}]]
    insert_buffer -buffer_cell $::env(ECO_WIRE_BUFFER) \
      -load_pins $timer_pins -location [list $x $y] \
      -buffer_name "eco_wire_${tag}_$buffers" -net_name "eco_wire_${tag}_${buffers}_net"
    set new_net [[lindex $loads 0] getNet]
    if {$new_net eq $net} { error "wire slew: insert_buffer put no buffer ahead of loads of $name" }
    note [format "wire slew: %s, %d loads over %s ps (worst %.1f ps at %s); a buffer for %d loads at (%.1f, %.1f) um" \
      $name [llength $violators] $limit $worst [get_full_name $worst_pin] [llength $loads] $x $y]
    incr buffers
  }
  note "wire slew: [dict size $over] nets with loads over $limit ps, $buffers buffers added"
}

# The resizer buffers a net by the wire values of set_wire_rc. The routed
# nets that fail the slew check run on M2 and M3 through the tile channels at
# about 110 ohm/um and 0.2 fF/um (run T11's extraction), against the
# platform's 32 ohm/um: on T6 a net of 85 um that repair_design buffered by
# the platform's values came back from the route at 756 ps. Its buffering
# therefore takes the channels' values, and the timing repairs the platform's.
proc repair {label steps} {
  global_route -start_incremental
  if {"clock" in $steps} { clock_slew $label }
  if {"design" in $steps} {
    set_wire_rc -signal -resistance $::env(ECO_WIRE_RES) -capacitance $::env(ECO_WIRE_CAP)
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    source $::env(PLATFORM_DIR)/setRC.tcl
    wire_slew $label
  }
  if {"hold" in $steps} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  # buffer removal crashes (signal 11 in Resizer::stitchTrees) on nets with
  # extracted parasitics, and gate cloning connects clones to nets that are
  # left alone (ODB-0373). The setup repair sizes cells and swaps their
  # threshold voltage and pins, and buffers nothing: repair_timing times the
  # nets of the routed design on the global route stored in the database,
  # which misses connections of some nets, so that buffering along it stops
  # (RSZ-0074). This step used to buffer once a step before it had added a
  # cell, since the design then no longer counts as routed: on run R5 round
  # 4 stopped with RSZ-0074 at u_reduce/_0877_ after the hold step had added
  # one buffer; rounds 2 and 3 had inserted 1 and 6 buffers and ended at
  # -24.4 ps on the resizer's estimate (u_part3/scan_in[1]). On round 3's
  # result, the same repair with buffering stopped with RSZ-0074 as well, and
  # without it left every endpoint at +14.6 ps or more on that estimate,
  # except a port feedthrough already at its fastest cells (+3.3 ps)
  if {"setup" in $steps} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_gate_cloning -skip_buffering
  }
  # the setup repair's resizing can break hold again
  if {"hold" in $steps && "setup" in $steps} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  legalize_and_strip $label
  global_route -end_incremental
}

# farads and ohms of one capacitance and one resistance unit of a SPEF file
proc spef_units {file} {
  set scale {FF 1e-15 PF 1e-12 OHM 1 KOHM 1e3}
  set channel [open $file]
  for {set i 0} {$i < 20 && [gets $channel line] >= 0} {incr i} {
    if {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> value unit]} { set cap [expr {$value * [dict get $scale $unit]}] }
    if {[regexp {^\*R_UNIT (\S+) (\S+)} $line -> value unit]} { set res [expr {$value * [dict get $scale $unit]}] }
  }
  close $channel
  return [list $cap $res]
}

# one SPEF for the corner: the extracted parasitics of the nets that keep
# their wires and the global route's estimate of the changed nets, in the
# extraction's units. read_spef replaces all parasitics of a corner, so the
# two cannot be read one after the other
proc merge_parasitics {corner} {
  global unrouted
  set merged [open $::out/eco_merged_$corner.spef w]
  set extracted [open $::out/eco_before.spef]
  set skip {}
  set keep 1
  while {[gets $extracted line] >= 0} {
    if {[regexp {^\*D_NET (\S+)} $line -> id]} {
      set keep [expr {![dict exists $skip $id]}]
    } elseif {[regexp {^(\*[0-9]+) (.*)$} $line -> id name] && [dict exists $unrouted [string map {\\ {}} $name]]} {
      dict set skip $id 1
    }
    if {$keep} { puts $merged $line }
  }
  close $extracted

  # the estimate names the nets and pins in full
  set file $::out/eco_global_route_$corner.spef
  lassign [spef_units $::out/eco_before.spef] cap res
  lassign [spef_units $file] cap_estimated res_estimated
  set scale [dict create CAP [expr {$cap_estimated / $cap}] RES [expr {$res_estimated / $res}]]
  set estimated [open $file]
  set count 0
  set keep 0
  set section ""
  while {[gets $estimated line] >= 0} {
    set tokens [split $line]
    switch -glob -- $line {
      {\*D_NET *} {
        set keep [dict exists $unrouted [string map {\\ {}} [lindex $tokens 1]]]
        incr count $keep
        lset tokens 2 [expr {[lindex $tokens 2] * [dict get $scale CAP]}]
      }
      {\*CAP} - {\*RES} { set section [string range $line 1 end] }
      {\*END} { set section "" }
      default {
        if {$section ne ""} { lset tokens end [expr {[lindex $tokens end] * [dict get $scale $section]}] }
      }
    }
    if {$keep} { puts $merged [join $tokens] }
  }
  close $estimated
  close $merged
  note "$corner corner: [dict size $unrouted] changed nets, [dict size $skip] left out of the extraction,\
 $count taken from the global route"
}

# A round of threshold voltage swaps alone (ECO_REPAIR vt) keeps every cell's
# layout, so no wire changes and the extraction of its input times it exactly.
# A routing round re-routes many times the nets that its repair changes (on
# run R6, 3,924 nets for 388 changed in round 2), and paths that it did not
# touch then moved by 15 ps and more; a trial of these swaps on R6's round 2
# took it from -8.8 to +0.5 ps at SS and from -0.3 to 0.0 ps hold at FF with
# 24 swaps, the extraction read again after them giving the same figures.
# Setup: the cells of each path under the setup margin one step faster,
# where the cell's hold slack keeps the hold margin. Hold: the cells of each
# path under the hold margin one step slower, where the cell's setup slack
# keeps the setup margin. Clock: for a path still under the setup margin, the
# leaf buffer of its launching register one step faster, or that of its
# capturing register one step slower, where neither the design's worst setup
# slack nor its worst hold slack gets worse. Each swap stands only if its
# endpoint gains. The ECO's cells to avoid (DONT_USE_CELLS) do not bind a swap
# between twins of a cell that is already in place
proc vt_parts {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base vt]} { return [list $base $vt] }
  return {}
}
# the twin one step faster (1) or slower (-1) with the same layout, or ""
proc vt_twin {master step} {
  set parts [vt_parts $master]
  if {$parts eq ""} { return "" }
  lassign $parts base vt
  set order {R L SL}
  set i [expr {[lsearch $order $vt] + $step}]
  if {$i < 0 || $i >= [llength $order]} { return "" }
  set twin $base[lindex $order $i]
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [layout $twin] ne [layout $master]} { return "" }
  return $twin
}
proc vt_swap_to {inst master} {
  # the slow and fast libraries both hold the master: the timer maps it to each corner
  replace_cell $inst [lindex [get_lib_cells */$master] 0]
}
# a cell's worst slack of one kind (slack_max or slack_min) over its pins, in ps
proc vt_cell_slack {inst property} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc vt_is_clock_cell {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} { return 1 }
  }
  return 0
}
proc vt_worst {side} {
  return [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
  }]]
}
proc vt_endpoint {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports $name] }
  return $pin
}
# endpoints under the margin (ps) on side max or min: each as its name, its
# path's data cells (the launching register included) and the clock pin that
# launches it. A path object does not outlive a change of the netlist, so
# only names leave here
proc vt_paths {side margin} {
  set result {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set cells {}
    set launch ""
    # the path's pins run from its endpoint back to the clock source
    foreach pin [[$end path] pins] {
      set direction [get_property $pin direction]
      if {$launch eq "" && $direction eq "input" && [sta::is_clock $pin]} { set launch [get_full_name $pin] }
      if {$direction ne "output" || [get_property $pin is_port]} continue
      set inst [get_cells -of_objects $pin]
      if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] || [vt_is_clock_cell $inst]} continue
      lappend cells [get_full_name $inst]
    }
    lappend result [list [get_full_name [$end pin]] [lsort -unique $cells] $launch]
  }
  return $result
}
# data cells of paths under the margin one step faster (side max) or slower (min)
proc vt_data {side} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
  set hold_margin $::env(ECO_HOLD_MARGIN)
  if {$side eq "max"} {
    lassign [list slack_max slack_min 1 $setup_margin $hold_margin] own other step margin other_margin
  } else {
    lassign [list slack_min slack_max -1 $hold_margin $setup_margin] own other step margin other_margin
  }
  set swaps 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    set paths [vt_paths $side $margin]
    set done 0
    foreach path $paths {
      lassign $path end_name cells
      set end [vt_endpoint $end_name]
      foreach name $cells {
        set before [get_property $end $own]
        if {$before >= $margin} break
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        set twin [vt_twin $master $step]
        if {$twin eq ""} continue
        vt_swap_to $inst $twin
        if {[get_property $end $own] <= $before + 0.05 || [vt_cell_slack $inst $other] < $other_margin} {
          vt_swap_to $inst $master
        } else {
          incr done
        }
      }
    }
    note "vt [expr {$side eq "max" ? "setup" : "hold"}] pass $pass: [llength $paths] endpoints under $margin ps, $done cells swapped"
    incr swaps $done
    if {$done == 0} break
  }
  return $swaps
}
# the clock pin's leaf driver of the launching (faster) and capturing (slower) register
proc vt_clock {} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
  set hold_margin $::env(ECO_HOLD_MARGIN)
  set candidates {}
  foreach path [vt_paths max $setup_margin] {
    lassign $path end_name cells launch
    set end [vt_endpoint $end_name]
    set clock_pins {}
    if {$launch ne ""} { lappend clock_pins [get_pins $launch] 1 }
    if {[llength [get_pins -quiet $end_name]]} {
      foreach pin [get_pins -of_objects [get_cells -of_objects [get_pins $end_name]] -filter "direction == input"] {
        if {[sta::is_clock $pin]} { lappend clock_pins $pin -1 }
      }
    }
    foreach {pin step} $clock_pins {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend candidates [list $end_name [get_full_name [get_cells -of_objects $driver]] $step]
      }
    }
  }
  set swaps 0
  foreach candidate $candidates {
    lassign $candidate end_name name step
    set end [vt_endpoint $end_name]
    set before [get_property $end slack_max]
    if {$before >= $setup_margin} continue
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set twin [vt_twin $master $step]
    if {$twin eq ""} continue
    set worst_setup [vt_worst max]
    set worst_hold [vt_worst min]
    vt_swap_to $inst $twin
    set after [get_property $end slack_max]
    if {$after <= $before + 0.05 || [vt_worst max] < min($worst_setup, $setup_margin) - 0.05
        || [vt_worst min] < min($worst_hold, $hold_margin)} {
      vt_swap_to $inst $master
    } else {
      incr swaps
      note [format "vt clock: %s %s to %s, %s from %.1f to %.1f ps" $name $master $twin $end_name $before $after]
    }
  }
  note "vt clock: $swaps leaf buffers swapped"
  return $swaps
}

if {$step eq "repair" && $::env(ECO_REPAIR) eq "vt"} {
  # a threshold voltage swap marks its nets for the global router, which must
  # be started for that (without it the swap stops with signal 11)
  if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  } else {
    source $::env(FASTROUTE_TCL)
  }
  set start [clock seconds]
  set cells_before [cells]
  foreach corner $::env(CORNERS) { read_spef -corner $corner $out/eco_before.spef }
  constrain
  global_route -start_incremental
  set swaps [vt_data max]
  incr swaps [vt_data min]
  incr swaps [vt_data max]
  incr swaps [vt_clock]
  # the incremental global route is left open: closing it routes the swapped
  # cells' nets again and takes their wires (on a trial, 283 nets lost them)
  timing "after $swaps threshold voltage swaps, on the extraction"
  # nothing but swaps to a master of the same layout
  set changes {}
  set swapped 0
  set cells_after [cells]
  dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} { lappend changes "$name added"; continue }
    lassign $cell master location orient pins
    lassign [dict get $cells_before $name] master_before location_before orient_before pins_before
    if {$master ne $master_before} {
      if {[layout $master] ne [layout $master_before]} { lappend changes "$name resized to $master" }
      incr swapped
    }
    if {$location ne $location_before || $orient ne $orient_before} { lappend changes "$name moved" }
    if {$pins ne $pins_before} { lappend changes "$name connected otherwise" }
  }
  dict for {name cell} $cells_before { if {![dict exists $cells_after $name]} { lappend changes "$name removed" } }
  if {[llength $changes]} { error "eco: the vt round changed more than thresholds: [join [lrange $changes 0 9] {, }]" }
  note "vt round: $swapped cells swapped to the same layout, nothing else changed; it took [expr {[clock seconds] - $start}] s"
  write_db $out/eco_repaired.odb
  exit
}

if {$step eq "repair"} {
  if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  } else {
    source $::env(FASTROUTE_TCL)
  }
  set_dont_use $::env(DONT_USE_CELLS)
  set start [clock seconds]
  remove_fillers
  set cells_before [cells]
  set unrouted {}

  # the placement estimate makes the resizer estimate the wire of each net
  # that it changes; the other nets keep the extracted parasitics read after
  # it. While the design is still routed, repair_timing takes the global
  # route for its estimates instead
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) { read_spef -corner $corner $out/eco_before.spef }
  constrain

  repair "first repair" $::env(ECO_REPAIR)
  timing "after the first repair, changed nets on the resizer's estimate"

  # the second repair sees the nets without wires on the global route. The
  # placement estimate after it clears the nets that legalization changed,
  # which the resizer refuses to start with (EST-0104), and keeps the
  # resizer's own estimates on the placement. The setup repair runs only in
  # the first: in the second, each cell it resized put a net that keeps its
  # wire on the placement estimate, and on T6 it went from -29.3 to -38.4 ps
  estimate_parasitics -global_routing -spef_file $out/eco_global_route.spef
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    merge_parasitics $corner
    read_spef -corner $corner $out/eco_merged_$corner.spef
  }
  timing "before the second repair, nets without wires on the global route"
  repair "second repair" [lsearch -all -inline -not -regexp $::env(ECO_REPAIR) {^(setup|clock)$}]
  timing "after the second repair, its changed nets on the placement estimate"
  note "repair, legalization and global route took [expr {[clock seconds] - $start}] s"
  write_db $out/eco_repaired.odb
  exit
}

source $out/eco_before.tcl

# one pass of the router over the die in its incremental mode routes only the
# nets without wires; its later passes work only where violations are left,
# with costs that rise every seven passes as in the router's own schedule
set start [clock seconds]
set vt_round [expr {$::env(ECO_REPAIR) eq "vt"}]
if {$vt_round} {
  # the vt round keeps every wire and the fill: nothing to route
  set violations 0
  note "vt round: no routing"
} else {
  detailed_route -single_step_dr -output_drc $out/eco_drc.rpt -verbose 1
  drt::step_dr 7 0 3 8 0 8 0.95 3 true
  set violations [drt::detailed_route_num_drvs]
  note "router incremental pass: $violations violations"
  for {set pass 0} {$pass < $::env(ECO_ROUTE_PASSES) && $violations > 0} {incr pass} {
    set scale [expr {1 << ($pass / 7)}]
    drt::step_dr 7 [expr {-($pass % 7)}] 8 [expr {8 * $scale}] [expr {32 * $scale}] [expr {16 * $scale}] 0.95 0 false
    set violations [drt::detailed_route_num_drvs]
    note "router pass [expr {$pass + 1}]: $violations violations"
  }
  drt::step_end
  set violations [drt::detailed_route_num_drvs]
  note "detailed route took [expr {[clock seconds] - $start}] s, $violations violations left"
}
set open [expr {![design_is_routed -verbose]}]
if {!$vt_round} { filler_placement $::env(FILL_CELLS) }
check_placement -verbose

lassign [wires] length_after wires_after
write_db $out/eco.odb
write_verilog $out/eco.v
write_def $out/eco.def
extract eco
constrain
timing "after"
set slacks_after [slacks]
set rerouted 0
set new 0
dict for {name data} $wires_after {
  if {![dict exists $wires_before $name]} {
    incr new
  } elseif {[dict get $wires_before $name] ne $data} {
    incr rerouted
  }
}
set lost [llength [lmap name [dict keys $wires_before] { if {[dict exists $wires_after $name]} continue; set name }]]
note "nets routed again: [expr {$rerouted + $new}] ($new new, $rerouted changed), of [dict size $wires_after] routed nets;\
 $lost nets routed before have no wire now"
note [format "wire length after: %.1f um (%+.1f um)" $length_after [expr {$length_after - $length_before}]]

# verdict: a violation the router left, an open net, or a corner or the max
# slew checks failing by more than before: before this round, or before the
# first round that ECO_BASELINE names (its eco_before.tcl). A round that
# ECO_ALLOW_WORSE lets through may fail by more, since a later round repairs
# its result: on the top of the make signoff run of d0e6fee the first round
# went from -30.8 to -41.4 ps at SS, as its repair timed the nets it changed on
# the placement estimate
set baseline $slacks_before
if {[env_var_exists_and_non_empty ECO_BASELINE]} {
  set channel [open $::env(ECO_BASELINE)]
  set baseline [lindex [gets $channel] 2]
  close $channel
}
set failures {}
if {$violations > 0} { lappend failures "$violations routing violations" }
if {$open} { lappend failures "nets left open" }
if {$vt_round && $rerouted + $new + $lost > 0} {
  lappend failures "the vt round changed the wires of [expr {$rerouted + $new + $lost}] nets"
}
set worse {}
dict for {key after} $slacks_after {
  set before [dict get $baseline $key]
  if {$after < 0 && $after < $before - 0.05e-12} {
    lappend worse "worst slack $key from [ps $before] to [ps $after] ps"
  }
}
if {[llength $worse] && [env_var_equals ECO_ALLOW_WORSE 1]} {
  note "worse than before, let through for a later round: [join $worse {; }]"
} else {
  lappend failures {*}$worse
}
if {[llength $failures]} {
  note "FAIL [join $failures {; }]"
  close $report
  exit 1
}
note "PASS: 0 routing violations, no open net, no failing corner or max slew worse than before"

# a result with no negative slack in any corner and no slew violation is
# marked clean, so that a caller can stop its rounds there
set negative [lmap {key slack} $slacks_after { if {$slack >= 0} continue; set key }]
if {[llength $negative]} {
  note "negative slack left: [join $negative {, }]"
} else {
  close [open $out/eco_clean w]
  note "clean: no negative slack and no slew violation left"
}
close $report
