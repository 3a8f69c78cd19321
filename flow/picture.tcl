# Whitstable-OAM layout picture

# Load the placed design, or the stage given
set stage 3_place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Show cells, macros, blockages and pins, without the power grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Save the whole block at about 2000 pixels across
set die [[ord::get_db_block] getDieArea]
set area [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $dbu}]
save_image -area $area -resolution [expr {[ord::dbu_to_microns [$die dx]] / 2000}] $::env(REPORTS_DIR)/$stage.png
puts "Picture: $::env(REPORTS_DIR)/$stage.png"
