# Settings of the clock tree, routing and finishing stages
set design(route_dir) [setting_from_env ROUTE_DIR build/route]

# Clock tree
set cts(buffers) {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts(root_buffer) sky130_fd_sc_hd__clkbuf_16
# A tighter skew limit made the tree pad every branch, a nanosecond more
# insertion for no less skew once routed. The slew aim at ss keeps clock
# pins under 150 ps at the typical corner, where 0.22 ns read 150.2 ps.
set cts(max_skew) 0.25
set cts(max_slew) 0.2
# Each coefficient clock gate serves eight registers that placement spreads
# over the resampler, one per multiplexer column. Copies of a gate next to
# groups of them brought these registers 0.1 ns closer to the rest, but the
# copies have no partner in the RTL and left the routed netlist's
# equivalence proof undecided. Skew misses its target either way, so the
# gates stay single.
set cts(gate_copies) 0
# Small leaf clusters keep the leaves' delay down, which shortens the
# insertion by about a nanosecond at ss against clusters of 64
set cts(leaf_size) 16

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

# Global routing
# Every overflow sits in the north channel, where the archive bus and the
# port-1 read data of the north macros run east-west on met1 and met3 and
# drop to the rows on met2; the rest of the die uses an eighth of its
# tracks. So the horizontal layers keep almost all their capacity, met2
# most of it, and met4 the usual fifth.
set route(adjustments) {met1 0.05 met2 0.15 met3 0.0 met4 0.2}
set route(congestion_iterations) 100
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
