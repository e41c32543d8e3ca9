name,figure,value
gsdf_part,cell_area_um2,4016.6
gsdf_part,core_area_um2,17990.3
gsdf_part,die_area_um2,18291
gsdf_part,excepted_endpoints,0
gsdf_part,exceptions,2
gsdf_part,hold_slack_ns,0.006642
gsdf_part,period_ns,0.938
gsdf_part,power_mw,62.5262
gsdf_part,setup_slack_ns,0.022152
gsdf_part,synth_cells,28979
gsdf_part,timed_endpoints,14512
gsdf_part,wire_length_um,151101
gsdf_top,bench_refill_cycles,511
gsdf_top,bench_result_latency,29
gsdf_top,bench_sweep_cycles,8192
gsdf_top,bench_thru_latency,2
gsdf_top,cell_area_um2,5798
gsdf_top,core_area_um2,128534
gsdf_top,die_area_um2,130131
gsdf_top,excepted_endpoints,0
gsdf_top,exceptions,3
gsdf_top,hold_slack_ns,0.005117
gsdf_top,period_ns,0.938
gsdf_top,power_mw,335.315
gsdf_top,setup_slack_ns,0.005363
gsdf_top,synth_cells,19637
gsdf_top,timed_endpoints,37723
gsdf_top,wire_length_um,1.01654e+06
