# The top's budget round: threshold voltage swaps alone, on the ECO's result, that bring each
# port of each partition instance within its budget as the flat check judges it (make measures,
# flow/measure/flat_timing.tcl). The ECO times the partitions by a view that holds only the max
# side of the budgets, at one input slew: on run R7 the flat check then found window inputs at
# up to 300.4 ps against 300 ps and result outputs down to -62.9 ps against the -50 ps minimum,
# where the result stations are clocked 63 ps after the partition's registers at SS.
#
# The flat check, run on the ECO's result, gives each port's figure (its equivalent external
# delay) by corner and check. Here the top alone gives the same port a time of its own: at an
# input, the arrival at the instance's pin; at an output, the required time there; each from the
# clock's arrival at the instance's clock pin. Between the two lies only the partition's inside,
# which a swap at the top does not change, so each figure moves with the top's time, up for an
# input and down for an output. A port is a target while its figure is within BUDGET_MARGIN of
# its budget. For each target, the top's cells on its worst path, then the buffers on the clock
# path of the register at the path's other end (leaf first), are swapped one step: data cells
# faster where the port needs an earlier arrival or a later required time and slower where the
# opposite, clock buffers so that that register's clock comes earlier or later as the port
# needs. A swap stands only if the target gains, no port within BUDGET_WATCH of its budget loses
# below the margin, and neither the design's worst setup nor its worst hold slack falls below the
# smaller of its value before and the ECO's margin. Buffers on the clock paths of the partition
# instances are left alone, so that their clock pins keep their arrivals.
#
# As the ECO's vt round, the swaps keep every wire and fill cell, the incremental global route
# stays open (a swap without it stops with signal 11, and closing it routes the swapped nets
# again), and the round fails if anything but a swap to a twin of the same layout changed.
#
# env: BUDGET_ODB (the ECO's database), BUDGET_SPEF (its extraction), BUDGET_SDC, BUDGET_FIGURES
# (the flat check's port figures: a list of corner and file, ss and ff), BUDGET_OUT,
# BUDGET_MARGIN, BUDGET_WATCH, BUDGET_SETUP_MARGIN and BUDGET_HOLD_MARGIN (ps)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set out $::env(BUDGET_OUT)
set inputs [list $::env(BUDGET_ODB) $::env(BUDGET_SPEF) $::env(BUDGET_SDC)]
foreach {corner file} $::env(BUDGET_FIGURES) { lappend inputs $file }
foreach input $inputs {
  if {![file readable $input]} { error "budget round could not run: no readable file $input" }
}
file mkdir $out
set report [open $out/budget_report.txt w]
proc note {line} {
  puts $::report $line
  flush $::report
  puts "budget: $line"
}
set margin $::env(BUDGET_MARGIN)
set watch $::env(BUDGET_WATCH)
set setup_margin $::env(BUDGET_SETUP_MARGIN)
set hold_margin $::env(BUDGET_HOLD_MARGIN)
note "[file tail $::env(BUDGET_ODB)] with [file tail $::env(BUDGET_SPEF)] under [file tail $::env(BUDGET_SDC)]:\
 margin $margin ps, watch $watch ps, setup margin $setup_margin ps, hold margin $hold_margin ps"

read_db $::env(BUDGET_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(BUDGET_SPEF) }
set ::clock_tree_built 1
source $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
# the flat check's corners by the session's names
set scene_of {ss slow ff fast}

# the flat check's figures of the judged ports: entries of instance, port, corner, check,
# figure and budget. A file that does not end as the check writes it is no result
set entries {}
foreach {corner file} $::env(BUDGET_FIGURES) {
  if {![dict exists $scene_of $corner]} { error "budget round: no corner $corner" }
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $lines end] ne "# complete"} { error "budget round: $file is incomplete" }
  set count 0
  foreach line $lines {
    if {[string match "#*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 6} { error "budget round: unparsed line in $file: $line" }
    lassign $fields instance port check figure budget judged
    if {$judged ne "judged"} continue
    if {![string is double -strict $figure] || ![string is double -strict $budget] || $check ni {max min}} {
      error "budget round: unparsed line in $file: $line"
    }
    lappend entries [list $instance $port $corner $check $figure $budget]
    incr count
  }
  if {!$count} { error "budget round: $file holds no judged port" }
}
note "[llength $entries] judged figures of the flat check"

proc ps {value} { sta::time_sta_ui $value }

# the clock's arrival at an instance's clock pin by scene and side, read from a path's report
proc clock_pin_arrival {instance scene side} {
  set cell [get_cells $instance]
  set clock_pin ""
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} { set clock_pin [get_full_name $pin] }
  }
  if {$clock_pin eq ""} { error "budget round: $instance has no clock pin" }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {![llength [find_timing_paths -through $pin -path_delay $side -scenes [sta::find_scene $scene]]]} continue
    sta::redirect_string_begin
    report_checks -through $pin -path_delay $side -scenes [sta::find_scene $scene] -format full_clock_expanded -digits 4
    set text [sta::redirect_string_end]
    if {[regexp -line "^\\s*\\S+\\s+(\\S+) \\^ [string map {[ \\[ ] \\]} $clock_pin] \\(" $text -> arrival]} {
      return $arrival
    }
  }
  error "budget round: no clock arrival at $clock_pin"
}

