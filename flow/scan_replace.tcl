# Scan flops in place of plain ones

# The kit's scan twin of a flop is its name with an s in front (dfrtp_1 to
# sdfrtp_1, edfxtp_1 to sedfxtp_1), with the same drive. The twin is made
# beside the old cell, takes over its nets and then its name.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $scan(enable)]
if {$scan_enable eq "NULL"} {
  error "no net on the port $scan(enable)"
}

set swapped 0
foreach register [all_registers -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $register]]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master findMTerm SCD] ne "NULL"} {
    continue
  }
  set name [$inst getName]
  if {![regsub {__(e?df)} [$master getName] {__s\1} twin_name]} {
    error "$name: [$master getName] is no flop of the kit"
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "$name: no scan twin $twin_name"
  }

  set scan_inst [odb::dbInst_create $block $twin "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"
