# ----------------------------------------------------------------------------
# scan_stitch.tcl : sixteen scan chains stitched by placement
# ----------------------------------------------------------------------------
# Chain k takes the k-th sixteenth of the flops from the south, and runs its
# strip in an even number of lanes so that it ends at the west edge, where its
# ports are.

set block    [ord::get_db_block]
set chains   16
set lane_um  2.7
set dbu      [$block getDbUnitsPerMicron]

proc buffer_like {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Loads reached from a net through buffers and inverters
proc loads_through_buffers {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![buffer_like $inst]} {
        lappend loads $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $loads
}

proc locate {order inst} {
  for {set chain 0} {$chain < [llength $order]} {incr chain} {
    set index [lsearch -exact [lindex $order $chain] $inst]
    if {$index >= 0} { return [list $chain $index] }
  }
  error "scan_stitch: [$inst getName] is in no chain"
}

# ============================================================================
# Reset synchronizer
# ============================================================================
# Its stages must follow each other in one chain, so that a stage feeds only
# the next one.
set synchronizer {}
set net [[$block findBTerm rst_n] getNet]
while {1} {
  set loads [loads_through_buffers $net]
  if {[llength $loads] != 1} break
  set load [lindex $loads 0]
  set inst [$load getInst]
  if {![string match SDFH* [[$inst getMaster] getName]]} break
  if {[[$load getMTerm] getName] ne "D"} break
  lappend synchronizer $inst
  set net [[$inst findITerm QN] getNet]
}
puts "scan_stitch: reset synchronizer [lmap inst $synchronizer {$inst getName}]"
if {[llength $synchronizer] < 2} {
  error "scan_stitch: no two-stage reset synchronizer behind rst_n"
}

# ============================================================================
# Order
# ============================================================================
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                           [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
if {$count < $chains} {
  error "scan_stitch: only $count scan flops"
}

set order {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$count / $chains + ($chain < $count % $chains)}]
  set strip [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size

  set bottom [lindex $strip 0 2]
  set top    [lindex $strip end 2]
  set lanes  [expr {2 * max(1, round(($top - $bottom) / (2.0 * $lane_um * $dbu)))}]
  set height [expr {($top - $bottom + 1.0) / $lanes}]
  array unset lane
  for {set index 0} {$index < $lanes} {incr index} { set lane($index) {} }
  foreach flop $strip {
    set index [expr {min($lanes - 1, int(([lindex $flop 2] - $bottom) / $height))}]
    lappend lane($index) $flop
  }

  set members {}
  for {set index 0} {$index < $lanes} {incr index} {
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer $direction -index 1 $lane($index)] {
      lappend members [lindex $flop 0]
    }
  }
  lappend order $members
}

# Each synchronizer stage takes the place right after the one before it, and
# the flop that stood there takes the stage's old place.
foreach first [lrange $synchronizer 0 end-1] second [lrange $synchronizer 1 end] {
  lassign [locate $order $first] chain index
  if {$index == [llength [lindex $order $chain]] - 1} {
    set previous [lindex $order $chain [expr {$index - 1}]]
    lset order $chain [expr {$index - 1}] $first
    lset order $chain $index $previous
    incr index -1
  }
  set displaced [lindex $order $chain [expr {$index + 1}]]
  if {$displaced eq $second} continue
  lassign [locate $order $second] second_chain second_index
  lset order $chain [expr {$index + 1}] $second
  lset order $second_chain $second_index $displaced
}

# ============================================================================
# Stitch
# ============================================================================
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in  [$block findBTerm "test_si\[$chain\]"]
  set scan_out [$block findBTerm "test_so\[$chain\]"]

  # Scan input, after its port buffer if there is one
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "test_si\[$chain\]"]
    $scan_in connect $net
  }
  set iterms [$net getITerms]
  while {[llength $iterms] == 1 && [buffer_like [[lindex $iterms 0] getInst]]} {
    set buffer [[lindex $iterms 0] getInst]
    foreach output [$buffer getITerms] {
      if {[$output isOutputSignal]} { set net [$output getNet] }
    }
    set iterms [$net getITerms]
  }

  foreach inst [lindex $order $chain] {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # Scan output: the tie that holds it low gives way to the last flop.
  set tail [[$scan_out getNet] getFirstOutput]
  set tie_net [$scan_out getNet]
  while {$tail ne "NULL" && [buffer_like [$tail getInst]]} {
    foreach input [[$tail getInst] getITerms] {
      if {[$input isInputSignal]} { set tie_net [$input getNet] }
    }
    set tail [$tie_net getFirstOutput]
  }
  if {$tail ne "NULL" && ![string match TIE* [[[$tail getInst] getMaster] getName]]} {
    error "scan_stitch: test_so\[$chain\] is driven by [[$tail getInst] getName]"
  }
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach bterm [$tie_net getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  if {$tail ne "NULL"} {
    odb::dbInst_destroy [$tail getInst]
  }
  odb::dbNet_destroy $tie_net
}

# ============================================================================
# Record
# ============================================================================
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]
  puts $record "chain $chain test_si\[$chain\] test_so\[$chain\] [llength $members]"
  foreach inst $members {
    puts $record "  [$inst getName]"
  }
}
close $record
puts "scan_stitch: $count scan flops in $chains chains of [expr {$count / $chains}] to [expr {($count + $chains - 1) / $chains}]"
