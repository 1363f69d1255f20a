# Stage figures: timing at both corners, cells, utilization, run time

proc stage_figures {stage started {extra {}}} {
  global design kit
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER" || [string match *decap* $name] || [string match *fill* $name]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {![$master isBlock] && ![string match *tapvpwrvgnd* $name]} {
      incr cells
    }
  }
  set core [$block getCoreArea]
  set slow [sta::find_scene [lindex $kit(corners) 0]]
  set fast [sta::find_scene [lindex $kit(corners) 2]]
  set figures [dict create \
    setup_wns_ns [expr {min(0.0, [sta::worst_slack_scene $slow max]) * 1e9}] \
    setup_tns_ns [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}] \
    hold_wns_ns [expr {min(0.0, [sta::worst_slack_scene $fast min]) * 1e9}] \
    hold_tns_ns [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e9}] \
    setup_slack_ns [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
    hold_slack_ns [expr {[sta::worst_slack_scene $fast min] * 1e9}] \
    cells $cells \
    utilization_pct [expr {100.0 * $area / ([$core dx] * double([$core dy]))}] \
    minutes [expr {([clock seconds] - $started) / 60.0}]]
  set figures [dict merge $figures $extra]

  file mkdir $design(route_dir)/reports
  set report $design(route_dir)/reports/$stage.rpt
  set out [open $report w]
  puts $out "Stage $stage of $design(top)"
  puts $out ""
  dict for {name value} $figures {
    puts $out [format "%-18s %12.3f" $name $value]
  }
  close $out
  report_checks -path_delay max -scenes slow -format end -group_path_count 10 >> $report
  report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -group_path_count 1 >> $report
  report_checks -path_delay min -scenes fast -format end -group_path_count 10 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  set line "$stage:"
  dict for {name value} $figures {
    append line [format " %s %.3f" $name $value]
  }
  puts $line
  return $figures
}

# Markers in a router report, which lists each under its violation type
proc drc_count {report_file} {
  set count 0
  set report [open $report_file]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $report
  return $count
}
