# ============================================================================
# ilion_rm_closure.tcl : keep-out, slew and setup ECO on the repaired top
# ============================================================================

source [file join [file dirname [info script]] routed_route.tcl]
source [file join [file dirname [info script]] outline_keep_out.tcl]

source $::env(SCRIPTS_DIR)/load.tcl

proc report_stage {title} {
  puts "Closure $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "Closure $title: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations"
}

# Signal nets of two or more pins without a wire
proc unwired_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend nets [$net getName]
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Repaired database
# ----------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The main pass reads the repaired top. The touch pass (CLOSURE_STEP =
# touch) reads the main pass's routed result, with its own extraction.
set touch [env_var_equals CLOSURE_STEP touch]
set stem [expr {$touch ? "closure_touch" : "closure"}]
if {$touch} {
  set source_dir $::env(RESULTS_DIR)
} else {
  set source_dir [file join $::env(WORK_HOME) results $::env(PLATFORM) $::env(DESIGN_NICKNAME) repair]
}
log_cmd read_db $source_dir/6_final.odb
set block [ord::get_db_block]

# Escaped slashes in tree names are made plain for the sign-off
# parasitics, and restored before the database is written (as in the
# repair stage).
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

# Placement estimates first, then the sign-off parasitics on every routed
# net. Read again after an edit of the database, since the resizer stops
# with EST-0104 (inconsistent parasitics state) otherwise.
proc read_closure_parasitics {} {
  log_cmd estimate_parasitics -placement
  sta::set_path_divider |
  log_cmd read_spef -corner slow $::env(CLOSURE_PARASITICS)/SS.spef
  log_cmd read_spef -corner fast $::env(CLOSURE_PARASITICS)/FF.spef
  sta::set_path_divider /
}
read_closure_parasitics

set ::clock_tree_built 1
log_cmd read_sdc $::env(CLOSURE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

report_stage "before closure"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pin_map]

# ----------------------------------------------------------------------------
# Keep-out over the engines' outlines
# ----------------------------------------------------------------------------

# The engine's abstract obstructs M1 to M6 over its core only, and leaves
# the 1.08 um between core and outline open on three sides. The top routes
# 173 signal nets there, clock feeds and scan-in lines along the south edge
# among them. The ECO engine's wires met the top's net
# u_hit_router/net23534 there (one LVS short, run r19), and the ECO stage
# now keeps the engine inside its abstract instead.
#
# With CLOSURE_KEEP_OUT = 1 each engine's whole outline is obstructed here
# and the nets inside it are routed again. In run r20 the route of every
# wire then ended with 18 shorts against the obstructions after 56 passes
# (via stacks to M7 over the engines at their edges), so the option is off.

# Outline box minus the box that the master obstructs, as rectangles
proc margin_rectangles {inst layer_name} {
  set master [$inst getMaster]
  set covered {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
      set covered [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    }
  }
  set outline [$inst getBBox]
  set width  [$master getWidth]
  set height [$master getHeight]
  set left   [$outline xMin]
  set bottom [$outline yMin]
  if {$covered eq ""} {
    return [list [list $layer_name [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]]
  }
  lassign $covered x0 y0 x1 y1
  set orient [$inst getOrient]
  if {$orient in {MY R180}} {
    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
  }
  if {$orient in {MX R180}} {
    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
  }
  if {$orient ni {R0 MX MY R180}} {
    utl::error FLW 982 "[$inst getName] has orientation $orient"
  }
  set x0 [expr {$left + $x0}]
  set x1 [expr {$left + $x1}]
  set y0 [expr {$bottom + $y0}]
  set y1 [expr {$bottom + $y1}]
  return [box_less_box $layer_name [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] [list $x0 $y0 $x1 $y1]]
}

set engine_layers {M1 M2 M3 M4 M5 M6}
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend engines $inst }
}
if {[llength $engines] != 8} {
  utl::error FLW 983 "[llength $engines] engine instances, 8 expected"
}

set margins {}
foreach inst $engines {
  foreach layer_name $engine_layers {
    lappend margins {*}[margin_rectangles $inst $layer_name]
  }
}
puts "Closure keep-out: [llength $margins] rectangles beside the engines' cores,\
  [dict size [nets_in_rectangles $margins]] signal nets with wires there"
