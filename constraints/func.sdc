# ----------------------------------------------------------------------------
# func.sdc : functional mode of orlop_iecc
# ----------------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ============================================================================
# Clock
# ============================================================================
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# Scan shift has its own mode, so the scan enable is held low here. Capture
# cycles run at this clock with the same value.
set_case_analysis 0 [get_ports test_se]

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
# Fabric interface
# ============================================================================
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set fabric_inputs  [get_ports -filter "direction == input"  axi_*]
set fabric_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$outside -max 440 $fabric_inputs
set_input_delay  {*}$outside -min   0 $fabric_inputs
set_output_delay {*}$outside -max 440 $fabric_outputs
set_output_delay {*}$outside -min   0 $fabric_outputs

# ============================================================================
# Scheduler interface
# ============================================================================
set scheduler_inputs  [get_ports -filter "direction == input"  sch_*]
set scheduler_outputs [get_ports -filter "direction == output" sch_*]
set_input_delay  {*}$outside -max 355 $scheduler_inputs
set_input_delay  {*}$outside -min   0 $scheduler_inputs
set_output_delay {*}$outside -max 355 $scheduler_outputs
set_output_delay {*}$outside -min   0 $scheduler_outputs

# ============================================================================
# Error, test and reset pins
# ============================================================================
set west_inputs  [get_ports {rst_n test_se test_si[*]}]
set west_outputs [get_ports {err_ce err_ue test_so[*]}]
set_input_delay  {*}$outside -max 440 $west_inputs
set_input_delay  {*}$outside -min   0 $west_inputs
set_output_delay {*}$outside -max 440 $west_outputs
set_output_delay {*}$outside -min   0 $west_outputs

# ============================================================================
# Reset
# ============================================================================
# rst_n is asynchronous and enters a two-stage synchronizer. Its path to the
# first stage is bounded instead of the clocked check, and its hold check is
# dropped because the first stage may sample either value. The bound drops
# the capture latency, but the input delay still counts from the mean clock
# arrival, so it is one period plus the insertion delay of the clock plan
# (889 + 350 ps). At that insertion delay the wire from the pin gets about
# the time that the other west inputs get.
set_max_delay 1239 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
