# Repeaters on long trunk segments
# A tree stage that drives more than cts(trunk_repeater_length) um to its
# farthest load spends most of its delay charging the wire. A buffer half
# way to the far loads (those beyond half that length) takes them over, so
# that each driver charges part of the wire and the next stage sees a
# sharper edge. The root's net, from the core_clk pin up to the band, stays
# as it is.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster $cts(trunk_repeater_cell)]

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Tree nets whose driver and loads are all tree cells, below the root
set candidates {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  if {[string match clkbuf_0_* [[$driver getInst] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set tree_loads 1
  foreach load $loads {
    if {![string match clkbuf_* [[$load getInst] getName]]} {
      set tree_loads 0
    }
  }
  if {!$tree_loads} {
    continue
  }
  lassign [pin_point $driver] driver_x driver_y
  set far 0
  foreach load $loads {
    lassign [pin_point $load] x y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$far <= $cts(trunk_repeater_length) * $dbu} {
    continue
  }
  set far_loads {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [pin_point $load] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $cts(trunk_repeater_length) * $dbu / 2} {
      lappend far_loads $load
      incr sum_x $x
      incr sum_y $y
    }
  }
  lappend candidates [list $net $driver_x $driver_y [expr {$sum_x / [llength $far_loads]}] \
    [expr {$sum_y / [llength $far_loads]}] $far $far_loads]
}

# One repeater a segment, half way to its loads' centre
set count 0
foreach candidate $candidates {
  lassign $candidate net driver_x driver_y centre_x centre_y far far_loads
  set name trunk_repeater_$count
  set far_net [odb::dbNet_create $block ${name}_net]
  $far_net setSigType CLOCK
  foreach iterm $far_loads {
    $iterm disconnect
    $iterm connect $far_net
  }
  set repeater [odb::dbInst_create $block $repeater_master $name]
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $far_net
  $repeater setLocation [expr {($driver_x + $centre_x) / 2}] [expr {($driver_y + $centre_y) / 2}]
  $repeater setPlacementStatus PLACED
  puts [format "trunk repeater %s on %s, %d far load(s), farthest %.0f um" $name [$net getName] [llength $far_loads] \
    [expr {$far / double($dbu)}]]
  incr count
}
puts "trunk repeaters: $count"
