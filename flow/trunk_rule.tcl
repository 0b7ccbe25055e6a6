# ----------------------------------------------------------------------------
# trunk_rule.tcl : double-width rule of the clock trunk nets
# ----------------------------------------------------------------------------
# Repairs inside an incremental global route stopped with GRT-0228 (an edge
# usage that has wrapped below zero) while the trunk nets carried their
# non-default rule (run r1). Each stage that repairs inside the router drops
# the rule first and puts it back before detailed routing, so that the trunk
# is drawn at the width that the clock budget counts on. The trunk's global
# route was found with the rule, and no repair touches its nets.

proc trunk_rule_drop {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

proc trunk_rule_restore {stage} {
  set block [ord::get_db_block]
  set rule  [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} { error "$stage: no clock_trunk rule in the database" }
  foreach buffer {clock_trunk_1 clock_trunk_2 clock_trunk_3} {
    set net [[[$block findInst $buffer] findITerm A] getNet]
    $net setNonDefaultRule $rule
    puts "$stage: rule clock_trunk on [$net getName]"
  }
}
