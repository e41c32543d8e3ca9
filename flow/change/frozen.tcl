# The change order's last session (flow/change/change.mk): what the patched top changed against
# its start, for sign-off's frozen check. env: CHANGE_START (the start), CHANGE_FINAL (the
# patched top), CHANGE_EXCEPT (the except list to write, TOML), CHANGE_FIGURES (the report to
# write), CHANGE_EXCEPT_HEADER (the list's first line, which names its generator and run).
# The stage's steps remove fillers, which go back around the new cells, and an ECO round's
# legalization may move the cells that it resized. The frozen check takes no filler into
# account, and fails on an except name that matches no change, so only those moved cells are
# listed. A start cell removed or moved otherwise, or a cell of the start's clock tree moved or
# resized, fails the session
source [file join [file dirname [info script]] common.tcl]
require "change frozen" [list $::env(CHANGE_START) $::env(CHANGE_FINAL)]
file mkdir [file dirname $::env(CHANGE_FIGURES)]
set change_report [open $::env(CHANGE_FIGURES) w]
puts $change_report "# made by make top-change (flow/change/frozen.tcl): the patched top against its start"

proc block_of {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}
set start [block_of $::env(CHANGE_START)]
set final [block_of $::env(CHANGE_FINAL)]
note "the change against its start: [file tail $::env(CHANGE_FINAL)] against $::env(CHANGE_START)"

# the start's clock tree: the cells that drive its clock nets (buffers, inverters and clock
# gates); its sinks are judged as other cells
set clock_cells {}
foreach net [$start getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set clock_cells [[$iterm getInst] getName] 1 }
  }
}
if {![dict size $clock_cells]} { error "change frozen: the start has no cell that drives a clock net" }

set cells_start [cell_table $start]
set cells_final [cell_table $final]
set counts [dict create added 0 added_fillers 0 removed_fillers 0 resized 0 resized_fillers 0 moved 0]
set added_masters {}
set except {}
set wrong {}
dict for {name cell} $cells_final {
  if {[dict exists $cells_start $name]} continue
  if {[lindex $cell 3] eq "CORE_SPACER"} {
    dict incr counts added_fillers
  } else {
    dict incr counts added
    dict incr added_masters [lindex $cell 0]
  }
}
dict for {name cell} $cells_start {
  lassign $cell master location orient type
  if {![dict exists $cells_final $name]} {
    if {$type eq "CORE_SPACER"} {
      dict incr counts removed_fillers
    } else {
      lappend wrong "$name removed"
    }
    continue
  }
  lassign [dict get $cells_final $name] final_master final_location final_orient
  set resized [expr {$final_master ne $master}]
  set moved [expr {$final_location ne $location || $final_orient ne $orient}]
  if {($resized || $moved) && [dict exists $clock_cells $name]} {
    lappend wrong "$name of the clock tree [expr {$moved ? {moved} : {resized}}]"
    continue
  }
  if {$resized} { dict incr counts [expr {$type eq "CORE_SPACER" ? "resized_fillers" : "resized"}] }
  if {$moved} {
    dict incr counts moved
    if {$resized} {
      dict lappend except "cells that an ECO round resized and its legalization moved" $name
    } else {
      lappend wrong "$name moved"
    }
  }
}
if {[llength $wrong]} {
  note "FAIL [llength $wrong] cells of the start changed where no step of the stage may change them:\
 [join [lrange $wrong 0 9] {, }]"
  close $change_report
  exit 1
}

# the wires: nets of the start routed otherwise, and new nets
set nets_start [net_table $start 1]
set nets_final [net_table $final 1]
set rerouted 0
set new 0
dict for {name entry} $nets_final {
  if {![dict exists $nets_start $name]} {
    incr new
  } elseif {[lindex [dict get $nets_start $name] 1] ne [lindex $entry 1]} {
    incr rerouted
  }
}
set gone [llength [lmap name [dict keys $nets_start] { if {[dict exists $nets_final $name]} continue; set name }]]

note "cells added: [dict get $counts added]\
 ([join [lmap {master count} $added_masters { string cat "$count $master" }] {, }]),\
 and [dict get $counts added_fillers] fillers"
note "(fillers are counted apart: the frozen check takes no filler into account)"
note "cells removed: 0, and [dict get $counts removed_fillers] fillers"
note "cells resized: [dict get $counts resized], and [dict get $counts resized_fillers] fillers"
note "cells moved: [dict get $counts moved], each one that an ECO round resized"
note "nets rerouted: [expr {$rerouted + $new}] ($rerouted of the start's nets routed otherwise, $new new);\
 $gone nets of the start gone"
note "clock tree: none of its [dict size $clock_cells] cells moved or resized"

# the except list, one group for each reason, named as the frozen check prints them: hierarchy
# by a dot, no escapes
set list [open $::env(CHANGE_EXCEPT) w]
puts $list $::env(CHANGE_EXCEPT_HEADER)
puts $list "\[frozen\]"
puts $list "except = \["
dict for {reason names} $except {
  puts $list "  # $reason: [llength $names]"
  foreach name $names { puts $list "  \"[string map {/ . \\ {}} $name]\"," }
}
puts $list "\]"
close $list
note "except list: [tcl::mathop::+ 0 {*}[lmap {reason names} $except { llength $names }]] cells in\
 [file tail $::env(CHANGE_EXCEPT)]"
close $change_report
