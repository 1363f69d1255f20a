# Clock tree, routing and finishing settings of the 100 MHz grade, read after
# flow/settings_route.tcl

# The grade takes the base's tree, routed balance and hold repair on the
# routes as they stand there.
