# port budgets count from the mean clock arrival at the registers, known once the tree is built:
# the SDC is read again before repair. ORFS has unset SDC_FILE by now, so GSDF_SDC names it.
set ::clock_tree_built 1
source $::env(GSDF_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
