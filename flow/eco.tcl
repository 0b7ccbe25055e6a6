# ----------------------------------------------------------------------------
# eco.tcl : net names and Vt swaps on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc eco_figures {tag} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "eco $tag: setup misses at [sta::endpoint_violation_count max] endpoints,\
    hold at [sta::endpoint_violation_count min]"
}

# ============================================================================
# Net names
# ============================================================================
# The tree's leaf buffers and the scan stitching named a net after the
# instance on it (clock_leaf_1, scan_input41682). A Verilog netlist cannot
# hold a wire and an instance of one name, so the final netlist did not read,
# and the SPEF node names of 344 such nets were taken for instance pins (run
# d2). Each such net gets the suffix _net.
#
# A net can also keep a port's name after the port moved to another net. In
# run d3 a functional net of the read return, buffered by placement repair,
# still bore the name test_so[5] after the chain's end had moved off it, so
# the final netlist drove the port bit from that net and from the scan
# output buffer at once (sign-off of d3: structure, drivers), and the read
# return's loads of that net read the clash (gate-level simulation and
# equivalence failed). Such a net gets the suffix too.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  set port_elsewhere [expr {$port ne "NULL" && [$port getNet] ne $net}]
  if {[$block findInst $name] eq "NULL" && !$port_elsewhere} { continue }
  set new "${name}_net"
  while {[$block findNet $new] ne "NULL"} { append new "_" }
  if {![$net rename $new]} { error "eco: cannot rename net $name" }
  incr renamed
}
puts "eco: $renamed nets renamed"

# ============================================================================
# Timing from the routed wires
# ============================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
# estimate_parasitics ahead of read_spef stopped repair_design with EST-0104
# (inconsistent parasitics state), so the source is only named.
est::set_parasitics_src placement
eco_figures before

# ============================================================================
# Setup by Vt swap
# ============================================================================
# Only cells of the same footprint in another Vt are swapped in, so no wire
# changes. Rerouting the nets of 3,518 changed cells of a fuller repair took
# the router through the whole die with 2.9 million violations at a fifth of
# its first pass and 63 GB of memory and swap (run e1), so that repair was
# stopped. Slew, port buffers, hold and the M6 short stay open.
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}

source [file join [file dirname [info script]] vt_swap.tcl]
vt_swap_setup $block

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} { error "eco: new instance $name" }
  set master [[$inst getMaster] getName]
  if {$master eq $before($name)} { continue }
  set pattern {_ASAP7_75t_(R|L|SL)$}
  if {[regsub $pattern $master {} ] ne [regsub $pattern $before($name) {}]} {
    error "eco: $name changed from $before($name) to $master, not only its Vt"
  }
  incr swapped
}
if {[llength [$block getInsts]] != [array size before]} { error "eco: instances removed" }
puts "eco: $swapped cells swapped to another Vt"

# The wires are those extracted, so the same parasitics hold after the swaps.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
eco_figures after

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
