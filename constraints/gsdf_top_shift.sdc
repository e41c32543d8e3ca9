# clocks: scan shift at 100 MHz on both clock ports
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM models have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# shift mode: test mode held on. scan_en stays free, so that its change
# between shift and capture is timed at the shift clock against its port's
# shift budget below; the capture paths are then timed at 10 ns too
set_case_analysis 1 [get_ports scan_mode]

# port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

set axil_inputs [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set core_inputs [get_ports -filter "direction == input" {pose_* traj_in[*] res_* tile_* rst_n scan_en scan_mode scan_in[*]}]
set core_outputs [get_ports -filter "direction == output" {pose_* traj_out[*] res_* tile_* scan_out[*]}]
set_input_delay {*}$outside -max 2000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set_input_delay {*}$ctrl_outside -max 2000 $axil_inputs
set_input_delay {*}$ctrl_outside -min 0 $axil_inputs
set_output_delay {*}$ctrl_outside -max 2000 $axil_outputs
set_output_delay {*}$ctrl_outside -min 0 $axil_outputs
