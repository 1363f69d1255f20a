name,figure,value
sdl-100,bench_cycles,37776
sdl-100,bench_line_gap_det_cycles,176
sdl-100,bench_measure_from_ns,14775.3
sdl-100,bench_measure_to_ns,364202
sdl-100,bench_measured_lines,20
sdl-100,bench_pixels_per_cycle,0.8707
sdl-100,cell_area_um2,431799
sdl-100,core_area_um2,5.23276e+06
sdl-100,die_area_um2,5.33824e+06
sdl-100,excepted_endpoints,494
sdl-100,exceptions,13
sdl-100,hold_slack_ns,0.101509
sdl-100,max_delays_ns,10
sdl-100,period_ns,10
sdl-100,power_mw,128.036
sdl-100,setup_slack_ns,0.867345
sdl-100,synth_cells,28460
sdl-100,timed_endpoints,29755
sdl-100,wire_length_um,2.72388e+06
sdl-base,bench_cycles,37776
sdl-base,bench_line_gap_det_cycles,176
sdl-base,bench_measure_from_ns,14775.3
sdl-base,bench_measure_to_ns,364202
sdl-base,bench_measured_lines,20
sdl-base,bench_pixels_per_cycle,0.8707
sdl-base,cell_area_um2,430763
sdl-base,core_area_um2,5.23276e+06
sdl-base,die_area_um2,5.33824e+06
sdl-base,excepted_endpoints,492
sdl-base,exceptions,13
sdl-base,hold_slack_ns,0.129121
sdl-base,max_delays_ns,11.111
sdl-base,period_ns,11.111
sdl-base,power_mw,119.73
sdl-base,setup_slack_ns,0.863692
sdl-base,synth_cells,26772
sdl-base,timed_endpoints,29820
sdl-base,wire_length_um,2.67752e+06
sdl-compact,bench_cycles,37776
sdl-compact,bench_line_gap_det_cycles,176
sdl-compact,bench_measure_from_ns,14775.3
sdl-compact,bench_measure_to_ns,364202
sdl-compact,bench_measured_lines,20
sdl-compact,bench_pixels_per_cycle,0.8707
sdl-compact,cell_area_um2,433736
sdl-compact,core_area_um2,3.89669e+06
sdl-compact,die_area_um2,3.98796e+06
sdl-compact,excepted_endpoints,492
sdl-compact,exceptions,13
sdl-compact,hold_slack_ns,0.131688
sdl-compact,max_delays_ns,11.111
sdl-compact,period_ns,11.111
sdl-compact,power_mw,118.828
sdl-compact,setup_slack_ns,0.910187
sdl-compact,synth_cells,26772
sdl-compact,timed_endpoints,29874
sdl-compact,wire_length_um,2.54377e+06
sdl-compact-eco,bench_cycles,37377
sdl-compact-eco,bench_line_gap_det_cycles,176
sdl-compact-eco,bench_measure_from_ns,14775.3
sdl-compact-eco,bench_measure_to_ns,359768
sdl-compact-eco,bench_measured_lines,20
sdl-compact-eco,bench_pixels_per_cycle,0.992
sdl-compact-eco,cell_area_um2,433736
sdl-compact-eco,core_area_um2,3.89669e+06
sdl-compact-eco,die_area_um2,3.98796e+06
sdl-compact-eco,eco_cells,0
sdl-compact-eco,excepted_endpoints,492
sdl-compact-eco,exceptions,13
sdl-compact-eco,hold_slack_ns,0.131704
sdl-compact-eco,max_delays_ns,11.111
sdl-compact-eco,period_ns,11.111
sdl-compact-eco,power_mw,118.598
sdl-compact-eco,setup_slack_ns,0.384619
sdl-compact-eco,synth_cells,26887
sdl-compact-eco,timed_endpoints,29880
sdl-compact-eco,wire_length_um,2.54785e+06
sdl-eco,bench_cycles,37377
sdl-eco,bench_line_gap_det_cycles,176
sdl-eco,bench_measure_from_ns,14775.3
sdl-eco,bench_measure_to_ns,359768
sdl-eco,bench_measured_lines,20
sdl-eco,bench_pixels_per_cycle,0.992
sdl-eco,cell_area_um2,430763
sdl-eco,core_area_um2,5.23276e+06
sdl-eco,die_area_um2,5.33824e+06
sdl-eco,eco_cells,0
sdl-eco,excepted_endpoints,492
sdl-eco,exceptions,13
sdl-eco,hold_slack_ns,0.128905
sdl-eco,max_delays_ns,11.111
sdl-eco,period_ns,11.111
sdl-eco,power_mw,119.474
sdl-eco,setup_slack_ns,0.692769
sdl-eco,synth_cells,26887
sdl-eco,timed_endpoints,29826
sdl-eco,wire_length_um,2.68261e+06
