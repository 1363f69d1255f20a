# Functional constraints for the block's timing views, for every speed grade:
# the grade's file names its functional file as views_functional, then
# sources this one

# The chip times the ports with its own drivers, so set_driving_cell does
# nothing while the functional constraints are read, and the views carry no
# driving cell at any port.
# The chip also applies its own clock uncertainty at every register that it
# times, so the block's is left out as well, to avoid counting it twice. The
# derates stay, because a port's path to its first register lies inside the
# view's setup and hold arcs, where the chip's derates cannot reach it.
rename set_driving_cell views_set_driving_cell
rename set_clock_uncertainty views_set_clock_uncertainty
proc set_driving_cell {args} {}
proc set_clock_uncertainty {args} {}
source [file join [file dirname [info script]] $views_functional]
rename set_driving_cell {}
rename set_clock_uncertainty {}
rename views_set_driving_cell set_driving_cell
rename views_set_clock_uncertainty set_clock_uncertainty
