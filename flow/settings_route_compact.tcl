# Clock tree, routing and finishing settings of the compact derivative,
# read after flow/settings_route.tcl

# No routed tree trim
# On the placement with the spare groups after the second pass, the trim
# took insertion from 2.480 to 2.641 ns and skew from 0.246 to 0.215 ns
# (a skew aim of 0.24 ns gave the same), while the untrimmed tree meets
# both targets.
set cts(routed_trim) 0

# Global routing
# Hold repair on the global routes left one track of overflow in each of
# two gcells of the column west of the north-west macro, where the archive
# input bus turns north from its pins. met2 keeps a little more of its
# capacity for that column's vertical wires.
set route(adjustments) {met1 0.05 met2 0.10 met3 0.0 met4 0.2}
