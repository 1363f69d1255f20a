# Balance of the routed core_clk tree by the sizes of its inverters and by
# delay buffers, judged on the extracted wires. Sourced by flow/finish.tcl
# where the settings ask for it (cts(balance)), with the design routed and
# its parasitics read.
#
# A round first speeds up the registers later than the aim: an inverter on
# their path takes the next larger size where that makes its own branch
# end at least 3 ps earlier and its driver's whole branch no later, the
# larger load on the driver included; where one alone cannot, all the
# driver's inverters take the next size together if that makes the
# driver's branch end at least 3 ps earlier. It then slows the branches whose registers all arrive before
# the latest minus the skew aim, from the largest branch down, by a smaller
# inverter, a delay buffer ahead of it, or both: of the choices that keep
# the branch within the latest register and its clock slew within the
# limit, it takes the one that brings the branch's earliest register
# nearest to that floor. Every choice is tried in the timer on the round's
# extracted wires before it is kept. The changed cells are then placed and
# routed again, and the next round reads a new extraction. SRAM clock pins
# take no part; the clock check judges them against the registers' mean.

namespace eval balance {
  # inverter sizes that moves may choose, smallest first
  variable sizes {}
  # register clock pin (STA name) -> list of tree instances from the
  # register's driver up to the root
  variable chain
  # tree instance name -> its registers' clock pins
  variable below
  # tree instance name -> the tree instance that drives it ("" at the root)
  variable parent
  # delay buffers added so far, for their names
  variable added 0
}

proc balance::driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc balance::input_of {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *dlclkp* $master]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# The tree of one clock, from its registers' clock pins up
proc balance::map_tree {clock} {
  variable chain
  variable below
  variable parent
  array unset chain
  array unset below
  array unset parent
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {$master in $::kit(srams)} {
      continue
    }
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set path {}
    set inst [driver_of $iterm]
    while {$inst ne ""} {
      lappend path [$inst getName]
      set input [input_of $inst]
      if {$input eq "NULL"} {
        break
      }
      set next [driver_of $input]
      set parent([$inst getName]) [expr {$next eq "" ? "" : [$next getName]}]
      set inst $next
    }
    set chain($name) $path
    foreach cell $path {
      lappend below($cell) $name
    }
  }
}

proc balance::arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {$value eq "" || abs($value) > 1e6} {
    error "clock_balance: no clock arrival at $pin_name"
  }
  return $value
}

# Earliest and latest arrival of a tree instance's registers
proc balance::span {cell} {
  variable below
  set low 1e9
  set high -1e9
  foreach pin $below($cell) {
    set value [arrival $pin]
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
  }
  return [list $low $high]
}

proc balance::worst_slew {cell} {
  variable below
  set worst 0
  foreach pin $below($cell) {
    set sta_pin [get_pins $pin]
    set worst [expr {max($worst, [get_property $sta_pin slew_max_rise], [get_property $sta_pin slew_max_fall])}]
  }
  return $worst
}

proc balance::all_span {} {
  variable chain
  set low 1e9
  set high -1e9
  foreach pin [array names chain] {
    set value [arrival $pin]
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
  }
  return [list $low $high]
}

proc balance::size_index {cell} {
  variable sizes
  return [lsearch -exact $sizes [get_property [get_cells $cell] ref_name]]
}

proc balance::resize {cell index} {
  variable sizes
  set master [lindex $sizes $index]
  replace_cell $cell $master
  if {[get_property [get_cells $cell] ref_name] ne $master} {
    error "clock_balance: $cell could not take $master"
  }
}

