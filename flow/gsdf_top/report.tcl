# timing excerpt of a stage, in the functional mode from the committed SDC:
# slack at both corners, the clock trees once built, the spread of the port
# registers about the mean clock arrival, the tightest endpoints by unit and
# the worst paths in full
# env: TOP_STAGE (a results database, e.g. 3_place), TOP_REPORT (output file),
# TOP_PARASITICS (placement, global_route or extraction)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TOP_STAGE).odb
set stage $::env(TOP_STAGE)
set built [expr {![string match {[123]_*} $stage]}]
set ::clock_tree_built $built
source $::env(PLATFORM_DIR)/setRC.tcl

switch $::env(TOP_PARASITICS) {
  placement {
    # clock wires on M5 (19 ohm/um), as the flow estimates them for the tree
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route {
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  extraction {
    # a net named like an instance loses its parasitics in the SPEF, where
    # net:node reads as instance:pin
    set block [ord::get_db_block]
    foreach net [$block getNets] {
      if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_out" }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(OBJECTS_DIR) report_$stage.spef]
    write_spef $spef
    foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
  }
}
source $::env(GSDF_SDC)
if {$built} { set_propagated_clock [all_clocks] }

set block [ord::get_db_block]
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { incr macros; continue }
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr cells
}

proc ps {value} { format %.1f [sta::time_sta_ui $value] }

# the unit of a pin is the first level of its instance name; ports stand alone
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} { return "port [regsub {\[\d+\]$} $name {}]" }
  return [lindex [split $name /] 0]
}

# registers that a port reaches through logic, or that reach a port, by their
# instance names; the clocks and the ports held constant in this mode are left
# out
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {core_clk ctrl_clk scan_en scan_mode}} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          set next [$other getNet]
          if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return $found
}

set out [open $::env(TOP_REPORT) w]
puts $out "# made by flow/gsdf_top/report.tcl (make top-report TOP_STAGE=$stage), flow variant [file tail $::env(RESULTS_DIR)]"
puts $out "gsdf_top, stage $stage, parasitics from $::env(TOP_PARASITICS), clocks [expr {$built ? {propagated} : {ideal}}]"
puts $out "standard cells: $cells, macros: $macros"
foreach clock {core_clk ctrl_clk} {
  puts $out "period $clock: [get_property [get_clocks $clock] period] ps"
}
puts $out "\n[format {%-6s %12s %12s %12s %12s} corner {setup WNS} {setup TNS} {hold WNS} {hold TNS}]"
foreach corner $::env(CORNERS) {
  set row [list $corner]
  foreach side {max min} {
    lappend row [ps [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    lappend row [ps [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
  }
  puts $out [format {%-6s %12s %12s %12s %12s} {*}$row]
}

# clock arrival at the registers, and the spread of the port registers
if {$built} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set port_regs [port_registers]
  puts $out "\nclock arrival at the registers (ps): mean, least and most; port registers' spread about the mean"
  puts $out [format {%-9s %-6s %6s %8s %8s %8s %6s %10s %10s} clock corner count mean least most ports {port low} {port high}]
  set worst_ports {}
  dict for {clock pins} $latencies {
    foreach corner $::env(CORNERS) {
      set times {}
      dict for {pin corners} $pins { lappend times [dict get $corners $corner] }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set offsets {}
      dict for {pin corners} $pins {
        set name [[[sta::sta_to_db_pin $pin] getInst] getName]
        if {![dict exists $port_regs $name]} continue
        set offset [expr {[dict get $corners $corner] - $mean}]
        lappend offsets $offset
        lappend worst_ports [list [expr {abs($offset)}] $clock $corner $name [ps $offset]]
      }
      puts $out [format {%-9s %-6s %6d %8s %8s %8s %6d %10s %10s} $clock $corner [llength $times] [ps $mean] \
        [ps [tcl::mathfunc::min {*}$times]] [ps [tcl::mathfunc::max {*}$times]] [llength $offsets] \
        [ps [tcl::mathfunc::min {*}$offsets]] [ps [tcl::mathfunc::max {*}$offsets]]]
    }
  }
  puts $out "port registers furthest from their clock's mean:"
  foreach item [lrange [lsort -real -decreasing -index 0 $worst_ports] 0 9] {
    lassign $item size clock corner name offset
    puts $out [format {  %8s ps  %-8s %-5s %s} $offset $clock $corner $name]
  }
  puts $out "partition clock pins, core_clk arrival (ps):"
  foreach pin [get_pins u_part*/core_clk] {
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
    puts $out "  [get_full_name $pin] [join [lmap corner $::env(CORNERS) { format {%s %s} $corner [ps [dict get $arrival $corner]] }] {, }]"
  }
}

# endpoints within a tenth of the core_clk period of failing
set margin [expr {0.1 * [get_property [get_clocks core_clk] period]}]
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
set groups {}
foreach path $paths {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} { dict set groups $key [list $slack 0] }
  lassign [dict get $groups $key] worst count
  dict set groups $key [list [expr {min($worst, $slack)}] [incr count]]
}
puts $out "\nsetup endpoints at the slow corner with slack below [format %.1f $margin] ps, by start and end unit: [llength $paths]"
puts $out [format "%10s %8s  %s" "worst ps" endpoints units]
foreach {key value} [lsort -stride 2 -real -index {1 0} $groups] {
  puts $out [format "%10.1f %8d  %s" {*}$value $key]
}
close $out

report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(TOP_REPORT).path
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::env(TOP_REPORT).path
exec cat $::env(TOP_REPORT).path >> $::env(TOP_REPORT)
file delete $::env(TOP_REPORT).path
