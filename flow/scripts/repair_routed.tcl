# ============================================================================
# repair_routed.tcl : timing and slew repair on a routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

proc report_stage {title} {
  puts "Repair $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "Repair $title: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations"
}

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

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir [file join $::env(WORK_HOME) results $::env(PLATFORM) $::env(DESIGN_NICKNAME) base]
log_cmd read_db $source_dir/6_final.odb
set block [ord::get_db_block]

# The tree builder escapes the slash in names taken from nets under a kept
# module (clkbuf_leaf_22_u_fit\/slot_clk1), and the sign-off parasitics use
# the plain form. The names are plain for this session and restored before
# the database is written.
set escaped {}
foreach kind {Inst Net} {
  foreach object [$block get${kind}s] {
    set name [$object getName]
    if {[regsub -all {\\/} $name / plain]} {
      $object rename $plain
      lappend escaped $kind $plain $name
    }
  }
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# Names such as u_fit/_4524_ are flat, and the SPEF divides with |.
set spef_dir $::env(REPAIR_PARASITICS)
sta::set_path_divider |
log_cmd read_spef -corner slow $spef_dir/SS.spef
log_cmd read_spef -corner fast $spef_dir/FF.spef
sta::set_path_divider /

# The port budgets count from the mean clock arrival on the extracted tree,
# so the SDC is read after the parasitics.
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

report_stage "before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

log_cmd remove_fillers

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

log_cmd global_route -start_incremental

# Without a margin repair_design leaves the 17 pins of the fit array that
# miss 320 ps only at FF. At 15% it takes in their nets as well.
log_cmd repair_design -slew_margin 15 -verbose
report_stage "after repair_design"

# Nets that repair changes are timed without wires (EST-0027) until they
# are extracted again. A 10 ps margin still left 3 ps missing at sign-off,
# on a new buffer that drives 78 loads.
log_cmd repair_timing -setup -setup_margin 10 -verbose
report_stage "after setup repair"

# With the sign-off parasitics read here, hold slack matched sign-off's
# within 2 ps (run r13), so a small margin serves and the reroute stays
# small.
log_cmd repair_timing -hold -hold_margin 5 -verbose
report_stage "after hold repair"

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

set changed [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    dict set changed $name $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
    dict set changed $name $inst
  }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - $added)}]
puts "Repair cells: $added added, $resized resized, $removed removed"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} continue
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

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

set dirty [dict create]
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set dirty $name $net
  }
}

set destroyed 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "Repair nets: [dict size $dirty] changed, $destroyed wires destroyed"

log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_args [list \
  -output_drc $::env(REPORTS_DIR)/7_repair_route_drc.rpt \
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

# The router can stop with DRT-1231 on a scan enable pin of a net that was
# not changed (twice on this database, ten minutes and half an hour in).
# That net loses its wire too, and the route is run again.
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
      puts "Repair DRT-1231: wire of [$net getName] destroyed"
      odb::dbWire_destroy [$net getWire]
    }
  }
}

check_antennas -report_file $::env(REPORTS_DIR)/7_repair_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}

# ----------------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------------

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

foreach {kind plain name} $escaped {
  set object [$block find$kind $plain]
  if {$object ne "NULL"} {
    $object rename $name
  }
}

report_design_area
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
