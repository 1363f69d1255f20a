# core_clk tree, stage by stage: the latest and earliest register paths and
# the registers' arrivals by region and by unit
source flow/settings.tcl
source flow/settings_route.tcl
source flow/libraries.tcl

set database [setting_from_env CLOCK_CHECK_DB $design(route_dir)/6_final.odb]
set report_file [setting_from_env CLOCK_BREAKDOWN_REPORT $design(route_dir)/reports/clock_breakdown.rpt]

read_db $database
set ::clock_tree_built 1
read_sdc $design(sdc)
source $kit(rc)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file rootname $report_file].spef
  extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Late arrival of the edge that reaches a register as its rising edge
proc arrival {pin {edge rise}} {
  set value [get_property $pin arrival_max_$edge]
  if {$value eq "" || abs($value) > 1e6} {
    error "clock_breakdown: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc location {pin} {
  global block dbu
  set name [get_full_name $pin]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Routed length of a net by layer, from its wire; placed designs give the
# half perimeter of the pins instead
proc wire_by_layer {net_name} {
  global block dbu
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set box [$net getTermBBox]
    return [format "hpwl %.0f" [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / $dbu}]]
  }
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / $dbu}]
        dict incr lengths [[$decoder getLayer] getName] [expr {round($length)}]
      }
      set previous $point
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
  set words {}
  dict for {layer length} $lengths {
    lappend words "$layer $length"
  }
  return [join $words ", "]
}

# The clock pin of a tree cell: every input but a gate's enable and scan
# enable
proc clock_input {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    set name [get_property $pin lib_pin_name]
    if {$name ni {GATE SCE}} {
      return $pin
    }
  }
  error "clock_breakdown: no clock input on [get_full_name $cell]"
}

proc path_to {sink out} {
  set stages {}
  set pin $sink
  set edge rise
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      set driver [get_ports -of_objects $net]
      lappend stages [list $driver "" $net $pin $edge $edge]
      break
    }
    set cell [get_cells -of_objects $driver]
    set input [clock_input $cell]
    set input_edge $edge
    if {[string match *inv* [get_property [get_lib_cells -of_objects $cell] name]]} {
      set input_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    lappend stages [list $driver $input $net $pin $edge $input_edge]
    set pin $input
    set edge $input_edge
  }
  puts $out [format "%-44s %-22s %7s %7s %7s  %s" "stage (driver)" "cell" "arrival" "cell" "wire" "net: fanout, layers um, driver at"]
  foreach stage [lreverse $stages] {
    lassign $stage driver input net load edge input_edge
    set name [get_full_name $driver]
    set out_arrival [arrival $driver $edge]
    if {$input eq ""} {
      set master port
      set cell_delay 0.0
    } else {
      set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name]
      regsub {^sky130_fd_sc_hd__} $master {} master
      set cell_delay [expr {$out_arrival - [arrival $input $input_edge]}]
    }
    set wire_delay [expr {[arrival $load $edge] - $out_arrival}]
    set fanout [llength [get_pins -of_objects $net -filter "direction==input"]]
    lassign [location $driver] x y
    puts $out [format "%-44s %-22s %7.3f %7.3f %7.3f  %d, %s, (%.0f, %.0f)" \
      [string range $name end-43 end] "$master $edge" $out_arrival $cell_delay $wire_delay $fanout \
      [wire_by_layer [get_full_name $net]] $x $y]
  }
  lassign [location $sink] x y
  puts $out [format "%-44s %-22s %7.3f   sink at (%.0f, %.0f)" [string range [get_full_name $sink] end-43 end] "" [arrival $sink] $x $y]
}

set registers {}
set srams {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  if {$master in $kit(srams)} {
    lappend srams $pin
  } else {
    lappend registers $pin
  }
}
set arrivals {}
foreach pin $registers {
  lappend arrivals [list $pin [arrival $pin]]
}
set arrivals [lsort -real -index 1 $arrivals]

set out [open $report_file w]
puts $out "core_clk tree on $database at slow ([expr {$routed ? "extracted" : "estimated"}] wires, derates included)"
puts $out ""
puts $out "Latest register"
path_to [lindex $arrivals end 0] $out
puts $out ""
puts $out "Earliest register"
path_to [lindex $arrivals 0 0] $out
puts $out ""

# Arrivals in a grid of 8 x 4 regions over the die, west to east and
# south to north
set die [$block getDieArea]
set columns 8
set rows 4
set width [expr {[$die xMax] / $dbu / $columns}]
set height [expr {[$die yMax] / $dbu / $rows}]
array set region {}
foreach entry $arrivals {
  lassign $entry pin value
  lassign [location $pin] x y
  set key [expr {min(int($y / $height), $rows - 1)}],[expr {min(int($x / $width), $columns - 1)}]
  lappend region($key) $value
}
puts $out [format "Register arrivals by region (%.0f x %.0f um each): count, min, mean, max" $width $height]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line ""
  for {set column 0} {$column < $columns} {incr column} {
    if {[info exists region($row,$column)]} {
      set values $region($row,$column)
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      append line [format " %4d %.2f/%.2f/%.2f" [llength $values] [lindex [lsort -real $values] 0] $mean [lindex [lsort -real $values] end]]
    } else {
      append line [format " %4s %14s" - -]
    }
  }
  puts $out "  row $row:$line"
}
puts $out ""

# Arrivals by unit, from the instance name's first level
array set unit {}
foreach entry $arrivals {
  lassign $entry pin value
  set name [get_full_name [get_cells -of_objects $pin]]
  regsub {\..*$} $name {} top
  regsub {\[.*$} $top {} top
  if {![string match u_* $top]} {
    set top "(top level)"
  }
  lappend unit($top) $value
}
puts $out [format "%-22s %6s %7s %7s %7s" "unit" "flops" "min" "mean" "max"]
foreach name [lsort [array names unit]] {
  set values $unit($name)
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $out [format "%-22s %6d %7.3f %7.3f %7.3f" $name [llength $values] [lindex [lsort -real $values] 0] $mean [lindex [lsort -real $values] end]]
}
puts $out ""
puts $out "SRAM clock pins"
foreach pin $srams {
  lassign [location $pin] x y
  puts $out [format "  %-34s %7.3f  at (%.0f, %.0f)" [get_full_name $pin] [arrival $pin] $x $y]
}
close $out

set channel [open $report_file]
puts [read $channel]
close $channel
