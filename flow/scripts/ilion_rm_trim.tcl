# ============================================================================
# ilion_rm_trim.tcl : last setup, hold and slew misses by Vt twins
# ============================================================================
#
# Reads the closure stage's routed top with the sign-off extraction of that
# route, and mends the few setup, hold and slew misses that its last route
# of every wire left, by Vt twins alone. A twin has the same footprint and
# pins, so no wire, cell position or net changes, and the extraction stays
# valid: the figures that this stage prints are those of the final route.
#
# Setup: each endpoint whose slow-corner setup slack is under
# TRIM_SETUP_TARGET (ps), or under TRIM_ENGINE_SETUP_TARGET at an engine's
# input, has the data cells of its worst path swapped one by one to the
# next faster twin, until the target is met. A swap is undone
# when it does not raise the endpoint's slack or when the fast-corner hold
# slack at the cell's pins falls under TRIM_HOLD_MARGIN.
#
# Hold: each endpoint whose fast-corner hold slack is under TRIM_HOLD_MARGIN
# (ps) has the cells of its shortest path (launch register first, then the
# buffers and gates in path order; never the capture register and never a
# clock-network cell) swapped one by one to the slower RVT twin, until the
# margin is met. A swap is undone when the slow-corner setup slack at the
# cell's pins falls under TRIM_SETUP_MARGIN (ps).
#
# Slew: each pin over TRIM_SLEW_LIMIT less TRIM_SLEW_MARGIN percent at any
# corner has its net's driver swapped to the next faster twin (RVT to LVT,
# LVT to SLVT). A swap is undone when the fast-corner hold slack at the
# driver's pins falls under TRIM_HOLD_MARGIN.
#
# The stage stops with an error when a miss is left, when a twin is
# missing, when a net loses its wire or when a cell changes footprint.

source [file join [file dirname [info script]] routed_session.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

log_cmd read_db $::env(TRIM_SOURCE)
set block [ord::get_db_block]

set escaped [plain_tree_names $block]

source $::env(PLATFORM_DIR)/setRC.tcl
log_cmd estimate_parasitics -placement
sta::set_path_divider |
log_cmd read_spef -corner slow $::env(TRIM_PARASITICS)/SS.spef
log_cmd read_spef -corner fast $::env(TRIM_PARASITICS)/FF.spef
sta::set_path_divider /

set ::clock_tree_built 1
log_cmd read_sdc $::env(TRIM_SDC)
set_propagated_clock [all_clocks]

set hold_margin  $::env(TRIM_HOLD_MARGIN)
set setup_margin $::env(TRIM_SETUP_MARGIN)
set slew_target  [expr {$::env(TRIM_SLEW_LIMIT) * (1.0 - $::env(TRIM_SLEW_MARGIN) / 100.0)}]

proc report_trim {title} {
  puts "Trim $title"
  report_worst_slack -max
  report_worst_slack -min
  puts "Trim $title: [sta::max_slew_violation_count] slew violations"
}

proc unwired_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr count
  }
  return $count
}

proc footprint {master_name} {
  regsub {_75t_[A-Z]+$} $master_name {} base
  return $base
}

# The twin of a master at another Vt, or "" when the library has none
proc twin_of {master_name vt} {
  regsub {_75t_[A-Z]+$} $master_name "_75t_$vt" name
  if {$name eq $master_name} { return "" }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { return "" }
  return $master
}

proc vt_of {master_name} {
  if {![regexp {_75t_([A-Z]+)$} $master_name match vt]} { return "" }
  return $vt
}

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta::find_pin [$iterm getName]]
    if {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]} { return 1 }
  }
  return 0
}

