# ============================================================================
# ilion_rm_image.tcl : picture of the placed top
# ============================================================================

# IMAGE_STAGE names a later database (6_final) for the routed picture.
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

set picture $::env(REPORTS_DIR)/$stage.png
set script  [file join $::env(OBJECTS_DIR) ilion_rm_picture.tcl]

# save_image needs the GUI, which runs headless on Qt's offscreen platform.
set handle [open $script w]
puts $handle "gui::fit"
puts $handle "gui::set_display_controls {Nets/*} visible false"
puts $handle "gui::set_display_controls {Shape Types/Pins} visible true"
puts $handle "gui::set_display_controls {Misc/Instances/Blockages} visible true"
puts $handle "gui::set_display_controls {Heat Maps/Placement Density} visible true"
puts $handle "save_image -width 900 $picture"
close $handle

gui::show "source $script" false
