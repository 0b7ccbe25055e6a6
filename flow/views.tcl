# ----------------------------------------------------------------------------
# views.tcl : abstract and timing view of one corner
# ----------------------------------------------------------------------------

set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)

read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

# The timing model would count the clock port's driver into every arc, so the
# constraints are read with drivers on the data inputs only.
set text [read [set channel [open $::env(FUNCTIONAL_SDC)]]]
close $channel
regsub -all -line {^set_driving_cell .*$} $text {} text
set channel [open $views/views_$corner.sdc w]
puts $channel $text
close $channel
set ::clock_tree_built 1
read_sdc $views/views_$corner.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_propagated_clock [all_clocks]

write_timing_model -library_name orlop_iecc_$corner $views/orlop_iecc_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/orlop_iecc.lef
