# Functional constraints for the block's timing views, 90 MHz grade
set views_functional func.sdc
source [file join [file dirname [info script]] views_mode.sdc]
