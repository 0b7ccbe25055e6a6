# ----------------------------------------------------------------------------
# vt_swap.tcl : setup repair by Vt swaps of the same footprint
# ----------------------------------------------------------------------------
# Sourced by eco.tcl on the routed database, with the extracted wires read.
# Settings: ECO_SETUP_MARGIN, ECO_SETUP_ROUNDS, ECO_SETUP_PATHS,
# ECO_HOLD_GUARD, ECO_SLVT_SHARE (flow/config.mk) and DONT_USE_CELLS.

# A cell one Vt step faster (R to L, L to SL) of the same footprint, or "".
proc eco_faster {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} { return "" }
  switch $vt { R { set new ${base}_ASAP7_75t_L } L { set new ${base}_ASAP7_75t_SL } default { return "" } }
  set old_m [[ord::get_db] findMaster $master]
  set new_m [[ord::get_db] findMaster $new]
  if {$new_m eq "NULL" || [sta::find_liberty_cell $new] eq "NULL"} { return "" }
  if {[$new_m getWidth] != [$old_m getWidth] || [$new_m getHeight] != [$old_m getHeight]} { return "" }
  return $new
}

# The repair_timing command with only its Vt swap moves crashed with signal
# 11 on the first endpoint (run e1), so the swaps are made here. Each round
# takes the worst path to each endpoint that misses the margin and moves
# every cell on it one Vt step faster, unless the cell is a don't-use cell,
# the swap would take the SLVT share over its limit, or a hold path through
# the cell has less than the hold guard at the fast corner.
proc vt_swap_setup {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    # Logic cells as scripts/check_cells.py counts them.
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {TAPCELL|FILLER|DECAP} $master]} { continue }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  }
  set slvt_limit [expr {int($cells * $::env(ECO_SLVT_SHARE) / 100.0)}]
  puts "eco: $slvt of $cells cells are SLVT, limit $slvt_limit"
  set margin [expr {$::env(ECO_SETUP_MARGIN) / 1000.0}]
  set guard  [expr {$::env(ECO_HOLD_GUARD) / 1000.0}]
  for {set round 1} {$round <= $::env(ECO_SETUP_ROUNDS)} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count $::env(ECO_SETUP_PATHS) \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    if {[llength $ends] == 0} { break }
    # The instances are taken first: a swap rebuilds timing graph edges
    # that the paths still point to, but keeps its instance.
    set names {}
    array unset seen
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} { continue }
        set name [get_full_name $inst]
        if {[info exists seen($name)]} { continue }
        set seen($name) 1
        lappend names $inst
      }
    }
    set count [llength $ends]
    unset ends
    set moved 0
    foreach inst $names {
      set master [get_property $inst ref_name]
      set new [eco_faster $master]
      if {$new eq ""} { continue }
      set banned 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $new]} { set banned 1 }
      }
      if {$banned} { continue }
      if {[string match *_SL $new] && $slvt >= $slvt_limit} { continue }
      set held 0
      foreach out [get_pins -of_objects $inst -filter "direction == output"] {
        set hold [get_property $out slack_min]
        if {$hold ne "" && $hold ne "INF" && $hold < $guard} { set held 1 }
      }
      if {$held} { continue }
      replace_cell $inst $new
      if {[string match *_SL $new]} { incr slvt }
      incr moved
    }
    puts "eco: round $round, $count endpoints under the margin, $moved cells swapped"
    if {$moved == 0} { break }
  }
}
