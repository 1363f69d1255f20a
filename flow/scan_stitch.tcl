# Scan chains stitched by location
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock of a register: its clock net is followed back through buffers,
# inverters and clock gates to a port. An inverted clock gets a ~.
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  set seen {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists ::clock_of_net($name)]} {
      set root $::clock_of_net($name)
      break
    }
    lappend seen $name
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[$master findMTerm A] ne "NULL" && [llength [$master getMTerms]] <= 6} {
      if {[$master findMTerm Y] ne "NULL"} {
        set inverted [expr {!$inverted}]
      }
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      error "scan: clock of [[$iterm getInst] getName] passes [$master getName]"
    }
  }
  foreach name $seen {
    set ::clock_of_net($name) $root
  }
  if {$inverted} {
    return "~$root"
  }
  return $root
}

# A synchronizer's first stage takes its data straight from a register of
# the other clock, or holds a constant and is released by an asynchronous
# reset. A chain must not end there.
proc is_sync_first {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
      return [expr {[clock_root [$source findITerm CLK]] ne [clock_root [$inst findITerm CLK]]}]
    }
    if {[$master findMTerm HI] ne "NULL" || [$master findMTerm LO] ne "NULL"} {
      break
    }
    if {[$master findMTerm A] eq "NULL" || [$master findMTerm X] eq "NULL" || [llength [$master getMTerms]] > 6} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Registers by clock
set core_flops {}
set det_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$root eq $scan(core_clock)} {
    lappend core_flops $entry
  } elseif {$root eq $scan(det_clock)} {
    lappend det_flops $entry
  } else {
    error "scan: [$inst getName] is clocked by '$root'"
  }
}

# Order of a chain: up the west half of its registers and down the east
# half, in bands that alternate in direction
proc chain_order {flops} {
  set band [expr {round($::scan(band) * $::dbu)}]
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $part {
      set row [expr {$direction * ([lindex $flop 2] / $band)}]
      set x [lindex $flop 1]
      if {$row % 2} {
        set x [expr {-$x}]
      }
      lappend keyed [list $row $x $flop]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc driver_of_any {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc stitch {chain flops} {
  set order [chain_order $flops]
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i >= 0 && [is_sync_first [lindex $order $i 0]]} {incr i -1} {}
  if {$i < 0} {
    error "scan: chain $chain holds only synchronizer stages"
  }
  set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]

  set net [port_net "$::scan(input)\[$chain\]"]
  set step 0
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block "scan_chain${chain}_$step"]
      $q connect $net
    }
    incr step
  }

  # The port was tied low until now
  set out_net [port_net "$::scan(output)\[$chain\]"]
  set driver [driver_of $out_net]
  if {$driver ne ""} {
    set tie [$driver getInst]
    $driver disconnect
    if {[driver_of_any $tie] eq ""} {
      odb::dbInst_destroy $tie
    }
  }
  # The chain end reaches its port through an AND with scan_en, so that
  # scan_out stays low in functional mode
  set master [[ord::get_db] findMaster $::scan(output_gate)]
  set buffer [odb::dbInst_create $::block $master "scan_out_gate_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm B] connect [$::block findNet $::scan(enable)]
  [$buffer findITerm X] connect $out_net
  set end [lindex $order end 0]
  $buffer setLocation [[$end getBBox] xMin] [[$end getBBox] yMin]
  $buffer setPlacementStatus PLACED
  puts [format "scan: chain %d, %d registers, ends at %s" $chain [llength $order] [$end getName]]
}

# Core chains in strips from west to east, each fed from the pins nearest
# its strip; the detector registers make one chain of their own
set chains {}
foreach chain $scan(core_chains) {
  set pin [[$block findBTerm "$scan(input)\[$chain\]"] getBBox]
  lappend chains [list $chain [$pin xMin]]
}
set chains [lsort -integer -index 1 $chains]
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
set strips [llength $chains]
for {set strip 0} {$strip < $strips} {incr strip} {
  set first [expr {$strip * $count / $strips}]
  set next [expr {($strip + 1) * $count / $strips}]
  stitch [lindex $chains $strip 0] [lrange $core_flops $first [expr {$next - 1}]]
}
stitch $scan(det_chain) $det_flops
