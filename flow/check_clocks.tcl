# Clock targets at the slow corner
source flow/settings.tcl
source flow/settings_route.tcl
source flow/libraries.tcl

set database [setting_from_env CLOCK_CHECK_DB $design(route_dir)/6_final.odb]
set report_file [setting_from_env CLOCK_CHECK_REPORT $design(route_dir)/reports/clocks.rpt]
set insertion_max [setting_from_env CLOCK_INSERTION_MAX 2.5]
set skew_max [setting_from_env CLOCK_SKEW_MAX 0.25]
set sram_offset_max [setting_from_env CLOCK_SRAM_OFFSET_MAX 0.3]

read_db $database
set ::clock_tree_built 1
read_sdc $design(sdc)
source $kit(rc)

# Routed wires are extracted, placed ones estimated
set routed 0
foreach net [[ord::get_db_block] getNets] {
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

set slow [lindex $kit(corners) 0]
set failures 0
set insertion_failures 0
set out [open $report_file w]
puts $out "Clock targets on $database at $slow ([expr {$routed ? "extracted" : "estimated"}] wires)"
puts $out ""

proc judge {out name value limit} {
  set verdict [expr {$value <= $limit ? "met" : "MISSED"}]
  puts $out [format "%-28s %8.3f ns  limit %6.3f  %s" $name $value $limit $verdict]
  return [expr {$verdict ne "met"}]
}

# Late arrival of the rising edge, derates included. The slow corner gives
# the latest arrival at every clock pin, SRAMs too, since their typical view
# serves both corners behind the same tree.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e6} {
    error "check_clocks: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

foreach clock {core_clk det_clk} {
  set registers {}
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {$master in $kit(srams)} {
      lappend srams $pin
    } else {
      lappend registers $pin
    }
  }
  if {[llength $registers] == 0} {
    error "check_clocks: $clock reaches no register"
  }

  set arrivals {}
  foreach pin $registers {
    lappend arrivals [arrival $pin]
  }
  set sorted [lsort -real $arrivals]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  puts $out "$clock: [llength $registers] registers, [llength $srams] SRAM clock pins"
  puts $out [format "%-28s %8.3f ns" "  earliest register" $earliest]
  puts $out [format "%-28s %8.3f ns" "  mean register" $mean]
  if {$clock eq "core_clk"} {
    incr insertion_failures [judge $out "  insertion" $latest $insertion_max]
  } else {
    puts $out [format "%-28s %8.3f ns" "  insertion" $latest]
  }
  incr failures [judge $out "  register skew" [expr {$latest - $earliest}] $skew_max]
  foreach pin $srams {
    set offset [expr {abs([arrival $pin] - $mean)}]
    incr failures [judge $out "  [get_full_name $pin]" $offset $sram_offset_max]
  }
  puts $out ""
}

# A miss of insertion alone ends with status 3 and a verdict line of its
# own, so that a pending insertion row cannot cover a skew or SRAM miss
if {$failures} {
  set verdict "FAIL: [expr {$failures + $insertion_failures}] target(s) missed"
  set status 1
} elseif {$insertion_failures} {
  set verdict "OPEN: core_clk insertion missed, every other target met"
  set status 3
} else {
  set verdict "PASS"
  set status 0
}
puts $out $verdict
close $out
set summary [open $report_file]
puts [read $summary]
close $summary
exit $status
