# ----------------------------------------------------------------------------
# eco_layout.tcl : legalize, repair and route the ECO's cells
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) $::env(ECO_SDC)

set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# A rehearsal on a database from before the tree times with ideal clocks.
if {[$block findNet clock_core] ne "NULL"} {
  set_propagated_clock [all_clocks]
}

proc read_list {path} {
  set handle [open $path]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}

proc physical_only {inst} {
  set master [$inst getMaster]
  expr {[lsearch {CORE CORE_TIEHIGH CORE_TIELOW BLOCK} [$master getType]] < 0}
}

# ============================================================================
# ECO cells and nets
# ============================================================================
set new_cells {}
foreach name [read_list $::env(ECO_CELLS)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_layout: no ECO cell $name" }
  lappend new_cells $inst
}
set new_ids {}
foreach inst $new_cells { dict set new_ids [$inst getId] 1 }
set touched_nets {}
foreach name [read_list $::env(ECO_NETS)] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { lappend touched_nets $net }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend touched_nets $net }
  }
}
set touched_nets [lsort -unique $touched_nets]
puts "eco_layout: [llength $new_cells] new cells, [llength $touched_nets] nets touched"

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
# The trunk's rule is dropped for the repairs inside the router (GRT-0228)
# and put back before detailed routing.
source [file join [file dirname [info script]] .. flow trunk_rule.tcl]
if {$routed} {
  trunk_rule_drop
  global_route -start_incremental
}

# ============================================================================
# Room for the new cells
# ============================================================================
# Fillers are removed only around the new cells, so that the rows elsewhere
# keep their cells and the GDS changes where the ECO does.
set window [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { lappend fillers $inst }
}
set fillers_removed 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set kept {}
  foreach filler $fillers {
    set box [$filler getBBox]
    if {[$box xMax] > $x - 2 * $window && [$box xMin] < $x + 2 * $window &&
        [$box yMax] > $y - $window && [$box yMin] < $y + $window} {
      odb::dbInst_destroy $filler
      incr fillers_removed
    } else {
      lappend kept $filler
    }
  }
  set fillers $kept
}
puts "eco_layout: $fillers_removed fillers removed around the new cells"

# ============================================================================
# Legalization with every old cell locked
# ============================================================================
proc legalize {new_ids} {
  set block [ord::get_db_block]
  set saved {}
  foreach inst [$block getInsts] {
    if {[dict exists $new_ids [$inst getId]]} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      dict set saved [$inst getId] $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {id inst} $saved {
    $inst setPlacementStatus PLACED
  }
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
legalize $new_ids
check_placement

# ============================================================================
# Setup and hold within the cell budget
# ============================================================================
# Repair may touch only the ECO's own nets and the cells on them (clock nets
# and nets of more than 32 pins aside), so the other cells keep their sizes
# and the budget of added or resized cells holds. A resized neighbour counts
# against the budget like a new cell.
set eco_net_ids {}
set free_ids $new_ids
foreach net $touched_nets {
  if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 32} continue
  dict set eco_net_ids [$net getId] 1
  foreach iterm [$net getITerms] { dict set free_ids [[$iterm getInst] getId] 1 }
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $free_ids [$inst getId]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
foreach net [$block getNets] {
  if {[dict exists $eco_net_ids [$net getId]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}

set masters {}
foreach id [dict keys $free_ids] {
  set inst [odb::dbInst_getInst $block $id]
  dict set masters $id [[$inst getMaster] getName]
}

estimate_parasitics -placement
proc eco_slack {cells kind} {
  set worst ""
  foreach inst $cells {
    set pins [get_pins -quiet [$inst getName]/*]
    if {![llength $pins]} continue
    set path [find_timing_paths -through $pins -path_delay $kind -group_path_count 1]
    if {![llength $path]} continue
    set slack [get_property [lindex $path 0] slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
puts "eco_layout: before repair, worst setup slack through the ECO cells [eco_slack $new_cells max],\
  hold [eco_slack $new_cells min]"

set budget [expr {$::env(ECO_CELL_LIMIT) - [llength $new_cells]}]
set instances [llength [$block getInsts]]
set buffer_percent [expr {max(0.0, 100.0 * $budget / 2 / $instances)}]
# A repair that stops is reported and the next one runs, since the limits
# and the sign-off judge what is left.
foreach command [list repair_design \
    "repair_timing -setup -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -max_buffer_percent $buffer_percent" \
    "repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $buffer_percent"] {
  if {[catch {{*}$command} message]} {
    puts "eco_layout: [lindex $command 0] stopped: $message"
  }
}
puts "eco_layout: after repair, worst setup slack through the ECO cells [eco_slack $new_cells max],\
  hold [eco_slack $new_cells min]; design [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]],\
  hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] (ps)"

foreach object $held { $object setDoNotTouch 0 }

# Repair buffers are new cells too
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || [dict exists $new_ids [$inst getId]]} continue
  if {[physical_only $inst]} continue
  dict set new_ids [$inst getId] 1
  lappend new_cells $inst
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend touched_nets $net }
  }
}
set touched_nets [lsort -unique $touched_nets]
# Resized neighbours move too, as they may now overlap the next cell
set movable $new_ids
set resized 0
dict for {id master} $masters {
  if {[dict exists $new_ids $id]} continue
  if {[[[odb::dbInst_getInst $block $id] getMaster] getName] ne $master} {
    dict set movable $id 1
    incr resized
  }
}
puts "eco_layout: repair added $added cells and resized $resized old cells"
legalize $movable
check_placement

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [physical_only $inst] || [dict exists $new_ids [$inst getId]]} continue
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $before $name]} { incr moved }
}
puts "eco_layout: $moved old cells moved"

# ============================================================================
# Incremental routing
# ============================================================================
if {$routed} {
  set rerouted 0
  set pins 0
  foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
    incr pins [llength [$net getITerms]]
  }
  puts "eco_layout: $rerouted nets to route again, $pins pins on them"
  global_route -end_incremental
  trunk_rule_restore eco_layout
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  filler_placement $::env(FILL_CELLS)
}

global_connect
set handle [open $::env(ECO_CELLS_OUT) w]
foreach inst $new_cells { puts $handle [$inst getName] }
close $handle
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUT)].sdc
