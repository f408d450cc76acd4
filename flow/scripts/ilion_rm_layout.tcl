# ============================================================================
# ilion_rm_layout.tcl : engine positions, channels and area use
# ============================================================================

read_db $::env(RESULTS_DIR)/3_place.odb

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set report $::env(REPORTS_DIR)/3_layout.rpt
set out    [open $report w]

proc um {value} { return [ord::dbu_to_microns $value] }

puts $out [format "Die  %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
puts $out [format "Core %.3f %.3f %.3f %.3f um" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

# ----------------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------------

set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sector_engine"} { lappend engines [list [$inst getName] $inst] }
}

set boxes {}
puts $out ""
puts $out [format "%-12s %-6s %10s %10s %10s %10s" engine orient x_min y_min x_max y_max]
foreach entry [lsort -dictionary -index 0 $engines] {
  set inst [lindex $entry 1]
  set box  [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  puts $out [format "%-12s %-6s %10.3f %10.3f %10.3f %10.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Channels, band and strips
# ----------------------------------------------------------------------------

set columns [lsort -integer -unique -index 0 [lmap b $boxes {lrange $b 0 2}]]
puts $out ""
for {set k 1} {$k < [llength $columns]} {incr k} {
  set width [expr {[lindex $columns $k 0] - [lindex $columns [expr {$k - 1}] 2]}]
  puts $out [format "Channel %d  %.3f um" $k [um $width]]
}

set lower [tcl::mathfunc::max {*}[lmap b $boxes {expr {[lindex $b 4] eq "MX" ? [lindex $b 3] : 0}}]]
set upper [tcl::mathfunc::min {*}[lmap b $boxes {expr {[lindex $b 4] eq "MX" ? [$core yMax] : [lindex $b 1]}}]]
set west  [lindex $columns 0 0]
set east  [lindex $columns end 2]

set areas [dict create \
  band       [list $west $lower $east $upper] \
  west_strip [list [$core xMin] [$core yMin] $west [$core yMax]] \
  east_strip [list $east [$core yMin] [$core xMax] [$core yMax]]]

puts $out [format "Band     %.3f um high" [um [expr {$upper - $lower}]]]
puts $out [format "Strips   west %.3f um, east %.3f um" [um [expr {$west - [$core xMin]}]] [um [expr {[$core xMax] - $east}]]]

# ----------------------------------------------------------------------------
# Area use
# ----------------------------------------------------------------------------

# Each standard cell counts where its centre lies, and each figure is taken
# against the rows in that area, which stop at the engines' halos. Whatever
# lies outside the band and strips is in the channels. Taps and end caps
# count in the area but not among the logic cells.
set used  [dict create band 0 west_strip 0 east_strip 0 channels 0]
set logic [dict create band 0 west_strip 0 east_strip 0 channels 0]
set count [dict create band 0 west_strip 0 east_strip 0 channels 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set movable [expr {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}}]
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  set where channels
  dict for {name box} $areas {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set where $name; break }
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  dict set used $where [expr {[dict get $used $where] + $area}]
  if {$movable} {
    dict set logic $where [expr {[dict get $logic $where] + $area}]
    dict incr count $where
  }
}

# Row area is split among the areas by overlap.
set rows [dict create band 0 west_strip 0 east_strip 0 channels 0]
foreach row [$block getRows] {
  set box   [$row getBBox]
  set total [expr {double([$box dx]) * [$box dy]}]
  dict for {name area} $areas {
    lassign $area x0 y0 x1 y1
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx <= 0 || $dy <= 0} continue
    set overlap [expr {double($dx) * $dy}]
    dict set rows $name [expr {[dict get $rows $name] + $overlap}]
    set total [expr {$total - $overlap}]
  }
  dict set rows channels [expr {[dict get $rows channels] + $total}]
}

set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts $out ""
puts $out [format "%-12s %8s %10s %10s %10s %8s" area logic logic_um2 all_um2 row_um2 use]
foreach name {band west_strip east_strip channels} {
  set cells [expr {[dict get $logic $name] / $scale}]
  set all   [expr {[dict get $used $name] / $scale}]
  set free  [expr {[dict get $rows $name] / $scale}]
  set share [expr {$free > 0 ? 100.0 * $all / $free : 0.0}]
  puts $out [format "%-12s %8d %10.1f %10.1f %10.1f %7.1f%%" $name [dict get $count $name] $cells $all $free $share]
}
close $out
puts [exec cat $report]
