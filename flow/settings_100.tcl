# Layout settings of the 100 MHz grade, read after flow/settings.tcl. The
# grade drops into the 90 MHz base's place and takes its floorplan, reset
# tree and placement recipe as they stand there.

# Every pin at its shape in the first release's routed layout, as the base
set pins(from_table) flow/pins_base.txt

# Release 1.3's placement: no area recovery and no spare cells
set place(first_pass_options) {-keep_resize_below_overflow 0.18}
set spares(place) 0
