# ----------------------------------------------------------------------------
# pictures_view.tcl : views saved by pictures.tcl
# ----------------------------------------------------------------------------

set prefix $::env(PICTURE_PREFIX)
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 700.0}]

gui::clear_highlights -1
gui::clear_selections
gui::fit

# ============================================================================
# Layout
# ============================================================================
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
save_image -resolution $resolution ${prefix}_layout.png

# ============================================================================
# Routing congestion
# ============================================================================
# The heat map is filled from the router's guides, and only in a session
# with the GUI. Writing it as a table, one line per routing cell, fills it
# before the picture is saved.
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::dump_heatmap Routing ${prefix}_congestion.csv
save_image -resolution $resolution ${prefix}_congestion.png
gui::set_display_controls "Heat Maps/Routing Congestion" visible false
