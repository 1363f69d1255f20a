# Clock tree, routing and finishing settings of the 100 MHz grade, read after
# flow/settings_route.tcl
