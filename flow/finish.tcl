# Slew and antennas on the detailed routes, fill, and the final views
set stage_start [clock seconds]
source flow/settings.tcl
source flow/settings_route.tcl
source flow/libraries.tcl
source flow/report_stage.tcl
read_db $design(route_dir)/5_3_route.odb
set ::clock_tree_built 1
read_sdc $design(sdc)
source $kit(rc)
set_dont_use $kit(dont_use)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set layers [split $route(signal_layers) -]
dict for {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Slew and load on the detailed routes
# Long nets come out of detailed routing longer than their global routes,
# so slew is repaired once more on the extracted wires, scan_en and
# test_mode lifted as before, and the changed nets are routed again.
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $design(route_dir)/5_3_route.spef
read_spef $design(route_dir)/5_3_route.spef
unset_case_analysis [get_ports {scan_en test_mode}]
global_route -start_incremental
repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin) \
  -max_wire_length $repair(max_wire_length)
read_sdc $design(sdc)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $design(route_dir)/reports/finish_drc.rpt \
  -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] -verbose 1

# Skew trim on the routed tree, where the settings ask for one. The trim
# is a command of the installed tool alone, so the hook file holds it.
if {$cts(routed_trim)} {
  source [setting_from_env LAYOUT_HOOKS ""]
  routed_clock_trim [list -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1]] \
    [list -ext_model_file $kit(platform)/rcx_patterns.rules]
}

# Balance of the routed tree by its inverters' sizes and delay buffers,
# where the settings ask for it (flow/clock_balance.tcl)
if {$cts(balance)} {
  source flow/clock_balance.tcl
  extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
  write_spef $design(route_dir)/5_4_balance.spef
  read_spef $design(route_dir)/5_4_balance.spef
  balance::run core_clk $cts(balance_rounds) $cts(balance_aim) $cts(balance_skew) $cts(balance_slew) \
    $cts(balance_inverters) $cts(balance_delay_cells) \
    [list -output_drc $design(route_dir)/reports/finish_drc.rpt \
      -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] -verbose 1] \
    [list -ext_model_file $kit(platform)/rcx_patterns.rules] $design(route_dir)/5_4_balance.spef
}

# Hold on the routes after the trim or the balance
if {$repair(routed_hold)} {
  extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
  write_spef $design(route_dir)/5_4_trim.spef
  read_spef $design(route_dir)/5_4_trim.spef
  report_worst_slack -min -digits 3
  global_route -start_incremental
  repair_timing -hold -hold_margin $repair(routed_hold_margin)
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $design(route_dir)/reports/finish_drc.rpt \
    -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] -verbose 1
  extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
  write_spef $design(route_dir)/5_5_hold.spef
  read_spef $design(route_dir)/5_5_hold.spef
  report_worst_slack -min -digits 3
  report_worst_slack -max -digits 3
}

# Slew once more after the routed hold repair, whose buffers can drive
# long wires, where the settings ask for it
if {$repair(routed_slew)} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  global_route -start_incremental
  repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin) \
    -max_wire_length $repair(max_wire_length)
  read_sdc $design(sdc)
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $design(route_dir)/reports/finish_drc.rpt \
    -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] -verbose 1
}

# Antennas that the detailed routes brought
set antenna_count [check_antennas -report_file $design(route_dir)/reports/antenna_final.rpt]
if {$antenna_count > 0} {
  repair_antennas $antenna(diode) -ratio_margin $antenna(ratio_margin)
  check_placement -verbose
  detailed_route -output_drc $design(route_dir)/reports/finish_drc.rpt \
    -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] -verbose 1
  set antenna_count [check_antennas -report_file $design(route_dir)/reports/antenna_final.rpt]
}
puts "finish: $antenna_count antenna violation(s)"

# Decap where a gap takes one, fill cells in the rest
filler_placement $fill(cells)
global_connect
check_placement -verbose
check_power_grid -net $pdn(power_net)
check_power_grid -net $pdn(ground_net)

# Final views, written ahead of extraction, which drops the router's patches
write_db $design(route_dir)/6_final.odb
write_def $design(route_dir)/6_final.def
write_verilog $design(route_dir)/6_final.v
write_sdc $design(route_dir)/6_final.sdc

# Extracted timing at both corners; the timer sees the extraction only once
# it is read back from the SPEF
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $design(route_dir)/6_final.spef
read_spef $design(route_dir)/6_final.spef
stage_figures 6_final $stage_start [dict create drc [drc_count $design(route_dir)/reports/finish_drc.rpt] \
  antennas $antenna_count]
