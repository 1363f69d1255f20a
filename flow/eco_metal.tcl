# Functional ECO on the routed base by its wiring alone: the patch mapped
# onto spare cells, written as a DEF for the routing stage
source flow/settings.tcl
source flow/settings_route.tcl
source flow/libraries.tcl
read_db $design(route_dir)/6_0_base.odb
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  foreach spelling [list [escaped $name] $name] {
    set inst [$::block findInst $spelling]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name"
}

proc find_net {name} {
  foreach spelling [list [escaped $name] $name] {
    set net [$::block findNet $spelling]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {![string match eco_net_* $name]} {
    error "eco: no net $name"
  }
  return [odb::dbNet_create $::block $name]
}

# Patch commands
# A spare is taken out of its hold before its pins move; every pin that
# moves leaves its old net, which the routing stage cuts back.
set used {}
set opened {}

proc eco_use {name} {
  set inst [find_inst $name]
  if {![string match spare_* [$inst getName]]} {
    error "eco: $name is no spare cell"
  }
  $inst setDoNotTouch 0
  lappend ::used $name
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin"
  }
  set net [find_net $net_name]
  foreach object [list [$iterm getNet] $net] {
    if {$object ne "NULL"} {
      $object setDoNotTouch 0
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A replaced gate keeps its place: its output leaves the net and its
# inputs go to a tie net
proc eco_open {inst_name tie_net} {
  set inst [find_inst $inst_name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
      }
    } else {
      eco_connect $inst_name [[$iterm getMTerm] getName] $tie_net
    }
  }
  lappend ::opened $inst_name
}

source $eco(metal_patch)
if {[llength [$block getInsts]] != $cell_count} {
  error "eco: the patch changed the cell count"
}
puts "eco: [llength $used] spare cells used, [llength $opened] base gates opened"

# Nets that the patch emptied keep their wiring for the routing stage,
# which cuts it back
global_connect
write_def $design(route_dir)/6_2_edit.def
write_verilog $design(route_dir)/6_2_edit.v
