# ----------------------------------------------------------------------------
# clock_budget.tcl : clock insertion delay by tree segment
# ----------------------------------------------------------------------------
# Run in openroad with BUDGET_ODB, BUDGET_CORNER and BUDGET_LIBS (the views of
# one corner), and BUDGET_SPEF for extracted wires. Exits 1 where the tree is
# missing or any arrival cannot be read.

proc fail {message} {
  puts "clock_budget: FAIL $message"
  exit 1
}

set project [file normalize [file join [file dirname [info script]] ..]]
foreach name {BUDGET_ODB BUDGET_CORNER BUDGET_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(BUDGET_CORNER)
set sdc [expr {[info exists ::env(BUDGET_SDC)] ? $::env(BUDGET_SDC) : "$project/constraints/func.sdc"}]
set trunk_end_name [expr {[info exists ::env(BUDGET_TRUNK_END)] ? $::env(BUDGET_TRUNK_END) : "clock_core"}]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}

# ============================================================================
# Design and timer
# ============================================================================
foreach library $::env(BUDGET_LIBS) {
  read_liberty $library
}
read_db $::env(BUDGET_ODB)
set ::clock_tree_built 1
read_sdc $sdc
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $project/flow/parasitics.tcl
}
if {[info exists ::env(BUDGET_SPEF)] && $::env(BUDGET_SPEF) ne ""} {
  read_spef $::env(BUDGET_SPEF)
  set parasitics "from [file tail $::env(BUDGET_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} {
  fail "no clock clk in $sdc"
}
set_propagated_clock $clock

# The pin arrival property crashes the timer before its graph exists.
report_worst_slack -max

# ============================================================================
# Tree
# ============================================================================
# Walk from the clock port through buffers, inverters and clock gates. Each
# other load of a clock net is a sink, macro clock pins included, and keeps
# the list of cells above it as {instance input output master}.
set block [ord::get_db_block]
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no net on port clk"
}
set trunk_end [$block findNet $trunk_end_name]
if {$trunk_end eq "NULL"} {
  fail "no net $trunk_end_name: the trunk is not built"
}

set repeater {^(BUF|INV|CKINV|HB[0-9]|ICG)}
set sinks {}
set pending [list [list [$port getNet] {}]]
while {[llength $pending] > 0} {
  lassign [lindex $pending end] net cells
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set input [$inst getName]/[[$iterm getMTerm] getName]
    if {[regexp $repeater [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set name [$inst getName]/[[$output getMTerm] getName]
          set cell [list [$inst getName] $input $name [[$inst getMaster] getName]]
          lappend pending [list [$output getNet] [concat $cells [list $cell]]]
        }
      }
    } else {
      lappend sinks [list $input [[$inst getMaster] isBlock] $cells]
    }
  }
}
if {[llength $sinks] == 0} {
  fail "no sink on the clock port"
}

# Boundaries of each sink: trunk end, root input, leaf driver input and output
set trunk_output [$trunk_end getFirstOutput]
if {$trunk_output eq "NULL"} {
  fail "no driver on $trunk_end_name"
}
set trunk_driver [[$trunk_output getInst] getName]
set paths {}
set pins [dict create]
set no_trunk 0
set no_tree 0
set roots [dict create]
set levels {}
foreach sink $sinks {
  lassign $sink pin macro cells
  set index [lsearch -index 0 $cells $trunk_driver]
  if {$index < 0 || $index == [llength $cells] - 1} {
    incr no_trunk
    continue
  }
  set trunk [lindex $cells $index 2]
  set root [lindex $cells [expr {$index + 1}] 1]
  lassign [lindex $cells end] driver driver_in driver_out driver_master
  if {$index + 1 == [llength $cells] - 1} {
    incr no_tree
    continue
  }
  dict set roots $root 1
  lappend levels [expr {[llength $cells] - $index - 2}]
  set kind [expr {$macro ? "macro pins" : [string match ICG* $driver_master] ? "behind gates" : "behind buffers"}]
  lappend paths [list $pin $kind $trunk $root $driver_in $driver_out $driver]
  foreach name [list $pin $trunk $root $driver_in $driver_out] {
    dict set pins $name {}
  }
  foreach cell [lrange $cells 0 $index] {
    dict set pins [lindex $cell 2] {}
  }
}
if {$no_trunk > 0} {
  fail "$no_trunk of [llength $sinks] sinks do not hang below $trunk_end_name"
}
if {$no_tree > 0} {
  fail "$no_tree sinks have no tree between $trunk_end_name and their leaf driver"
}

