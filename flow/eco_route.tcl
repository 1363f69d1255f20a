# Metal-only ECO routing on the routed base wiring
set stage_start [clock seconds]
source flow/settings.tcl
source flow/settings_route.tcl
source flow/report_stage.tcl

# Routing of a metal-only change: guides from a global route with met4
# closed, and cuts in kept met1 wire over pins that left their nets, where
# a build's route settings ask; the base's metal-only ECO takes neither
foreach {name default} {guided_route 0 cut_over_pins 0} {
  if {![info exists eco($name)]} {
    set eco($name) $default
  }
}

set base_def [setting_from_env ECO_ROUTE_BASE_DEF $eco(base_route)/6_final.def]
set edit_def [setting_from_env ECO_ROUTE_EDIT_DEF $design(route_dir)/6_2_edit.def]
set out [setting_from_env ECO_ROUTE_OUT $design(route_dir)]
file mkdir $out
foreach input [list $base_def $edit_def] {
  if {![file exists $input]} {
    error "eco_route: no $input"
  }
}

set lefs [list $kit(tech_lef) $kit(cell_lef)]
foreach sram $kit(srams) {
  lappend lefs $kit(macro_views)/$sram.lef
}
foreach lef $lefs {
  read_lef $lef
}

# Cuts in the base wiring
# Shapes that led only to pins that left a net go on met1 to met3; what
# stays is the changed nets' base wiring, met4 and via3 included.
# Where the settings ask, kept met1 wire over a pin that left its net is
# cut there, so that the pin's new net can reach it.
set prepare_options {}
if {$eco(cut_over_pins)} {
  lappend prepare_options --cut-over-left-pins
}
exec python3 scripts/eco_splice.py prepare --base $base_def --edit $edit_def --lef {*}$lefs \
  --scratch $out/eco_scratch.def --plan $out/eco_plan.json --nets $out/eco_nets.txt --held $out/eco_held.txt \
  {*}$prepare_options >@ stdout 2>@ stderr
read_def $out/eco_scratch.def
set block [ord::get_db_block]
set changed [dict create]
set changed_file [open $out/eco_nets.txt]
foreach name [split [string trim [read $changed_file]] \n] {
  if {$name ne ""} {
    dict set changed $name 1
  }
}
close $changed_file

# Hold every other net
# The router moves neighbouring regular wires, clock trunks included, even
# under dont_touch or FIXED wire type, so each other net is made special,
# with its shapes as special wires, for the length of this session.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special_wire $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "eco_route: [llength $held] nets held, [dict size $changed] changed"

# Held shapes of the changed nets
# The router lays a regular met4 piece again, or drops it, once the cuts
# leave it floating or as a dead end. Such pieces become special wires of
# their own net for this session, and the splice puts the base elements
# back. Obstructions keep new wire off met4 and met5; they leave holes
# around the met4 that still joins a changed net's pins.
set held_file [open $out/eco_held.txt]
set fixed_shapes 0
set obstructions 0
foreach line [split [string trim [read $held_file]] \n] {
  if {[lindex $line 0] eq "obstruction"} {
    lassign $line kind layer_name x1 y1 x2 y2
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2
    incr obstructions
    continue
  }
  lassign $line kind name shape_kind layer_or_via x1 y1 x2 y2
  set net [$block findNet $name]
  set special_wires [$net getSWires]
  if {[llength $special_wires]} {
    set special_wire [lindex $special_wires 0]
  } else {
    set special_wire [odb::dbSWire_create $net ROUTED]
  }
  if {$shape_kind eq "via"} {
    set via [$block findVia $layer_or_via]
    if {$via eq "NULL"} {
      set via [[ord::get_db_tech] findVia $layer_or_via]
    }
    odb::dbSBox_create $special_wire $via $x1 $y1 NONE
  } else {
    odb::dbSBox_create $special_wire [[ord::get_db_tech] findLayer $layer_or_via] $x1 $y1 $x2 $y2 NONE
  }
  incr fixed_shapes
}
close $held_file
puts "eco_route: $fixed_shapes loose shapes of changed nets fixed, $obstructions obstructions on met4 and met5"

