# ============================================================================
# power_sources.tcl : top supply source points on the M9 straps
# ============================================================================

# Writes the [power] sources of the top's sign-off configuration: one point
# on every M9 strap of each rail at each 30 um step in y, which stands for
# bumps at a 30 um pitch per rail. Run on any top database that has the
# grid: openroad -exit scripts/power_sources.tcl with SOURCES_ODB and
# SOURCES_OUT set.

set pitch 30.0

read_db $::env(SOURCES_ODB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set bottom [ord::dbu_to_microns [$core yMin]]
set top    [ord::dbu_to_microns [$core yMax]]

set lines {}
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  if {$net eq "NULL"} { utl::error FLW 970 "no supply net $rail" }
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set x [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      set y0 [ord::dbu_to_microns [$wire yMin]]
      set y1 [ord::dbu_to_microns [$wire yMax]]
      lappend straps [list $x $y0 $y1]
    }
  }
  if {[llength $straps] == 0} { utl::error FLW 971 "$rail has no M9 strap" }
  set points {}
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x y0 y1
    for {set y [expr {$bottom + $pitch / 2}]} {$y < $top} {set y [expr {$y + $pitch}]} {
      if {$y >= $y0 && $y <= $y1} { lappend points [format {["M9", %.3f, %.3f]} $x $y] }
    }
  }
  lappend lines "sources.$rail = \[\n  [join $points ",\n  "]\n\]"
  puts "Power sources: $rail [llength $points] points on [llength $straps] M9 straps"
}

set handle [open $::env(SOURCES_OUT) w]
puts $handle "# ============================================================================"
puts $handle "# ilion_rm_sources.toml : top supply source points, written by power_sources.tcl"
puts $handle "# ============================================================================"
puts $handle ""
puts $handle "\[power\]"
puts $handle [join $lines "\n\n"]
close $handle