# ============================================================================
# Arrivals
# ============================================================================
# Each pin takes the mean of its early and late rising arrival, as the port
# budgets do, so the segments of a sink add up to its insertion delay.
dict for {name value} $pins {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    fail "pin $name not found by the timer"
  }
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [lmap item $clocks {get_full_name $item}] clk] < 0} {
    fail "clock clk does not reach $name"
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    fail "no clock arrival at $name ($early, $late)"
  }
  dict set pins $name [expr {($early + $late) / 2.0}]
}

set segments {
  trunk    "port to trunk end"
  link     "trunk to root"
  tree     "root to gate"
  gate     "gate"
  leaf     "leaf"
}
set values [dict create]
set latest {}
set earliest {}
foreach path $paths {
  lassign $path pin kind trunk root driver_in driver_out driver
  set arrival [dict get $pins $pin]
  set delays [dict create \
    trunk [dict get $pins $trunk] \
    link  [expr {[dict get $pins $root] - [dict get $pins $trunk]}] \
    tree  [expr {[dict get $pins $driver_in] - [dict get $pins $root]}] \
    gate  [expr {[dict get $pins $driver_out] - [dict get $pins $driver_in]}] \
    leaf  [expr {$arrival - [dict get $pins $driver_out]}]]
  dict for {segment delay} $delays {
    if {$delay < -1.0} {
      fail [format "%s delay of %.1f ps on the way to %s" $segment $delay $pin]
    }
  }
  foreach group [list all $kind] {
    dict for {segment delay} $delays {
      dict lappend values $group,$segment $delay
    }
    dict lappend values $group,arrival $arrival
    dict lappend values $group,drivers $driver
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $pin $delays]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $pin]
  }
}

proc median {numbers} {
  set sorted [lsort -real $numbers]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

proc spread {numbers} {
  return [expr {[tcl::mathfunc::max {*}$numbers] - [tcl::mathfunc::min {*}$numbers]}]
}

# ============================================================================
# Report
# ============================================================================
set macro_count [expr {[dict exists $values "macro pins,arrival"] ? [llength [dict get $values "macro pins,arrival"]] : 0}]
puts "clock_budget: corner $corner, [llength $paths] sinks ($macro_count macro pins) below\
  $trunk_end_name, [dict size $roots] root, levels [tcl::mathfunc::min {*}$levels] to\
  [tcl::mathfunc::max {*}$levels] from root to gate, parasitics $parasitics"

set trunk_line {}
set trunk_index [lsearch -index 0 [lindex $sinks 0 2] $trunk_driver]
foreach cell [lrange [lindex $sinks 0 2] 0 $trunk_index] {
  lappend trunk_line [format "%s %.1f" [lindex $cell 2] [dict get $pins [lindex $cell 2]]]
}
puts "  trunk arrivals    [join $trunk_line {, }]"

puts [format "  %-18s %8s %8s %8s %8s" segment worst median spread latest]
foreach {segment label} $segments {
  set numbers [dict get $values all,$segment]
  puts [format "  %-18s %8.1f %8.1f %8.1f %8.1f" $label [tcl::mathfunc::max {*}$numbers] \
    [median $numbers] [spread $numbers] [dict get [lindex $latest 2] $segment]]
}

puts [format "  %-18s %8s %8s %8s %8s %8s  %s" "median by group" sinks drivers "to gate" gate leaf arrival]
foreach group {"behind gates" "behind buffers" "macro pins"} {
  if {![dict exists $values $group,arrival]} continue
  set arrivals [dict get $values $group,arrival]
  set drivers [llength [lsort -unique [dict get $values $group,drivers]]]
  puts [format "  %-18s %8d %8d %8.1f %8.1f %8.1f  %s" $group [llength $arrivals] $drivers \
    [median [dict get $values $group,tree]] [median [dict get $values $group,gate]] \
    [median [dict get $values $group,leaf]] \
    [format "%.1f to %.1f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]]
}

set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
puts [format "  latest    %6.1f ps  %s" $insertion [lindex $latest 1]]
puts [format "  earliest  %6.1f ps  %s" [lindex $earliest 0] [lindex $earliest 1]]
puts [format "  insertion %6.1f ps" $insertion]
puts [format "  skew      %6.1f ps" $skew]
puts "clock_budget: measured at $corner"
