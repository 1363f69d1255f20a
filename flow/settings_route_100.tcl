# Clock tree, routing and finishing settings of the 100 MHz grade, read after
# flow/settings_route.tcl

# The grade takes the base's routed balance and hold repair on the routes
# as they stand there.

# Tree cells: clock buffers beside the inverters. With inverters alone the
# tree builder drove the 1 mm from the core_clk pin to the middle band with
# the root alone, reached the coefficient bank's gates after six inverter
# stages that zigzag over the band, and ended at 2.575 ns on the routes
# (clkinv_16 trunk, no stage left to size up). With clock buffers to choose
# from it runs two repeater inverters straight up from the pin and closes
# the registers' branches with a buffer leaf in place of two inverter
# stages, so that the registers and the gates' bytes end together: 2.348 ns
# on the routes. The 90 MHz base with the same cells ends later than with
# inverters alone (2.559 ns against 2.409, with these settings), so it
# keeps its tree.
set cts(buffers) {
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}

# The leaves of the coefficient gates (20 to 40 gates each) on met2 to met4:
# on the signal layers they ran mostly on met1 and met2 (on the inverter
# tree, 0.044 ns of wire to the last gate against 0.029 ns on these
# layers). Without it the tree above ends with 0.280 ns of skew after the
# balance.
set route(gate_leaf_layers) met2-met4
