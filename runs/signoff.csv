name,figure,value
sdl-base,bench_cycles,37776
sdl-base,bench_line_gap_det_cycles,176
sdl-base,bench_measure_from_ns,14775.3
sdl-base,bench_measure_to_ns,364202
sdl-base,bench_measured_lines,20
sdl-base,bench_pixels_per_cycle,0.8707
sdl-base,cell_area_um2,428395
sdl-base,core_area_um2,5.23276e+06
sdl-base,die_area_um2,5.33824e+06
sdl-base,excepted_endpoints,492
sdl-base,exceptions,13
sdl-base,hold_slack_ns,0.093804
sdl-base,max_delays_ns,11.111
sdl-base,period_ns,11.111
sdl-base,power_mw,119.317
sdl-base,setup_slack_ns,0.850545
sdl-base,synth_cells,27487
sdl-base,timed_endpoints,29754
sdl-base,wire_length_um,2.73875e+06
