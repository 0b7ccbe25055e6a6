# ----------------------------------------------------------------------------
# grt_post.tcl : electrical repair with global route parasitics
# ----------------------------------------------------------------------------
# The flow's own repair at this stage has no bound on its hold passes, which
# stalled after the tree on input port registers clocked after the mean. It
# is skipped. Slew and capacitance are repaired here, and timing in
# grt_repair.tcl, a step of its own that starts from this stage's database.

# ============================================================================
# Non-default rules
# ============================================================================
# Setup repair inside the incremental router stopped with GRT-0228 (an edge
# usage of 65535, a count that has wrapped below zero). Non-default rules on
# the trunk nets are a known cause of such counts, so the rule is dropped
# before any repair, and the routes found with it stay.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# ============================================================================
# Electrical
# ============================================================================
set layers [expr {[env_var_equals ENABLE_RESISTANCE_AWARE 1] ? "-resistance_aware" : ""}]

estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$layers

# ============================================================================
# Figures
# ============================================================================
estimate_parasitics -global_routing
puts "grt_post: hold misses at [sta::endpoint_violation_count min] endpoints,\
  setup at [sta::endpoint_violation_count max]"
report_worst_slack -min
report_worst_slack -max
report_tns

# Congestion map for the run record. The heat map exists only where the
# router's grid does, so a failure to write it is reported and the stage
# goes on.
if {[catch {gui::dump_heatmap Routing $::env(REPORTS_DIR)/congestion_map.csv} message]} {
  puts "grt_post: no congestion map: $message"
}
