# ----------------------------------------------------------------------------
# vt_swap_probe.tcl : one round of the ECO's Vt swaps on the placed database
# ----------------------------------------------------------------------------
# A test of flow/vt_swap.tcl away from the routed database: placement wire
# estimates, one round at the ECO's setup margin, and the figures before the
# swaps, after them, and after the estimates are made again. Nothing is
# written back. Run by 'make vt-swap-probe'.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

proc probe_figures {tag} {
  puts "vt_swap_probe $tag: setup misses at [sta::endpoint_violation_count max] endpoints"
  report_worst_slack -max
  report_tns
}

probe_figures before
source [file join [file dirname [info script]] vt_swap.tcl]
set ::env(ECO_SETUP_ROUNDS) 1
vt_swap_setup [ord::get_db_block]
probe_figures after
report_checks -path_delay max -format end -group_path_count 5
estimate_parasitics -placement
probe_figures estimated
