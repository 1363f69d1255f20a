# Settings of the clock tree, routing and finishing stages
set design(route_dir) [setting_from_env ROUTE_DIR build/route]

# Clock tree
# Inverters in the tree: an inverter stage cost 0.13 to 0.32 ns at ss where
# a buffer stage cost 0.4 to 0.5 ns, and took insertion from 3.49 to 2.72 ns
set cts(buffers) {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
# An inverter at the root, beside the core_clk pin: with a buffer there the
# tree builder evened the inverter count below it with a second buffer,
# about 0.3 ns more insertion on the base with spare cells (2.593 ns
# against 2.917)
set cts(root_buffer) sky130_fd_sc_hd__clkinv_16
# A tighter skew limit made the tree pad every branch, a nanosecond more
# insertion for no less skew once routed. The slew aim at ss keeps clock
# pins under 150 ps at the typical corner, where 0.22 ns read 150.2 ps.
set cts(max_skew) 0.25
set cts(max_slew) 0.2
# Each coefficient clock gate drives its byte's eight registers, which
# placement holds in a box beside it, so copies of the gates would serve
# nothing
set cts(gate_copies) 0
# Small leaf clusters keep the leaves' delay down, which shortens the
# insertion by about a nanosecond at ss against clusters of 64
set cts(leaf_size) 16
# A repeater on each tree segment that reaches farther than this (um) from
# its driver (0: none). At 1000 um it took 3 ps off the base's insertion
# and added 40 ps of skew, and on the 100 MHz grade both grew, so it is off.
set cts(trunk_repeater_length) 0
set cts(trunk_repeater_cell) sky130_fd_sc_hd__clkbuf_16
# Routed tree: balance (flow/clock_balance.tcl)
# The tree builder's own estimate of core_clk skew was about 0.13 ns, and
# routing added about as much again, so the routed tree reads 0.3 ns or
# more against the 0.25 ns target. The balance sizes up the stages on the
# latest registers' paths and slows the early branches, where the trim
# slowed early trunk stages and moved the latest registers later. Its
# settings: rounds, the latest arrival that it aims at
# (ns), the skew that it aims at (under the target by what the hold repair
# on the routes may add), the clock slew limit at the registers (ns), the
# inverters that it may size between, and its delay buffers.
set cts(balance) 1
set cts(balance_rounds) 4
set cts(balance_aim) 2.4
set cts(balance_skew) 0.18
set cts(balance_slew) 0.25
set cts(balance_inverters) {
  sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
}
set cts(balance_delay_cells) {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}
# The installed tool's own trim of the routed tree, judged by skew, where
# a build asks for it
set cts(routed_trim) 0
set cts(trim_skew) 0.2
set cts(trim_rounds) 4
set cts(trim_by_skew) 1

# Port buffers
set port_buffer(cell) sky130_fd_sc_hd__buf_4

# Repair after the tree and on global routes
# Sign-off extracts the slow corner with maximum RC, which read long nets'
# slews up to 30% above this flow's extraction, so repair keeps that much
# in hand.
set repair(slew_margin) 30
set repair(cap_margin) 20
# The archive bus still left single loads 1.2 mm from their drivers, whose
# slew sign-off read at 0.9 ns; no wire runs longer than this unbuffered
set repair(max_wire_length) 800
set repair(setup_margin) 0.1
set repair(hold_margin) 0.1
# Hold once more after the routed trim or balance, which move leaf
# arrivals after the tree stage's repair (the 100 MHz grade was left at
# +0.047 ns at ff)
set repair(routed_hold) 1
set repair(routed_hold_margin) 0.1
# Slew once more after it; the 90 MHz base and the grade met sign-off's
# slew without this step
set repair(routed_slew) 0

# Global routing
# Every overflow sits in the north channel, where the archive bus and the
# port-1 read data of the north macros run east-west on met1 and met3 and
# drop to the rows on met2; the rest of the die uses an eighth of its
# tracks. So the horizontal layers keep almost all their capacity, met2
# most of it, and met4 the usual fifth.
set route(adjustments) {met1 0.05 met2 0.15 met3 0.0 met4 0.2}
set route(congestion_iterations) 100
# Layers of the clock nets at the SRAM clock pins (empty: the clock
# layers). The base and the grade reach those pins within sign-off's
# antenna rules on the clock layers.
set route(macro_clock_layers) ""
# Layers of the reset tree's nets between its buffers (empty: the signal
# layers)
set route(reset_trunk_layers) ""
# Layers of the tree's leaf nets that drive clock gates (empty: the signal
# layers)
set route(gate_leaf_layers) ""
# Detailed routing goes ahead only from a global route within this much of
# setup at ss
set route(setup_miss_limit) -0.1

# Antennas
set antenna(diode) sky130_fd_sc_hd__diode_2
set antenna(ratio_margin) 30

# Filling
set fill(cells) {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# ECO revision
# The ECO starts from a copy of the routed base, named by BASE_ROUTE
set eco(base_route) [setting_from_env BASE_ROUTE build/route]
set eco(patch) $design(route_dir)/patch.tcl
set eco(metal_patch) $design(route_dir)/patch_metal.tcl
set eco(antenna_rounds) 3
# The new one-cycle path runs from the issue register through the deferral
# decision and the writer's pop to the input FIFO's read pointer
set eco(path_from) {u_gather.issue_valid* u_gather.issue_straddle*}
set eco(path_to) {u_in_fifo.rd_bin_q* u_in_fifo.rd_gray_q*}
# The grant-and-hold path starts at the detector clear, the writer's
# request and the issue register, and ends at the grant, the issue hold,
# the issue enable and the coordinate FIFO's pop
set eco(grant_from) {u_det_clear_sync.q* u_line_writer.wr_req* u_gather.issue_valid* u_gather.issue_straddle*}
# Decap cells this close to a new cell make room for it
set eco(decap_cells) sky130_fd_sc_hd__decap_*
set eco(decap_window) 8

# A speed grade's own settings, read last so that they take precedence
set grade_route_settings [setting_from_env ROUTE_SETTINGS ""]
if {$grade_route_settings ne ""} {
  source $grade_route_settings
}
