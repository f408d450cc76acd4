# ============================================================================
# check_floorplan.tcl : placed engine against its floorplan targets
# ============================================================================

# Run inside the flow's environment (make check-engine). CHECK_ODB names
# another database to check in place of the placed one. With CHECK_STAGE
# floorplan, only the outline and the starting utilization are judged, on
# the floorplan database, before placement repair resizes and adds cells.

set stage placed
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
} elseif {$stage eq "floorplan"} {
  set odb_file $::env(RESULTS_DIR)/2_floorplan.odb
} else {
  set odb_file $::env(RESULTS_DIR)/3_place.odb
}
read_db $odb_file
set block [ord::get_db_block]

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}
proc microns {value} { return [ord::dbu_to_microns $value] }
proc overlap {box x0 y0 x1 y1} {
  set width  [expr {min([microns [$box xMax]], $x1) - max([microns [$box xMin]], $x0)}]
  set height [expr {min([microns [$box yMax]], $y1) - max([microns [$box yMin]], $y0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

set core   [$block getCoreArea]
set die    [$block getDieArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set aspect [expr {($core_y1 - $core_y0) / ($core_x1 - $core_x0)}]
verdict [expr {abs($aspect - 1.6) <= 0.02}] [format "core aspect %.3f (portrait 1.6)" $aspect]

# The target is the starting utilization: the synthesized cells and the
# banks over the core. Taps and the cells that placement repair added are
# counted apart and only reported.
set cell_area   0.0
set added_area  0.0
set macro_area  0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq "fakeram7_256x32"} { lappend banks $inst }
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [regexp {^(place|rebuffer|split|clone|wire|hold|max_length|load_slew)[0-9]} [$inst getName]]} {
    set added_area [expr {$added_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$stage eq "floorplan"} {
  # The floorplan step already resizes cells for timing, so the synthesized
  # area (cells and banks, from the synthesis report) sets the outline.
  set stat_file $::env(REPORTS_DIR)/synth_stat.txt
  set synth_area ""
  if {[file exists $stat_file]} {
    set stat [open $stat_file]
    regexp {Chip area for top module '[^']*': ([0-9.]+)} [read $stat] -> synth_area
    close $stat
  }
  verdict [expr {$synth_area ne ""}] "synthesized area read from $stat_file"
  if {$synth_area ne ""} {
    set starting [expr {100.0 * $synth_area / $core_area}]
    verdict [expr {abs($starting - 52.0) <= 2.0}] \
      [format "starting utilization %.1f%% (%.0f um2 synthesized in %.0f um2), target 52 +-2" \
         $starting $synth_area $core_area]
  }
  puts [format "NOTE  %.1f%% at the floorplan database, after its timing repair" $utilization]
  puts "check_floorplan: $failures failed"
  if {$failures > 0} { exit 1 }
  exit 0
}
puts [format "NOTE  placed utilization %.1f%%, taps and repair cells included" \
  [expr {100.0 * ($cell_area + $macro_area + $added_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

verdict [expr {[llength $banks] == 6}] "[llength $banks] fakeram7_256x32 banks, 6 planned"

set core_middle [expr {($core_x0 + $core_x1) / 2}]
foreach inst $banks {
  set box [$inst getBBox]
  set west [expr {[microns [$box xMax]] < $core_middle}]
  set orient [$inst getOrient]
  set pin_box [[$inst findITerm "addr_in\[0\]"] getBBox]
  set pin_x [expr {([microns [$pin_box xMin]] + [microns [$pin_box xMax]]) / 2}]
  if {$west} {
    set flush [expr {abs([microns [$box xMin]] - $core_x0) < 0.1}]
    set facing [expr {abs($pin_x - [microns [$box xMax]]) < 0.1}]
    set planned MY
  } else {
    set flush [expr {abs([microns [$box xMax]] - $core_x1) < 0.1}]
    set facing [expr {abs($pin_x - [microns [$box xMin]]) < 0.1}]
    set planned R0
  }
  verdict [expr {$orient eq $planned && $flush && $facing}] \
    "[$inst getName] $orient ([expr {$west ? "west" : "east"}], $planned planned), flush $flush, pins inward $facing"
}

# Legal macros: placed and fixed, inside the core, on the manufacturing
# grid, and clear of one another
set grid [[ord::get_db_tech] getManufacturingGrid]
set illegal {}
foreach inst $banks {
  set box [$inst getBBox]
  set inside [expr {[microns [$box xMin]] >= $core_x0 - 0.001 && [microns [$box xMax]] <= $core_x1 + 0.001
                    && [microns [$box yMin]] >= $core_y0 - 0.001 && [microns [$box yMax]] <= $core_y1 + 0.001}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set clear 1
  foreach other $banks {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
        && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      set clear 0
    }
  }
  if {![$inst isFixed] || !$inside || !$on_grid || !$clear} {
    lappend illegal [$inst getName]
  }
}
verdict [expr {[llength $illegal] == 0}] "illegal banks (not fixed, outside the core, off grid or overlapping): [llength $illegal] $illegal"

# Supplies: every supply pin of every instance is on a supply net
set open_supply 0
set first_open ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ni {POWER GROUND}} {
      incr open_supply
      if {$first_open eq ""} { set first_open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
verdict [expr {$open_supply == 0}] "supply pins not on a supply net: $open_supply $first_open"

# Keep-outs: no row and no cell within the row halo of a bank
set halo_x [lindex $::env(MACRO_ROWS_HALO_X) 0]
set halo_y [lindex $::env(MACRO_ROWS_HALO_Y) 0]
set intruders 0
foreach inst $banks {
  set box [$inst getBBox]
  set x0 [expr {[microns [$box xMin]] - $halo_x + 0.01}]
  set y0 [expr {[microns [$box yMin]] - $halo_y + 0.01}]
  set x1 [expr {[microns [$box xMax]] + $halo_x - 0.01}]
  set y1 [expr {[microns [$box yMax]] + $halo_y - 0.01}]
  foreach row [$block getRows] {
    if {[overlap [$row getBBox] $x0 $y0 $x1 $y1] > 0} { incr intruders }
  }
}
verdict [expr {$intruders == 0}] "rows inside the $halo_x x $halo_y um bank keep-outs: $intruders"

# ----------------------------------------------------------------------------
# Bank strips
# ----------------------------------------------------------------------------

set strips 0
foreach blockage [$block getBlockages] {
  set limit [$blockage getMaxDensity]
  if {$limit <= 0 || $limit >= 100} continue
  incr strips
  set box [$blockage getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set used [expr {$used + [overlap [$inst getBBox] $x0 $y0 $x1 $y1]}]
  }
  set density [expr {100.0 * $used / (($x1 - $x0) * ($y1 - $y0))}]
  verdict [expr {$limit <= 60 && $density <= 60.0}] \
    [format "strip %.1f %.1f %.1f %.1f: %.1f%% used, limit %.0f%%, 60%% planned" $x0 $y0 $x1 $y1 $density $limit]
}
verdict [expr {$strips == 2}] "$strips bank strips with a density limit, 2 planned"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set south [microns [$die yMin]]
set astray {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr count
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} || abs([microns [$box yMin]] - $south) > 0.001} {
    lappend astray [$bterm getName]
  }
}
verdict [expr {[llength $astray] == 0}] \
  "$count signal pins, [llength $astray] off the south edge [lrange $astray 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

verdict [expr {$::env(MAX_ROUTING_LAYER) eq "M6"}] "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), M6 planned"

set top_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getRoutingLevel] > $top_level} { incr high }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq "NULL"} continue
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high }
    }
  }
}
verdict [expr {$high == 0}] "supply and pin shapes above M6: $high"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each chain is followed from its scan_in pin to its scan_out pin through
# the SI pins, past any buffers that repair put on the way. Every flop that
# is not a scan flop must be a reset synchronizer stage (asynchronous reset).
set chains_planned [lindex $::env(SCAN_CHAINS) 1]

proc next_stops {net} {
  set stops {}
  set seen {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $seen $net] >= 0} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend stops [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $stops
}

set on_chain 0
for {set k 0} {$k < $chains_planned} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  set net  [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set ending ""
  set last ""
  while {$net ne "NULL" && $length <= 100000} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      set ending "[llength $stops] successors after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $stops 0] kind item
    if {$kind eq "port"} {
      set ending $item
      break
    }
    incr length
    set last $item
    set net [[$item findITerm QN] getNet]
  }
  incr on_chain $length
  set tail_ok [expr {$last ne "" && ![string match {*stage1*} [$last getName]]}]
  verdict [expr {$ending eq "scan_out\[$k\]" && $length > 0 && $tail_ok}] \
    "scan chain $k: $length flops from scan_in\[$k\] to $ending"
}

set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
            && ![string match ICG* $master] && ![string match DFFASRHQN* $master]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {$on_chain == $scan_flops && $scan_flops > 0}] \
  "$on_chain of $scan_flops scan flops on $chains_planned chains"
verdict [expr {[llength $plain] == 0}] "flops without scan: [llength $plain] [lrange $plain 0 4]"

puts "check_floorplan: $failures failed"
if {$failures > 0} { exit 1 }
