# Reset tree: the core reset, from its synchronizer, to every asynchronous
# clear and preset of the core domain
# Left to repair, the reset net became one long chain of buffers to the
# archive corners. Here its loads are split by place into groups, each
# driven by a buffer at the load nearest the group's centre, and the group
# buffers are grouped again, level by level, as reset_tree(levels) says.
# Repair keeps off the tree, so that it does not grow back into a chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Root: the output of the test-mode multiplexer behind the synchronizer.
# Placement has buffered it already, so its buffers are taken out and
# every load is joined to the root again before the tree is built.
set source_net [[[$block findInst $reset_tree(source)] findITerm Q] getNet]
set next_cells {}
foreach iterm [$source_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend next_cells [$iterm getInst]
  }
}
if {[llength $next_cells] != 1} {
  error "reset tree: $reset_tree(source) drives [llength $next_cells] cells, one wanted"
}
set root ""
foreach iterm [[lindex $next_cells 0] getITerms] {
  if {[$iterm isOutputSignal]} {
    set root [$iterm getNet]
  }
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[string match *__buf_* [$master getName]] || [string match *__clkbuf_* [$master getName]]}]
}

set removed 0
set emptied {}
set pending [list $root]
set leaves {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend pending [[$inst findITerm X] getNet]
      continue
    }
    lappend leaves $iterm
  }
  if {$net ne $root} {
    lappend emptied $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
        incr removed
        break
      }
    }
  }
}
foreach iterm $leaves {
  if {[$iterm getNet] ne $root} {
    $iterm disconnect
    $iterm connect $root
  }
}
foreach net $emptied {
  odb::dbNet_destroy $net
}
puts "reset tree: [$root getName] drives [llength $leaves] pins; $removed placement buffers taken out"

proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits a list of {iterm x y} in two at the median of its longer side,
# until each group holds at most size loads within span um
proc reset_groups {loads size span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set limit [expr {$span * $::dbu}]
  if {[llength $loads] <= $size && $width <= $limit && $height <= $limit} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [reset_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [reset_groups [lrange $sorted $half end] $size $span]]
}

set loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lappend loads [list $iterm {*}[pin_place $iterm]]
}

set level 0
set tree_names {}
foreach step $reset_tree(levels) {
  lassign $step size span cell
  incr level
  if {[llength $loads] <= 1} {
    break
  }
  set groups [reset_groups $loads $size $span]
  set next {}
  set index 0
  foreach group $groups {
    set centre_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group])}]
    set nearest [lindex [lsort -real -index 0 [lmap load $group {
      list [expr {hypot([lindex $load 1] - $centre_x, [lindex $load 2] - $centre_y)}] [lindex $load 1] [lindex $load 2]
    }]] 0]
    set name reset_tree_${level}_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm X] connect $net
    $buffer setLocation [lindex $nearest 1] [lindex $nearest 2]
    $buffer setPlacementStatus PLACED
    lappend tree_names $name
    set inst $buffer
    lappend next [list [$inst findITerm A] [lindex $nearest 1] [lindex $nearest 2]]
    incr index
  }
  puts "reset tree: level $level, [llength $groups] $cell buffers for [llength $loads] loads"
  set loads $next
}

foreach name $tree_names {
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets ${name}_net]
}
