# ----------------------------------------------------------------------------
# scan_restitch.tcl : scan chains reordered by clock leaf
# ----------------------------------------------------------------------------
# Neighbours on a chain that hang on different leaf drivers see the leaves'
# skew as a hold miss on SI. Each chain keeps its flops and its ports, but
# visits them one leaf at a time, in the order of the placement stitch, so
# that only the steps between leaves need hold repair.

set block  [ord::get_db_block]
set chains 16

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# ============================================================================
# Present chains
# ============================================================================
set changed 0
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in  [$block findBTerm "test_si\[$chain\]"]
  set scan_out [$block findBTerm "test_so\[$chain\]"]

  # The scan input may have a buffer of its own ahead of the first flop.
  set head [$scan_in getNet]
  if {[llength [scan_loads $head]] == 0} {
    foreach iterm [$head getITerms] {
      set inst [$iterm getInst]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { set head [$output getNet] }
      }
    }
  }

  set members {}
  set net $head
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} break
    if {[llength $loads] > 1} {
      error "scan_restitch: chain $chain forks at [$net getName]"
    }
    lappend members [lindex $loads 0]
    set net [[[lindex $loads 0] findITerm QN] getNet]
  }
  if {[$scan_out getNet] ne $net} {
    error "scan_restitch: chain $chain does not end at test_so\[$chain\]"
  }

  # ==========================================================================
  # Order by leaf
  # ==========================================================================
  # Leaves are taken in the order of their first flop on the chain. A flop
  # whose output feeds only its successor (the reset synchronizer) keeps
  # that successor right behind it, whatever its leaf.
  set leaves {}
  foreach inst $members {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set follower {}
  set leader {}
  foreach first [lrange $members 0 end-1] second [lrange $members 1 end] {
    set output [[$first findITerm QN] getNet]
    set others 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $second} { incr others }
    }
    if {[[$second findITerm D] getNet] eq $output && $others == 0} {
      dict set follower $first $second
      dict set leader $second $first
    }
  }
  set order {}
  dict for {leaf insts} $leaves {
    foreach inst $insts {
      if {[dict exists $leader $inst]} continue
      lappend order $inst
      while {[dict exists $follower $inst]} {
        set inst [dict get $follower $inst]
        lappend order $inst
      }
    }
  }
  if {[llength $order] != [llength $members]} {
    error "scan_restitch: chain $chain lost flops"
  }

  # ==========================================================================
  # Stitch
  # ==========================================================================
  $scan_out disconnect
  set net $head
  foreach inst $order {
    set scan_pin [$inst findITerm SI]
    if {[$scan_pin getNet] ne $net} {
      $scan_pin disconnect
      $scan_pin connect $net
      incr changed
    }
    set net [[$inst findITerm QN] getNet]
  }
  $scan_out connect $net

  puts $record "chain $chain test_si\[$chain\] test_so\[$chain\] [llength $order] [dict size $leaves] leaves"
  foreach inst $order {
    puts $record "  [$inst getName]"
  }
}
close $record
puts "scan_restitch: $changed scan inputs moved"
