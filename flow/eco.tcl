# Functional ECO on a copy of the routed base database
set stage_start [clock seconds]
source flow/settings.tcl
source flow/settings_route.tcl
source flow/libraries.tcl
source flow/report_stage.tcl
read_db $design(route_dir)/6_0_base.odb
set ::clock_tree_built 1
read_sdc $design(sdc)
source $kit(rc)
read_spef $eco(base_route)/6_final.spef
set_dont_use $kit(dont_use)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
dict for {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set layers [split $route(signal_layers) -]
set block [ord::get_db_block]
set db [ord::get_db]

set base_names [dict create]
foreach inst [$block getInsts] {
  dict set base_names [$inst getName] 1
}

remove_fillers
global_route -start_incremental

# Patch commands
# Names come unescaped from the netlists, while the database keeps bus
# brackets escaped, so both spellings are looked up.
set eco_new {}
set eco_registers {}
set eco_nets {}
set eco_removed {}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  foreach spelling [list [escaped $name] $name] {
    set net [$::block findNet $spelling]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {![string match eco_net_* $name]} {
    error "eco: no net $name"
  }
  return [odb::dbNet_create $::block $name]
}

proc new_inst {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master [escaped $name]]
  lappend ::eco_new $inst
  return $inst
}

proc eco_register {name master_name} {
  lappend ::eco_registers [new_inst $name $master_name]
}

proc eco_gate {name master_name} {
  new_inst $name $master_name
}

# The reset tree's nets are held from repair, and a new register joins one
# all the same, so the hold is lifted for the connection alone
proc eco_connect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_nets [$old getName] 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set net [find_net $net_name]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  dict set ::eco_nets [$net getName] 1
}

proc eco_remove {inst_name} {
  set inst [find_inst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::eco_nets [$net getName] 1
    }
  }
  lappend ::eco_removed $inst_name
  odb::dbInst_destroy $inst
}

source $eco(patch)
puts "eco: [llength $eco_new] cells added, [llength $eco_removed] removed"

# Nets left without pins by the removals
foreach name [dict keys $eco_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset eco_nets $name
  }
}

# New cells at the centre of their placed neighbours
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set unplaced $eco_new
while {[llength $unplaced] > 0} {
  set waiting {}
  foreach inst $unplaced {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          lappend points [inst_centre $neighbour]
        }
      }
    }
    if {[llength $points] == 0} {
      lappend waiting $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "eco: [llength $waiting] new cells have no placed neighbour"
  }
  set unplaced $waiting
}

# Repair of the new logic
# Base cells and untouched nets are held, so that repair sizes only the new
# cells and buffers only the nets that the patch changed.
proc hold_base {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::base_names [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    $inst setDoNotTouch 1
    lappend held $inst
  }
  foreach net [$::block getNets] {
    if {[dict exists $::eco_nets [$net getName]] || [$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  return $held
}

proc release_base {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

set held [hold_base]
estimate_parasitics -placement
repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin) \
  -max_wire_length $repair(max_wire_length)
repair_timing -setup -setup_margin $repair(setup_margin)
release_base $held
# Every cell that the base lacks, and its nets
proc collect_new {} {
  set ::eco_new {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::base_names [$inst getName]]} {
      lappend ::eco_new $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set ::eco_nets [$net getName] 1
        }
      }
    }
  }
}
collect_new
puts "eco: [llength $eco_new] cells added after repair"

# Room for them
# The base's decap cells fill every gap in the rows, so those within a
# window of each new cell go; filling at the end closes the gaps again.
set window [expr {round($eco(decap_window) * [$block getDbUnitsPerMicron])}]
set windows {}
foreach inst $eco_new {
  lassign [inst_centre $inst] x y
  lappend windows [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
}
set freed 0
foreach other [$block getInsts] {
  if {![string match $eco(decap_cells) [[$other getMaster] getName]]} {
    continue
  }
  set box [$other getBBox]
  foreach area $windows {
    lassign $area x_min y_min x_max y_max
    if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
      odb::dbInst_destroy $other
      incr freed
      break
    }
  }
}
puts "eco: $freed decap cells removed around the new cells"

