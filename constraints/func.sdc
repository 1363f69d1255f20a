# Functional mode, 90 MHz grade

set core_period 11.111
set det_period  13.888
# Crossings and the reset inputs are bounded by one core period
set crossing 11.111

source [file join [file dirname [info script]] func_mode.sdc]
