# Detailed route
set stage_start [clock seconds]
source flow/settings.tcl
source flow/settings_route.tcl
source flow/libraries.tcl
source flow/report_stage.tcl
read_db $design(route_dir)/5_2_grt_repair.odb
set ::clock_tree_built 1
read_sdc $design(sdc)
source $kit(rc)
set_dont_use $kit(dont_use)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
read_guides $design(route_dir)/5_2_grt_repair.guide

set layers [split $route(signal_layers) -]
detailed_route -output_drc $design(route_dir)/reports/route_drc.rpt \
  -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
  -verbose 1
write_db $design(route_dir)/5_3_route.odb
write_def $design(route_dir)/5_3_route.def

check_antennas -report_file $design(route_dir)/reports/antenna_route.rpt
estimate_parasitics -global_routing
stage_figures 5_3_route $stage_start \
  [dict create drc [drc_count $design(route_dir)/reports/route_drc.rpt]]
