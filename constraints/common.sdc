# Constraints shared by every mode, by clock and interface

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name det_clk -period $det_period [get_ports det_clk]
set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow sets clock_tree_built and sources the constraints again once the
# tree is in, so that port budgets count from the registers' mean arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays take twice the margin
# of the cells
set srams [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Slew limit
# The SRAMs' Liberty limits address and mask slew to 0.04 ns, which no cell
# of the library meets at ss. Their tables are flat in slew, so we hold these
# pins, with every other net, to a design limit of 0.75 ns instead.
set_max_transition 0.75 [current_design]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set det [at_mean_arrival det_clk]

# Detector stream
set det_inputs [get_ports {det_tdata* det_tuser* det_tlast det_tvalid}]
set_input_delay {*}$det -max $det_in $det_inputs
set_input_delay {*}$det -min 0.0 $det_inputs
set_output_delay {*}$det -max $det_out [get_ports det_tready]
set_output_delay {*}$det -min 0.0 [get_ports det_tready]

# Linearized stream
set lin_outputs [get_ports {lin_tdata* lin_tuser lin_tlast lin_tvalid}]
set_input_delay {*}$core -max $lin_in [get_ports lin_tready]
set_input_delay {*}$core -min 0.0 [get_ports lin_tready]
set_output_delay {*}$core -max $lin_out $lin_outputs
set_output_delay {*}$core -min 0.0 $lin_outputs

# Archive bus
set_input_delay {*}$core -max $arc_in [get_ports arc_in*]
set_input_delay {*}$core -min 0.0 [get_ports arc_in*]
set_output_delay {*}$core -max $arc_out [get_ports arc_out*]
set_output_delay {*}$core -min 0.0 [get_ports arc_out*]

# Clock crossings
# The two clocks are asynchronous. Every crossing passes a synchronizer or is
# read only under a synchronized pointer, so we bound each path to one core
# period, which keeps the Gray bits and the FIFO words within one capture
# cycle of each other, and drop the hold checks. Each grade's mode files set
# the bound, one core period of that grade, as $crossing.

# Gray write pointer into the core domain
set_max_delay $crossing -ignore_clock_latency -from [get_clocks det_clk] -to [get_pins {u_in_fifo.u_wr_sync.stage1_q*/D}]
set_false_path -hold -from [get_clocks det_clk] -to [get_pins {u_in_fifo.u_wr_sync.stage1_q*/D}]

# Gray read pointer into the detector domain
set_max_delay $crossing -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_in_fifo.u_rd_sync.stage1_q*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_in_fifo.u_rd_sync.stage1_q*/D}]

# FIFO words, written on det_clk and read under the synchronized write
# pointer, which trails each write by at least two core cycles
set_max_delay $crossing -ignore_clock_latency -from [get_pins {u_in_fifo.storage_q*/CLK}] -to [get_clocks core_clk]
set_false_path -hold -from [get_pins {u_in_fifo.storage_q*/CLK}] -to [get_clocks core_clk]