# Only the new cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $base_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# Slew of the new logic once it is legal
# Where the rows near a new cell are full, legalization moves it further
# than the repair above allowed for (150 um on one layout), so the patch's
# nets are repaired once more with the base held, and legalized again.
set held [hold_base]
estimate_parasitics -placement
repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin) \
  -max_wire_length $repair(max_wire_length)
release_base $held
collect_new
puts "eco: [llength $eco_new] cells added after the second repair"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clock leaf and scan link of each new register
# The nearest register that is clocked straight from core_clk through the
# tree's buffers lends its leaf net, and the register is put into the scan
# chain just ahead of it, taking over its scan input.
proc ungated_core_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $::scan(core_clock) && !$inverted}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[$master findMTerm A] eq "NULL" || [llength [$master getMTerms]] > 6} {
      return 0
    }
    if {[$master findMTerm Y] ne "NULL"} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc scan_source {inst} {
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  return $net
}

foreach register $eco_registers {
  lassign [inst_centre $register] x y
  set candidates {}
  foreach inst [$block getInsts] {
    if {$inst eq $register || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    lassign [inst_centre $inst] other_x other_y
    lappend candidates [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $inst]
  }
  set neighbour ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    set inst [lindex $candidate 1]
    if {[lsearch -exact $eco_registers $inst] < 0 && [ungated_core_clock $inst] && [scan_source $inst] ne ""} {
      set neighbour $inst
      break
    }
  }
  if {$neighbour eq ""} {
    error "eco: no core_clk register near [$register getName]"
  }
  set leaf [[$neighbour findITerm CLK] getNet]
  [$register findITerm CLK] connect $leaf
  [$register findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
  set link [scan_source $neighbour]
  [$neighbour findITerm SCD] disconnect
  [$register findITerm SCD] connect $link
  [$neighbour findITerm SCD] connect [[$register findITerm Q] getNet]
  foreach net [list $leaf $link [[$register findITerm Q] getNet] [[$neighbour findITerm SCE] getNet]] {
    dict set eco_nets [$net getName] 1
  }
  puts [format "eco: %s on leaf %s, scan input from %s, ahead of %s" [$register getName] \
    [$leaf getName] [$link getName] [$neighbour getName]]
}
global_connect

# Old wires of every changed net go, and the router lays them again
set rerouted 0
foreach name [dict keys $eco_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
write_db $design(route_dir)/6_1_patch.odb
write_verilog $design(route_dir)/6_1_patch.v

detailed_route -output_drc $design(route_dir)/reports/eco_drc.rpt \
  -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] -verbose 1

# Antennas on the new wires
set antenna_count [check_antennas -report_file $design(route_dir)/reports/antenna_eco.rpt]
for {set round 0} {$antenna_count > 0 && $round < $eco(antenna_rounds)} {incr round} {
  repair_antennas $antenna(diode) -ratio_margin $antenna(ratio_margin)
  check_placement -verbose
  detailed_route -output_drc $design(route_dir)/reports/eco_drc.rpt \
    -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] -verbose 1
  set antenna_count [check_antennas -report_file $design(route_dir)/reports/antenna_eco.rpt]
}
puts "eco: $antenna_count antenna violation(s)"

# Fill and the final views
filler_placement $fill(cells)
global_connect
check_placement -verbose
write_db $design(route_dir)/6_final.odb
write_def $design(route_dir)/6_final.def
write_verilog $design(route_dir)/6_final.v
write_sdc $design(route_dir)/6_final.sdc

# Extracted timing, and the new one-cycle path from the issue register
# through the grant and the writer's pop to the input FIFO's read pointer
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $design(route_dir)/6_final.spef
read_spef $design(route_dir)/6_final.spef
set report $design(route_dir)/reports/eco_path.rpt
report_checks -path_delay max -scenes slow -from [get_cells $eco(path_from)] -to [get_cells $eco(path_to)] \
  -fields {fanout capacitance slew} > $report
report_checks -path_delay min -scenes fast -to [get_cells $eco(path_to)] -format end >> $report
foreach register $eco_registers {
  report_checks -path_delay min -scenes fast -to [get_cells [$register getName]] >> $report
  report_checks -path_delay max -scenes slow -to [get_cells [$register getName]] >> $report
}
stage_figures 6_final $stage_start [dict create drc [drc_count $design(route_dir)/reports/eco_drc.rpt] \
  antennas $antenna_count cells_added [llength $eco_new] cells_removed [llength $eco_removed]]
