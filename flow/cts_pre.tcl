# ----------------------------------------------------------------------------
# cts_pre.tcl : clock trunk and leaf drivers before the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ============================================================================
# Helpers
# ============================================================================
# Each sink is {iterm x y}. Halve a group across its longer side until every
# part is small and tight enough for one leaf driver.
proc split_sinks {sinks max_count max_span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_count && $width + $height <= $max_span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
    [split_sinks [lrange $sorted $half end] $max_count $max_span]]
}

proc sink_list {iterms} {
  set sinks {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

proc centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set count [llength $sinks]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc place_at {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "cts_pre: no cell $name"
  }
  return $master
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# ============================================================================
# Sinks of the clock port
# ============================================================================
set clock_net [[$block findBTerm clk] getNet]
set gates {}
set free_sinks {}
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend sram_pins [$inst getName] $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } else {
    lappend free_sinks $iterm
  }
}

# ============================================================================
# Trunk
# ============================================================================
# The port is at the southwest corner. The first buffer stands at the port,
# so that the port's driver sees no long wire, one stands midway and the last
# at the centre of the core. The tree builder makes the last one its root and
# moves it to the centre in any case. Links of about 145 um are the cheapest
# spacing for BUFx24 on the M6 and M7 estimate (about 40 ps a link).
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
set port_box [lindex [[$block findBTerm clk] getBPins] 0]
set port_box [$port_box getBBox]
set port_x [expr {max([$port_box xMin], [$core xMin])}]
set port_y [expr {max([$port_box yMin], [$core yMin])}]

create_ndr -name clock_trunk -width {*2} -spacing {*2}

set trunk_stages 3
set trunk_buffer [find_master BUFx24_ASAP7_75t_SL]
set upstream $clock_net
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
  set fraction [expr {double($stage - 1) / ($trunk_stages - 1)}]
  set buffer [odb::dbInst_create $block $trunk_buffer clock_trunk_$stage]
  place_at $buffer [list \
    [expr {round($port_x + $fraction * ($core_x - $port_x))}] \
    [expr {round($port_y + $fraction * ($core_y - $port_y))}]]
  set name [expr {$stage < $trunk_stages ? "clock_trunk_$stage" : "clock_core"}]
  set downstream [odb::dbNet_create $block $name]
  $downstream setSigType CLOCK
  [input_of $buffer] connect $upstream
  [output_of $buffer] connect $downstream
  assign_ndr -ndr clock_trunk -net [$upstream getName]
  set upstream $downstream
}
set core_clock $upstream

# ============================================================================
# Clock gates as leaf drivers
# ============================================================================
# Every gate is cloned until each copy drives one tight group of registers,
# so the gates stand at the last stage of the tree instead of heading
# subtrees of their own.
set leaf_sinks 24
set leaf_span  [expr {40 * $micron}]
set gate_cell  [find_master ICGx5_ASAP7_75t_SL]
set gate_count 0
foreach gate $gates {
  set gated_net [[output_of $gate] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set groups [split_sinks [sink_list $loads] $leaf_sinks $leaf_span]

  $gate swapMaster $gate_cell
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $core_clock
  place_at $gate [centre [lindex $groups 0]]
  incr gate_count

  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    set name "[$gate getName]_copy$copy"
    set clone [odb::dbInst_create $block $gate_cell $name]
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_copy$copy"]
    $clone_net setSigType CLOCK
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm CLK] connect $core_clock
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    place_at $clone [centre $group]
    incr gate_count
  }
}

# ============================================================================
# Free registers
# ============================================================================
set leaf_cell [find_master BUFx6f_ASAP7_75t_SL]
set leaf_count 0
foreach group [split_sinks [sink_list $free_sinks] $leaf_sinks $leaf_span] {
  incr leaf_count
  set buffer [odb::dbInst_create $block $leaf_cell clock_leaf_$leaf_count]
  set leaf_net [odb::dbNet_create $block clock_leaf_$leaf_count]
  $leaf_net setSigType CLOCK
  [input_of $buffer] connect $core_clock
  [output_of $buffer] connect $leaf_net
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $leaf_net
  }
  place_at $buffer [centre $group]
}

# ============================================================================
# SRAM clock pins
# ============================================================================
# Each macro clock pin gets a leaf buffer of its own beside it, so that the
# macros are balanced with the registers instead of forming a macro tree. A
# pin loads 25 fF, and one buffer for both pins of a register file was the
# last stage of the tree (run t1).
set sram_cell [find_master BUFx12f_ASAP7_75t_SL]
set sram_count 0
dict for {name pins} $sram_pins {
  foreach iterm $pins {
    incr sram_count
    set buffer [odb::dbInst_create $block $sram_cell clock_sram_$sram_count]
    set sram_net [odb::dbNet_create $block clock_sram_$sram_count]
    $sram_net setSigType CLOCK
    [input_of $buffer] connect $core_clock
    [output_of $buffer] connect $sram_net
    $iterm disconnect
    $iterm connect $sram_net
    set box [$iterm getBBox]
    place_at $buffer [list [$box xMin] [$box yMin]]
  }
}

puts "cts_pre: trunk of $trunk_stages stages, $gate_count clock gates ([llength $gates] before),\
  $leaf_count register leaves, $sram_count SRAM leaves on [$core_clock getName]"