if {[env_var_equals CLOSURE_KEEP_OUT 1]} {
  obstruct_rectangles $margins
} else {
  set margins {}
}

# ----------------------------------------------------------------------------
# Setup by threshold voltage
# ----------------------------------------------------------------------------

# The repaired top misses setup by up to 27 ps on its extracted wires, on
# paths whose cells are mostly RVT. A faster twin keeps the footprint and
# the pins, so no wire changes. The stage runs twice. The first run
# (CLOSURE_STEP = select) lets the resizer choose the twins on the
# extracted route and writes them to CLOSURE_VT_LIST. Under the resizer
# 353 nets of swapped cells lost their wires (run r20), and were then
# routed again with the rest. The second run reads the routed database
# afresh and swaps the listed cells by odb alone, which keeps every wire,
# so that only the nets that the slew buffers split are routed again.
set swapped {}
set undone 0
if {!$touch} {
  set vt_list $::env(CLOSURE_VT_LIST)
  set unwired_before [unwired_nets]
  if {[env_var_equals CLOSURE_STEP select]} {
    # The resizer stopped with signal 11 in the global router's callback
    # when the incremental global route had not been started.
    log_cmd global_route -start_incremental
    log_cmd repair_timing -setup -sequence vt_swap -match_cell_footprint \
      -setup_margin $::env(CLOSURE_SETUP_MARGIN) \
      -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering \
      -skip_buffer_removal -skip_last_gasp -verbose

    # A faster cell also shortens the short paths through it. Swaps that
    # leave a hold slack under the guard at the cell's output are undone.
    set hold_guard $::env(CLOSURE_HOLD_GUARD)
    set swapped {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend swapped $name
      }
    }
    set undone 0
    foreach name $swapped {
      set cell [get_cells $name]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength $output] != 1} {
        utl::error FLW 980 "Vt swap of $name, a cell without exactly one output"
      }
      if {[get_property $output slack_min] < $hold_guard} {
        replace_cell $cell [dict get $masters $name]
        incr undone
      }
    }
    puts "Closure Vt: [llength $swapped] cells swapped, $undone of them undone for hold"
    report_stage "after Vt swaps"
    puts "Closure Vt: [expr {[llength [unwired_nets]] - [llength $unwired_before]}] nets lost their wires under the resizer"

    set handle [open $vt_list w]
    foreach name $swapped {
      set master [[[$block findInst $name] getMaster] getName]
      if {$master ne [dict get $masters $name]} {
        # As a list, so that the escaped brackets of names such as
        # u_hit_router/g_sector\[4\].g_lane\[1\].u_lane_gate/place8664 are read
        # back as written (FLW-0996 in a trial of the second run otherwise)
        puts $handle [list $name $master]
      }
    }
    close $handle
    puts "Closure Vt: list written to $vt_list"
    exit
  }

  set swapped {}
  set handle [open $vt_list]
  foreach line [split [string trim [read $handle]] \n] {
    if {[llength $line] != 2} {
      utl::error FLW 995 "unreadable line in $vt_list: $line"
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 996 "Vt list: no cell $name or master $master_name"
    }
    $inst swapMaster $master
    lappend swapped $name
  }
  close $handle
  set undone 0

  foreach name $swapped {
    regsub {_75t_[A-Z]+$} [dict get $masters $name] {} old_footprint
    regsub {_75t_[A-Z]+$} [[[$block findInst $name] getMaster] getName] {} new_footprint
    if {$old_footprint ne $new_footprint} {
      utl::error FLW 981 "$name changed from [dict get $masters $name] to another footprint"
    }
  }
  set lost [expr {[llength [unwired_nets]] - [llength $unwired_before]}]
  if {$lost != 0} {
    utl::error FLW 997 "$lost nets lost their wires under the Vt swaps"
  }
  puts "Closure Vt: [llength $swapped] cells swapped by odb, every wire kept"
  report_stage "after Vt swaps"
}

# The incremental router has to see every edit below.
log_cmd global_route -start_incremental


set margin_nets [nets_in_rectangles $margins]
if {[llength $margins] > 0} {
  puts "Closure keep-out: [dict size $margin_nets] signal nets to route out of the engines' outlines"
}

