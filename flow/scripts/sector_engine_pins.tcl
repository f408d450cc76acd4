# ============================================================================
# sector_engine_pins.tcl : engine pins on the south edge
# ============================================================================

# Buses are grouped and run west to east in the order of the units they
# meet: hit lane 0 at the west bank strip, candidate and track words of slot
# 0, the control and scan pins in the middle, then slot 1 and hit lane 1
# towards the east bank strip.

proc bus_names {spec} {
  set names {}
  foreach {bus low high} $spec {
    if {$low < 0} {
      lappend names $bus
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$bus\[$bit\]" }
    }
  }
  return $names
}

set groups [list \
  [bus_names {hit_valid 0 0 hit_data 0 31}] \
  [bus_names {cand_valid 0 0 cand_data 0 63}] \
  [bus_names {trk_valid 0 0 trk_data 0 63}] \
  [bus_names {bx_count 0 11 cfg_window 0 4 cfg_radius_max 0 10 cfg_min_votes 0 5 scrub_req -1 -1
              rst_core -1 -1 clk_core -1 -1 cand_ready -1 -1 busy -1 -1 hit_ready -1 -1
              sts_hit_drop 0 1 sts_pair_done -1 -1 sts_shared_overflow -1 -1
              scan_en -1 -1 scan_mode -1 -1 scan_in 0 3 scan_out 0 3}] \
  [bus_names {trk_valid 1 1 trk_data 64 127}] \
  [bus_names {cand_valid 1 1 cand_data 64 127}] \
  [bus_names {hit_valid 1 1 hit_data 32 63}]]

# ----------------------------------------------------------------------------
# Every port exactly once
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set listed [concat {*}$groups]
foreach name $listed {
  if {[$block findBTerm $name] eq "NULL"} { utl::error FLW 911 "pin list names $name, which the netlist lacks" }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $listed $name] < 0} { utl::error FLW 912 "port $name has no place in the pin list" }
}
if {[llength $listed] != [llength [lsort -unique $listed]]} {
  utl::error FLW 913 "pin list names a port twice"
}

# ----------------------------------------------------------------------------
# Regions along the south edge
# ----------------------------------------------------------------------------

# Each group gets a share of the edge in proportion to its size, with 2 um
# kept clear at both corners.
set die     [$block getDieArea]
set left    [expr {[ord::dbu_to_microns [$die xMin]] + 2.0}]
set right   [expr {[ord::dbu_to_microns [$die xMax]] - 2.0}]
set pitch   [expr {($right - $left) / [llength $listed]}]

set start $left
foreach names $groups {
  set end [expr {$start + [llength $names] * $pitch}]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $start $end] -group -order
  set start $end
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The pins are placed here, so that an abstract of the floorplan already has
# the final pins and the top can be floorplanned before the engine is
# routed. The placement stage places pins again after its first global
# placement, and the positions written here are restored before the main
# global placement.
place_pins -hor_layers $::env(ENGINE_PIN_LAYER_H) -ver_layers $::env(ENGINE_PIN_LAYER_V)
write_pin_placement $::env(OBJECTS_DIR)/sector_engine_pins_placed.tcl
