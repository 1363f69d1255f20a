# Placement, with the scan chains stitched after the first pass
set place_start [clock seconds]
source flow/settings.tcl
source flow/libraries.tcl
read_db $design(out)/2_pdn.odb
read_sdc $design(sdc)
source $kit(rc)
set_dont_use $kit(dont_use)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# conb_1 beside some cells breaks npc.2 in the kit's deck
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Cells with taps, without fill or decap, and macros over the core
proc utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER} || [string match *decap* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

# Archive registers beside their pins
# Each stage of the archive bus must lie within reach of its edge's pins, so
# the registers are held in a region along that edge, two thirds of the reach
# deep, which leaves the rest for the offset between a register and its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set depth [expr {round(2.0 / 3.0 * $place(archive_reach) * $dbu)}]
foreach {side port pin_name} [list west $place(archive_input) D east $place(archive_output) Q] {
  set region [odb::dbRegion_create $block archive_$side]
  $region setRegionType INCLUSIVE
  set low {}
  set high {}
  set registers 0
  foreach bterm [$block getBTerms] {
    if {![string match "$port\\\[*" [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin_name && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        $region addInst [$iterm getInst]
        incr registers
      }
    }
  }
  if {$side eq "west"} {
    odb::dbBox_create $region [$core xMin] $low [expr {[$core xMin] + $depth}] $high
  } else {
    odb::dbBox_create $region [expr {[$core xMax] - $depth}] $low [$core xMax] $high
  }
  puts "place: $registers archive registers held to the $side edge"
}

# First pass
global_placement -timing_driven -density $place(density) -random_seed $place(seed) {*}$place(first_pass_options)
write_db $design(out)/3_1_gpl.odb
write_def $design(out)/3_1_gpl.def

# Coefficient clock groups
# Each coefficient clock gate drives the eight registers of one byte, which
# the first pass spreads toward the multiplexer columns that read them.
# Spread, they need a buffer behind the gate, one clock stage more than the
# other registers. So the bytes are laid out as an array of small boxes
# around the bank's centre, one box for each gate and its byte, in the
# order that the first pass gave them.
set groups {}
foreach inst [$block getInsts] {
  if {![string match $place(clock_group_gates) [$inst getName]]} {
    continue
  }
  set members [list $inst]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend members [$iterm getInst]
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign [$member getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend groups [list $members [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set columns $place(clock_group_columns)
set rows [expr {([llength $groups] + $columns - 1) / $columns}]
set tile_width [expr {round($place(clock_group_width) * $dbu)}]
set tile_height [expr {round($place(clock_group_rows) * $row_height * $dbu)}]
set centre_x [expr {[tcl::mathop::+ {*}[lmap group $groups {lindex $group 1}]] / [llength $groups]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap group $groups {lindex $group 2}]] / [llength $groups]}]
set array_x [expr {round($centre_x - $columns * $tile_width / 2.0)}]
set array_y [expr {[$core yMin] + round(($centre_y - $rows * $tile_height / 2.0 - [$core yMin]) / ($row_height * $dbu)) * round($row_height * $dbu)}]

set by_row [lsort -real -index 2 $groups]
for {set row 0} {$row < $rows} {incr row} {
  set chunk [lsort -real -index 1 [lrange $by_row [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]]]
  set column 0
  foreach group $chunk {
    set low_x [expr {$array_x + $column * $tile_width}]
    set low_y [expr {$array_y + $row * $tile_height}]
    set region [odb::dbRegion_create $block clock_group_${row}_$column]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $low_x $low_y [expr {$low_x + $tile_width}] [expr {$low_y + $tile_height}]
    foreach member [lindex $group 0] {
      $region addInst $member
      $member setLocation [expr {$low_x + $tile_width / 2}] [expr {$low_y + $tile_height / 2}]
    }
    incr column
  }
}
puts [format "place: %d coefficient clock groups in %d x %d boxes at (%.0f, %.0f)" \
  [llength $groups] $columns $rows [expr {$array_x / double($dbu)}] [expr {$array_y / double($dbu)}]]

# The multiplexers and the rest follow the moved bytes before repair, which
# would otherwise buffer the bytes' wires to where their readers were
global_placement -timing_driven -incremental -density $place(density) -random_seed $place(seed)

# Spare cells, where the settings plan them after the first pass
if {$spares(place) && !$spares(after_second_pass)} {
  source flow/spares.tcl
}

# Reset tree, where the settings plan one
if {[info exists reset_tree(levels)]} {
  source flow/reset_tree.tcl
}

# Chains by location
# Repair sizes a spare flop like any other, and its group must keep its
# mix of kinds, so where the settings say so the flops are held once the
# chains take them in.
proc stitch_chains {} {
  uplevel #0 {
    source flow/scan_stitch.tcl
    foreach inst [$block getInsts] {
      if {$spares(hold_flops) && [string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        $inst setDoNotTouch 1
      }
    }
    write_db $design(out)/3_2_scan.odb
    write_def $design(out)/3_2_scan.def
  }
}
if {!$spares(after_second_pass)} {
  stitch_chains
}

# Slew and load repair, which also gives the scan enable its buffer tree;
# the second pass then places the new buffers with the rest
estimate_parasitics -placement
repair_design
write_db $design(out)/3_3_repair.odb
write_def $design(out)/3_3_repair.def

# Second pass from the first one's places
global_placement -timing_driven -incremental -density $place(density) -random_seed $place(seed)

# Where control registers still move far in the second pass, the groups
# are placed from where it leaves them, and the chains are stitched there
# too. The groups' cells then find their sites at legalization.
if {$spares(after_second_pass)} {
  if {$spares(place)} {
    source flow/spares.tcl
  }
  stitch_chains
}
write_db $design(out)/3_4_gpl.odb
write_def $design(out)/3_4_gpl.def
set utilization_gpl [utilization]

# Each archive register moves level with its pin, next to the edge, and
# the legalizer then finds it a site close by. Repair may have put a buffer
# between a register and its pin.
proc archive_pin {iterm} {
  set nets [list [$iterm getNet]]
  set seen {}
  while {[llength $nets] && [llength $seen] < 16} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    if {[llength [$net getBTerms]] == 1} {
      return [lindex [$net getBTerms] 0]
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
      if {[$inst findITerm A] eq "NULL" || [$inst findITerm $output] eq "NULL" || [llength [$inst getITerms]] > 6} {
        continue
      }
      if {[$other isOutputSignal]} {
        lappend nets [[$inst findITerm A] getNet]
      } elseif {[[$other getMTerm] getName] eq "A"} {
        lappend nets [[$inst findITerm $output] getNet]
      }
    }
  }
  return ""
}
foreach region [$block getRegions] {
  if {![string match archive_* [$region getName]]} {
    continue
  }
  foreach inst [$region getRegionInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set bterm [archive_pin [$inst findITerm [expr {[$region getName] eq "archive_west" ? "D" : "Q"}]]]
    if {$bterm eq ""} {
      error "place: [$inst getName] reaches no archive pin"
    }
    set pin [$bterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
    if {[$pin xMin] <= [$core xMin]} {
      $inst setLocation [$core xMin] $y
    } else {
      $inst setLocation [expr {[$core xMax] - $width}] $y
    }
  }
}

# Nets that the moves lengthened
estimate_parasitics -placement
repair_design
write_db $design(out)/3_5_repair.odb
write_def $design(out)/3_5_repair.def

# Legal places
detailed_placement
optimize_mirroring
check_placement -verbose

# Spare cells stay where the rule put them through the later stages, so
# that the spare list holds for the routed layout
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Buffers from repair and the scan gates join the supplies too
global_connect
check_power_grid -net $pdn(power_net)
check_power_grid -net $pdn(ground_net)
write_db $design(out)/3_6_place.odb
write_def $design(out)/3_6_place.def
write_verilog $design(out)/3_6_place.v

source flow/report_place.tcl
