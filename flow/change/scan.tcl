# The change order's scan session (flow/change/change.mk): the scan enable step on the start,
# then an incremental route of the nets whose pins it changed. env: CHANGE_START (the signed-off
# top), CHANGE_SPEF (its extraction, made by the check session before), CHANGE_SCAN_ENABLE (the
# step's script, with CHANGE_SCAN_SDC, CHANGE_SDC and its own CHANGE_SCAN_* variables),
# CHANGE_ROUTE_PASSES (repair passes of the router), CHANGE_OUT (output folder, the step's too),
# and those of common.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] common.tcl]

set out $::env(CHANGE_OUT)
require "change scan" [concat $::env(CHANGE_START) $::env(CHANGE_SPEF) $::env(CHANGE_SCAN_ENABLE)]
file mkdir $out
set change_report [open $out/scan_report.txt w]
note "[file tail $::env(CHANGE_START)], scan enable step [file tail $::env(CHANGE_SCAN_ENABLE)]"

read_db $::env(CHANGE_START)
set block [ord::get_db_block]
read_timer_liberty
set_dont_use $::env(DONT_USE_CELLS)
rename_clashing_nets $block
set cells_before [cell_table $block]
set nets_before [net_table $block]

# The step times on the start's extraction, and on the placement's estimate for the nets that
# it adds or changes. Extraction in this session would rewrite the routed wires and break the
# router (ECO stage, section Constraints and parasitics), so it reads the extraction of the
# check session before it
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(CHANGE_SPEF) }

# the fillers make way for new cells, and go back once the route is done; the global router
# follows every edit from here on
remove_fillers
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
} else {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# the step reads the shift constraints, adds placed cells on free sites, and reads the session's
# constraints again at its end
source $::env(CHANGE_SCAN_ENABLE)

# legalization of the new cells only: every cell of the start is locked in place
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# what the step changed: new and removed cells, start cells moved or of another master (none is
# expected), and the nets whose pins differ, which lose their wires
set cells_after [cell_table $block]
set added [lmap name [dict keys $cells_after] { if {[dict exists $cells_before $name]} continue; set name }]
set removed {}
set changed_cells {}
dict for {name cell} $cells_before {
  if {[lindex $cell 3] eq "CORE_SPACER"} continue
  if {![dict exists $cells_after $name]} {
    lappend removed $name
  } elseif {[lrange [dict get $cells_after $name] 0 2] ne [lrange $cell 0 2]} {
    lappend changed_cells $name
  }
}
if {[llength $removed] || [llength $changed_cells]} {
  error "change: the scan enable step removed [llength $removed] cells of the start ([lrange $removed 0 4])\
 and moved or resized [llength $changed_cells] ([lrange $changed_cells 0 4])"
}
set masters {}
foreach name $added { dict incr masters [lindex [dict get $cells_after $name] 0] }
note "scan enable step: [llength $added] cells added\
 ([join [lmap {master count} $masters { string cat "$count $master" }] {, }]), no cell of the start moved or removed"

set changed_nets {}
dict for {name entry} [net_table $block] {
  if {![dict exists $nets_before $name] || [lindex [dict get $nets_before $name] 0] ne [lindex $entry 0]} {
    lappend changed_nets $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
note "nets whose pins changed: [llength $changed_nets] ([lrange $changed_nets 0 9])"

# Those nets are routed again: the global router's incremental mode, then one pass of the
# detailed router over the die, which routes only the nets without wires, and repair passes
# where violations are left, with costs that rise every seven passes, as in the ECO stage
# (a copy of flow/eco/eco.tcl's route step: eco.tcl is an input of the base ECO stage, whose
# stamp a shared file would change)
global_route -end_incremental
set violations 0
if {[llength $changed_nets]} {
  set start [clock seconds]
  detailed_route -single_step_dr -output_drc $out/scan_drc.rpt -verbose 1
  drt::step_dr 7 0 3 8 0 8 0.95 3 true
  set violations [drt::detailed_route_num_drvs]
  note "router incremental pass: $violations violations"
  for {set pass 0} {$pass < $::env(CHANGE_ROUTE_PASSES) && $violations > 0} {incr pass} {
    set scale [expr {1 << ($pass / 7)}]
    drt::step_dr 7 [expr {-($pass % 7)}] 8 [expr {8 * $scale}] [expr {32 * $scale}] [expr {16 * $scale}] 0.95 0 false
    set violations [drt::detailed_route_num_drvs]
    note "router pass [expr {$pass + 1}]: $violations violations"
  }
  drt::step_end
  set violations [drt::detailed_route_num_drvs]
  note "detailed route took [expr {[clock seconds] - $start}] s, $violations violations left"
} else {
  note "no net changed: nothing to route"
}
set open [expr {![design_is_routed -verbose]}]
filler_placement $::env(FILL_CELLS)
check_placement -verbose
write_db $out/scan.odb

set failures {}
if {$violations > 0} { lappend failures "$violations routing violations" }
if {$open} { lappend failures "nets left open" }
if {[llength $failures]} {
  note "FAIL [join $failures {; }]"
  close $change_report
  exit 1
}
note "PASS: the [llength $changed_nets] nets whose pins changed routed, 0 routing violations, no open net"
close $change_report
