# Options that only the installed place-and-route tool takes

# Tree builder: it spends skew on timing unless bounded, and takes its slew
# aim at the registers and the copying of clock gates as options too
set cts(tool_options) [list -max_skew $cts(max_skew) -max_slew $cts(max_slew)]
if {$cts(gate_copies)} {
  lappend cts(tool_options) -clone_clock_gates
}
