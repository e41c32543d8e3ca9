# timing excerpt of a stage: slack at SS, the tightest endpoints by the units
# they start and end in, and the worst path in full
# env: TOP_STAGE (a results database, e.g. 3_place), TOP_SDC (its constraints,
# e.g. 3_place.sdc), TOP_REPORT (output file)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb $::env(TOP_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { incr macros; continue }
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr cells
}

# the unit of a pin is the first level of its instance name; ports stand alone
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} { return "port [regsub {\[\d+\]$} $name {}]" }
  return [lindex [split $name /] 0]
}

set out [open $::env(TOP_REPORT) w]
puts $out "gsdf_top, stage $::env(TOP_STAGE), setup at the slow corner, parasitics from placement"
puts $out "standard cells: $cells, macros: $macros"
puts $out "worst setup slack: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $out "total negative setup slack: [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
foreach clock {core_clk ctrl_clk} {
  puts $out "period $clock: [get_property [get_clocks $clock] period] ps"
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
puts $out "\nendpoints with setup slack below [format %.1f $margin] ps, by start and end unit: [llength $paths]"
puts $out [format "%10s %8s  %s" "worst ps" endpoints units]
foreach {key value} [lsort -stride 2 -real -index {1 0} $groups] {
  puts $out [format "%10.1f %8d  %s" {*}$value $key]
}
close $out

report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(TOP_REPORT).path
exec cat $::env(TOP_REPORT).path >> $::env(TOP_REPORT)
file delete $::env(TOP_REPORT).path
