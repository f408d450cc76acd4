# ============================================================================
# sector_engine_image.tcl : picture of the placed engine
# ============================================================================

# IMAGE_STAGE names a later database (6_final) for the routed picture.
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

set picture $::env(REPORTS_DIR)/$stage.png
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
