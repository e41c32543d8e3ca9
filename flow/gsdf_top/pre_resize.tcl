# repair_design leaves nets under case analysis alone: scan_en and scan_mode
# are released for it here, so that they get their buffer trees
unset_case_analysis [get_ports {scan_en scan_mode}]
