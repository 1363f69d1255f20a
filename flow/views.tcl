# Hand-off views of the routed block
source flow/settings.tcl
source flow/settings_route.tcl

# One view a session: lef, netlist, spef, lib, timer or sdc
set view $::env(VIEW)
set corner [setting_from_env VIEW_CORNER slow]
set mode [setting_from_env VIEW_MODE func]
set views_dir [setting_from_env VIEWS_DIR build/views]
set final_db [setting_from_env VIEWS_DB $design(route_dir)/6_final.odb]
set view_sdc [setting_from_env VIEW_SDC constraints/views.sdc]

# Corners of the hand-off: cell library and extraction rules
set view_corners {
  slow    {lib ss_100C_1v60 rc max}
  typical {lib tt_025C_1v80 rc nom}
  fast    {lib ff_n40C_1v95 rc min}
}
if {![dict exists $view_corners $corner]} {
  error "views: unknown corner $corner"
}
set lib_name [dict get $view_corners $corner lib]
set rc [dict get $view_corners $corner rc]
set spef_file [setting_from_env VIEW_SPEF $views_dir/sdl_top_$corner.spef]

# One corner's libraries. The SRAMs have a typical view only, which stands
# in at every corner.
proc read_corner_libraries {lib_name} {
  global kit
  read_liberty $kit(cell_lib_dir)/sky130_fd_sc_hd__${lib_name}.lib
  foreach sram $kit(srams) {
    read_liberty $kit(macro_views)/${sram}_TT_1p8V_25C.lib
  }
}

