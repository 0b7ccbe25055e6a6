# ----------------------------------------------------------------------------
# scan_restitch.tcl : scan chains reordered by clock leaf
# ----------------------------------------------------------------------------
# Neighbours on a chain that hang on different leaf drivers see the leaves'
# skew as a hold miss on SI. Each chain keeps its flops and its ports, but
# visits them one leaf at a time, in the order of the placement stitch, so
# that only the steps between leaves need hold repair.

set block  [ord::get_db_block]
set chains 16

# Scan inputs and ports reached from a net, through the buffers that repair
# may have put on the way
proc scan_reach {net} {
  set loads {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      lappend ports $bterm
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend ::scan_passed $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return [list $loads $ports]
}

# ============================================================================
# Present chains
# ============================================================================
set changed 0
set ::scan_passed {}
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in  [$block findBTerm "test_si\[$chain\]"]
  set scan_out [$block findBTerm "test_so\[$chain\]"]

  set members {}
  set net [$scan_in getNet]
  while {1} {
    lassign [scan_reach $net] loads ports
    if {[llength $loads] == 0} break
    if {[llength $loads] > 1} {
      error "scan_restitch: chain $chain forks at [$net getName]"
    }
    lappend members [lindex $loads 0]
    set net [[[lindex $loads 0] findITerm QN] getNet]
  }
  if {[lsearch -exact $ports $scan_out] < 0} {
    error "scan_restitch: chain $chain does not end at test_so\[$chain\]"
  }
  set head [[[lindex $members 0] findITerm SI] getNet]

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

# Buffers that fed only scan inputs or a scan output and now feed nothing
set removed 0
set again 1
while {$again} {
  set again 0
  set kept {}
  foreach inst [lsort -unique $::scan_passed] {
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    set used [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { incr used }
    }
    if {$used} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set again 1
  }
  set ::scan_passed $kept
}
puts "scan_restitch: $changed scan inputs moved, $removed buffers left without load removed"
