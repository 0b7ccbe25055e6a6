# ----------------------------------------------------------------------------
# parasitics.tcl : wire estimates for every flow stage
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wire at 51 ohm/um. The tree is routed on M6
# (horizontal, 12 ohm/um) and M7 (vertical, 13 ohm/um), so estimate each
# direction on its own layer.
set_wire_rc -clock -layers {M6 M7}

# M8 and M9 carry only the grid and have no resistance in the platform, which
# stops the drop analysis. Use the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
