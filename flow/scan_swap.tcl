# ----------------------------------------------------------------------------
# scan_swap.tcl : replace every flop by its scan twin
# ----------------------------------------------------------------------------
# The flow's scan_replace fails on ASAP7, so the swap is done on the database.
# SDFH has the same D, CLK and QN as DFFHQN plus SE and SI. SI stays open
# until the chains are stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm test_se] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: port test_se has no net"
}

# ============================================================================
# Swap
# ============================================================================
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $name]} continue
  if {[string match SDFH* $name]} continue
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    lappend refused "[$inst getName] ($name)"
    continue
  }

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $refused]} {
  error "scan_swap: [llength $refused] flops have no scan twin: [lrange $refused 0 9]"
}
puts "scan_swap: $swapped flops replaced by SDFH"
