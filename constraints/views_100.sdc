# Functional constraints for the block's timing views, 100 MHz grade
set views_functional func_100.sdc
source [file join [file dirname [info script]] views_mode.sdc]