# the top's own time at a port of one instance, in ps from the clock at its clock pin: the
# arrival at an input pin, the required time at an output pin; "" where nothing is timed
proc top_time {instance port scene check} {
  set pin [get_pins $instance/$port]
  set paths [find_timing_paths -through $pin -path_delay $check -scenes [sta::find_scene $scene]]
  if {![llength $paths]} { return "" }
  set path [lindex $paths 0]
  set arrival ""
  foreach point [get_property $path points] {
    if {[get_property $point pin] eq $pin} { set arrival [get_property $point arrival]; break }
  }
  if {$arrival eq ""} { error "budget round: the path through $instance/$port does not hold its pin" }
  set side [expr {$check eq "max" ? "late" : "early"}]
  set clock [dict get $::clock_arrival "$instance $scene $side"]
  if {[get_property $pin direction] eq "input"} { return [expr {$arrival - $clock}] }
  set slack [get_property $path slack]
  return [expr {($check eq "max" ? $arrival + $slack : $arrival - $slack) - $clock}]
}

# the instances' clock pins keep their arrivals: the buffers on their clock paths are never swapped
set clock_arrival {}
set instances [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
foreach instance $instances {
  foreach scene [dict values $scene_of] {
    dict set clock_arrival "$instance $scene early" [clock_pin_arrival $instance $scene min]
    dict set clock_arrival "$instance $scene late" [clock_pin_arrival $instance $scene max]
  }
}
foreach {key value} $clock_arrival { note [format "clock at %s: %.1f ps" $key $value] }

# a figure moves with the top's time: up with an input's arrival, down with an output's required time
proc direction_sign {instance port} {
  return [expr {[get_property [get_pins $instance/$port] direction] eq "input" ? 1 : -1}]
}
# each entry's offset, the part of the figure inside the partition
set offset {}
set sign {}
set figures {}
foreach entry $entries {
  lassign $entry instance port corner check figure budget
  set time [top_time $instance $port [dict get $scene_of $corner] $check]
  if {$time eq ""} { error "budget round: $instance/$port is timed flat at $corner ($check) but not at the top" }
  set key [list $instance $port $corner $check]
  dict set sign $key [direction_sign $instance $port]
  dict set offset $key [expr {$figure - [dict get $sign $key] * $time}]
  dict set figures $key [list $figure $budget]
}
# room left to the budget, in ps: negative outside
proc room {key} {
  lassign $key instance port corner check
  set time [top_time $instance $port [dict get $::scene_of $corner] $check]
  if {$time eq ""} { error "budget round: $instance/$port lost its timing at $corner ($check)" }
  set figure [expr {[dict get $::offset $key] + [dict get $::sign $key] * $time}]
  set budget [lindex [dict get $::figures $key] 1]
  return [expr {$check eq "max" ? $budget - $figure : $figure - $budget}]
}
proc worst_rooms {keys} {
  set result {}
  foreach key $keys { dict set result $key [room $key] }
  return $result
}
proc summary {label rooms} {
  set outside 0
  set worst ""
  dict for {key value} $rooms {
    if {$value < 0} { incr outside }
    if {$worst eq "" || $value < [dict get $rooms $worst]} { set worst $key }
  }
  note [format "%s: %d figures outside their budget, least room %.1f ps (%s)" $label $outside \
    [dict get $rooms $worst] $worst]
}

# room left to each figure as the flat check gives it
set rooms {}
dict for {key values} $figures {
  lassign $values figure budget
  dict set rooms $key [expr {[lindex $key 3] eq "max" ? $budget - $figure : $figure - $budget}]
}
summary "before" $rooms

# threshold voltage twins, the swap and the test for a clock cell as the ECO's vt round has them:
# its procedures, taken from its text
set channel [open [file join [file dirname [info script]] eco.tcl]]
set eco_text [read $channel]
close $channel
foreach name {layout vt_parts vt_twin vt_swap_to vt_is_clock_cell} {
  if {![regexp "\nproc $name \\{.*?\n\\}\n" $eco_text definition]} {
    error "budget round: no procedure $name in flow/eco/eco.tcl"
  }
  eval $definition
}
proc worst {side} {
  return [tcl::mathfunc::min {*}[lmap scene [dict values $::scene_of] {
    ps [sta::worst_slack_scene [sta::find_scene $scene] $side]
  }]]
}
# the buffers on the clock path of a register's clock pin, leaf first
proc clock_buffers {clock_pin} {
  set result {}
  set pin $clock_pin
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set inst [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    if {[llength $inputs] != 1} break
    lappend result [get_full_name $inst]
    set pin $inputs
  }
  return $result
}
set frozen {}
foreach instance $instances {
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    if {[sta::is_clock $pin]} { foreach name [clock_buffers $pin] { dict set frozen $name 1 } }
  }
}
note "[dict size $frozen] buffers on the partition instances' clock paths left alone"