# Worst slack of a kind (max or min) over the pins of a cell
proc cell_slack {inst kind} {
  set worst 1e30
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    set slack [get_property $pin slack_$kind]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set unwired_before [unwired_count]
set swaps {}

# After a swap the incremental update left stale delays elsewhere (worst
# setup slack -2,453.8 ps in the session against +4.2 ps on a fresh read,
# run r28), so every swap recomputes all delays.
proc swap_to {inst master} {
  set old [[$inst getMaster] getName]
  $inst swapMaster $master
  sta::delays_invalid
  return $old
}

# Endpoints whose slack of a kind (max or min) is under a margin in ps
proc ends_under {kind margin} {
  set ends {}
  foreach path_end [sta::find_timing_paths -path_delay $kind -group_path_count 20000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [$path_end pin]
  }
  return $ends
}

# Worst path of a kind to an endpoint, and its data cells in path order
# (never the capture register and never a clock-network cell)
proc path_to {end_pin kind} {
  set path_end [lindex [sta::find_timing_paths -path_delay $kind -to $end_pin \
                          -group_path_count 1 -endpoint_path_count 1] 0]
  set end_inst [[sta::sta_to_db_pin [$path_end pin]] getInst]
  set cells {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    if {$inst eq $end_inst || [lsearch -exact $cells $inst] >= 0} continue
    if {[is_clock_cell $inst]} continue
    lappend cells $inst
  }
  return [list $path_end $cells]
}

report_trim "before"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# An engine's input is held to TRIM_ENGINE_SETUP_TARGET, since the views'
# setup arcs carry no derate. The arc of u_sector7/hit_data[49] reads
# 5.7 ps at SS, where the engine's derated paths from that pin give
# 31.3 ps, and flat timing of both netlists read the path 32.6 ps worse
# than the views (run r29). The target is a margin for flat timing: an
# engine input left under it is reported, and only one under
# TRIM_SETUP_TARGET stops the stage.
set setup_target $::env(TRIM_SETUP_TARGET)
set engine_target $::env(TRIM_ENGINE_SETUP_TARGET)
set faster {R L L SL}
set setup_ends {}
foreach end_pin [ends_under max [expr {max($setup_target, $engine_target)}]] {
  set iterm [sta::sta_to_db_pin $end_pin]
  set on_engine [expr {$iterm ne "NULL" && $iterm ne "" && [[$iterm getInst] isBlock]}]
  if {$on_engine || [get_property $end_pin slack_max] < $setup_target} {
    lappend setup_ends [list $end_pin [expr {$on_engine ? $engine_target : $setup_target}]]
  }
}
puts "Trim setup: [llength $setup_ends] endpoints under $setup_target ps, or under $engine_target ps at an engine"

foreach entry $setup_ends {
  lassign $entry end_pin end_target
  set end [get_full_name $end_pin]
  set before [get_property $end_pin slack_max]
  lassign [path_to $end_pin max] path_end cells
  foreach inst $cells {
    if {[get_property $end_pin slack_max] >= $end_target} break
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set vt [vt_of $master_name]
    if {![dict exists $faster $vt]} continue
    set twin [twin_of $master_name [dict get $faster $vt]]
    if {$twin eq ""} continue
    set slack_before [get_property $end_pin slack_max]
    swap_to $inst $twin
    set hold [cell_slack $inst min]
    set slack_after [get_property $end_pin slack_max]
    if {$hold < $hold_margin || $slack_after <= $slack_before} {
      swap_to $inst [[ord::get_db] findMaster $master_name]
      puts "Trim setup: $name to [$twin getName] undone, hold [format %.2f $hold] ps,\
        endpoint [format %.2f $slack_before] -> [format %.2f $slack_after] ps"
      continue
    }
    lappend swaps $name $master_name [$twin getName]
    puts "Trim setup: $name $master_name -> [$twin getName], $end\
      [format %.2f $slack_before] -> [format %.2f $slack_after] ps, hold at the cell [format %.2f $hold] ps"
  }
  set after [get_property $end_pin slack_max]
  puts "Trim setup: $end [format %.2f $before] -> [format %.2f $after] ps"
  if {$after < $end_target && $end_target > $setup_target} {
    puts "Trim setup: $end left under the engine target of $end_target ps"
  }
  if {$after < $setup_target} {
    utl::error FLW 971 "setup trim: $end left at [format %.2f $after] ps, under $setup_target ps"
  }
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

set hold_ends [ends_under min $hold_margin]
puts "Trim hold: [llength $hold_ends] endpoints under $hold_margin ps"

foreach end_pin $hold_ends {
  set end [get_full_name $end_pin]
  set before [get_property $end_pin slack_min]
  lassign [path_to $end_pin min] path_end cells

  # A path from an input port has no launch register
  set start_iterm [sta::sta_to_db_pin [get_property $path_end startpoint]]
  set start_inst [expr {$start_iterm eq "NULL" || $start_iterm eq "" ? "" : [$start_iterm getInst]}]

  # Launch register first
  set order [expr {$start_inst eq "" ? {} : [lsearch -all -inline -exact $cells $start_inst]}]
  foreach inst $cells {
    if {$inst ne $start_inst} { lappend order $inst }
  }
  foreach inst $order {
    if {[get_property $end_pin slack_min] >= $hold_margin} break
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[vt_of $master_name] eq "R"} continue
    set twin [twin_of $master_name R]
    if {$twin eq ""} {
      utl::error FLW 960 "hold trim: no RVT twin of $master_name ($name)"
    }
    set slack_before [get_property $end_pin slack_min]
    swap_to $inst $twin
    set setup [cell_slack $inst max]
    if {$setup < $setup_margin} {
      swap_to $inst [[ord::get_db] findMaster $master_name]
      puts "Trim hold: $name to [$twin getName] undone, setup [format %.2f $setup] ps"
      continue
    }
    lappend swaps $name $master_name [$twin getName]
    puts "Trim hold: $name $master_name -> [$twin getName], $end\
      [format %.2f $slack_before] -> [format %.2f [get_property $end_pin slack_min]] ps,\
      setup at the cell [format %.2f $setup] ps"
  }
  set after [get_property $end_pin slack_min]
  puts "Trim hold: $end [format %.2f $before] -> [format %.2f $after] ps"
  if {$after < $hold_margin} {
    utl::error FLW 961 "hold trim: $end left at [format %.2f $after] ps, under $hold_margin ps"
  }
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

set slew_list [slew_pins_over $slew_target]
puts "Trim slew: [llength $slew_list] pins over [format %.1f $slew_target] ps"
foreach name $slew_list {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 970 "slew trim: no pin $name"
  }
  set before [get_property $pin slew_max]

  # An earlier swap of the same driver can have mended this pin
  if {[lsearch -exact [slew_pins_over $slew_target] $name] < 0} {
    puts "Trim slew: $name [format %.1f $before] ps, no longer over"
    continue
  }
  set driver ""
  foreach other [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set driver [[sta::sta_to_db_pin $other] getInst]
  }
  if {$driver eq "" || [is_clock_cell $driver]} {
    utl::error FLW 962 "slew trim: $name ([format %.1f $before] ps) has no data cell as driver"
  }
  set master_name [[$driver getMaster] getName]
  set vt [vt_of $master_name]
  if {![dict exists $faster $vt]} {
    utl::error FLW 963 "slew trim: driver [$driver getName] ($master_name) has no faster twin"
  }
  set twin [twin_of $master_name [dict get $faster $vt]]
  if {$twin eq ""} {
    utl::error FLW 963 "slew trim: no [dict get $faster $vt] twin of $master_name"
  }
  swap_to $driver $twin
  set hold [cell_slack $driver min]
  set after [get_property $pin slew_max]
  if {$hold < $hold_margin || [lsearch -exact [slew_pins_over $slew_target] $name] >= 0} {
    swap_to $driver [[ord::get_db] findMaster $master_name]
    utl::error FLW 964 "slew trim: $name [format %.1f $before] -> [format %.1f $after] ps\
      with [$twin getName] at [$driver getName], hold there [format %.2f $hold] ps"
  }
  lappend swaps [$driver getName] $master_name [$twin getName]
  puts "Trim slew: $name [format %.1f $before] -> [format %.1f $after] ps by\
    [$driver getName] $master_name -> [$twin getName], hold there [format %.2f $hold] ps"
}

set slew_left [slew_pins_over $slew_target]
if {[llength $slew_left] > 0} {
  utl::error FLW 972 "slew trim: [llength $slew_left] pins left over, first [lindex $slew_left 0]"
}
set_max_transition $::env(TRIM_SLEW_LIMIT) [current_design]

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    utl::error FLW 965 "trim added cell $name"
  }
  if {[footprint [dict get $masters_before $name]] ne [footprint [[$inst getMaster] getName]]} {
    utl::error FLW 966 "$name changed from [dict get $masters_before $name] to another footprint"
  }
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
  utl::error FLW 967 "trim removed cells"
}
set lost [expr {[unwired_count] - $unwired_before}]
if {$lost != 0} {
  utl::error FLW 968 "$lost nets lost their wires under the Vt swaps"
}
puts "Trim: [expr {[llength $swaps] / 3}] cells swapped, every wire kept"
foreach {name old new} $swaps {
  puts "Trim swap: $name $old $new"
}
report_trim "after"

restore_tree_names $block $escaped

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
