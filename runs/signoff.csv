name,figure,value
sdl-100,bench_cycles,37776
sdl-100,bench_line_gap_det_cycles,176
sdl-100,bench_measure_from_ns,14775.3
sdl-100,bench_measure_to_ns,352356
sdl-100,bench_measured_lines,19
sdl-100,bench_pixels_per_cycle,0.8643
sdl-100,cell_area_um2,419186
sdl-100,core_area_um2,5.23276e+06
sdl-100,die_area_um2,5.33824e+06
sdl-100,excepted_endpoints,496
sdl-100,exceptions,13
sdl-100,hold_slack_ns,0.142693
sdl-100,max_delays_ns,10
sdl-100,period_ns,10
sdl-100,power_mw,126.626
sdl-100,setup_slack_ns,0.844897
sdl-100,synth_cells,28365
sdl-100,timed_endpoints,29828
sdl-100,wire_length_um,2.71191e+06
sdl-base,bench_cycles,37776
sdl-base,bench_line_gap_det_cycles,176
sdl-base,bench_measure_from_ns,14775.3
sdl-base,bench_measure_to_ns,352356
sdl-base,bench_measured_lines,19
sdl-base,bench_pixels_per_cycle,0.8643
sdl-base,cell_area_um2,418401
sdl-base,core_area_um2,5.23276e+06
sdl-base,die_area_um2,5.33824e+06
sdl-base,excepted_endpoints,496
sdl-base,exceptions,13
sdl-base,hold_slack_ns,0.135781
sdl-base,max_delays_ns,11.111
sdl-base,period_ns,11.111
sdl-base,power_mw,119.362
sdl-base,setup_slack_ns,1.32023
sdl-base,synth_cells,27189
sdl-base,timed_endpoints,29894
sdl-base,wire_length_um,2.67615e+06
sdl-compact,bench_cycles,37776
sdl-compact,bench_line_gap_det_cycles,176
sdl-compact,bench_measure_from_ns,14775.3
sdl-compact,bench_measure_to_ns,352356
sdl-compact,bench_measured_lines,19
sdl-compact,bench_pixels_per_cycle,0.8643
sdl-compact,cell_area_um2,421749
sdl-compact,core_area_um2,3.89669e+06
sdl-compact,die_area_um2,3.98796e+06
sdl-compact,excepted_endpoints,496
sdl-compact,exceptions,13
sdl-compact,hold_slack_ns,0.104764
sdl-compact,max_delays_ns,11.111
sdl-compact,period_ns,11.111
sdl-compact,power_mw,118.146
sdl-compact,setup_slack_ns,1.20297
sdl-compact,synth_cells,27189
sdl-compact,timed_endpoints,29938
sdl-compact,wire_length_um,2.54159e+06
sdl-compact-eco,bench_cycles,37377
sdl-compact-eco,bench_line_gap_det_cycles,176
sdl-compact-eco,bench_measure_from_ns,14775.3
sdl-compact-eco,bench_measure_to_ns,347923
sdl-compact-eco,bench_measured_lines,19
sdl-compact-eco,bench_pixels_per_cycle,0.9918
sdl-compact-eco,cell_area_um2,421913
sdl-compact-eco,core_area_um2,3.89669e+06
sdl-compact-eco,die_area_um2,3.98796e+06
sdl-compact-eco,eco_cells,32
sdl-compact-eco,excepted_endpoints,496
sdl-compact-eco,exceptions,13
sdl-compact-eco,hold_slack_ns,0.104691
sdl-compact-eco,max_delays_ns,11.111
sdl-compact-eco,period_ns,11.111
sdl-compact-eco,power_mw,117.917
sdl-compact-eco,setup_slack_ns,1.1291
sdl-compact-eco,synth_cells,27002
sdl-compact-eco,timed_endpoints,29948
sdl-compact-eco,wire_length_um,2.54502e+06
sdl-eco,bench_cycles,37377
sdl-eco,bench_line_gap_det_cycles,176
sdl-eco,bench_measure_from_ns,14775.3
sdl-eco,bench_measure_to_ns,347923
sdl-eco,bench_measured_lines,19
sdl-eco,bench_pixels_per_cycle,0.9918
sdl-eco,cell_area_um2,418558
sdl-eco,core_area_um2,5.23276e+06
sdl-eco,die_area_um2,5.33824e+06
sdl-eco,eco_cells,32
sdl-eco,excepted_endpoints,496
sdl-eco,exceptions,13
sdl-eco,hold_slack_ns,0.13578
sdl-eco,max_delays_ns,11.111
sdl-eco,period_ns,11.111
sdl-eco,power_mw,119.11
sdl-eco,setup_slack_ns,1.04928
sdl-eco,synth_cells,27002
sdl-eco,timed_endpoints,29904
sdl-eco,wire_length_um,2.67894e+06
