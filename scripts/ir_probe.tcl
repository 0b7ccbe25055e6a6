# ----------------------------------------------------------------------------
# ir_probe.tcl : static drop of the global route database (make ir-probe)
# ----------------------------------------------------------------------------
# Run by the flow's run target on 5_1_grt.odb at one corner. With
# IR_PROBE_GRID = route the grid is first rebuilt as the detailed route stage
# rebuilds it (flow/route_pre.tcl, ROUTE_PDN_M6_PITCH); with floorplan it is
# left as the floorplan built it. Cell power is OpenSTA's with its default
# activity, and each macro draws the power that IR_PROBE_MACRO_MW gives its
# master (pairs of master and mW, from the sign-off limits). Every supply
# pin's voltage is written to IR_PROBE_OUT_NET.csv for scripts/ir_split.py.
# This is a design probe, not the sign-off ir check.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

switch -- $::env(IR_PROBE_GRID) {
  route     { source $::env(PRE_DETAIL_ROUTE_TCL) }
  floorplan { }
  default   { error "ir_probe: IR_PROBE_GRID must be route or floorplan" }
}

set powers $::env(IR_PROBE_MACRO_MW)
set found 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $powers $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $powers $master] * 1e-3}]
    incr found
  } elseif {[[$inst getMaster] isBlock]} {
    error "ir_probe: macro [$inst getName] ($master) has no power"
  }
}
puts "ir_probe: $found macros with a power"
report_power

foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(IR_PROBE_OUT)_$net.csv
}
