# ----------------------------------------------------------------------------
# cts_post.tcl : scan inputs, early port taps and gate enables
# ----------------------------------------------------------------------------

# ============================================================================
# Scan inputs
# ============================================================================
# The scan inputs are the only ports that reach their flops without an input
# buffer, and hold repair cannot delay a net that a port drives.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach port [$block getBTerms] {
  if {![string match test_si* [$port getName]]} continue
  set box [[lindex [$port getBPins] 0] getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$port getNet] getName] \
    -location [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}]] \
    -buffer_name scan_input -net_name scan_input
}

# ============================================================================
# Input port registers
# ============================================================================
# An input's hold budget counts from the mean clock arrival, so a register
# that takes an input port through its input buffer must be clocked ahead of
# the mean. The leaf driver of each such register is moved up one stage of
# the tree, past its leaf buffer.
set early_drivers {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getName] in {clk test_se rst_n}} continue
  set loads {}
  foreach iterm [[$port getNet] getITerms] {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    foreach output [$buffer getITerms] {
      if {[$output isOutputSignal]} {
        set loads [concat $loads [[$output getNet] getITerms]]
      }
    }
  }
  foreach iterm $loads {
    set register [$iterm getInst]
    if {![string match SDFH* [[$register getMaster] getName]]} continue
    set driver [[[$register findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set early_drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
}

set moved 0
dict for {name driver} $early_drivers {
  foreach input [$driver getITerms] {
    if {![$input isInputSignal] || [[$input getMTerm] getName] ni {CLK A}} continue
    set leaf_buffer [[$input getNet] getFirstOutput]
    if {$leaf_buffer eq "NULL" || ![string match clkbuf_leaf_* [[$leaf_buffer getInst] getName]]} continue
    set upstream [[[$leaf_buffer getInst] findITerm A] getNet]
    $input disconnect
    $input connect $upstream
    incr moved
  }
}
puts "cts_post: $moved leaf drivers of input port registers moved up one stage"

# ============================================================================
# Port budgets
# ============================================================================
# Port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ============================================================================
# Gate enables
# ============================================================================
# Each clone of a clock gate adds a load to its enable net, and the largest
# enables now reach forty gates across the core. Buffer them before timing.
repair_design_helper
estimate_parasitics -placement

# ============================================================================
# Legalisation and figures
# ============================================================================
# Hold is repaired after global route, together with setup. Repaired here,
# it fixed the register paths but never finished on the input port paths.
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "cts_post: hold misses at [sta::endpoint_violation_count min] endpoints,\
  setup at [sta::endpoint_violation_count max]"
report_worst_slack -min
report_worst_slack -max
