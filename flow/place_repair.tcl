# ----------------------------------------------------------------------------
# place_repair.tcl : setup repair before detailed placement
# ----------------------------------------------------------------------------

# Only the worst endpoint is worked on, in a bounded number of moves, since
# the tree brings its own skew and the total is repaired after it.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations 800 -verbose
