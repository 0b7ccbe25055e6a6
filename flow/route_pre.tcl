# ----------------------------------------------------------------------------
# route_pre.tcl : macro grid M6 pitch for the detailed route
# ----------------------------------------------------------------------------
# Sourced by the detailed route stage (PRE_DETAIL_ROUTE_TCL) on the global
# route database, before the router starts.
#
# Every macro has its pins on one edge, on M4, and blocks M1 to M4 over its
# whole area. Nets that pass over a macro east to west therefore have only M6,
# and the macro grids hold much of it: the register file grid (pdn.tcl) has
# an M6 strap pair every 1.35 um, about half of M6, and the SRAM grid one
# every 2.70 um. The detailed route of run f1e stopped after 12 iterations
# with 1,367 violations. After its tenth, 969 of 1,500 lay over staging
# register files 5 to 7 (the east column, which the nets of the channel
# between the two columns cross) and 427 over data banks 2 and 3 of way 1;
# 1,077 of them were on M6.
#
# The grid is therefore ripped up and built again from pdn.tcl, the file
# beside this one, with the M6 pitches of ROUTE_PDN_M6_PITCH (pairs of grid
# name and pitch in um). Cells do not move, and the global route guides stay
# as they are. Against the grid of the floorplan, on the global route
# database of run f1e, the rebuilt grid lacks the removed M6 straps with
# their V5 and V6 arrays, and 48 M5 and 2 M7 pieces beside them are cut
# differently; every other shape and the block pins are the same (run f1g).

set ::route_pdn_pitches $::env(ROUTE_PDN_M6_PITCH)
set ::route_pdn_applied {}

rename add_pdn_stripe route_pdn_add_pdn_stripe
proc add_pdn_stripe {args} {
  global route_pdn_pitches route_pdn_applied
  set grid [route_pdn_value $args -grid]
  if {[route_pdn_value $args -layer] eq "M6" && [dict exists $route_pdn_pitches $grid]} {
    set i [expr {[lsearch -exact $args -pitch] + 1}]
    if {$i == 0} {
      error "route_pre: grid $grid M6 stripe has no -pitch"
    }
    set pitch [dict get $route_pdn_pitches $grid]
    puts "route_pre: grid $grid M6 pitch [lindex $args $i] -> $pitch um"
    lset args $i $pitch
    lappend route_pdn_applied $grid
  }
  route_pdn_add_pdn_stripe {*}$args
}

proc route_pdn_value {arguments key} {
  set i [lsearch -exact $arguments $key]
  return [expr {$i < 0 ? "" : [lindex $arguments [expr {$i + 1}]]}]
}

pdngen -ripup
source [file join [file dirname [info script]] pdn.tcl]
pdngen

rename add_pdn_stripe {}
rename route_pdn_add_pdn_stripe add_pdn_stripe

# Each named grid must have been changed exactly once.
foreach grid [dict keys $::route_pdn_pitches] {
  set n [llength [lsearch -all -exact $::route_pdn_applied $grid]]
  if {$n != 1} {
    error "route_pre: grid $grid M6 stripe changed $n times, expected once"
  }
}
