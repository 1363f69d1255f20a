# Scan shift mode, 100 MHz grade

# Crossings and the reset inputs are bounded by one functional core period
# in every mode
set crossing 10.0

source [file join [file dirname [info script]] shift_mode.sdc]
