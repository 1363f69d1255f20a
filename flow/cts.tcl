# Clock trees, then timing repair on propagated clocks
set stage_start [clock seconds]
source flow/settings.tcl
source flow/settings_route.tcl
source flow/libraries.tcl
source flow/report_stage.tcl
read_db $design(route_dir)/3_6_place.odb
read_sdc $design(sdc)
source $kit(rc)
set_dont_use $kit(dont_use)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Port buffers
# A port that meets a register or gate directly gets a buffer beside its
# pin, so that the chip sees a known driver and load at every pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffered_ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [get_nets -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction==$direction"]]
  foreach cell $cells {
    set master [get_lib_cells -of_objects $cell]
    if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
      set pin [[$block findBTerm [get_full_name $port]] getBBox]
      set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
      set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
      insert_buffer -net [get_full_name $net] -buffer_cell $port_buffer(cell) -location [list $x $y]
      lappend buffered_ports $port
      break
    }
  }
}
puts "cts: [llength $buffered_ports] port buffer(s) added"
detailed_placement

# Repair would take some of these buffers out again, so their port nets
# stay as they are until the repairs on global routes are done
set_dont_touch [get_nets -of_objects $buffered_ports]

# Trees for core_clk and det_clk
# Limits on skew and slew, and copies of clock gates, are options of the
# installed tree builder alone, so a hook file from the make include turns
# the settings into them.
set cts(tool_options) {}
set hooks [setting_from_env LAYOUT_HOOKS ""]
if {$hooks ne ""} {
  source $hooks
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
  -sink_clustering_size $cts(leaf_size) {*}$cts(tool_options)
if {$cts(trunk_repeater_length) > 0} {
  source flow/trunk_repeaters.tcl
}
write_db $design(route_dir)/4_1_cts.odb
write_def $design(route_dir)/4_1_cts.def

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $design(sdc)
estimate_parasitics -placement
stage_figures 4_1_cts $stage_start

# Slew and load
# The constraints hold scan_en and test_mode constant, and repair leaves
# constant nets alone. Their trees switch in shift mode, so they are lifted
# here for this step and the constraints read again.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin) \
  -max_wire_length $repair(max_wire_length)
read_sdc $design(sdc)

# Setup at ss, then hold at both corners
repair_timing -setup -setup_margin $repair(setup_margin)
repair_timing -hold -hold_margin $repair(hold_margin)

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $design(route_dir)/4_2_repair.odb
write_def $design(route_dir)/4_2_repair.def

estimate_parasitics -placement
stage_figures 4_2_repair $stage_start
