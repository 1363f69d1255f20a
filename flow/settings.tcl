# Layout settings for sdl_top, by stage of the flow

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Design
set design(top) sdl_top
set design(netlist) [setting_from_env LAYOUT_NETLIST build/synth/sdl_top.v]
set design(sdc) [setting_from_env LAYOUT_SDC constraints/func.sdc]
set design(out) [setting_from_env LAYOUT_DIR build/layout]

# Kit
set kit(platform) $::env(FLOW_HOME)/platforms/sky130hd
set kit(tech_lef) $kit(platform)/lef/sky130_fd_sc_hd.tlef
set kit(cell_lef) $kit(platform)/lef/sky130_fd_sc_hd_merged.lef
set kit(tracks) $kit(platform)/make_tracks.tcl
set kit(rc) $kit(platform)/setRC.tcl
set kit(cell_lib_dir) $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set kit(macro_views) [setting_from_env LAYOUT_MACRO_VIEWS build/synth/macros]
set kit(srams) {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set kit(corners) {slow ss_100C_1v60 fast ff_n40C_1v95}
set kit(site) unithd
set kit(tap_cell) sky130_fd_sc_hd__tapvpwrvgnd_1
set kit(dont_use) {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# Floorplan
set floorplan(utilization) 0.44
set floorplan(aspect) 2.2
# Core width and height in um. The outline was derived from the 48-phase
# scan netlist at RTL freeze and is frozen here; empty derives it again
set floorplan(core_size) {3392.96 1542.24}
set floorplan(die_margin) 10
set floorplan(macro_gap) 60
set floorplan(halo) 10
# Macros stand this far inside the core edge (0 is flush). The outer channel
# holds the port-1 capture registers, since the read data pins on the outer
# edge drive 0.03 pF at most; its rows must be 14 um deep beyond the halo,
# or they get no taps.
set floorplan(outer_channel) 40
set floorplan(sram_grid) 6.9
set floorplan(sram_top_offset) 1.5
set floorplan(south_row) {u_grid_odd u_hyst u_lb_bank0 u_lb_bank1}
set floorplan(south_orient) MX
# north macro, then the south macro in the same column
set floorplan(north_row) {u_grid_even u_grid_odd u_lb_bank2 u_lb_bank0 u_lb_bank3 u_lb_bank1}
set floorplan(north_orient) R0
set floorplan(tap_distance) 14

# Pins
set pins(west_layer) met3
set pins(east_layer) met3
set pins(south_layers) {met2 met4}
set pins(west_north) {arc_in*}
set pins(west_middle) {det_t*}
set pins(east_north) {arc_out*}
set pins(east_middle) {lin_t*}
set pins(south_west) {det_clk det_rst_n scan_in[7] scan_out[7]}
set pins(south_centre) {core_clk core_rst_n scan_en test_mode}
set pins(south_chains) {0 1 2 3 4 5 6}
set pins(corner_keepout) 20
# buses whose bits keep their order along the edge, so that a bit enters
# and leaves at the same height
set pins(ordered) {arc_in arc_out}
# Every pin at its shape, layer and order in the first release's routed
# layout, so that the chip's wiring to the block stays as it is (empty:
# place the pins)
set pins(from_table) flow/pins_base.txt

# Routing
set route(signal_layers) met1-met4
set route(clock_layers) met3-met4

# Power grid
set pdn(power_net) VPWR
set pdn(ground_net) VGND
set pdn(rail_width) 0.48
set pdn(met4_width) 1.6
set pdn(met4_pitch) 54.28
set pdn(met5_width) 3.2
set pdn(met5_pitch) 40.8
set pdn(macro_halo) 2.0

# Placement
set place(density) 0.60
set place(seed) 1
# The first pass buffers and sizes twice, at overflows 0.3 and 0.18. The
# early round, on rough places, took cells and taps to 457,700 um2 (45.02%
# at global placement), over the 456,800 um2 that 45% leaves on this
# outline. Keeping only the later round left 44.94%, and keeping neither
# leaves the limits of slew and load to the repair that follows, which
# takes less area. That and the synthesis effort make the room for the
# spare cells.
set place(first_pass_options) {-keep_resize_below_overflow 0.1}
set place(archive_input) arc_in
set place(archive_output) arc_out
set place(archive_reach) 150
# Coefficient clock gates, and the array of boxes that holds each gate and
# its byte: eight scan flops and the gate take about 270 um2, and a box of
# 36 um by 8 rows (783 um2) leaves room for their share of the multiplexers
# and for the bytes' wires out of the array, which overflowed met2 at 24 and 32 um
set place(clock_group_gates) {u_coef_bank.phase*.u_gate.u_cell}
set place(clock_group_columns) 24
set place(clock_group_width) 36
set place(clock_group_rows) 8

# Spare cells
# A group holds the patch's kinds, the drivers, delay cell and diode that a
# change without new cells repairs with, and a tie cell for their inputs
# (about 112 um2). Every register of the control units has a group within
# 120 um of wire, and the dense lattice is drawn a little closer for the
# moves after it is placed. The coordinate generator's arithmetic units,
# point store and step table are datapath, as is all else in the band,
# which the coarse lattice covers. The outer channels get none.
set spares(place) 1
set spares(group) {
  sky130_fd_sc_hd__sdfrtp_1 1
  sky130_fd_sc_hd__and2_1 1
  sky130_fd_sc_hd__nand2_1 2
  sky130_fd_sc_hd__nand3_1 1
  sky130_fd_sc_hd__nand4_1 1
  sky130_fd_sc_hd__nor2_1 2
  sky130_fd_sc_hd__a21oi_1 1
  sky130_fd_sc_hd__o21ai_1 1
  sky130_fd_sc_hd__inv_1 2
  sky130_fd_sc_hd__buf_4 2
  sky130_fd_sc_hd__dlygate4sd3_1 1
  sky130_fd_sc_hd__diode_2 1
}
set spares(tie) sky130_fd_sc_hd__conb_1
set spares(control_registers) {
  u_in_fifo.rd_* u_in_fifo.wr_gray_core_q* u_in_fifo.u_wr_sync.*
  u_pkt_decoder.* u_line_writer.* u_lb_arbiter.*
  u_gather.issue_* u_gather.credits* u_gather.line_issued*
  u_coord_gen.*
}
set spares(datapath_registers) {
  u_coord_gen.u_* u_coord_gen.store* u_coord_gen.node* u_coord_gen.step*
}
set spares(control_reach) 120
set spares(control_spacing) 105
set spares(datapath_spacing) 400
set spares(box_width) 24
set spares(box_rows) 3
# Groups go in after the first global placement pass, so that the second
# pass places them with the rest. Their flops stay free for repair; the
# base's layout kept every one at its drive, and holding them changes
# the second pass's own repair.
set spares(after_second_pass) 0
set spares(hold_flops) 0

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

# Scan
set scan(enable) scan_en
set scan(input) scan_in
set scan(output) scan_out
set scan(core_clock) core_clk
set scan(core_chains) {0 1 2 3 4 5 6}
set scan(det_clock) det_clk
set scan(det_chain) 7
set scan(balance) 0.05
set scan(band) 40
set scan(output_gate) sky130_fd_sc_hd__and2_2
set scan(enable_fanout) 64

# A speed grade's own settings, read last so that they take precedence
set grade_settings [setting_from_env LAYOUT_SETTINGS ""]
if {$grade_settings ne ""} {
  source $grade_settings
}