# Hooks of the installed router
set hooks [setting_from_env LAYOUT_HOOKS ""]
if {$hooks ne ""} {
  source $hooks
}

# New wiring on met1 to met3
# A top layer of met3 would route anew every net with met4 left, so the
# top layer stays at met4 and the obstructions hold the new wire below it.
set changed_nets [get_nets [dict keys $changed]]
# Markers between two nets' wiring, leaving out those against the scratch
# session's own obstructions, which the final layout does not have; the
# final stage checks the whole spliced layout again
proc net_drc_count {report_file} {
  set count 0
  set report [open $report_file]
  set lines [split [read $report] \n]
  close $report
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {![string match "violation type:*" [lindex $lines $i]]} {
      continue
    }
    if {![string match "*obstruction*" [lindex $lines [expr {$i + 1}]]]} {
      incr count
    }
  }
  return $count
}

set route_layers [list -bottom_routing_layer met1 -top_routing_layer met4]
# The router chooses layers with their resistance in view and takes a long
# vertical leg to met4 through the holes around held met4 wire, where it
# breaks the obstructions' spacing. Where the settings ask, guides from a
# global route with no met4 capacity keep the new wiring on met1 to met3.
if {$eco(guided_route)} {
  set_routing_layers -signal met1-met4
  set_global_routing_layer_adjustment met4 1.0
  global_route -critical_nets_percentage 0 -guide_file $out/eco_route.guide
}
set drc_report $out/eco_route_drc.rpt
if {[llength [info procs eco_detailed_route]]} {
  eco_detailed_route -output_drc $drc_report {*}$route_layers -verbose 1
} else {
  detailed_route -output_drc $drc_report {*}$route_layers -verbose 1
}
set drc [net_drc_count $drc_report]

# Antennas of the new wiring
# A hop to met4 or a diode would change a held mask or add a cell, so gate
# side legs are broken by jumpers on met1 to met3 only.
proc changed_antennas {nets report} {
  set count 0
  set out [open $report w]
  foreach net $nets {
    set name [get_full_name $net]
    set violations [check_antennas -net $name -report_file $report.net]
    incr count $violations
    if {$violations > 0} {
      set net_report [open $report.net]
      puts $out [read $net_report]
      close $net_report
    }
  }
  close $out
  file delete $report.net
  return $count
}

set antennas [changed_antennas $changed_nets $out/eco_route_antennas.rpt]
if {$antennas > 0 && [llength [info procs eco_antenna_jumpers]]} {
  eco_antenna_jumpers -output_drc $drc_report {*}$route_layers -verbose 1
  set drc [net_drc_count $drc_report]
  set antennas [changed_antennas $changed_nets $out/eco_route_antennas.rpt]
}

# Faults of the new wiring
drt::check_drc -output_file $out/eco_route_check_drc.rpt
set drc [expr {$drc + [net_drc_count $out/eco_route_check_drc.rpt]}]
set opens -1
if {[llength [info procs eco_wiring_faults]]} {
  set opens [eco_wiring_faults]
}

# Routed wiring of the changed nets alone
foreach name [dict keys $changed] {
  foreach special_wire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $special_wire
  }
}
foreach net $held {
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
}
write_def $out/eco_routed.def

# Splice into the patched design
exec python3 scripts/eco_splice.py splice --base $base_def --edit $edit_def --routed $out/eco_routed.def \
  --lef {*}$lefs --plan $out/eco_plan.json --out $out/6_3_route.def --report $out/eco_route.txt \
  --drc $drc --antennas $antennas --opens $opens >@ stdout 2>@ stderr
puts "eco_route: [expr {[clock seconds] - $stage_start}] s"
