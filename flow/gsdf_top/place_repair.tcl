# setup repair at placement in the functional mode; hold waits for the tree
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing_helper -setup
