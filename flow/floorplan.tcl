# Floorplan: outline, macros, pins and taps
source flow/settings.tcl

# Design
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach sram $kit(srams) {
  read_lef $kit(macro_views)/$sram.lef
}
source flow/libraries.tcl
read_verilog $design(netlist)
link_design $design(top)
read_sdc $design(sdc)
set_dont_use $kit(dont_use)

source flow/scan_replace.tcl

# Outline from the scan-inserted netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $kit(site)] ne "NULL"} {
    set site [$lib findSite $kit(site)]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap_master [[ord::get_db] findMaster $kit(tap_cell)]
set tap_width [expr {[$tap_master getWidth] / double($dbu)}]

set cell_area 0.0
set macro_area 0.0
set macro_halo_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $width * $height}]
    set macro_halo_area [expr {$macro_halo_area + ($width + 2 * $floorplan(halo)) * ($height + 2 * $floorplan(halo))}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# A tap every two tap distances along each row, over the rows left
# outside the macros and their halos. The core follows by iteration.
set tap_density [expr {$tap_width / (2.0 * $floorplan(tap_distance))}]
set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
for {set step 0} {$step < 20} {incr step} {
  set tap_area [expr {$tap_density * ($core_area - $macro_halo_area)}]
  set core_area [expr {($cell_area + $tap_area + $macro_area) / $floorplan(utilization)}]
}
set core_height [expr {round(sqrt($core_area / $floorplan(aspect)) / $row_height) * $row_height}]
set core_width [expr {round($floorplan(aspect) * $core_height / $site_width) * $site_width}]
if {[llength $floorplan(core_size)] == 2} {
  lassign $floorplan(core_size) core_width core_height
}
set margin_x [expr {ceil($floorplan(die_margin) / $site_width) * $site_width}]
set margin_y [expr {ceil($floorplan(die_margin) / $row_height) * $row_height}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
puts [format "floorplan: cells %.0f um2, taps %.0f um2 (estimate), macros %.0f um2" $cell_area $tap_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, %.3f mm2" $core_width $core_height [expr {$core_width * $core_height / 1e6}]]

initialize_floorplan -site $kit(site) \
  -die_area [list 0 0 [format %.3f [expr {$core_ux + $margin_x}]] [format %.3f [expr {$core_uy + $margin_y}]]] \
  -core_area [lmap value [list $core_lx $core_ly $core_ux $core_uy] {format %.3f $value}]
source $kit(tracks)

# Macros and pins go by the core as the rows were made
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_ux - $core_lx}]

# Macros by the wrapper that holds them
proc macro_of {unit} {
  set found {}
  foreach inst $::macros {
    if {[regexp "(^|\[./\])${unit}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $unit"
  }
  return [lindex $found 0]
}
set placed_units [concat $floorplan(south_row) [dict keys $floorplan(north_row)]]
if {[llength $placed_units] != [llength $macros]} {
  error "floorplan: [llength $macros] macros in the netlist, [llength $placed_units] in the rows"
}

# A top edge just above a line of the 6.9 um grid gave the SRAMs routable
# pin access. Each macro moves inward from its place by the least step that
# puts it there; the step stays inside its halo, so a flush macro leaves no
# row between itself and the core edge.
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
proc top_step {top} {
  set grid $::floorplan(sram_grid)
  set offset [expr {fmod($top - $::floorplan(sram_top_offset), $grid)}]
  if {$offset < 0} {
    set offset [expr {$offset + $grid}]
  }
  return $offset
}

set row_length [expr {$floorplan(macro_gap) * ([llength $floorplan(south_row)] - 1)}]
foreach unit $floorplan(south_row) {
  set master [[macro_of $unit] getMaster]
  set row_length [expr {$row_length + [$master getWidth] / double($dbu)}]
}
set x [snap [expr {$core_lx + ($core_width - $row_length) / 2.0}] $site_width]
foreach unit $floorplan(south_row) {
  set inst [macro_of $unit]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set bottom [expr {$core_ly + $floorplan(outer_channel)}]
  set rise [expr {$floorplan(sram_grid) - [top_step [expr {$bottom + $height}]]}]
  if {$rise >= $floorplan(sram_grid)} {
    set rise 0.0
  }
  set y [snap [expr {$bottom + $rise}] 0.005]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $floorplan(south_orient) -exact
  set column($unit) $x
  set x [expr {ceil(($x + $width + $floorplan(macro_gap)) / $site_width - 1e-6) * $site_width}]
}
dict for {unit below} $floorplan(north_row) {
  set inst [macro_of $unit]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set top [expr {$core_uy - $floorplan(outer_channel)}]
  set y [snap [expr {$top - $height - [top_step $top]}] 0.005]
  place_macro -macro_name [$inst getName] -location [list $column($below) $y] -orientation $floorplan(north_orient) -exact
}

set halo [expr {round($floorplan(halo) * $dbu)}]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# The placer would fill the gaps between macros with logic, and the routes
# to the macros' side pins then overflow at their mouths. A soft blockage
# keeps cells out of each gap.
foreach row [list $floorplan(south_row) [dict keys $floorplan(north_row)]] {
  set boxes [lsort -integer -index 0 [lmap unit $row {
    set box [[macro_of $unit] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    if {[lindex $right 0] - [lindex $left 2] > 2 * $floorplan(macro_gap) * $dbu} {
      continue
    }
    set low [expr {max([lindex $left 1], [lindex $right 1])}]
    set high [expr {min([lindex $left 3], [lindex $right 3])}]
    set blockage [odb::dbBlockage_create $block [lindex $left 2] $low [lindex $right 0] $high]
    $blockage setSoft
  }
}

# Pins by edge
set south_high $core_ly
set south_spans {}
set edge_start $core_lx
foreach unit $floorplan(south_row) {
  set box [[macro_of $unit] getBBox]
  set south_high [expr {max($south_high, [$box yMax] / double($dbu))}]
  lappend south_spans [list $edge_start [expr {[$box xMin] / double($dbu) - $floorplan(halo)}]]
  set edge_start [expr {[$box xMax] / double($dbu) + $floorplan(halo)}]
}
lappend south_spans [list $edge_start $core_ux]
set north_low $core_uy
dict for {unit below} $floorplan(north_row) {
  set box [[macro_of $unit] getBBox]
  set north_low [expr {min($north_low, [$box yMin] / double($dbu))}]
}
set band_low [expr {$south_high + $floorplan(halo)}]
set band_high [expr {$north_low - $floorplan(halo)}]
set die_top [expr {$core_uy + $margin_y}]

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
proc pin_region {patterns region} {
  set names [ports_of $patterns]
  foreach name $names {
    if {[info exists ::pin_group($name)]} {
      error "pins: $name is in two groups"
    }
    set ::pin_group($name) $region
  }
  set_io_pin_constraint -pin_names $names -region $region
}
pin_region $pins(west_north) [format "left:%.2f-%.2f" $north_low [expr {$die_top - $pins(corner_keepout)}]]
pin_region $pins(west_middle) [format "left:%.2f-%.2f" $band_low $band_high]
pin_region $pins(east_north) [format "right:%.2f-%.2f" $north_low [expr {$die_top - $pins(corner_keepout)}]]
pin_region $pins(east_middle) [format "right:%.2f-%.2f" $band_low $band_high]
set west_span [lindex $south_spans 0]
pin_region $pins(south_west) [format "bottom:%.2f-%.2f" [expr {[lindex $west_span 0] + $pins(corner_keepout)}] [lindex $west_span 1]]

# Core clock and reset enter at the gap nearest the middle of the edge
set middle [expr {($core_lx + $core_ux) / 2.0}]
set centre_span {}
foreach span [lrange $south_spans 1 end-1] {
  set distance [expr {abs(([lindex $span 0] + [lindex $span 1]) / 2.0 - $middle)}]
  if {$centre_span eq "" || $distance < $centre_distance} {
    set centre_span $span
    set centre_distance $distance
  }
}
pin_region $pins(south_centre) [format "bottom:%.2f-%.2f" {*}$centre_span]

# Each chain's pair of scan pins below its share of the core, in the
# nearest stretch of the south edge that no macro covers
set chains [llength $pins(south_chains)]
foreach chain $pins(south_chains) {
  set target [expr {$core_lx + ($chain + 0.5) * $core_width / $chains}]
  set at {}
  foreach span $south_spans {
    set low [expr {[lindex $span 0] + 10}]
    set high [expr {[lindex $span 1] - 10}]
    set nearest [expr {min(max($target, $low), $high)}]
    if {$at eq "" || abs($nearest - $target) < abs($at - $target)} {
      set at $nearest
    }
  }
  pin_region [list $scan(input)\[$chain\] $scan(output)\[$chain\]] [format "bottom:%.2f-%.2f" [expr {$at - 10}] [expr {$at + 10}]]
}

foreach bus $pins(ordered) {
  set bits [lsort -integer [lmap name [ports_of [list $bus*]] {
    regsub {^.*\[(\d+)\]$} $name {\1}
  }]]
  set_io_pin_constraint -group -order -pin_names [lmap bit $bits {format "%s\[%d\]" $bus $bit}]
}

foreach port [get_ports *] {
  if {![info exists pin_group([get_full_name $port])]} {
    error "pins: [get_full_name $port] has no edge"
  }
}

# A grade that drops into another's place takes every pin's shape from that
# layout's table, so that no pin moves with its own netlist; the edge groups
# above still hold every port to an edge
proc place_pins_from_table {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {\((\d+) a micron\)} $text -> units] || $units != [$block getDbUnitsPerMicron]} {
    error "pins: $path does not give the database's units"
  }
  set placed 0
  foreach line [split $text "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 6} {
      error "pins: unreadable line in $path: $line"
    }
    lassign $line name layer_name x_low y_low x_high y_high
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      error "pins: $name on $layer_name in $path is not a port on a layer"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x_low $y_low $x_high $y_high
    $bpin setPlacementStatus PLACED
    incr placed
  }
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      error "pins: [$bterm getName] has no shape in $path"
    }
  }
  puts "pins: $placed pins placed from $path"
}

if {$pins(from_table) ne ""} {
  place_pins_from_table $pins(from_table)
} else {
  place_pins -hor_layers [lsort -unique [list $pins(west_layer) $pins(east_layer)]] -ver_layers $pins(south_layers) \
    -corner_avoidance $pins(corner_keepout) -exclude top:*
}

# Taps; rows are cut around each macro and its halo
tapcell -distance $floorplan(tap_distance) -tapcell_master $kit(tap_cell) \
  -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)

set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $kit(tap_cell)} {
    set tap_area [expr {$tap_area + $tap_width * $row_height}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts [format "floorplan: taps %.0f um2, utilization before placement %.2f%%" $tap_area \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts [format "floorplan: middle band %.2f to %.2f um" $band_low $band_high]

write_db $design(out)/1_floorplan.odb
write_def $design(out)/1_floorplan.def