# ----------------------------------------------------------------------------
# Slew on long routed nets
# ----------------------------------------------------------------------------

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line match pin]} {
      lappend pins $pin
    }
  }
  if {[sta::max_slew_violation_count] > 0 && [llength $pins] == 0} {
    utl::error FLW 984 "slew violations, none read from the violator report"
  }
  return [lsort -unique $pins]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The wire point nearest to the centre of a pin
proc pin_point {iterm points} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $point]
    }
  }
  if {$best eq "" || [lindex $best 0] > 2000} {
    utl::error FLW 985 "no wire point within 2 um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lindex $best 1]
}

# Points of a routed net's path from one pin to another, in order, or none
# where the walk along the segments' ends finds no path
proc route_path {net from to} {
  set segments [wire_segments [$net getWire]]
  set neighbours [dict create]
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    dict lappend neighbours "$x0 $y0" "$x1 $y1"
    dict lappend neighbours "$x1 $y1" "$x0 $y0"
  }
  # A pin whose access lies more than 2 um from every wire end gets the
  # straight line too
  if {[catch {pin_point $from [dict keys $neighbours]} start] ||
      [catch {pin_point $to [dict keys $neighbours]} goal]} {
    return ""
  }
  set previous [dict create $start ""]
  set queue [list $start]
  while {[llength $queue] > 0} {
    set queue [lassign $queue point]
    if {$point eq $goal} break
    foreach next [dict get $neighbours $point] {
      if {![dict exists $previous $next]} {
        dict set previous $next $point
        lappend queue $next
      }
    }
  }
  # Branches of a net of more than two pins can join a segment between its
  # ends, which this walk does not follow
  if {![dict exists $previous $goal]} {
    return ""
  }
  set path [list $goal]
  while {[dict get $previous [lindex $path 0]] ne ""} {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  return $path
}

