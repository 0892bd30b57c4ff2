# ============================================================================
# picture_view.tcl  Display settings and image of the loaded layout
# ============================================================================

gui::clear_highlights -1
gui::clear_selections
gui::fit

# Cells, macros, pins and blockages, without supply and signal wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/*" visible false

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set stage $::env(FLOW_STAGE)
file mkdir $::env(REPORTS_DIR)/pictures
save_image -resolution [expr {$width / 1200.0}] $::env(REPORTS_DIR)/pictures/$stage.png
puts "picture: $::env(REPORTS_DIR)/pictures/$stage.png"
