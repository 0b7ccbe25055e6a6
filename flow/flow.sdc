# ----------------------------------------------------------------------------
# flow.sdc : functional constraints as the flow repairs them
# ----------------------------------------------------------------------------

source $::env(FUNCTIONAL_SDC)

# Release the scan enable, so that the flow buffers its tree to every flop. It
# changes only between shift and capture, so its paths are not timed here, and
# sign-off holds it in both modes.
unset_case_analysis [get_ports test_se]
set_false_path -from [get_ports test_se]
