# setup repair with ideal clocks; hold waits for the tree
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# cells added by buffering and repair join the supply nets
global_connect
