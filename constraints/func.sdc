# Functional mode

set core_period 11.111
set det_period  13.888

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

# Scan inputs
# The chains are stitched after placement, and until then scan_in reaches
# nothing.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]} {
  # With scan_en low no flop loads from a chain input, though the scan flops
  # keep their SCD checks. Shift mode times these ports.
  set_false_path -from [get_ports scan_in*]
}
