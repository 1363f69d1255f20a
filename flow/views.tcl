# Hand-off views of the routed block
source flow/settings.tcl
source flow/settings_route.tcl

# One view a session: lef, netlist, spef, lib or sdc
set view $::env(VIEW)
set corner [setting_from_env VIEW_CORNER slow]
set mode [setting_from_env VIEW_MODE func]
set views_dir [setting_from_env VIEWS_DIR build/views]
set final_db [setting_from_env VIEWS_DB $design(route_dir)/6_final.odb]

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
set spef_file $views_dir/sdl_top_$corner.spef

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
    read_db $final_db
    write_abstract_lef -bloat_occupied_layers $views_dir/sdl_top.lef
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
    read_sdc constraints/views.sdc
    write_timing_model -library_name sdl_top_$lib_name -cell_name sdl_top \
      $views_dir/sdl_top_$lib_name.lib
  }

  sdc {
    # Constraints as signed off, with the port budgets resolved against the
    # routed tree at the slow corner
    read_corner_libraries $lib_name
    read_db $final_db
    read_spef $spef_file
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc $views_dir/sdl_top_$mode.sdc
  }

  default {
    error "views: unknown view $view"
  }
}
