# scan_en 3 ns early at the port, far below its shift budget's 0 ps, so that it changes before
# the registers' clock edge has passed and hold fails at every level
set_input_delay {*}$outside -min -3000 [get_ports scan_en]
