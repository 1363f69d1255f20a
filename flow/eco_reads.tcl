# Timing reads on a routed start database before an ECO is mapped: the
# grant-and-hold path and review E-3's path at the slow corner, with the
# start's own extraction
source flow/settings.tcl
source flow/settings_route.tcl
source flow/libraries.tcl

set database [setting_from_env ECO_READS_DB $eco(base_route)/6_final.odb]
set spef [setting_from_env ECO_READS_SPEF $eco(base_route)/6_final.spef]
set report_file [setting_from_env ECO_READS_REPORT $design(route_dir)/reports/eco_reads.rpt]
foreach input [list $database $spef] {
  if {![file exists $input]} {
    error "eco_reads: no $input"
  }
}
file mkdir [file dirname $report_file]

read_db $database
set ::clock_tree_built 1
read_sdc $design(sdc)
source $kit(rc)
read_spef $spef

# Each path's slack goes on a line of its own ahead of the path, so that
# the reads script finds it without parsing the timer's layout. E-3's path
# exists only once the change joins the issue register to the FIFO's pop.
proc slack_line {out label paths {optional 0}} {
  if {[llength $paths] == 0} {
    if {$optional} {
      puts $out "read $label none"
      return
    }
    error "eco_reads: no path for $label"
  }
  puts $out "read $label slack [format %.3f [get_property [lindex $paths 0] slack]]"
}

set out [open $report_file w]
puts $out "Timing reads on $database with $spef at the slow corner"
slack_line $out grant_hold [find_timing_paths -path_delay max -from [get_cells $eco(grant_from)] -sort_by_slack]
slack_line $out e3 [find_timing_paths -path_delay max -from [get_cells $eco(path_from)] -to [get_cells $eco(path_to)] \
  -sort_by_slack] 1
close $out
report_checks -path_delay max -scenes slow -from [get_cells $eco(grant_from)] \
  -fields {fanout capacitance slew} >> $report_file
puts "eco_reads: wrote $report_file"
