# After the global route: supply connections, the registers' clock branches,
# the partitions' drops and ctrl_clk balanced on the route's parasitics
# (balance.tcl), then the repair that the flow's own
# global-route step would have made before them (SKIP_INCREMENTAL_REPAIR = 1),
# so that it sees the clocks as they will be routed
global_connect
source [file join [file dirname [info script]] balance.tcl]
set ::clock_tree_built 1
estimate_parasitics -global_routing
balance::registers grt
balance::run ""

set_dont_use $::env(DONT_USE_CELLS)
# a repair on the route's parasitics, then the cells it moved or added
# legalized and their nets routed incrementally. An estimate from the route
# leaves the nets edited before marked stale, and repair then refuses to
# start (EST-0104); one from placement clears them.
proc repair_on_route {repair} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  $repair
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

# slews repaired to 80% of the limit here: on run T5, 119 pins on long band
# wires ended over it once routed
set ::env(SLEW_MARGIN) 20
repair_on_route repair_design_helper
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing_helper
# the hold repair may add thousands of buffers (run T8: 2,863); the
# incremental route after their legalization did not finish in 1 h 45 min,
# so the design is legalized and routed again as a whole
detailed_placement
check_placement -verbose
# repair adds buffers that have no supply connection yet
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
balance::step repaired 0
report_worst_slack -max
report_worst_slack -min

# that route moves the clocks again: on run T12 the core_clk registers' mean
# went from 547.8 to 572.2 ps, ctrl_clk's came 41 ps before it and the
# partition pins 14 to 36 ps off their target, so they are levelled and
# balanced again before the last repair, under names of their own
balance::registers route
balance::run route

# a last repair on the whole-design route, which is not the one the first
# repair timed: on run T10 it left setup at -69.8 ps at SS and, once routed
# in detail, 149 pins over the slew limit. At 80% of the limit, run T11 still
# routed 19 pins over it, on M2 and M3 in the tile channels: 70% here
set ::env(SLEW_MARGIN) 30
repair_on_route repair_design_helper
repair_on_route repair_timing_helper
# the hold buffers of that repair cost setup once routed: its setup repair
# ended at +0.04 ps on T12 and +0.03 ps on the make signoff run of da1ffe3,
# and after the hold buffers' route they read -29.1 and -74.7 ps. Setup is
# repaired once more on their routes (the step again from that run's clock tree:
# +0.04 ps, hold unchanged at -4.6 ps)
proc repair_setup_only {} { repair_timing_helper -setup }
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_on_route repair_setup_only

# The scan enable step (scan_enable.tcl) in the shift mode, with scan_en free: buffers for slew
# and delay cells at the port for hold, on the route's parasitics. The repairs above time func
# only, where scan_en is held at 0. The new cells are legalized and their nets routed
# incrementally. Hold margin 20 ps (SCAN_ENABLE_HOLD_MARGIN): on trial S3, the same step with
# 10 ps on a routed top read +16.9 ps on its estimate and +4.0 ps once its nets were routed
estimate_parasitics -placement
estimate_parasitics -global_routing
global_route -start_incremental
source [file join [file dirname [info script]] scan_enable.tcl]
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
estimate_parasitics -global_routing
balance::step final_repair 0
report_worst_slack -max
report_worst_slack -min
