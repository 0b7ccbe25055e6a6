# ----------------------------------------------------------------------------
# parasitics.tcl : wire estimates for every flow stage
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# ============================================================================
# Signal layers
# ============================================================================
# The platform's resistance of M2 to M4 lies above the extraction rules (M2
# 46.2 against 29.7 ohm/um), and its capacitance of M3, M6 and M7 below what
# the rules give at this design's density, so nets on the upper layers read
# better estimated than extracted. Each layer takes the rules'
# resistance and the capacitance that the rules give a wire among the tracks
# that the global route fills on that layer and the layers beside it (35 to
# 47%, the grid's straps counted), run x1. M1 carries no signal wire and
# vias keep the platform's values, which the extraction also uses.
set_layer_rc -layer M2 -resistance 2.971E-02 -capacitance 0.176
set_layer_rc -layer M3 -resistance 3.129E-02 -capacitance 0.175
set_layer_rc -layer M4 -resistance 1.804E-02 -capacitance 0.177
set_layer_rc -layer M5 -resistance 1.899E-02 -capacitance 0.170
set_layer_rc -layer M6 -resistance 1.188E-02 -capacitance 0.197
set_layer_rc -layer M7 -resistance 1.251E-02 -capacitance 0.180

# Placement has no layers or vias. Its signal wire takes each direction's
# layers weighted by their share of the routed wire of run d3 (M2 15%, M4 20%
# and M6 12% horizontal, M3 31%, M5 16% and M7 7% vertical), plus the vias of
# the global route spread over its length (0.55 a um, 9.0 ohm/um, run x1).
set_wire_rc -signal -h_resistance 2.93E-02 -h_capacitance 0.182 \
  -v_resistance 3.42E-02 -v_capacitance 0.174

# The platform prices clock wire at 51 ohm/um. The tree is routed on M6
# (horizontal) and M7 (vertical), so each direction is estimated on its own
# layer (run t1).
set_wire_rc -clock -layers {M6 M7}

# ============================================================================
# Supply layers
# ============================================================================
# M8 and M9 carry only the grid and have no resistance in the platform, which
# stops the drop analysis. Use the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
