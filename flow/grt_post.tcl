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
# Dropped for the repairs here and in grt_repair.tcl, which puts the trunk's
# rule back before the database is written.
source [file join [file dirname [info script]] trunk_rule.tcl]
trunk_rule_drop

# ============================================================================
# Electrical
# ============================================================================
set layers [expr {[env_var_equals ENABLE_RESISTANCE_AWARE 1] ? "-resistance_aware" : ""}]

# The extracted wires of run d3 gave up to 1.44 times the slew that these
# estimates gave (301 against 432 ps on a scan enable net), and 679 pins over
# the 320 ps limit at SS, so slew is repaired here with a margin. On the tree
# of c7 the margin cost 1.2 ps of setup after repair (runs r5 and r6b).
#
# The repair reroutes each net that it changes. In run h3 that reroute
# stopped the stage twice with GRT-0183 (heap underflow during 3D maze
# routing) on u_check_cache/_073998_, halfway through the repair, and a
# global route of every net after the caught error stopped with GRT-0171
# (invalid index), so the router's state does not survive the error. The
# nets of GRT_REPAIR_KEEP_NETS are therefore kept out of this repair, and
# released after it; their slew and capacitance are judged at sign-off.
set keep_nets {}
foreach name $::env(GRT_REPAIR_KEEP_NETS) {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { continue }
  $net setDoNotTouch 1
  lappend keep_nets $net
}
puts "grt_post: [llength $keep_nets] nets kept out of the repair"
estimate_parasitics -global_routing
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -verbose
foreach net $keep_nets { $net setDoNotTouch 0 }
global_route -start_incremental

# ============================================================================
# Scan output buffers
# ============================================================================
# Each chain ends on a functional flop whose output also drives its own
# logic, and the stitching joins test_so to that net, so 14 of the 16 scan
# outputs had no port buffer (probe sign-off of run d2, electrical). Each
# such port gets a buffer of its own beside it, and the flop's net keeps its
# other loads. They are added inside the incremental route, which routes
# their nets; made before it, they left the wire estimates stale for the
# repair (EST-0104).
set block [ord::get_db_block]
set so_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set so_added 0
foreach bterm [$block getBTerms] {
  if {![string match {test_so*} [$bterm getName]]} { continue }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1
      && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  regexp {\[([0-9]+)\]} [$bterm getName] -> chain
  set inst [odb::dbInst_create $block $so_buffer "test_so_buffer_$chain"]
  set port_net [odb::dbNet_create $block "test_so_port_$chain"]
  $bterm disconnect
  $bterm connect $port_net
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $port_net
  # Beside the port, inside the core; detailed placement legalizes it.
  set box  [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$so_buffer getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$so_buffer getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr so_added
}
global_connect
puts "grt_post: $so_added scan output buffers added"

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
