# 9 ns of extra wire delay from the top into u_part1's scan_en, beyond the 10 ns shift cycle
set outside_net [get_nets -of_objects [get_pins u_part1/scan_en]]
set driver [get_pins -of_objects $outside_net -filter "direction == output"]
if {![llength $driver]} { set driver [get_ports -of_objects $outside_net -filter "direction == input"] }
set load [lindex [get_pins -of_objects [get_nets u_part1/scan_en] -filter "direction == input"] 0]
set_assigned_delay -net -from $driver -to $load 9000
