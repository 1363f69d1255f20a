# Route settings of the base's metal-only ECO, read after
# flow/settings_route.tcl. On the base laid out with the mended writer the
# router took vertical legs of up to 140 um onto met4 beside held met4 wire
# on four new nets, with 62 violations against the obstructions (run record
# of the input-side mend), as it did on the compact.
set eco(guided_route) 1
set eco(cut_over_pins) 1