switch $view {
  lef {
    # The abstract writer closes each layer that it finds in use, and met5
    # holds only the supply straps, so we put the block's own met5 shapes in
    # place of its met5 obstruction. The chip keeps its met5 spacing from
    # them as from any shape, and routes over the rest of the block.
    read_db $final_db
    set lef_file $views_dir/sdl_top.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # met5 straps and the met5 plates of their vias
    set block [ord::get_db_block]
    set straps {}
    set plates {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia]} {
            if {[[$shape getTechLayer] getName] eq "met5"} {
              lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            continue
          }
          set via [$shape getBlockVia]
          if {$via eq "NULL"} {
            set via [$shape getTechVia]
          }
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met5"} {
              lappend plates [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        }
      }
    }
    if {![llength $straps]} {
      error "views: no met5 supply shapes in $final_db"
    }

    # Plates inside a strap add nothing
    set met5_shapes $straps
    foreach plate $plates {
      lassign $plate x0 y0 x1 y1
      set inside 0
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$x0 >= $sx0 && $y0 >= $sy0 && $x1 <= $sx1 && $y1 <= $sy1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend met5_shapes $plate
      }
    }
    set met5_shapes [lsort -integer -index 1 [lsort -integer -index 0 [lsort -unique $met5_shapes]]]

    # Rewrite the met5 obstruction
    set micron [$block getDbUnitsPerMicron]
    set handle [open $lef_file]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    set rewritten {}
    set in_obstruction 0
    set skipping 0
    set replaced 0
    foreach line $lines {
      set text [string trim $line]
      if {$skipping} {
        if {[string match "RECT *" $text] || [string match "POLYGON *" $text]} {
          continue
        }
        set skipping 0
      }
      if {$text eq "OBS"} {
        set in_obstruction 1
      } elseif {$text eq "END"} {
        set in_obstruction 0
      }
      lappend rewritten $line
      if {$in_obstruction && $text eq "LAYER met5 ;"} {
        foreach shape $met5_shapes {
          lappend rewritten [format "     RECT  %s %s %s %s ;" {*}[lmap value $shape {
            string trimright [string trimright [format %.3f [expr {double($value) / $micron}]] 0] .
          }]]
        }
        set skipping 1
        set replaced 1
      }
    }
    if {!$replaced} {
      error "views: no met5 obstruction in $lef_file to replace"
    }
    set handle [open $lef_file w]
    puts $handle [join $rewritten \n]
    close $handle
    puts "views: met5 obstruction of [llength $met5_shapes] shapes ([llength $straps] straps)"
  }

  netlist {
    # Fill, decap and tap cells carry no signal
    read_db $final_db
    set physical_only {}
    foreach master [[ord::get_db] getLibs] {
      foreach cell [$master getMasters] {
        set name [$cell getName]
        if {[string match *__decap_* $name] || [string match *__fill_* $name] || $name eq $kit(tap_cell)} {
          lappend physical_only $name
        }
      }
    }
    write_verilog -remove_cells $physical_only $views_dir/sdl_top.v
  }

  spef {
    # The flow's RC settings left lower cut resistances in the database for
    # its estimates. Extraction takes the kit's, in ohms a cut, as sign-off
    # does.
    read_db $final_db
    set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
    dict for {layer ohms} $cut_ohms {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    define_process_corner -ext_model_index 0 $rc
    extract_parasitics -ext_model_file $rules
    write_spef $spef_file
  }

  lib {
    # Only this corner is loaded, because with others the timer would mix
    # their clock-to-output delays into this view
    read_corner_libraries $lib_name
    read_db $final_db
    read_spef $spef_file
    set ::clock_tree_built 1
    read_sdc $view_sdc
    write_timing_model -library_name sdl_top_$lib_name -cell_name sdl_top \
      $views_dir/sdl_top_$lib_name.lib
  }

  timer {
    # The timer's own figures behind the timing view, with the view's
    # constraints, for one input and one output: launch at the clock's edge,
    # no slew at the ports and no load on the output, as at the first entry
    # of the view's tables
    read_corner_libraries $lib_name
    read_db $final_db
    read_spef $spef_file
    set ::clock_tree_built 1
    read_sdc $view_sdc

    set input_port det_tvalid
    set input_clock det_clk
    set output_port lin_tvalid
    set output_clock core_clk
    set_input_delay 0.0 -clock $input_clock [get_ports $input_port]
    set_output_delay 0.0 -clock $output_clock [get_ports $output_port]
    set_load 0.0 [get_ports $output_port]

    proc worst_path {args} {
      set worst {}
      foreach path [find_timing_paths {*}$args -sort_by_slack -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst eq ""} {
        error "views: no timed path for $args"
      }
      return $worst
    }

    # Setup and hold against the next and the same edge, clock-to-output as
    # the arrival, and each clock's least period from its own paths
    proc port_figures {input_port input_clock output_port output_clock} {
      set period [get_property [get_clocks $input_clock] period]
      set setup [worst_path -rise_from [get_ports $input_port] -path_delay max]
      set hold [worst_path -rise_from [get_ports $input_port] -path_delay min]
      set output [worst_path -rise_to [get_ports $output_port] -path_delay max]
      dict set figures [list setup $input_port $input_clock] [expr {$period - [get_property $setup slack]}]
      dict set figures [list hold $input_port $input_clock] [expr {-[get_property $hold slack]}]
      dict set figures [list clock_to_output $output_port $output_clock] [get_property $output arrival]
      with_output_to_variable periods {report_clock_min_period}
      set found [regexp -all -inline -line {^(\S+) period_min = ([-0-9.]+)} $periods]
      if {![llength $found]} {
        error "views: no least clock period in the timer's report"
      }
      foreach {match clock least} $found {
        dict set figures [list min_period $clock $clock] $least
      }
      return $figures
    }

    set derated [port_figures $input_port $input_clock $output_port $output_clock]
    unset_timing_derate
    set underated [port_figures $input_port $input_clock $output_port $output_clock]

    file mkdir $views_dir/reports
    set report_file $views_dir/reports/timer_$corner.txt
    set handle [open $report_file w]
    puts $handle "# check pin clock with_derates without_derates (ns)"
    dict for {key value} $derated {
      puts $handle [format "%s %s %s %.5f %.5f" {*}$key $value [dict get $underated $key]]
    }
    close $handle
    puts "views: wrote $report_file"
  }

  sdc {
    # Constraints as signed off, with the port budgets resolved against the
    # routed tree at the slow corner
    read_corner_libraries $lib_name
    read_db $final_db
    read_spef $spef_file
    set ::clock_tree_built 1
    read_sdc [setting_from_env VIEW_MODE_SDC constraints/$mode.sdc]
    write_sdc $views_dir/sdl_top_$mode.sdc
  }

  default {
    error "views: unknown view $view"
  }
}
