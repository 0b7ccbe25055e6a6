# ----------------------------------------------------------------------------
# cts_post.tcl : scan order, port budgets and repair after the tree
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
