# Clock tree, routing and finishing settings of the 100 MHz grade, read after
# flow/settings_route.tcl

# Routed tree trim
# The tree builder's own estimate of core_clk skew was about 0.13 ns, and
# routing added about as much again, so the routed tree read 0.33 ns
# against the 0.25 ns target. Trimmed on the extracted routes, with rounds
# judged by skew, it reads 0.226 ns; rounds judged by the data paths' slack
# stopped at 0.253 ns on the first placement. The aim sits under the target
# by what the later finishing steps were seen to add.
set cts(routed_trim) 1
set cts(trim_skew) 0.2
set cts(trim_rounds) 4
set cts(trim_by_skew) 1
