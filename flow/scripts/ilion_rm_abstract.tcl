# ============================================================================
# ilion_rm_abstract.tcl : engine abstract from its floorplan database
# ============================================================================

read_db $::env(ENGINE_FLOORPLAN_ODB)

# The engine places its pins only in its placement stage. The floorplan
# database already holds its pin groups and edge regions, so the pins are
# placed here on the engine's own layers to give the abstract its pins.
place_pins -hor_layers $::env(ENGINE_IO_PLACER_H) -ver_layers $::env(ENGINE_IO_PLACER_V)

write_abstract_lef -bloat_occupied_layers $::env(ENGINE_LEF_OUT)

set block [ord::get_db_block]
set die   [$block getDieArea]
puts [format "Engine abstract: %.3f x %.3f um, %d pins" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] [llength [$block getBTerms]]]
