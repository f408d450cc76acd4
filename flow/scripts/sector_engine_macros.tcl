# ============================================================================
# sector_engine_macros.tcl : six banks in two edge stacks
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Banks by master, in hierarchy order
# ----------------------------------------------------------------------------

set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend named [list [$inst getName] $inst]
  }
}
set named [lsort -dictionary -index 0 $named]
if {[llength $named] != 6} {
  utl::error FLW 901 "expected 6 fakeram7_256x32 banks, found [llength $named]"
}

# ----------------------------------------------------------------------------
# Stack geometry
# ----------------------------------------------------------------------------

set master [[lindex $named 0 1] getMaster]
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set row    [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# The stacks start near the south edge, where the crossbar sits. The 5.4 um
# gaps take the 2 um row halos of both neighbours with room to spare.
set gap 5.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# West stack (sorted banks 0 to 2) is mirrored, so its pins face east. The
# east stack keeps R0, whose pins are on the west edge. Both run from south
# to north.
for {set k 0} {$k < 6} {incr k} {
  lassign [lindex $named $k] name inst
  set level  [expr {$k % 3}]
  set offset [expr {round(($gap + $level * ($height + $gap)) / $row) * $row}]
  set y      [expr {$core_bottom + $offset}]
  if {$k < 3} {
    place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$core_right - $width}] $y] -orientation R0
  }
  $inst setPlacementStatus LOCKED
}
