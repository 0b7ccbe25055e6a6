# ----------------------------------------------------------------------------
# hold_check.tcl : routed timing at one corner
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HOLD_CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)
set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "hold_check: one corner a session, not $corner" }

# ============================================================================
# Extraction
# ============================================================================
# The platform has one set of extraction rules, so the first session of a
# database extracts and the others read its SPEF.
set spef $::env(RESULTS_DIR)/[file rootname $::env(HOLD_CHECK_ODB)].spef
if {$::env(HOLD_CHECK_EXTRACT)} {
  # The technology LEF gives the cut layers no resistance, and extraction
  # takes the via resistance from the database, so the platform's values
  # (ohms) are set.
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# ============================================================================
# Constraints
# ============================================================================
# Port delays count from the mean clock arrival of this layout, so the
# constraints are read after the wires. A set_load read after the SPEF is
# timed wrongly until the SPEF is read again.
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $::env(HOLD_CHECK_SDC)
read_spef -corner $corner $spef

# ============================================================================
# Figures
# ============================================================================
report_checks -path_delay min -group_path_count 8 -format end -corner $corner
report_checks -path_delay max -group_path_count 8 -format end -corner $corner
report_checks -path_delay min -fields {slew cap fanout} -digits 2 -corner $corner
set hold  [sta::worst_slack_cmd min]
set setup [sta::worst_slack_cmd max]
puts [format "hold_check: %s %s setup %.2f ps on %d endpoints, hold %.2f ps on %d endpoints" \
  $::env(HOLD_CHECK_ODB) $corner [expr {$setup * 1e12}] [sta::endpoint_violation_count max] \
  [expr {$hold * 1e12}] [sta::endpoint_violation_count min]]
