# Spare cell groups, placed by rule after the first global placement
#
# A group stands on each point of two lattices over the middle band. On a
# lattice of spacing s the points lie 2s apart in rows s apart, every other
# row shifted by s, so that every place in the band is within s of a point
# by Manhattan distance. The dense lattice takes the points nearest the
# control units' registers, the coarse one covers the rest of the band.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Middle band between the macro rows
set band_low [$core yMin]
set band_high [$core yMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set halo [expr {round($floorplan(halo) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < $middle} {
    set band_low [expr {max($band_low, [$box yMax] + $halo)}]
  } else {
    set band_high [expr {min($band_high, [$box yMin] - $halo)}]
  }
}

# Free places beyond the band, where the settings allow groups there: rows
# outside the outer channels, clear of every macro with its halo and of
# the placement blockages between macros
set free_low [expr {[$core yMin] + round($floorplan(outer_channel) * $dbu)}]
set free_high [expr {[$core yMax] - round($floorplan(outer_channel) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc box_is_free {low_x low_y high_x high_y} {
  if {$low_x < [$::core xMin] || $high_x > [$::core xMax] || $low_y < $::free_low || $high_y > $::free_high} {
    return 0
  }
  foreach macro $::macro_boxes {
    lassign $macro macro_low_x macro_low_y macro_high_x macro_high_y
    if {$low_x < $macro_high_x && $high_x > $macro_low_x && $low_y < $macro_high_y && $high_y > $macro_low_y} {
      return 0
    }
  }
  return 1
}
if {![info exists spares(beyond_band)]} {
  set spares(beyond_band) 0
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers of the control units, and every register clocked straight
# from a clock port (which lends a spare flop its clock)
set control {}
set port_clocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[matches_any $name $spares(control_registers)] && ![matches_any $name $spares(datapath_registers)]} {
    lappend control [inst_centre $inst]
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL" && [llength [$clock_net getBTerms]] == 1} {
    lappend port_clocked [concat [inst_centre $inst] [list $clock_net]]
  }
}
if {[llength $control] == 0} {
  error "spares: no register matches the control units"
}

# Nearest point of a lattice, as row and column
proc lattice_point {x y spacing} {
  set step [expr {round($spacing * $::dbu)}]
  set column [expr {int(floor(double($x - [$::core xMin]) / $step))}]
  set row [expr {int(floor(double($y - $::band_low) / $step))}]
  set best ""
  for {set i [expr {$column - 1}]} {$i <= $column + 2} {incr i} {
    for {set j [expr {$row - 1}]} {$j <= $row + 2} {incr j} {
      if {($i + $j) % 2} {
        continue
      }
      set distance [expr {abs([$::core xMin] + $i * $step - $x) + abs($::band_low + $j * $step - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $i $j]
      }
    }
  }
  return [lrange $best 1 2]
}

proc point_place {i j spacing} {
  set step [expr {round($spacing * $::dbu)}]
  return [list [expr {[$::core xMin] + $i * $step}] [expr {$::band_low + $j * $step}]]
}

# A group's box about a point, snapped to the rows
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set box_width [expr {round($spares(box_width) * $dbu)}]
set box_height [expr {$spares(box_rows) * $row_height}]
proc free_box {x y} {
  set low_x [expr {$x - $::box_width / 2}]
  set low_y [expr {[$::core yMin] + (($y - $::box_height / 2 - [$::core yMin] + $::row_height - 1) / $::row_height) * $::row_height}]
  return [list $low_x $low_y [expr {$low_x + $::box_width}] [expr {$low_y + $::box_height}]]
}
proc point_is_free {x y} {
  return [expr {$::spares(beyond_band) && [box_is_free {*}[free_box $x $y]]}]
}

# Dense points: the nearest one of each control register
set points [dict create]
foreach position $control {
  lassign [lattice_point {*}$position $spares(control_spacing)] i j
  dict set points [point_place $i $j $spares(control_spacing)] dense
}
set dense_places [dict keys $points]

# Coarse points away from the dense ones
set step [expr {round($spares(datapath_spacing) * $dbu)}]
set clearance [expr {$step / 2}]
set coarse_high [expr {$spares(beyond_band) ? $free_high : $band_high}]
for {set j 0} {$band_low + $j * $step <= $coarse_high} {incr j} {
  for {set i [expr {$j % 2}]} {[$core xMin] + $i * $step <= [$core xMax]} {incr i 2} {
    lassign [point_place $i $j $spares(datapath_spacing)] x y
    if {$y > $band_high && ![point_is_free $x $y]} {
      continue
    }
    set near 0
    foreach dense_place $dense_places {
      if {abs([lindex $dense_place 0] - $x) + abs([lindex $dense_place 1] - $y) <= $clearance} {
        set near 1
        break
      }
    }
    if {!$near} {
      dict set points [list $x $y] coarse
    }
  }
}

# Groups
# Each group's cells are held in a box around its point, pulled inside the
# band and the core, and are legalized there with the rest of the design.
# Gate inputs and the flop's data go to the tie cell's low output and the
# flop's reset to its high one; outputs stay open. The flop takes the
# clock port of the nearest register that a port clocks, and the scan
# enable, and the chains take it in at stitching.
set tie_master [$db findMaster $spares(tie)]
set scan_enable [$block findNet $scan(enable)]
set group 0
set counts [dict create dense 0 coarse 0]
set boxes [dict create]
foreach point [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $points]]] {
  lassign $point x y
  set low_x [expr {min(max($x - $box_width / 2, [$core xMin]), [$core xMax] - $box_width)}]
  set low_y [expr {[$core yMin] + ((max($y - $box_height / 2, $band_low) - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
  if {$low_y + $box_height > $band_high} {
    set low_y [expr {[$core yMin] + (($band_high - $box_height - [$core yMin]) / $row_height) * $row_height}]
  }
  # A point beyond the band keeps its place where its box is free there
  if {($y < $band_low || $y > $band_high) && [point_is_free $x $y]} {
    lassign [free_box $x $y] low_x low_y
  }
  # Points beyond the band that pull into one box make one group
  if {[dict exists $boxes [list $low_x $low_y]]} {
    continue
  }
  dict set boxes [list $low_x $low_y] 1
  set name [format "spare_%02d" $group]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $low_x $low_y [expr {$low_x + $box_width}] [expr {$low_y + $box_height}]
  set centre_x [expr {$low_x + $box_width / 2}]
  set centre_y [expr {$low_y + $box_height / 2}]

  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set low [odb::dbNet_create $block ${name}_lo]
  set high [odb::dbNet_create $block ${name}_hi]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set members [list $tie]

  set nearest ""
  foreach entry $port_clocked {
    set distance [expr {abs([lindex $entry 0] - $centre_x) + abs([lindex $entry 1] - $centre_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [lindex $entry 2]]
    }
  }

  foreach {master_name count} $spares(group) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set kind [string map {sky130_fd_sc_hd__ ""} $master_name]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$k]
      lappend members $inst
      if {[$master findMTerm SCD] ne "NULL"} {
        [$inst findITerm D] connect $low
        [$inst findITerm RESET_B] connect $high
        [$inst findITerm CLK] connect [lindex $nearest 1]
        [$inst findITerm SCE] connect $scan_enable
        continue
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $low
        }
      }
      $inst setDoNotTouch 1
    }
  }
  foreach inst $members {
    $region addInst $inst
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
  }
  $tie setDoNotTouch 1
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  dict incr counts [dict get $points $point]
  incr group
}
puts [format "spares: %d groups, %d dense at %s um and %d coarse at %s um, in the band from %.0f to %.0f um" \
  $group [dict get $counts dense] $spares(control_spacing) [dict get $counts coarse] $spares(datapath_spacing) \
  [expr {$band_low / double($dbu)}] [expr {$band_high / double($dbu)}]]
