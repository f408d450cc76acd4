# ============================================================================
# sector_engine_image.tcl : picture of the placed engine
# ============================================================================

read_db $::env(RESULTS_DIR)/3_place.odb

set picture $::env(REPORTS_DIR)/3_place.png
set script  [file join $::env(OBJECTS_DIR) sector_engine_picture.tcl]

# save_image needs the GUI, which runs headless here on Qt's offscreen
# platform.
set handle [open $script w]
puts $handle "gui::fit"
puts $handle "gui::set_display_controls {Nets/*} visible false"
puts $handle "gui::set_display_controls {Misc/Instances/Blockages} visible true"
puts $handle "save_image -width 600 $picture"
close $handle

gui::show "source $script" false
