# Functional constraints for the block's timing views

# The chip times the ports with its own drivers, so set_driving_cell does
# nothing while the functional constraints are read, and the views carry no
# driving cell at any port.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] func.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
