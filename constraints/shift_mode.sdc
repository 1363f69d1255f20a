# Scan shift mode, for every speed grade: the grade's file sets crossing,
# then sources this one

set core_period 50.0
set det_period  50.0

# The tester drives and samples every port within a fifth of the period
set det_in  10.0
set det_out 10.0
set lin_in  10.0
set lin_out 10.0
set arc_in  10.0
set arc_out 10.0

# Shift holds scan_en high, so every flop loads from its chain and every
# clock gate is open
set_case_analysis 1 [get_ports scan_en]
# test_mode hands the reset ports straight to the flops and deselects the
# SRAMs
set_case_analysis 1 [get_ports test_mode]
# Both resets stay released while the chains shift
set_case_analysis 1 [get_ports {core_rst_n det_rst_n}]

source [file join [file dirname [info script]] common.sdc]

# Scan chains
# Chain 7 holds the det_clk registers, chains 0 to 6 the core_clk registers.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 10.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_input_delay {*}$det -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$det -min 0.0 [get_ports {scan_in[7]}]

set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 10.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$det -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$det -min 0.0 [get_ports {scan_out[7]}]
