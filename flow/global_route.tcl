# Global route, timing repair on its wires, and antenna repair
set stage_start [clock seconds]
source flow/settings.tcl
source flow/settings_route.tcl
source flow/libraries.tcl
source flow/report_stage.tcl
read_db $design(route_dir)/4_2_repair.odb
set ::clock_tree_built 1
read_sdc $design(sdc)
source $kit(rc)
set_dont_use $kit(dont_use)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

dict for {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Clock nets at the SRAM clock pins, on their own layers where the settings
# give them; the layer rule of a net is an option of the installed tool
# alone, so the hook file holds it
if {$route(macro_clock_layers) ne ""} {
  source [setting_from_env LAYOUT_HOOKS ""]
  set macro_clock_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend macro_clock_nets [$net getName]
      }
    }
  }
  net_layers [get_nets $macro_clock_nets] $route(macro_clock_layers)
  puts "global route: [llength $macro_clock_nets] clock nets at SRAM pins on $route(macro_clock_layers)"
}

# Reset tree nets that join its buffers alone, on their own layers where the
# settings give them
if {$route(reset_trunk_layers) ne ""} {
  source [setting_from_env LAYOUT_HOOKS ""]
  set trunk_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match reset_tree_* [$net getName]]} {
      continue
    }
    set loads_are_buffers 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match reset_tree_* [[$iterm getInst] getName]]} {
        set loads_are_buffers 0
      }
    }
    if {$loads_are_buffers} {
      lappend trunk_nets [$net getName]
    }
  }
  net_layers [get_nets $trunk_nets] $route(reset_trunk_layers)
  puts "global route: [llength $trunk_nets] reset tree nets between its buffers on $route(reset_trunk_layers)"
}
# The tree's leaf nets that drive clock gates, on their own layers where
# the settings give them. Such a leaf drives 20 to 40 gates over several
# hundred microns, which the signal layers would route mostly on met1 and
# met2, whose resistance slows the gates' clock edge.
if {$route(gate_leaf_layers) ne ""} {
  source [setting_from_env LAYOUT_HOOKS ""]
  set leaf_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set tree_driver 0
    set gate_load 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set tree_driver [expr {[string match *clkinv* $master] || [string match *clkbuf* $master]}]
      } elseif {[string match *dlclkp* $master]} {
        set gate_load 1
      }
    }
    if {$tree_driver && $gate_load} {
      lappend leaf_nets [$net getName]
    }
  }
  if {[llength $leaf_nets] == 0} {
    error "global route: gate_leaf_layers is set, but no tree net drives a clock gate"
  }
  net_layers [get_nets $leaf_nets] $route(gate_leaf_layers)
  puts "global route: [llength $leaf_nets] clock leaf nets at clock gates on $route(gate_leaf_layers)"
}
set congestion_report $design(route_dir)/reports/congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report \
  -congestion_iterations $route(congestion_iterations) -verbose

# Overflow in tracks, summed over the report's gcell edges. The router
# writes the report only where edges overflow, also on incremental routes.
proc route_overflow {congestion_report} {
  set overflow 0
  if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    foreach line [split [read $report] \n] {
      if {[regexp {congestion:(\d+)} $line -> tracks]} {
        incr overflow $tracks
      }
    }
    close $report
  }
  return $overflow
}
set overflow [route_overflow $congestion_report]
estimate_parasitics -global_routing
stage_figures 5_1_grt $stage_start [dict create overflow $overflow]
write_db $design(route_dir)/5_1_grt.odb
write_def $design(route_dir)/5_1_grt.def
if {$overflow > 0} {
  error "global route: $overflow track(s) of overflow, see $congestion_report"
}

# Slew, load and timing on global routes; scan_en and test_mode are lifted
# for the slew repair as after the tree
file delete $congestion_report
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin) \
  -max_wire_length $repair(max_wire_length)
read_sdc $design(sdc)
repair_timing -setup -setup_margin $repair(setup_margin)
repair_timing -hold -hold_margin $repair(hold_margin)
detailed_placement
global_route -end_incremental
unset_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]

# Antennas, with diodes placed and routed incrementally
repair_antennas $antenna(diode) -ratio_margin $antenna(ratio_margin)
check_placement -verbose
global_connect
check_antennas -report_file $design(route_dir)/reports/antenna_grt.rpt

set overflow [route_overflow $congestion_report]
estimate_parasitics -global_routing
set figures [stage_figures 5_2_grt_repair $stage_start [dict create overflow $overflow]]
write_db $design(route_dir)/5_2_grt_repair.odb
write_def $design(route_dir)/5_2_grt_repair.def
write_guides $design(route_dir)/5_2_grt_repair.guide

# Detailed routing only from a global route without overflow and with
# setup nearly met
if {$overflow > 0} {
  error "global route: $overflow track(s) of overflow, see $congestion_report"
}
if {[dict get $figures setup_wns_ns] < $route(setup_miss_limit)} {
  error "global route: setup misses by [dict get $figures setup_wns_ns] ns at ss; detailed routing needs $route(setup_miss_limit) or better"
}
