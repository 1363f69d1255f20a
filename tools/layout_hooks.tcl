# Options that only the installed place-and-route tool takes

# Tree builder: it spends skew on timing unless bounded, and takes its slew
# aim at the registers and the copying of clock gates as options too
set cts(tool_options) [list -max_skew $cts(max_skew) -max_slew $cts(max_slew)]
if {$cts(gate_copies)} {
  lappend cts(tool_options) -clone_clock_gates
}

# Routed tree trim: the installed tool evens out a routed tree, reroutes the
# changed clock nets and extracts them again
proc routed_clock_trim {route_args extract_args} {
  set options {}
  if {$::cts(trim_by_skew)} {
    lappend options -no_timing
  }
  repair_clock_tree {*}$options -max_skew $::cts(trim_skew) -max_slew $::cts(max_slew) -rounds $::cts(trim_rounds) -more_rounds \
    -route_args $route_args -extract_args $extract_args
}

# Metal-only ECO: routing that cures antennas with metal bridges alone
proc eco_detailed_route {args} {
  detailed_route -bridge_antennas {*}$args
}

# Metal-only ECO: jumpers on the detailed routes, then the route again
# Without -spare_given the next route may move wires read from the DEF.
proc eco_antenna_jumpers {args} {
  repair_antennas $::antenna(diode) -jumper_only -spare_given -ratio_margin $::antenna(ratio_margin)
  detailed_route -bridge_antennas {*}$args
}

# Metal-only ECO: opens, dead ends and rings by metal alone
proc eco_wiring_faults {} {
  return [check_wiring]
}

# Layers of single nets, which the routers keep to; pin access may leave them
proc net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
