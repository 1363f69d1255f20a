# Global route of the placed design, before the clock tree, to judge a
# floorplan by its overflow and congestion. With PLACE_ROUTE_NETS=archive
# only the archive bus is routed (its ports, both register stages and the
# repeaters between them), every other signal net being held as special.
source flow/settings.tcl
source flow/settings_route.tcl
source flow/libraries.tcl
source flow/report_stage.tcl
set stage_start [clock seconds]
set out [setting_from_env PLACE_ROUTE_DIR $design(out)/place_route]
set nets_kept [setting_from_env PLACE_ROUTE_NETS all]
file mkdir $out
set design(route_dir) $out
read_db $design(out)/3_6_place.odb
read_sdc $design(sdc)
source $kit(rc)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# Archive nets: from each port through repeaters to its register, and from
# the first stage's outputs through repeaters to the second stage
set block [ord::get_db_block]
proc is_repeater {inst} {
  set master [$inst getMaster]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } else {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [$master getType] eq "CORE"}]
}
proc archive_nets {block} {
  set found [dict create]
  set todo {}
  foreach inst [$block getInsts] {
    if {[string match {u_archive_pipe.*} [string map {\\ ""} [$inst getName]]]} {
      foreach pin {D Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend todo [$iterm getNet]
        }
      }
    }
  }
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
          lappend todo $next
        }
      }
    }
  }
  return [dict values $found]
}

if {$nets_kept eq "archive"} {
  set kept [archive_nets $block]
  foreach net $kept {
    set archive([$net getName]) 1
  }
  set held 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {![info exists archive([$net getName])]} {
      $net setSpecial
      incr held
    }
  }
  puts "place route: [llength $kept] archive nets routed, $held other signal nets held"
}

dict for {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $out/congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report \
  -congestion_iterations $route(congestion_iterations) -verbose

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
puts "place route: $overflow track(s) of overflow ($nets_kept nets)"
write_guides $out/route.guide
write_def $out/route.def

if {$nets_kept eq "all"} {
  estimate_parasitics -global_routing
  stage_figures place_route $stage_start [dict create overflow $overflow]
}