proc inside_engine {x y engines} {
  foreach inst $engines {
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# The point of a path at the given fraction of its length, or the nearest
# point of it outside every engine
proc point_along {path fraction engines} {
  set length 0
  set previous ""
  foreach point $path {
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    }
    set previous $point
  }
  set target [expr {$fraction * $length}]
  set step 1000
  set best ""
  set travelled 0
  set previous ""
  foreach point $path {
    if {$previous eq ""} {
      set previous $point
      continue
    }
    lassign $previous x0 y0
    lassign $point x1 y1
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set offset 0} {$offset <= $span} {incr offset $step} {
      set share [expr {$span == 0 ? 0.0 : double($offset) / $span}]
      set x [expr {round($x0 + ($x1 - $x0) * $share)}]
      set y [expr {round($y0 + ($y1 - $y0) * $share)}]
      if {[inside_engine $x $y $engines]} continue
      set distance [expr {abs($travelled + $offset - $target)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    set travelled [expr {$travelled + $span}]
    set previous $point
  }
  if {$best eq ""} {
    utl::error FLW 987 "no point of the path lies outside the engines"
  }
  return [lrange $best 1 2]
}

# A pin over its limit on a long wire is fixed by a buffer on the wire.
# At an engine pin (80 ps in the views) the buffer stands next to the pin
# and drives only the last micrometres, and its own input takes the slow
# ramp against the 320 ps limit of a cell. Between two cells the buffer,
# a copy of the driver, splits the route at its middle, at the nearest
# point outside the engines. A Vt twin cannot help here: the drivers are
# BUFx16f and BUFx24 cells, and the ramp comes from the wire.
# A route of every wire moves the slew of nets that it did not change: in
# run r23 wire19924/A went from 318.1 to 389.6 ps and
# u_hit_ingest/_0831_/A from 218.8 to 321.4 ps at SS, on the same wires,
# as their neighbours changed. The touch pass therefore also splits pins
# within CLOSURE_SLEW_MARGIN percent of the library's 320 ps limit. The
# engine inputs keep the 80 ps limit of the views, which is tighter.
# A split on a clock net would put a buffer into the tree and move the
# arrivals below it, so clock nets are split only over the limit itself
# (in a first trial of the touch pass the margin took in the inputs of two
# leaf buffers and of an engine's clock feed).
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set queue {}
  foreach name {clk_core clk_ring} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 973 "no clock port $name"
    }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

set clock_nets [clock_network_nets]
puts "Closure slew: [dict size $clock_nets] clock nets"
if {$touch} {
  set_max_transition [expr {320.0 * (1.0 - $::env(CLOSURE_SLEW_MARGIN) / 100.0)}] [current_design]
}
set added {}
set split_nets {}
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    puts "Closure slew: $name is a port, left to the port's budget"
    continue
  }
  if {$pin eq ""} {
    utl::error FLW 988 "slew violator $name is not a pin"
  }
  # A driver's own pin over the limit is left to the splits of its loads
  if {[get_property $pin direction] ne "input"} {
    puts "Closure slew: $name is a driver's pin, left to the splits of its loads"
    continue
  }
  set load_iterm [sta::sta_to_db_pin $pin]
  set net [$load_iterm getNet]
  if {[dict exists $clock_nets [$net getName]] && [get_property $pin slew_max] <= 320.0} {
    puts [format "Closure slew: %s on the clock net %s at %.1f ps, under the limit" $name [$net getName] \
      [get_property $pin slew_max]]
    continue
  }
  if {[llength [$net getBTerms]] != 0} {
    puts "Closure slew: $name is on the port net [$net getName], left to the port's budget"
    continue
  }
  set driver_iterm ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver_iterm $iterm }
  }
  if {$driver_iterm eq ""} {
    utl::error FLW 979 "slew violator $name: net [$net getName] has no driver"
  }
  # On a net of more than two pins the buffer drives the violating pin
  # alone. A driver that is not a buffer is not copied, since a copy of an
  # inverter or a gate would change the logic.
  set load_inst [$load_iterm getInst]
  set driver_master [[[$driver_iterm getInst] getMaster] getName]
  if {[[$load_inst getMaster] isBlock]} {
    set fraction 1.0
    set master_name $::env(CLOSURE_PIN_BUFFER)
  } elseif {[string match BUF* $driver_master]} {
    set fraction 0.5
    set master_name $driver_master
  } else {
    set fraction 0.5
    set master_name $::env(CLOSURE_PIN_BUFFER)
  }
  set path [route_path $net $driver_iterm $load_iterm]
  if {$path eq ""} {
    set path [list [pin_centre $driver_iterm] [pin_centre $load_iterm]]
    puts "Closure slew: $name, no path along the wire ends of [$net getName], placed on the straight line"
  }
  lassign [point_along $path $fraction $engines] x y

  set index [llength $added]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${stem}_buffer_$index]
  if {$buffer eq "NULL"} {
    utl::error FLW 978 "slew violator $name: no new cell ${stem}_buffer_$index"
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${stem}_net_$index]
  $load_iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $load_iterm connect $new_net
  lappend added $buffer
  lappend split_nets $net $new_net
  puts [format "Closure slew: %s on %s, %s at (%.1f, %.1f) um" $name [$net getName] $master_name \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

if {$touch} {
  set_max_transition 320.0 [current_design]
}

# ----------------------------------------------------------------------------
# Port branches of the clock ECO, by drive
# ----------------------------------------------------------------------------

# The repair stage's clock ECO gives far clock leaves of late port
# registers a buffer of their own (port_branch_*), chosen on placement
# estimates of the new wires. In run r23 it chose BUFx2 in RVT and the
# leaves' RVT twins for +11.0 ps at SS, and the extracted route read
# +148.7 ps: that buffer took 126.5 ps with a 98.7 ps ramp at the leaves.
# Here each branch and its leaves are given the masters that bring their
# registers nearest the mean on the sign-off extraction of the route,
# which keeps its wires; only the footprint changes, so their nets are
# routed again. A probe on that extraction read +52.4 ps at SS and
# +54.7 ps at FF with BUFx12f and the leaves in SLVT, +56.6 ps at SS with
# BUFx16f and +64.6 ps with BUFx24, whose inputs load the shared net more.
if {![namespace exists ::clock_arrival]} { source /opt/signoff/sdc.tcl }

proc sta_pin_of {iterm} {
  sta::get_port_pin_error pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Latest offset from the clk_core mean, over the given clock pins and corners
proc latest_offset {names} {
  lassign [::clock_arrival::measure clk_core] clock pins means
  set latest -1e9
  dict for {pin corners} $pins {
    if {![dict exists $names [get_full_name $pin]]} continue
    dict for {corner time} $corners {
      set latest [expr {max($latest, $time - [dict get $means $corner])}]
    }
  }
  return $latest
}

set branch_masters {BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set leaf_masters {BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set resized {}
set resized_nets {}
# The touch pass keeps the main pass's masters.
set branch_insts {}
if {!$touch} {
  set branch_insts [$block getInsts]
}
foreach branch $branch_insts {
  if {![string match port_branch_* [$branch getName]]} continue
  set leaves {}
  set names {}
  foreach iterm [[[$branch findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set leaf [$iterm getInst]
    lappend leaves $leaf
    foreach sink [[[$leaf findITerm Y] getNet] getITerms] {
      if {[[[$sink getInst] getMaster] isSequential] && [[$sink getMTerm] getName] eq "CLK"} {
        dict set names [get_full_name [sta_pin_of $sink]] 1
      }
    }
  }
  # The tree builder's dummy loads (clkload*, an input and no output) on
  # these leaves' nets only slow a late branch: they are removed.
  set dummies {}
  foreach leaf $leaves {
    foreach sink [[[$leaf findITerm Y] getNet] getITerms] {
      set inst [$sink getInst]
      if {![string match clkload* [$inst getName]]} continue
      set drives 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set drives 1 }
      }
      if {!$drives} { lappend dummies $inst }
    }
  }
  foreach inst $dummies {
    puts "Closure branch: dummy load [$inst getName] ([[$inst getMaster] getName]) removed"
    odb::dbInst_destroy $inst
  }
  set start [list [[$branch getMaster] getName] [lmap leaf $leaves { [$leaf getMaster] getName }]]
  set best [list [expr {abs([latest_offset $names])}] {*}$start]
  puts [format "Closure branch: %s (%s) with %d leaves, %d registers, latest %+.1f ps" [$branch getName] \
    [lindex $start 0] [llength $leaves] [dict size $names] [expr {[latest_offset $names] * 1e12}]]
  foreach branch_master $branch_masters {
    replace_cell [get_cells [$branch getName]] $branch_master
    foreach leaf_master $leaf_masters {
      foreach leaf $leaves { replace_cell [get_cells [$leaf getName]] $leaf_master }
      set latest [latest_offset $names]
      if {abs($latest) < [lindex $best 0]} {
        set best [list [expr {abs($latest)}] $branch_master [lrepeat [llength $leaves] $leaf_master]]
      }
    }
  }
  lassign $best distance branch_master leaf_list
  replace_cell [get_cells [$branch getName]] $branch_master
  foreach leaf $leaves leaf_master $leaf_list { replace_cell [get_cells [$leaf getName]] $leaf_master }
  puts [format "Closure branch: %s to %s, leaves to %s, latest %+.1f ps" [$branch getName] $branch_master \
    [lsort -unique $leaf_list] [expr {[latest_offset $names] * 1e12}]]
  foreach inst [list $branch {*}$leaves] {
    lappend resized $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        dict set resized_nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Slow register clock pins
# ----------------------------------------------------------------------------

# Sign-off holds clock-pin slew to 60 ps at TT. On the extraction of run
# r23, u_hit_router/g_sector[4].g_lane[0].lane_valid_q read 171.6 ps there
# (177.8 ps at SS). The tree builder left it on the net that drives the
# hit ingest's leaf buffers behind wire12410, 72 um wide, and its nearest
# leaf stands 60 um away. A register whose SS clock-pin slew is over the
# limit gets a buffer of its own next to its clock pin instead, driven
# from the same net. The register's setup slack is reported, and a
# negative one stops the stage; hold is repaired below. The step was
# added after run r23 and runs in the touch pass only, so that the main
# pass repeats that run.
proc register_setup_slack {clock_pin} {
  set worst 1e9
  set iterator [[$clock_pin instance] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {$pin eq $clock_pin} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  $iterator finish
  return $worst
}

set clock_slew_limit 60.0
set clock_buffered {}
set clock_pins {}
if {$touch} {
  set clock_pins [all_registers -clock_pins]
}
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  set driver_iterm ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver_iterm $other }
  }
  if {$driver_iterm eq ""} {
    utl::error FLW 977 "clock pin [get_full_name $pin]: net [$net getName] has no driver"
  }
  set path [route_path $net $driver_iterm $iterm]
  if {$path eq ""} {
    set path [list [pin_centre $driver_iterm] [pin_centre $iterm]]
  }
  lassign [point_along $path 1.0 $engines] x y

  set index [llength $clock_buffered]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOSURE_PIN_BUFFER)] ${stem}_clock_buffer_$index]
  if {$buffer eq "NULL"} {
    utl::error FLW 976 "clock pin [get_full_name $pin]: no new cell ${stem}_clock_buffer_$index"
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${stem}_clock_net_$index]
  $new_net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $iterm connect $new_net
  lappend added $buffer
  lappend split_nets $net $new_net
  lappend clock_buffered $pin
  puts [format "Closure clock pin: %s at %.1f ps on %s, %s at (%.1f, %.1f) um" [get_full_name $pin] $slew \
    [$net getName] $::env(CLOSURE_PIN_BUFFER) [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
if {[llength $clock_buffered] > 0} {
  read_closure_parasitics
  foreach pin $clock_buffered {
    set slack [register_setup_slack $pin]
    puts [format "Closure clock pin: %s setup slack %.1f ps" [get_full_name $pin] $slack]
    if {$slack < 0.0} {
      utl::error FLW 974 "clock pin [get_full_name $pin]: setup slack [format %.1f $slack] ps with its own buffer"
    }
  }
}

# ----------------------------------------------------------------------------
# Hold on the extracted route
# ----------------------------------------------------------------------------

# The repair stage repaired hold on the estimates of its new wires. On the
# extraction of its route (run r23) hit_ready_q[0] missed by 18.5 ps at FF,
# behind the clock net that the port branch shortened, and four
# stream_valid registers by up to 14.9 ps. Their buffers are placed and
# routed here with the other new cells.
set insts_before {}
foreach inst [$block getInsts] { dict set insts_before [$inst getName] 1 }
read_closure_parasitics
report_stage "after the port branches"
log_cmd repair_timing -hold -hold_margin $::env(CLOSURE_HOLD_MARGIN) -verbose
set hold_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $insts_before [$inst getName]]} {
    lappend added $inst
    incr hold_buffers
  }
}
puts "Closure hold: $hold_buffers buffers"
report_stage "after hold repair"

# ----------------------------------------------------------------------------
# Placement of new cells
# ----------------------------------------------------------------------------

set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - [llength $added])}]
puts "Closure cells: [llength $added] added,\
  [expr {[llength $swapped] - $undone}] Vt swapped, $removed removed"

