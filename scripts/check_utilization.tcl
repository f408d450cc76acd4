# ============================================================================
# check_utilization.tcl : engine utilization and top channel widths
# ============================================================================

# Run in openroad by make check-utilization. The databases and the
# synthesis report come from the environment (UTILIZATION_*).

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

proc finish {} {
  global failures
  puts "check_utilization: $failures failed"
  exit [expr {$failures > 0}]
}

proc open_block {file} {
  if {![file readable $file]} {
    verdict 0 "database $file is missing"
    return ""
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $file} message] || [$database getChip] eq "NULL"} {
    verdict 0 "database $file could not be read: $message"
    return ""
  }
  return [[$database getChip] getBlock]
}

proc square_microns {block width height} {
  set unit [$block getDbUnitsPerMicron]
  return [expr {double($width) * $height / ($unit * $unit)}]
}

set engine_odb $::env(UTILIZATION_ENGINE_ODB)
set synth_stat $::env(UTILIZATION_SYNTH_STAT)
set top_odb    $::env(UTILIZATION_TOP_ODB)

# ----------------------------------------------------------------------------
# Engine utilization
# ----------------------------------------------------------------------------

set target    52.0
set tolerance 2.0

set engine [open_block $engine_odb]
if {$engine ne ""} {
  set core [$engine getCoreArea]
  set core_area [square_microns $engine [$core dx] [$core dy]]

  # Fill and decap cells are CORE SPACER in the kit's LEF. Taps stay in.
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$engine getInsts] {
    set master [$inst getMaster]
    set area [square_microns $engine [$master getWidth] [$master getHeight]]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # The starting figure is judged as at the floorplan: the synthesized
  # area, banks included, over the core.
  set synth_area ""
  if {[file readable $synth_stat]} {
    set stream [open $synth_stat]
    regexp {Chip area for top module '[^']*': ([0-9.]+)} [read $stream] -> synth_area
    close $stream
  }
  verdict [expr {$synth_area ne ""}] "synthesized area read from $synth_stat"
  verdict [expr {$core_area > 0}] [format "engine core %.0f um2" $core_area]
  if {$synth_area ne "" && $core_area > 0} {
    set starting [expr {100.0 * $synth_area / $core_area}]
    verdict [expr {abs($starting - $target) <= $tolerance}] \
      [format "engine starting utilization %.1f%% (%.0f um2 synthesized), target %.0f +-%.0f" \
         $starting $synth_area $target $tolerance]
    puts [format "NOTE  engine final utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, fill excluded)" \
      [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
  }
}

# ----------------------------------------------------------------------------
# Channels between engine columns
# ----------------------------------------------------------------------------

set channel_limit 12.0

set top [open_block $top_odb]
if {$top ne ""} {
  set unit [$top getDbUnitsPerMicron]

  # Engines in one column share their x extent, whatever their orientation.
  set columns [dict create]
  set engines 0
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] ne "sector_engine"} continue
    incr engines
    set box [$inst getBBox]
    dict lappend columns [list [$box xMin] [$box xMax]] [$inst getName]
  }
  verdict [expr {$engines == 8}] "$engines sector_engine instances in the top, 8 planned"
  verdict [expr {[dict size $columns] == 4}] "[dict size $columns] engine columns, 4 planned"

  set extents [lsort -integer -index 0 [dict keys $columns]]
  for {set index 1} {$index < [llength $extents]} {incr index} {
    set west [lindex $extents [expr {$index - 1}]]
    set east [lindex $extents $index]
    set width [expr {double([lindex $east 0] - [lindex $west 1]) / $unit}]
    verdict [expr {$width > 0 && $width <= $channel_limit}] \
      [format "channel %d between %s and %s: %.3f um, at most %.0f" $index \
         [lindex [dict get $columns $west] 0] [lindex [dict get $columns $east] 0] $width $channel_limit]
  }
}

finish