# Speed up: larger inverters on the paths of registers later than the aim
proc balance::speed_up {aim} {
  variable chain
  variable parent
  variable sizes
  set moves 0
  set tried [dict create]
  set late {}
  foreach pin [array names chain] {
    set value [arrival $pin]
    if {$value > $aim} {
      lappend late [list $pin $value]
    }
  }
  foreach item [lsort -real -decreasing -index 1 $late] {
    set pin [lindex $item 0]
    if {[arrival $pin] <= $aim} {
      continue
    }
    foreach cell $chain($pin) {
      if {[dict exists $tried $cell]} {
        continue
      }
      dict set tried $cell 1
      set index [size_index $cell]
      if {$index < 0 || $index >= [llength $sizes] - 1} {
        continue
      }
      set judge [expr {$parent($cell) eq "" ? $cell : $parent($cell)}]
      lassign [span $cell] low high
      lassign [span $judge] judge_low judge_high
      resize $cell [expr {$index + 1}]
      lassign [span $cell] new_low new_high
      lassign [span $judge] new_judge_low new_judge_high
      if {$new_high < $high - 0.003 && $new_judge_high <= $judge_high + 0.001} {
        incr moves
        puts [format "clock_balance: %s up to %s, ends %.3f ns (was %.3f), %s ends %.3f ns (was %.3f)" $cell \
          [lindex $sizes [expr {$index + 1}]] $new_high $high $judge $new_judge_high $judge_high]
      } else {
        resize $cell $index
        # Its siblings are as late: all of them larger at once, judged by
        # their driver's branch, whose own load is all that grows
        if {$judge ne $cell && ![dict exists $tried group:$judge]} {
          dict set tried group:$judge 1
          set group {}
          foreach child [array names parent] {
            if {$parent($child) eq $judge} {
              set child_index [size_index $child]
              if {$child_index >= 0 && $child_index < [llength $sizes] - 1} {
                lappend group [list $child $child_index]
              }
            }
          }
          if {[llength $group] > 1} {
            foreach member $group {
              resize [lindex $member 0] [expr {[lindex $member 1] + 1}]
            }
            lassign [span $judge] new_judge_low new_judge_high
            if {$new_judge_high < $judge_high - 0.003} {
              incr moves [llength $group]
              puts [format "clock_balance: %d inverters under %s one size up, it ends %.3f ns (was %.3f)" \
                [llength $group] $judge $new_judge_high $judge_high]
            } else {
              foreach member $group {
                resize [lindex $member 0] [lindex $member 1]
              }
            }
          }
        }
      }
    }
  }
  return $moves
}

# Slow down: the branches whose registers all arrive before the floor,
# from the largest down, by a smaller inverter, a delay buffer ahead of it,
# or both; of the choices that keep the branch's registers within the
# ceiling and their clock slew within the limit, the one that brings its
# earliest register nearest to the floor
proc balance::slow_down {floor ceiling max_slew delay_cells} {
  variable below
  variable sizes
  variable added
  set moves 0
  set cells {}
  foreach cell [array names below] {
    if {[size_index $cell] >= 0} {
      lappend cells [list $cell [llength $below($cell)]]
    }
  }
  foreach item [lsort -integer -decreasing -index 1 $cells] {
    set cell [lindex $item 0]
    set index [size_index $cell]
    lassign [span $cell] low high
    if {$low >= $floor - 0.005 || $high >= $ceiling - 0.005} {
      continue
    }
    set best [list $index ""]
    set best_low $low
    foreach delay [concat [list ""] $delay_cells] {
      set buffer ""
      if {$delay ne ""} {
        incr added
        set buffer [insert_buffer -buffer_cell $delay -load_pins [list [get_pins $cell/A]] \
          -buffer_name balance_$added -net_name balance_net_$added]
      }
      for {set candidate $index} {$candidate >= 0} {incr candidate -1} {
        resize $cell $candidate
        lassign [span $cell] new_low new_high
        if {$new_high > $ceiling || [worst_slew $cell] > $max_slew} {
          break
        }
        if {abs($new_low - $floor) < abs($best_low - $floor) - 0.002} {
          set best [list $candidate $delay]
          set best_low $new_low
        }
      }
      resize $cell $index
      if {$buffer ne ""} {
        remove_buffers [list [get_full_name $buffer]]
      }
    }
    lassign $best size delay
    if {$size == $index && $delay eq ""} {
      continue
    }
    if {$delay ne ""} {
      incr added
      insert_buffer -buffer_cell $delay -load_pins [list [get_pins $cell/A]] \
        -buffer_name balance_$added -net_name balance_net_$added
    }
    resize $cell $size
    lassign [span $cell] new_low new_high
    incr moves
    puts [format "clock_balance: %s (%d registers) to %s%s, %.3f to %.3f ns (was %.3f to %.3f)" $cell \
      [llength $below($cell)] [lindex $sizes $size] [expr {$delay eq "" ? "" : " behind $delay"}] \
      $new_low $new_high $low $high]
  }
  return $moves
}

proc balance::run {clock rounds aim skew max_slew inverters delay_cells route_args extract_args spef} {
  variable sizes
  set sizes $inverters
  for {set round 1} {$round <= $rounds} {incr round} {
    map_tree $clock
    lassign [all_span] low high
    puts [format "clock_balance: round %d starts at %.3f to %.3f ns (skew %.3f)" $round $low $high \
      [expr {$high - $low}]]
    global_route -start_incremental
    set up [speed_up $aim]
    lassign [all_span] low high
    set down [slow_down [expr {$high - $skew}] $high $max_slew $delay_cells]
    lassign [all_span] low high
    puts [format "clock_balance: round %d: %d faster, %d slower; by the round's wires %.3f to %.3f ns" \
      $round $up $down $low $high]
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_args
    extract_parasitics {*}$extract_args
    write_spef $spef
    read_spef $spef
    if {$up + $down == 0} {
      break
    }
  }
  map_tree $clock
  lassign [all_span] low high
  puts [format "clock_balance: ends at %.3f to %.3f ns (skew %.3f)" $low $high [expr {$high - $low}]]
}
