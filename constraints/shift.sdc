# Scan shift mode, 90 MHz grade

# Crossings and the reset inputs are bounded by one functional core period
# in every mode
set crossing 11.111

source [file join [file dirname [info script]] shift_mode.sdc]
