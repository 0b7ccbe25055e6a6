# ----------------------------------------------------------------------------
# se_tree.tcl : planned buffer tree of the scan enable
# ----------------------------------------------------------------------------

# The scan enable reaches every scan flop and clock gate. Repair left it as
# buffer chains up to 43 deep, whose long shared nets broke the slew limit on
# the extracted wires (run e3). The tree is rebuilt here: leaf buffers over
# tiles of the core, then a tree over the leaves by recursive bisection, and
# repeaters on every branch longer than a bound, back to the west pin.

# ============================================================================
# Settings
# ============================================================================
set se_tile      20.0   ;# um, side of a leaf tile
set se_leaf_max  40     ;# sinks on one leaf buffer
set ::se_group_max 8      ;# leaves on one buffer of the first level above them
set ::se_branch    60.0   ;# um, longest branch without a repeater
set se_leaf_cell BUFx12f_ASAP7_75t_L
set se_node_cell BUFx16f_ASAP7_75t_L

set se_block  [ord::get_db_block]
set se_micron [expr {double([$se_block getDbUnitsPerMicron])}]
set se_core   [$se_block getCoreArea]
set se_x0 [expr {[$se_core xMin] / $se_micron}]
set se_y0 [expr {[$se_core yMin] / $se_micron}]

# ============================================================================
# Old buffers
# ============================================================================
set se_port [$se_block findBTerm test_se]
if {$se_port eq "NULL"} { error "se_tree: no port test_se" }

set se_old {}
set se_pending [list [$se_port getNet]]
while {[llength $se_pending]} {
  set net [lindex $se_pending end]
  set se_pending [lrange $se_pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} { error "se_tree: inverter [$inst getName] on the scan enable" }
    if {![string match BUF* $master] && ![string match HB* $master]} continue
    lappend se_old [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend se_pending [$output getNet]
      }
    }
  }
}
# remove_buffers with no argument would strip every buffer of the design.
if {[llength $se_old]} {
  remove_buffers {*}$se_old
}
puts "se_tree: removed [llength $se_old] buffers"

# ============================================================================
# Sinks by tile
# ============================================================================
set se_net [$se_port getNet]
array unset se_tiles
set se_sinks 0
foreach iterm [$se_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set x [expr {$x / $se_micron}]
  set y [expr {$y / $se_micron}]
  set column [expr {int(($x - $se_x0) / $se_tile)}]
  set row [expr {int(($y - $se_y0) / $se_tile)}]
  lappend se_tiles($column,$row) [list $x $y $iterm]
  incr se_sinks
}

proc se_centre {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set n [llength $points]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Buffers a group of loads of the scan enable net and returns the new
# buffer's input pin with its place. insert_buffer took about two seconds a
# buffer on this netlist, so the tree is built in the database.
proc se_buffer {cell name points {place {}}} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $cell]
  set input [[lindex $points 0 2] getNet]
  set net [odb::dbNet_create $block $name]
  set inst [odb::dbInst_create $block $master $name]
  if {$place eq {}} {
    set place [se_centre $points]
  }
  lassign $place x y
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  foreach point $points {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return [list $x $y [$inst findITerm A]]
}

# ============================================================================
# Leaf buffers
# ============================================================================
# A tile with more sinks than a leaf takes is cut into strips along x.
set se_leaves {}
set ::se_count 0
foreach key [lsort -dictionary [array names se_tiles]] {
  set points [lsort -real -index 0 $se_tiles($key)]
  set groups [expr {([llength $points] + $se_leaf_max - 1) / $se_leaf_max}]
  set size [expr {([llength $points] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $points]} {incr first $size} {
    set group [lrange $points $first [expr {$first + $size - 1}]]
    lappend se_leaves [se_buffer $se_leaf_cell se_leaf_$::se_count $group]
    incr ::se_count
  }
}
set se_leaf_count $::se_count

# ============================================================================
# Tree above the leaves
# ============================================================================
# Drives a set of nodes from one buffer at their centre. A node farther than
# the branch bound gets repeaters, one for each bound of distance.
proc se_drive {cell points place} {
  lassign $place px py
  set near {}
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    set steps [expr {int(ceil($distance / $::se_branch)) - 1}]
    for {set step $steps} {$step > 0} {incr step -1} {
      set fraction [expr {double($step) / ($steps + 1)}]
      set at [list [expr {$px + ($x - $px) * $fraction}] [expr {$py + ($y - $py) * $fraction}]]
      set point [se_buffer $cell se_repeater_$::se_count [list $point] $at]
      incr ::se_count
    }
    lappend near $point
  }
  set node [se_buffer $cell se_node_$::se_count $near $place]
  incr ::se_count
  return $node
}

proc se_build {cell nodes} {
  if {[llength $nodes] <= $::se_group_max} {
    return [se_drive $cell $nodes [se_centre $nodes]]
  }
  set xs [lsort -real [lmap node $nodes {lindex $node 0}]]
  set ys [lsort -real [lmap node $nodes {lindex $node 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lsort -real -index $axis $nodes]
  set half [expr {[llength $sorted] / 2}]
  set halves [list [se_build $cell [lrange $sorted 0 [expr {$half - 1}]]] \
                   [se_build $cell [lrange $sorted $half end]]]
  return [se_drive $cell $halves [se_centre $halves]]
}

set se_top [se_build $se_node_cell $se_leaves]

# The west pin drives the top through repeaters.
set se_box [[lindex [$se_port getBPins] 0] getBBox]
set se_pin [list [expr {[$se_box xMax] / $se_micron + 2.0}] [expr {[$se_box yMin] / $se_micron}]]
se_drive $se_node_cell [list $se_top] $se_pin

puts "se_tree: $se_sinks sinks on $se_leaf_count leaves, [expr {$::se_count - $se_leaf_count}]\
  buffers above them"
global_connect
detailed_placement
