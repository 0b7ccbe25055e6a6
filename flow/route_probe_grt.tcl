# ----------------------------------------------------------------------------
# route_probe_grt.tcl : global route of a copy of the placed database
# ----------------------------------------------------------------------------
# Run by `make route-probe` in a work folder of its own. It gives the detailed
# route probe a database with guides, without the clock tree and without
# repair, with the layers and reductions of the global route stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] grt_pre.tcl]
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
