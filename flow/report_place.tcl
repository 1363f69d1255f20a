# Placement report: utilization, timing at both corners, congestion
file mkdir $design(out)/reports
set report $design(out)/reports/place.rpt
estimate_parasitics -placement

set slow [sta::find_scene [lindex $kit(corners) 0]]
set fast [sta::find_scene [lindex $kit(corners) 2]]
set figures [dict create \
  utilization_gpl_pct $utilization_gpl \
  utilization_pct [utilization] \
  setup_wns_ns [expr {min(0.0, [sta::worst_slack_scene $slow max]) * 1e9}] \
  setup_tns_ns [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}] \
  hold_wns_ns [expr {min(0.0, [sta::worst_slack_scene $fast min]) * 1e9}] \
  hold_tns_ns [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e9}] \
  setup_slack_ns [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
  hold_slack_ns [expr {[sta::worst_slack_scene $fast min] * 1e9}] \
  place_minutes [expr {([clock seconds] - $place_start) / 60.0}]]

set out [open $report w]
puts $out "Placement of $design(top) ([clock format [clock seconds] -format {%Y-%m-%d %H:%M}])"
puts $out ""
dict for {name value} $figures {
  puts $out [format "%-22s %10.3f" $name $value]
}
close $out

report_checks -path_delay max -scenes slow -format end -group_path_count 10 >> $report
report_checks -path_delay max -scenes slow -fields {fanout capacitance} -group_path_count 2 >> $report
report_checks -path_delay min -scenes fast -format end -group_path_count 10 >> $report
report_checks -path_delay min -scenes fast -group_path_count 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "place: [dict get $figures utilization_gpl_pct]% at global placement, setup [dict get $figures setup_wns_ns] ns (TNS [dict get $figures setup_tns_ns]) at slow, hold [dict get $figures hold_wns_ns] ns at fast"

# Congestion of a trial route
set routable [check_routability -report_file $design(out)/reports/congestion.rpt]
puts "place: routable $routable"
