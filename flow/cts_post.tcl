# ----------------------------------------------------------------------------
# cts_post.tcl : scan inputs, port budgets and gate enables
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
# Legalisation and figures
# ============================================================================
# Hold is repaired after global route, together with setup. Repaired here,
# it fixed the register paths but never finished on the input port paths.
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "cts_post: hold misses at [sta::endpoint_violation_count min] endpoints,\
  setup at [sta::endpoint_violation_count max]"
report_worst_slack -min
report_worst_slack -max
