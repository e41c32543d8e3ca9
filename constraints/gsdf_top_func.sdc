# clocks
create_clock -name core_clk -period 938 [get_ports core_clk]
# ctrl_clk is core_clk divided by two outside the block, with its rising edges
# on those of core_clk, so paths between the two are timed as synchronous
create_clock -name ctrl_clk -period 1876 [get_ports ctrl_clk]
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

# functional mode: scan shift and test mode are off. Timed free, scan_en
# would need its 375 ps budget plus the partitions' 300 ps scan-enable tree
# within one core_clk cycle; the shift mode times it at 100 MHz
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

set pose_inputs [get_ports {pose_valid pose_data[*] pose_tag[*]}]
set_input_delay {*}$outside -max 420 $pose_inputs
set_input_delay {*}$outside -min 0 $pose_inputs
set_output_delay {*}$outside -max 420 [get_ports pose_ready]
set_output_delay {*}$outside -min 0 [get_ports pose_ready]

set_input_delay {*}$outside -max 470 [get_ports traj_in[*]]
set_input_delay {*}$outside -min 0 [get_ports traj_in[*]]
set_output_delay {*}$outside -max 420 [get_ports traj_out[*]]
set_output_delay {*}$outside -min 0 [get_ports traj_out[*]]

set result_outputs [get_ports {res_valid res_data[*] res_tag[*]}]
set_input_delay {*}$outside -max 375 [get_ports res_credit]
set_input_delay {*}$outside -min 0 [get_ports res_credit]
set_output_delay {*}$outside -max 375 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

set tile_inputs [get_ports {tile_tvalid tile_tdata[*] tile_tlast tile_tdest}]
set_input_delay {*}$outside -max 515 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 515 [get_ports tile_tready]
set_output_delay {*}$outside -min 0 [get_ports tile_tready]

set axil_inputs [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$ctrl_outside -max 750 $axil_inputs
set_input_delay {*}$ctrl_outside -min 0 $axil_inputs
set_output_delay {*}$ctrl_outside -max 750 $axil_outputs
set_output_delay {*}$ctrl_outside -min 0 $axil_outputs

set other_inputs [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 375 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 375 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
