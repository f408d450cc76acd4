# ============================================================================
# check_slvt.tcl : SLVT share of the cells of the whole design
# ============================================================================

# Run in openroad by make check-slvt, with both final databases named in
# the environment (SLVT_ENGINE_ODB, SLVT_TOP_ODB).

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
  puts "check_slvt: $failures failed"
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

# Cells and SLVT cells of one level. Macros, fill, decap (both CORE SPACER
# in the kit's LEF), taps and end caps are left out.
proc count_cells {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  return [list $cells $slvt]
}

proc share {slvt cells} {
  return [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
}

set limit 32.0

set engine [open_block $::env(SLVT_ENGINE_ODB)]
set top    [open_block $::env(SLVT_TOP_ODB)]
if {$engine eq "" || $top eq ""} { finish }

lassign [count_cells $engine] engine_cells engine_slvt
lassign [count_cells $top] top_cells top_slvt

set copies 0
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "sector_engine"} { incr copies }
}
verdict [expr {$copies == 8}] "$copies sector_engine instances in the top, 8 planned"
verdict [expr {$engine_cells > 0 && $top_cells > 0}] "$engine_cells engine cells, $top_cells top cells counted"

puts [format "NOTE  sector_engine SLVT %d of %d cells, %.2f%%" $engine_slvt $engine_cells [share $engine_slvt $engine_cells]]
puts [format "NOTE  ilion_rm    SLVT %d of %d cells, %.2f%%" $top_slvt $top_cells [share $top_slvt $top_cells]]

set cells [expr {$top_cells + $copies * $engine_cells}]
set slvt  [expr {$top_slvt + $copies * $engine_slvt}]
verdict [expr {$cells > 0 && [share $slvt $cells] <= $limit}] \
  [format "whole design SLVT %d of %d cells, %.2f%%, at most %.0f%%" $slvt $cells [share $slvt $cells] $limit]

finish
