# Timing libraries for every corner
# The SRAMs have a typical view only, which serves every corner.
define_corners {*}[dict keys $kit(corners)]
dict for {corner name} $kit(corners) {
  read_liberty -corner $corner $kit(cell_lib_dir)/sky130_fd_sc_hd__${name}.lib
  foreach sram $kit(srams) {
    read_liberty -corner $corner $kit(macro_views)/${sram}_TT_1p8V_25C.lib
  }
}
