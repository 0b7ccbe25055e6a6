# ----------------------------------------------------------------------------
# hold_route.tcl : setup and hold repair after the ECO, and new guides
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_5_eco.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# ============================================================================
# Timing from the routed wires
# ============================================================================
# Extraction drops the router's patches, so this session never extracts. It
# reads the SPEF that hold_check.tcl wrote from the same database. The
# platform has one set of extraction rules, so one SPEF serves every corner.
set spef $::env(RESULTS_DIR)/5_5_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
# Nets made by the repair get placement estimates.
est::set_parasitics_src placement

proc hold_figures {tag} {
  foreach corner $::env(CORNERS) {
    report_checks -path_delay min -corner $corner -group_path_count 6 -format end
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
  }
  report_worst_slack -min
  report_worst_slack -max
  puts "hold_route $tag: hold misses at [sta::endpoint_violation_count min] endpoints,\
    setup at [sta::endpoint_violation_count max]"
}
hold_figures before

# ============================================================================
# Repairs
# ============================================================================
# Each cell's master is noted, so that new and resized cells are known
# afterwards.
remove_fillers
array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] trunk_rule.tcl]
trunk_rule_drop
global_route -start_incremental

# ============================================================================
# Setup repair
# ============================================================================
# The ECO stage swaps Vt only, and cannot shorten a wire. On the extracted
# wires of run f1g it read setup at -162.9 ps on 5,353 endpoints before its
# swaps. The worst were the enables of the bank buffer row clock gates,
# reached through a chain of four large buffers whose routed wires added
# 31 to 79 ps each (-159.4 ps at SS alone). Cells are therefore sized here,
# on the same wires, before the hold repair, and their nets are drawn again
# with the hold cells' nets. A trial on the routed database before the ECO
# stage took the worst endpoint from -159.4 to -94.8 ps at SS by sizing in
# ten moves; with buffering as well the repair stopped with RSZ-0074 (no
# tree from the global routes of a net) at -109.3 ps, so buffers are not
# inserted. SLVT cells are barred, so that the Vt share that the ECO stage
# keeps is not raised. Buffers are not removed, pins are not swapped and
# gates are not cloned, so that every net that changes has a resized cell
# on it.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
if {[catch {repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) \
      -max_iterations 100 -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
      -verbose} message]} {
  puts "hold_route: setup repair stopped: $message"
}
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
hold_figures setup

# ============================================================================
# Hold repair
# ============================================================================
# The platform bars the HB delay cells with every *xp* cell. They give the
# most hold delay for their area, so they are freed here.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_ROUTE_MARGIN) -verbose

# repair_timing can leave endpoints (RSZ-0064). Each gets one delay cell at
# its own pin, placed beside it.
set micron [expr {double([$block getDbUnitsPerMicron])}]
set mended 0
for {set round 0} {$round < 3} {incr round} {
  set names {}
  foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    lappend names [get_full_name [$end pin]]
  }
  if {[llength $names] == 0} { break }
  foreach name [lsort -unique $names] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} { puts "hold_route: $name is no instance pin, left"; continue }
    set origin [[$iterm getInst] getLocation]
    insert_buffer -buffer_cell $::env(HOLD_ROUTE_CELL) -load_pins [list $name] \
      -location [list [expr {[lindex $origin 0] / $micron}] [expr {[lindex $origin 1] / $micron}]] \
      -buffer_name hold_pin -net_name hold_pin
    incr mended
  }
}
puts "hold_route: $mended delay cells put in by hand"

# Only new and resized cells may move, so every other placed cell is locked
# until they are legal.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && [$inst getPlacementStatus] eq "PLACED"
      && [[$inst getMaster] getName] eq $master_before($name)} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
hold_figures after

# ============================================================================
# Incremental route
# ============================================================================
# The nets of every new or resized cell lose their wires, and the router
# draws them again from the new guides.
set added 0
set resized 0
array set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)]} {
    incr added
  } elseif {[[$inst getMaster] getName] ne $master_before($name)} {
    incr resized
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { set touched([$net getName]) $net }
  }
}
foreach {name net} [array get touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "hold_route: $added cells added, $resized resized, [array size touched] nets to route again"

global_route -end_incremental
trunk_rule_restore hold_route

# ============================================================================
# Trunk below M6
# ============================================================================
# The trunk rule doubles width and spacing on every layer. Where a trunk net
# drops to a buffer pin or to the clock port, the wide M4 or M5 wire and the
# via or pin shape join in a shape that is not a rectangle, which the
# technology LEF forbids there (Rect Only). The detailed route of run f1g
# ended its 30 iterations with 12 violations, all of this kind, on clk,
# clock_trunk_1 and clock_trunk_2, and on no other net. Their guides lie on
# M6 and M7 except at the pins (146 um of M6 and M7 on each trunk net, at
# most 1.1 um on each lower layer). Below M6 the rule therefore takes each
# layer's own width and spacing, and the nets that carry it lose their wires
# and are drawn again along their guides.
set tech [[ord::get_db] getTech]
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach name {M1 M2 M3 M4 M5} {
  set layer [$tech findLayer $name]
  set layer_rule [$trunk_rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} { error "hold_route: clock_trunk has no rule on $name" }
  $layer_rule setWidth [$layer getWidth]
  $layer_rule setSpacing [$layer getSpacing]
}
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $trunk_rule} {
    if {[llength [$net getGuides]] == 0} { error "hold_route: [$net getName] has no guides" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr trunk_nets
  }
}
if {$trunk_nets != 3} { error "hold_route: $trunk_nets nets carry clock_trunk, 3 expected" }
puts "hold_route: clock_trunk at the layers' own width below M6, $trunk_nets trunk nets to route again"

# The detailed route runs in a session of its own (hold_drt.tcl), without
# the three timing corners of this one: routed in the same session, with
# about 22 GB of timing data loaded, run f1g went 30 GB into swap in its
# first iteration.
orfs_write_db $::env(RESULTS_DIR)/5_6_hold_repair.odb
