# Clock tree, routing and finishing settings of the compact derivative,
# read after flow/settings_route.tcl

# No routed tree trim: the compact's routed tree read 0.213 ns of register
# skew before any trim, inside the 0.25 ns target, and the trim took its
# insertion from 2.661 to 2.864 ns for 0.05 ns less skew
set cts(routed_trim) 0
