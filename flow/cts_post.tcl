# ----------------------------------------------------------------------------
# cts_post.tcl : SRAM clock taps, port budgets and repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# SRAM clock taps
# ============================================================================
# Each SRAM clock pin joins the nearest leaf net whose path from the root
# passes no clock gate.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set gated 0
  set stage [$driver getInst]
  while {1} {
    set master [[$stage getMaster] getName]
    if {[string match ICG* $master]} { set gated 1; break }
    set input NULL
    foreach iterm [$stage getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq "NULL"} break
    set upstream [[$input getNet] getFirstOutput]
    if {$upstream eq "NULL"} break
    set stage [$upstream getInst]
  }
  if {$gated} continue
  dict set leaves [$net getName] [list $net [[$driver getInst] getLocation]]
}
if {![dict size $leaves]} {
  error "cts_post: no ungated register leaf found"
}

foreach iterm $::sram_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign [lindex $leaf 1] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $leaf 0]
      set best_distance $distance
    }
  }
  $iterm connect $best
}
puts "cts_post: [llength $::sram_clock_pins] SRAM clock pins joined to register leaves"

# ============================================================================
# Port budgets and repair
# ============================================================================
# Port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
