# Power grid
source flow/settings.tcl
source flow/libraries.tcl
read_db $design(out)/1_floorplan.odb

# Supplies; the SRAMs' own join the cells'
add_global_connection -net $pdn(power_net) -pin_pattern {^VPWR$} -power
add_global_connection -net $pdn(power_net) -pin_pattern {^VPB$}
add_global_connection -net $pdn(power_net) -pin_pattern {^vccd1$}
add_global_connection -net $pdn(ground_net) -pin_pattern {^VGND$} -ground
add_global_connection -net $pdn(ground_net) -pin_pattern {^VNB$}
add_global_connection -net $pdn(ground_net) -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $pdn(power_net) -ground $pdn(ground_net)

# Rails, met4 straps, and met5 straps that are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer met4 -width $pdn(met4_width) -pitch $pdn(met4_pitch) \
  -offset [expr {$pdn(met4_pitch) / 2}]
add_pdn_stripe -grid core -layer met5 -width $pdn(met5_width) -pitch $pdn(met5_pitch) \
  -offset [expr {$pdn(met5_pitch) / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The met5 straps cross each SRAM and land on the met4 ring inside it
define_pdn_grid -name sram -voltage_domains CORE -macro -default -grid_over_boundary \
  -halo [list $pdn(macro_halo) $pdn(macro_halo) $pdn(macro_halo) $pdn(macro_halo)]
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net $pdn(power_net)
check_power_grid -net $pdn(ground_net)

write_db $design(out)/2_pdn.odb
write_def $design(out)/2_pdn.def
