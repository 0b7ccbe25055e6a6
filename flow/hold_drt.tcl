# ----------------------------------------------------------------------------
# hold_drt.tcl : detailed route of the hold stage's repairs
# ----------------------------------------------------------------------------
# Reads the database that hold_route.tcl wrote after its repairs, with the
# wires of every new or resized cell's nets and of the trunk nets destroyed
# and their guides in place, and routes them at the route stage's thread
# count, with no timing data loaded.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_6_hold_repair.odb

detailed_route -output_drc $::env(REPORTS_DIR)/5_6_hold_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_6_hold_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} { error "hold_drt: nets left unrouted" }

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
