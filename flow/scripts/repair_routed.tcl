# ============================================================================
# repair_routed.tcl : timing and slew repair on a routed database
# ============================================================================

source [file join [file dirname [info script]] routed_route.tcl]

source $::env(SCRIPTS_DIR)/load.tcl

proc report_stage {title} {
  puts "Repair $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "Repair $title: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations"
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

# Placement estimates come first, and the sign-off parasitics then replace
# them on every routed net. A net that repair changes is estimated again
# from its placement. With the extracted parasitics alone such a net had no
# wire at all (EST-0027), and the repaired engine lost about 40 ps of setup
# after its reroute (runs r14 and r15).
log_cmd estimate_parasitics -placement

# Names such as u_fit/_4524_ are flat, and the SPEF divides with |.
proc read_signoff_parasitics {} {
  set spef_dir $::env(REPAIR_PARASITICS)
  sta::set_path_divider |
  log_cmd read_spef -corner slow $spef_dir/SS.spef
  log_cmd read_spef -corner fast $spef_dir/FF.spef
  sta::set_path_divider /
}
read_signoff_parasitics

# The port budgets count from the mean clock arrival on the extracted tree,
# so the SDC is read after the parasitics.
set ::clock_tree_built 1
log_cmd read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

report_stage "before repair"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pin_map]
set relocated {}

# ----------------------------------------------------------------------------
# Slew by threshold voltage
# ----------------------------------------------------------------------------

# Pins over their slew limit, from the violator report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line match pin]} {
      lappend pins $pin
    }
  }
  set count [sta::max_slew_violation_count]
  if {$count > 0 && [llength $pins] == 0} {
    utl::error FLW 993 "$count slew violations, none read from the violator report"
  }
  return [lsort -unique $pins]
}

# The same cell one threshold voltage faster, or none at SLVT or where the
# faster cell is not to be used
proc faster_twin {master} {
  set twin ""
  if {[regsub {_75t_R$} $master _75t_L twin] == 0 && [regsub {_75t_L$} $master _75t_SL twin] == 0} {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin]} { return "" }
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
  return $twin
}

# A faster Vt keeps the footprint and the pins, so the wires stay as they
# are. The scan_en input buffer of the engine drives 14 loads over 120 um,
# and an SLVT twin brought its farthest pin from 330 to under 320 ps at SS
# on the r16 database, where a buffer would have cost a reroute.
for {set round 1} {$round <= 2} {incr round} {
  set swapped 0
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set twin [faster_twin [get_property $cell ref_name]]
    if {$twin eq ""} continue
    replace_cell $cell $twin
    puts "Repair Vt: [get_full_name $cell] to $twin for $name"
    incr swapped
  }
  puts "Repair Vt round $round: $swapped drivers swapped, [sta::max_slew_violation_count] slew violations left"
  if {$swapped == 0} break
  set any_swapped 1
}

report_stage "after Vt swaps"

# The incremental router has to see the edits below. Started after the ring
# edits, it kept the old segments of the moved leaf and stopped with
# GRT-0703 in setup repair. Started before the Vt swaps, it took the wires
# of the swapped cells' nets off, and the stage wrote them unrouted (both
# in run r18).
log_cmd global_route -start_incremental

# ----------------------------------------------------------------------------
# Ring leaves
# ----------------------------------------------------------------------------

# The tree builder's ring leaves can reach registers on both sides of the
# band. ring_leaf_4 drove registers 145 um apart from their centre, and
# their clock pins read 85.2 ps of slew at TT against 60 ps (run r16). The
# ring runs at 50 MHz, so the sinks of each ring leaf are grouped by reach,
# and every group away from the leaf buffer gets a buffer of its own,
# driven in parallel with the leaf.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reach_between {first second} {
  lassign $first first_x first_y
  lassign $second second_x second_y
  return [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
}

if {[env_var_exists_and_non_empty RING_LEAF_REACH]} {
  set reach [ord::microns_to_dbu $::env(RING_LEAF_REACH)]
  set ring_nets [dict create]
  foreach pin [all_registers -clock clk_ring -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set ring_nets [$net getName] $net
  }

  set ring_buffers 0
  dict for {name net} $ring_nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set driver_centre [pin_centre $driver]

    # Groups of sinks, each within reach of its first sink
    set near {}
    set groups {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
      set centre [pin_centre $iterm]
      if {[reach_between $centre $driver_centre] <= $reach} {
        lappend near $iterm
        continue
      }
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        if {[reach_between $centre [pin_centre [lindex $group 0]]] <= $reach} {
          lset groups $index [linsert $group end $iterm]
          set placed 1
          break
        }
      }
      if {!$placed} { lappend groups [list $iterm] }
    }
    if {[llength $groups] == 0} continue

    set leaf [$driver getInst]
    set input [[$leaf findITerm A] getNet]
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [pin_centre $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]

      # A leaf with no sink left in its reach moves to its first group
      if {[llength $near] == 0 && [lsearch -exact $relocated $leaf] < 0} {
        $leaf setLocation $x $y
        lappend relocated $leaf
        puts "Repair ring: [$leaf getName] moved to its [llength $group] sinks"
        continue
      }
      set buffer [odb::dbInst_create $block [$leaf getMaster] ring_group_$ring_buffers]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set group_net [odb::dbNet_create $block ring_group_net_$ring_buffers]
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $group_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $group_net
      }
      puts "Repair ring: [llength $group] sinks of $name moved to ring_group_$ring_buffers"
      incr ring_buffers
    }
  }
  report_stage "after ring leaves"
}

