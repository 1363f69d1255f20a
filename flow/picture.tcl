# Picture of the placed layout
source flow/settings.tcl
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach sram $kit(srams) {
  read_lef $kit(macro_views)/$sram.lef
}
read_def [setting_from_env LAYOUT_PICTURE_DEF $design(out)/3_6_place.def]

# Cells are drawn only where they span a few pixels, so the image is made
# large and scaled down afterwards. The supply nets would hide them.
save_image -width 4000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [setting_from_env LAYOUT_PICTURE $design(out)/place_full.png]
