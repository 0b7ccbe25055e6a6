# ----------------------------------------------------------------------------
# shift.sdc : scan shift mode of orlop_iecc
# ----------------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ============================================================================
# Clock
# ============================================================================
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# Scan enable held high, so every flop loads its scan input and every clock
# gate passes the clock.
set_case_analysis 1 [get_ports test_se]

# The reset stays released while the chains shift. Every flop then loads its
# scan input, so no reset path is timed at the shift clock.
set_case_analysis 1 [get_ports rst_n]

# ============================================================================
# Boundary
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Variation
# ============================================================================
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# SRAM views are typical only
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay             [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay -cell_check [get_lib_cells */$macro]
}

# ============================================================================
# Ports
# ============================================================================
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs [get_ports -filter "direction == input" {axi_* sch_* rst_n test_se test_si[*]}]
set_input_delay  {*}$outside -max 5000 $data_inputs
set_input_delay  {*}$outside -min    0 $data_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min    0 [all_outputs]
