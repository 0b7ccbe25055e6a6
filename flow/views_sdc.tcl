# ----------------------------------------------------------------------------
# views_sdc.tcl : standalone constraints of one mode for hand-off
# ----------------------------------------------------------------------------
# The mode's SDC places port delays at the mean clock arrival through a helper
# of the sign-off tools. Written back from the timer, the same constraints name
# the reference register directly and need no helper.

read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc -no_timestamp $::env(VIEW_DIR)/orlop_iecc_$::env(VIEW_MODE).sdc
