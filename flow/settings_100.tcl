# Layout settings of the 100 MHz grade, read after flow/settings.tcl. The
# grade drops into the 90 MHz base's place: same outline, macros, grid and
# pins, so only what differs stands here.

# Every pin at its shape in the 90 MHz base's routed layout
set pins(from_table) flow/pins_base.txt

# Reset tree
# The core reset reaches about 700 clear and preset pins, from the middle
# band to the archive corners. Each level groups loads by place, at most so
# many within a square of the span (um), behind one buffer.
set reset_tree(source) {u_core_rst_sync.stage2_q$_DFF_PN0_}
set reset_tree(levels) {
  {32 300 sky130_fd_sc_hd__buf_4}
  {8 800 sky130_fd_sc_hd__buf_8}
  {4 1600 sky130_fd_sc_hd__buf_12}
  {4 4000 sky130_fd_sc_hd__buf_16}
}

# Placement
# The first pass buffers and sizes twice, at overflows 0.3 and 0.18. The
# early round, on rough places, took cells and taps to 457,700 um2 (45.02%
# at global placement), over the 456,800 um2 that 45% leaves on this
# outline. Keeping only the later round left 44.96%.
set place(first_pass_options) {-keep_resize_below_overflow 0.18}
