# Functional mode, 100 MHz grade

set core_period 10.0
set det_period  12.5
# Crossings and the reset inputs are bounded by one core period
set crossing 10.0

source [file join [file dirname [info script]] func_mode.sdc]
