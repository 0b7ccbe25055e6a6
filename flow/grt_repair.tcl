# ----------------------------------------------------------------------------
# grt_repair.tcl : timing repair with global route parasitics
# ----------------------------------------------------------------------------
# Runs after the global route stage on its database, and writes it again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set layers [expr {[env_var_equals ENABLE_RESISTANCE_AWARE 1] ? "-resistance_aware" : ""}]

# ============================================================================
# Setup and hold
# ============================================================================
# Each move reroutes its nets, and after a few hundred moves a move took over
# half a minute while the worst slack stood still (run r2), so both repairs
# have an iteration bound. A router error inside the setup repair is
# reported, and the moves made so far are kept.
estimate_parasitics -global_routing
global_route -start_incremental
if {[catch {repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) \
      -max_iterations 200 -skip_buffer_removal -verbose} message]} {
  puts "grt_repair: setup repair stopped: $message"
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 1 -max_iterations 100 -verbose
detailed_placement
global_route -end_incremental {*}$layers \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose

# ============================================================================
# Figures
# ============================================================================
estimate_parasitics -global_routing
puts "grt_repair: hold misses at [sta::endpoint_violation_count min] endpoints,\
  setup at [sta::endpoint_violation_count max]"
report_worst_slack -min
report_worst_slack -max
report_tns

# ============================================================================
# Trunk rule
# ============================================================================
# Dropped in grt_post.tcl for the repairs, and put back for detailed routing.
source [file join [file dirname [info script]] trunk_rule.tcl]
trunk_rule_restore grt_repair

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
