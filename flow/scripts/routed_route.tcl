# ============================================================================
# routed_route.tcl : legalization and route after a routed-database change
# ============================================================================

# Pins of a net, to find the nets that a change touched
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Pins of every signal net, by net name
proc net_pin_map {} {
  set map [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set map [$net getName] [net_pins $net]
  }
  return $map
}

# Legalizes the given cells with every other placed cell locked, so that
# only they move.
proc legalize_only {movable} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $movable $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  source_step_tcl PRE DETAIL_PLACE
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Destroys the wires of the changed nets, ends the incremental global route
# and routes them, then fills. The stem names the stage's reports
# (7_STEM_route_drc.rpt). With all_wires set, every other signal wire is
# destroyed too once the global route has ended, and the detailed router
# starts from the guides alone.
proc route_changed_nets {stem nets {all_wires 0}} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "[llength $nets] nets changed, $destroyed wires destroyed"
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_${stem}.rpt

  # Destroyed before the incremental global route ends, every net counted
  # as changed, and that route stopped with GRT-0232 (congestion) at the
  # top in run r19. Destroyed after it, the guides of the unchanged nets
  # stay those of the first global route.
  if {$all_wires} {
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    puts "All signal wires: $destroyed more destroyed, routed from the guides"
  }

  set route_args [list \
    -output_drc $::env(REPORTS_DIR)/7_${stem}_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -drc_report_iter_step 5 \
    -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

  # The router can stop with DRT-1231 on a pin of a net that was not
  # changed (twice on the engine's repair, ten minutes and half an hour
  # in). That net loses its wire too, and the route is run again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$attempt >= 3 || [llength $pins] == 0} {
      error $message
    }
    foreach {match pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        puts "DRT-1231: wire of [$net getName] destroyed"
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  check_antennas -report_file $::env(REPORTS_DIR)/7_${stem}_antennas.log
  if {![design_is_routed]} {
    error "Design has unrouted nets."
  }

  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
