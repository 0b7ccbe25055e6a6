# ----------------------------------------------------------------------------
# grt_post.tcl : repair with global route parasitics
# ----------------------------------------------------------------------------
# The flow's own repair at this stage has no bound on its hold passes, which
# stalled after the tree on input port registers clocked after the mean. It
# is skipped, and the same steps run here with bounds.

# ============================================================================
# Electrical
# ============================================================================
# Setup repair inside the incremental router stopped with GRT-0228 (an edge
# usage of 65535, a count that has wrapped below zero). Non-default rules on
# the trunk and root nets are a known cause of such counts, so the rule is
# dropped before any repair, and the routes found with it stay. Buffer
# removal, which destroys nets, is left out of the setup repair too.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ============================================================================
# Setup and hold
# ============================================================================
# A router error inside the setup repair ends the stage without a database,
# so the electrically repaired design is kept, and an error is reported and
# the stage goes on to hold repair with the moves made so far.
write_db $::env(RESULTS_DIR)/5_1_grt_electrical.odb
estimate_parasitics -global_routing
global_route -start_incremental
if {[catch {repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) \
      -max_iterations 800 -skip_buffer_removal -verbose} message]} {
  puts "grt_post: setup repair stopped: $message"
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 1 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose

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
