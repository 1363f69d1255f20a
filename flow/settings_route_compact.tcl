# Clock tree, routing and finishing settings of the compact derivative,
# read after flow/settings_route.tcl

# No routed trim and no balance: the compact's routed tree as it comes
# meets both targets (2.487 ns of insertion, 0.242 ns of skew), and the
# trim took insertion from 2.480 to 2.641 ns. Its ECO revision's wiring
# budget is calibrated on this tree.
set cts(routed_trim) 0
set cts(balance) 0

# Global routing
# Hold repair on the global routes left one track of overflow in each of
# two gcells of the column west of the north-west macro, where the archive
# input bus turns north from its pins. met2 keeps a little more of its
# capacity for that column's vertical wires.
set route(adjustments) {met1 0.05 met2 0.10 met3 0.0 met4 0.2}

# SRAM clock pins
# The untrimmed routes reached u_grid_even's clk1 over about 36 um of met4,
# a side area ratio of 1,515 against sign-off's 400 at a macro pin, which
# the router's own check allowed by the driver's diffusion. Those nets now
# route on met1 to met3 and take met4 only in the pin's access.
set route(macro_clock_layers) met1-met3

# Reset tree nets between its buffers
# With the SRAM clock nets off met4 the router took the reset tree's
# 1.7 mm level-3 net over 1,024 um of met1, and sign-off read 0.83 ns of
# slew at the level-2 inputs (limit 0.75 ns). Those nets keep to met3
# and met4.
set route(reset_trunk_layers) met3-met4

# Slew once more after the routed hold repair, which left a hold buffer's
# load at 0.78 ns of slew at sign-off (limit 0.75 ns)
set repair(routed_slew) 1
