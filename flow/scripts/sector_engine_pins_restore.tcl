# ============================================================================
# sector_engine_pins_restore.tcl : pins back where the floorplan put them
# ============================================================================

source $::env(OBJECTS_DIR)/sector_engine_pins_placed.tcl
