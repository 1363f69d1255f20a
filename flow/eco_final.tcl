# Views and timing of the routed ECO revision from its spliced DEF
set stage_start [clock seconds]
source flow/settings.tcl
source flow/settings_route.tcl
source flow/libraries.tcl
source flow/report_stage.tcl
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach sram $kit(srams) {
  read_lef $kit(macro_views)/$sram.lef
}
read_def $design(route_dir)/6_3_route.def
set ::clock_tree_built 1
read_sdc $design(sdc)
source $kit(rc)
set block [ord::get_db_block]

check_placement -verbose
check_power_grid -net $pdn(power_net)
check_power_grid -net $pdn(ground_net)
set antenna_count [check_antennas -report_file $design(route_dir)/reports/antenna_eco.rpt]
drt::check_drc -output_file $design(route_dir)/reports/eco_drc.rpt

write_db $design(route_dir)/6_final.odb
write_def $design(route_dir)/6_final.def
write_verilog $design(route_dir)/6_final.v
write_sdc $design(route_dir)/6_final.sdc

# Extracted timing, the grant-and-hold path at ss, and the one-cycle path
# from the issue register through the grant to the input FIFO's read pointer
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $design(route_dir)/6_final.spef
read_spef $design(route_dir)/6_final.spef
set report $design(route_dir)/reports/eco_path.rpt
report_checks -path_delay max -scenes slow -from [get_cells $eco(grant_from)] \
  -fields {fanout capacitance slew} > $report
report_checks -path_delay max -scenes slow -from [get_cells $eco(path_from)] -to [get_cells $eco(path_to)] \
  -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -scenes fast -to [get_cells $eco(path_to)] -format end >> $report
set registers {}
set patch [open $eco(metal_patch)]
foreach line [split [read $patch] \n] {
  if {[regexp {^eco_use \{(spare_\S+_sdf\S+)\}} $line -> name]} {
    lappend registers $name
  }
}
close $patch
foreach name $registers {
  report_checks -path_delay min -scenes fast -to [get_cells $name] >> $report
  report_checks -path_delay max -scenes slow -to [get_cells $name] >> $report
}
stage_figures 6_final $stage_start [dict create drc [drc_count $design(route_dir)/reports/eco_drc.rpt] \
  antennas $antenna_count]