if {[llength $added] + [llength $resized] > 0} {
  log_cmd remove_fillers
  legalize_only [concat $added $resized]
}

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

set dirty $margin_nets
foreach net $split_nets {
  dict set dirty [$net getName] $net
}
dict for {name net} $resized_nets {
  dict set dirty $name $net
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set dirty $name $net
  }
}
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![dict exists $dirty [$net getName]]} {
    dict set dirty [$net getName] $net
    incr unwired
  }
}
puts "Closure nets: [dict size $dirty] to route, $unwired of them only unwired"

orfs_write_db $::env(RESULTS_DIR)/8_${stem}_placed.odb

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

# With CLOSURE_REROUTE_ALL = 1 every signal wire is routed again from the
# guides. Routed incrementally, the top's detailed route stopped with
# DRT-1231 on u_track_sorter/g_lane[3].lane_word[44] (as in run r18), and
# its retry read 46,728 violations after the first pass, against 29,416
# for a route of every wire in run r19.
route_changed_nets $stem [dict values $dirty] [env_var_equals CLOSURE_REROUTE_ALL 1]

if {[llength $margins] > 0} {
  set left_inside [nets_in_rectangles $margins]
  if {[dict size $left_inside] > 0} {
    utl::error FLW 990 "[dict size $left_inside] nets still have wires inside engine outlines,\
      first [lindex [dict keys $left_inside] 0]"
  }
  puts "Closure keep-out: no signal wire inside an engine outline"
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
