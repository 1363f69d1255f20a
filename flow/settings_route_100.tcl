# Clock tree, routing and finishing settings of the 100 MHz grade, read after
# flow/settings_route.tcl

# Routed tree trim, and hold on the routes after it
set cts(routed_trim) 1
set cts(trim_skew) 0.2
set cts(trim_rounds) 4
set cts(trim_by_skew) 1
set repair(routed_hold) 1
set repair(routed_hold_margin) 0.1

# No trunk repeaters: the grade's late segment (1.35 mm) with one read
# 2.733 ns of insertion and 0.668 ns of skew after the trim
set cts(trunk_repeater_length) 0

# Release 1.3's tree: a buffer at the root
set cts(root_buffer) sky130_fd_sc_hd__clkbuf_16
