# ----------------------------------------------------------------------------
# congestion.tcl : trial global route of the placed design
# ----------------------------------------------------------------------------

read_db $::env(CONGESTION_ODB)

set iterations 30
if {[info exists ::env(CONGESTION_ITERATIONS)]} {
  set iterations $::env(CONGESTION_ITERATIONS)
}

# The flow's global route runs pin_access first, which takes half an hour at
# this size, so the trial goes without it and the flow's route stays the judge.
# The clock net still reaches every flop in one piece before the tree is
# built, so nets of more than 1,000 pins are left out.
global_route -allow_congestion -skip_large_fanout_nets 1000 -verbose \
  -congestion_iterations $iterations -congestion_report_file $::env(CONGESTION_REPORT)

# The router writes no report when nothing overflows.
if {![file exists $::env(CONGESTION_REPORT)]} {
  close [open $::env(CONGESTION_REPORT) w]
}
