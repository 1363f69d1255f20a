# Functional mode, for every speed grade: the grade's file sets core_period,
# det_period and crossing, then sources this one

# Port budgets in ns, from the mean clock arrival at the registers
set det_in  6.0
set det_out 6.0
set lin_in  4.0
set lin_out 4.0
set arc_in  6.1
set arc_out 5.0

# Scan is off, so the flops take their functional data and every clock gate
# follows its enable
set_case_analysis 0 [get_ports scan_en]
# test_mode is low, so the resets pass their synchronizers and the SRAMs
# answer their selects
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# Asynchronous resets
# Both reset ports are asynchronous to both clocks. Each clears its own
# domain's reset synchronizer at once and enters the other domain's clear
# synchronizer as data, so we bound every path from the port to one core
# period and drop the hold checks.
set_max_delay $crossing -ignore_clock_latency -from [get_ports {core_rst_n det_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n det_rst_n}]

# Scan ports
# scan_en is held low here, so the chains carry no functional data and
# scan_out is gated to 0. The scan flops still check SCD against their
# clock, so the ports get half a core period in this mode.
set scan_budget 5.0
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_input_delay {*}$det -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$det -min 0.0 [get_ports {scan_in[7]}]

set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$det -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$det -min 0.0 [get_ports {scan_out[7]}]
