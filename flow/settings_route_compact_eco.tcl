# Route settings of the compact derivative's metal-only ECO, read after
# flow/settings_route.tcl. The compact's band is denser than the base's:
# the router took three 170 um vertical legs to met4 beside a held met4
# riser, and a group's tie-net trunk left a spare input no way in (run
# record of the compact's ECO, failed runs 1 and 2).
source flow/settings_route_compact.tcl

set eco(guided_route) 1
set eco(cut_over_pins) 1
