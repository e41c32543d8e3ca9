source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
source $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# worst slack and TNS, the ten worst setup endpoints and the worst setup path
set report [open $::env(TIMING_REPORT) w]
puts $report "[file tail $::env(TIMING_ODB)] under [file tail $::env(TIMING_SDC)], placement parasitics, ideal clocks,\
 corners slow and fast"
puts $report [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $::env(TIMING_REPORT)
report_checks -path_delay max -format full -fields {fanout} -digits 1 >> $::env(TIMING_REPORT)
