# ============================================================================
# ilion_rm_abstract.tcl : engine abstract from its floorplan database
# ============================================================================

read_db $::env(ENGINE_FLOORPLAN_ODB)

# The engine's floorplan stage places its pins, and its later stages keep
# them, so this abstract has the routed engine's pins.

write_abstract_lef -bloat_occupied_layers $::env(ENGINE_LEF_OUT)

set block [ord::get_db_block]
set die   [$block getDieArea]
puts [format "Engine abstract: %.3f x %.3f um, %d pins" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] [llength [$block getBTerms]]]
