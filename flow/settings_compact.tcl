# Layout settings of the compact derivative, read after flow/settings.tcl.
# The base's netlist, stack, macro rows, grid pitches, spare rule, reset
# tree and scan plan go into an outline of 75% of the base's die area.

# Floorplan
# 6,395 sites by 487 rows at 2.22:1, die 2,961.94 x 1,346.40 um
# (3,987,955 um2). The outline fixes the utilization: the base's cells at
# global placement without taps (401,066 um2), this outline's taps and the
# macros over its core come to 59.8%, which the floorplan check
# holds within one point. The plan's 44% stays the base's.
set floorplan(core_size) {2941.70 1324.64}
set floorplan(utilization) 0.598

# Placement
# The base keeps no repair round of the first pass, to make room for its
# spares under its 45% ceiling. The compact's figure is its outline's, and
# keeping every round took setup at placement from +0.208 to +0.536 ns
# at ss (the base reads +0.609 ns), for 0.1 point of utilization.
set place(first_pass_options) {}

# Pins by section of each edge, from the base's table
set pins(from_table) flow/pins_compact.txt
# The floorplan check holds their order along each edge to the base's
set pins(order_from) flow/pins_base.txt

# Spare groups
# The north row has no macro over the hysteresis macro, and placement puts
# some of the coordinate generator's control registers into that room,
# up to 166 um from the band's groups. A group whose place lies there keeps
# it where its box is clear of every halo and of the outer channels.
set spares(beyond_band) 1
# Control registers moved 45 um (median) and up to 80 um between the
# groups' placement and legalization, against 17 um in the base, and
# lattices of 105, 90 and 75 um left one to three registers beyond 120 um
# (up to 136 um). At 60 um the farthest read 97 um.
set spares(control_spacing) 60
# With the input-side mends the second pass moved gather registers up to
# 171 um from where the groups were placed (7 beyond 120 um, the farthest
# at 159.8 um), and its repair gave one spare flop a drive of 2. So the
# groups follow the second pass, and their flops are held from repair.
set spares(after_second_pass) 1
set spares(hold_flops) 1

# Reset tree
# With the base's four levels the trunk buffer drove the four level-3
# buffers over about 3 mm of wire, from (109, 1126) to (2236, 827) um, and
# sign-off read 0.96 ns of slew at their inputs against 0.75 ns. A level of
# pairs comes in below the trunk.
set reset_tree(levels) {
  {32 300 sky130_fd_sc_hd__buf_4}
  {8 800 sky130_fd_sc_hd__buf_8}
  {4 1600 sky130_fd_sc_hd__buf_12}
  {2 2000 sky130_fd_sc_hd__buf_16}
  {4 4000 sky130_fd_sc_hd__buf_16}
}