# An optional clock change on the routed tree (REPAIR_CLOCK_ECO names the
# script). It comes before the repairs, so that hold and setup repair time
# the registers at their new arrivals. Placed after hold repair in run r19,
# its bypass of a balance buffer left 32 registers about 48 ps earlier and
# the paths that they launch into the hit router at -24 ps of hold at SS.
# The bypassed branch's new net keeps its old extraction, which has no node
# for the gate's clock pin, so hold repair may add buffers there that a
# fresh extraction would not need.
if {[env_var_exists_and_non_empty REPAIR_CLOCK_ECO]} {
  source $::env(REPAIR_CLOCK_ECO)
  report_stage "after the clock ECO"
  set clock_changed 1
}

# After replace_cell or an edit of the database, repair_design stopped with
# EST-0104 (inconsistent parasitics state). Estimating and reading the
# parasitics again clears it. A Vt swap leaves every net's pins as they
# were. The ring's changed nets keep their old parasitics, and its new
# nets are estimated.
if {[info exists any_swapped] || [info exists clock_changed] || [llength $relocated] > 0 ||
    ([info exists ring_buffers] && $ring_buffers > 0)} {
  log_cmd estimate_parasitics -placement
  read_signoff_parasitics
  report_stage "after the parasitics are read again"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The Vt swaps above take every violator at every corner. The margin then
# decides how many nets near the limit are buffered as well, each of them
# a reroute.
log_cmd repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -verbose
report_stage "after repair_design"

# Nets that repair changes are timed without wires (EST-0027) until they
# are extracted again. A 10 ps margin still left 3 ps missing at sign-off,
# on a new buffer that drives 78 loads.
#
# Removing a buffer merges two nets under the incremental router, and at
# the top the merged route missed a pin position (GRT-0703, at the same
# move in two runs of r18), so buffers stay.
log_cmd repair_timing -setup -setup_margin 10 -skip_buffer_removal -verbose
report_stage "after setup repair"

# With the sign-off parasitics read here, hold slack matched sign-off's
# within 2 ps (run r13), so a small margin serves and the reroute stays
# small.
#
# REPAIR_HOLD_MARGIN (default 5 ps) is larger where every wire is routed
# again below (REPAIR_REROUTE_ALL), since the new wires move hold as well.
set hold_margin [expr {[env_var_exists_and_non_empty REPAIR_HOLD_MARGIN] ? $::env(REPAIR_HOLD_MARGIN) : 5}]
log_cmd repair_timing -hold -hold_margin $hold_margin -verbose
report_stage "after hold repair"

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

# A Vt twin keeps its place and wires. Other changed cells are legalized
# with the rest locked, and their nets are routed again.
set changed [dict create]
set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    incr added
    dict set changed $name $inst
  } elseif {[dict get $masters $name] ne $master} {
    regsub {_75t_[A-Z]+$} [dict get $masters $name] {} old_footprint
    regsub {_75t_[A-Z]+$} $master {} new_footprint
    if {$old_footprint eq $new_footprint} {
      incr swapped
    } else {
      incr resized
      dict set changed $name $inst
    }
  }
}
foreach inst $relocated {
  dict set changed [$inst getName] $inst
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - $added)}]
puts "Repair cells: $added added, $resized resized, $swapped Vt swapped, [llength $relocated] moved, $removed removed"

if {[dict size $changed] > 0 || $removed > 0} {
  log_cmd remove_fillers
  legalize_only [dict values $changed]
}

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

# A cell swapped under the incremental router keeps its pins but can lose
# its nets' wires, so every net left without a wire is routed again.
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![dict exists $dirty [$net getName]]} {
    dict set dirty [$net getName] $net
    incr unwired
  }
}
puts "Repair nets: [dict size $dirty] changed, $unwired of them only unwired"


# The legalized, globally routed database before detailed routing, for
# diagnosis of a route that stops (names are the session's plain ones).
orfs_write_db $::env(RESULTS_DIR)/7_repair_placed.odb

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

# With only Vt swaps no wire changes, and the fill stays.
# With REPAIR_REROUTE_ALL = 1 every signal wire is routed again from the
# guides, once the incremental global route of the changed nets has ended.
# The top's incremental detailed route stopped with DRT-1231 (a flop pin
# without access point, on a net not changed) at the start and again in
# pass 2, each time on another pin, and each retry began again at pass 0
# (run r18). The top's first route from guides ended clean.
if {[dict size $dirty] > 0} {
  route_changed_nets repair [dict values $dirty] [env_var_equals REPAIR_REROUTE_ALL 1]
} else {
  puts "Repair nets: none changed, no route"
}

foreach {kind plain name} $escaped {
  set object [$block find$kind $plain]
  if {$object ne "NULL"} {
    $object rename $name
  }
}

report_design_area
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
