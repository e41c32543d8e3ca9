# scan_en held at 1 in shift, as the shift constraints of release 1.1 held it: its change
# between shift and capture is then timed nowhere
set_case_analysis 1 [get_ports scan_en]
