# ----------------------------------------------------------------------------
# cts_post.tcl : scan order, leaf balance, port budgets and repair
# ----------------------------------------------------------------------------

# ============================================================================
# Scan inputs
# ============================================================================
# The scan inputs are the only ports that reach their flops without an input
# buffer, and hold repair cannot delay a net that a port drives.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach port [$block getBTerms] {
  if {![string match test_si* [$port getName]]} continue
  set box [[lindex [$port getBPins] 0] getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$port getNet] getName] \
    -location [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}]] \
    -buffer_name scan_input -net_name scan_input
}

# ============================================================================
# Scan order
# ============================================================================
source [file join [file dirname [info script]] scan_restitch.tcl]

# ============================================================================
# Scan enable tree
# ============================================================================
source [file join [file dirname [info script]] se_tree.tcl]

# ============================================================================
# Leaf balance
# ============================================================================
# The tree builder hangs a lone leaf driver one stage above the others, and
# a leaf driver with few registers switches early. Each leaf driver whose
# output leads the latest by more than the window gets a delay buffer in
# front of it, in up to three passes.
set_propagated_clock [all_clocks]
set leaf_drivers {}
set unclocked {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set driver [list $inst CLK GCLK]
  } elseif {[string match clock_leaf_* [$inst getName]] || [string match clock_sram_* [$inst getName]]} {
    set driver [list $inst A Y]
  } else {
    continue
  }
  if {[[$inst findITerm [lindex $driver 1]] getNet] eq "NULL"} {
    lappend unclocked [$inst getName]
    continue
  }
  lappend leaf_drivers $driver
}
# The tree builder left one gate copy of the read return without a clock
# net in run b1 (u_icg_copy7 of g_entry[124], four registers). Such a driver
# joins the leaf net of the nearest clocked leaf driver, so that it stays at
# the last stage of the tree.
foreach name $unclocked {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set nearest {}
  set best 0
  foreach driver $leaf_drivers {
    lassign [[lindex $driver 0] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$nearest eq {} || $distance < $best} {
      set nearest $driver
      set best $distance
    }
  }
  lassign $nearest other input
  set input_name [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  [$inst findITerm $input_name] connect [[$other findITerm $input] getNet]
  lappend leaf_drivers [list $inst $input_name [expr {$input_name eq "CLK" ? "GCLK" : "Y"}]]
  puts "cts_post: $name had no clock net, joined [[[$other findITerm $input] getNet] getName]\
    [format %.1f [expr {$best / double([$block getDbUnitsPerMicron])}]] um away"
}
set trim_count 0
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set arrivals {}
  foreach driver $leaf_drivers {
    lassign $driver inst input output
    lappend arrivals [get_property [get_pins [$inst getName]/$output] arrival_max_rise]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set early 0
  foreach driver $leaf_drivers arrival $arrivals {
    if {$arrival >= $latest - $::env(CTS_SKEW_WINDOW)} continue
    lassign $driver inst input output
    set pin [$inst findITerm $input]
    set name clock_trim_$trim_count\_$early
    set trim [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] $name]
    set trim_net [odb::dbNet_create $block $name]
    $trim_net setSigType CLOCK
    lassign [$inst getLocation] x y
    $trim setLocation $x $y
    $trim setPlacementStatus PLACED
    [$trim findITerm A] connect [$pin getNet]
    $pin disconnect
    $pin connect $trim_net
    [$trim findITerm Y] connect $trim_net
    incr early
  }
  incr trim_count $early
  if {$early == 0} break
}
puts "cts_post: $trim_count delay buffers ahead of early leaf drivers, latest [format %.1f $latest] ps"
if {$trim_count > 0} {
  detailed_placement
}

# ============================================================================
# Port budgets
# ============================================================================
# Port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ============================================================================
# Gate enables
# ============================================================================
# Each clone of a clock gate adds a load to its enable net, and the largest
# enables now reach forty gates across the core. Buffer them before timing.
repair_design_helper
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================
# Setup is repaired for the worst endpoint only, since the total is repaired
# again with global route parasitics. Hold gets one pass at the fast corner
# with the margin. A second pass added buffers without moving the worst
# slack or the total, which sit on input port registers clocked after the
# mean.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations 800 -verbose
write_db $::env(RESULTS_DIR)/4_1_cts_setup.odb
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 1 -verbose
detailed_placement
check_placement -verbose

# ============================================================================
# Figures
# ============================================================================
estimate_parasitics -placement
puts "cts_post: hold misses at [sta::endpoint_violation_count min] endpoints,\
  setup at [sta::endpoint_violation_count max]"
report_worst_slack -min
report_worst_slack -max
report_tns