# the swaps to try for one target: each as cell and step
proc candidates {key} {
  lassign $key instance port corner check
  set pin [get_pins $instance/$port]
  set path [lindex [find_timing_paths -through $pin -path_delay $check -scenes [sta::find_scene [dict get $::scene_of $corner]]] 0]
  set input [expr {[get_property $pin direction] eq "input"}]
  # an input wants an earlier arrival at max and a later one at min; an output a later required
  # time at max and an earlier one at min: data cells faster for the first, slower for the second
  set data_step [expr {$check eq "max" ? 1 : -1}]
  set data {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] ne "output" || [get_property $point_pin is_port]} continue
    set inst [get_cells -of_objects $point_pin]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] || [vt_is_clock_cell $inst]} continue
    lappend data [get_full_name $inst]
  }
  # the register at the path's other end: the launching one of an input, the capturing one of
  # an output. Its clock earlier moves an input's arrival and an output's required time earlier
  set clock_step [expr {$input ? $data_step : -$data_step}]
  if {$input} {
    set register_pin [get_property $path startpoint]
  } else {
    set register_pin [get_property $path endpoint_clock_pin]
  }
  set clock {}
  if {$register_pin ne "" && $register_pin ne "NULL"} {
    set register [get_cells -quiet -of_objects $register_pin]
    if {$register ne ""} {
      foreach clock_pin [get_pins -of_objects $register -filter "direction == input"] {
        if {![sta::is_clock $clock_pin]} continue
        foreach name [clock_buffers $clock_pin] {
          if {![dict exists $::frozen $name]} { lappend clock $name }
        }
      }
    }
  }
  set result {}
  foreach name [lreverse $data] { lappend result [list $name $data_step] }
  foreach name $clock { lappend result [list $name $clock_step] }
  return $result
}

set start [clock seconds]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
} else {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

set swaps 0
for {set pass 1} {$pass <= 4} {incr pass} {
  # the figures that a swap may move: those within the watch of their budget
  set watched [dict keys [dict filter $rooms script {key value} { expr {$value < $watch} }]]
  set targets [lsort -real -index 1 [lmap key $watched {
    if {[dict get $rooms $key] >= $margin} continue
    list $key [dict get $rooms $key]
  }]]
  note "pass $pass: [llength $targets] targets under $margin ps of room, [llength $watched] figures watched"
  if {![llength $targets]} break
  set done 0
  foreach target $targets {
    set key [lindex $target 0]
    foreach candidate [candidates $key] {
      lassign $candidate name step
      set before [room $key]
      if {$before >= $margin} break
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      set twin [vt_twin $master $step]
      if {$twin eq ""} continue
      set setup_before [worst max]
      set hold_before [worst min]
      set watched_before [worst_rooms $watched]
      vt_swap_to $inst $twin
      set after [room $key]
      set keep [expr {$after > $before + 0.05 && [worst max] >= min($setup_before, $setup_margin) - 0.05
        && [worst min] >= min($hold_before, $hold_margin)}]
      if {$keep} {
        dict for {other value} [worst_rooms $watched] {
          if {$value < min([dict get $watched_before $other], $margin) - 0.01} { set keep 0; break }
        }
      }
      if {!$keep} {
        vt_swap_to $inst $master
        continue
      }
      incr done
      note [format "%s %s to %s: %s from %.1f to %.1f ps of room" $name $master $twin $key $before $after]
    }
  }
  incr swaps $done
  set rooms [worst_rooms [dict keys $offset]]
  summary "after pass $pass, $done swaps" $rooms
  if {!$done} break
}

# nothing but swaps to a master of the same layout
set changes {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} { lappend changes "$name added"; continue }
  lassign [dict get $cells_before $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    if {[layout [[$inst getMaster] getName]] ne [layout $master]} { lappend changes "$name resized" }
    incr swapped
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend changes "$name moved" }
}
if {[dict size $cells_before] != [llength [$block getInsts]]} { lappend changes "cells removed" }
if {[llength $changes]} { error "budget round: more than thresholds changed: [join [lrange $changes 0 9] {, }]" }
note [format "%d cells swapped in %d s; worst setup %.1f ps, worst hold %.1f ps (both corners)" $swapped \
  [expr {[clock seconds] - $start}] [worst max] [worst min]]
set outside [dict size [dict filter $rooms script {key value} { expr {$value < 0} }]]
write_db $out/eco_repaired.odb
if {$outside} { error "budget round: $outside figures stay outside their budget" }
note "every judged figure within its budget on the top's own timing"
