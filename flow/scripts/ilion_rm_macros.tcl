# ============================================================================
# ilion_rm_macros.tcl : eight engines in two facing rows
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Engines by master, in name order
# ----------------------------------------------------------------------------

set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sector_engine"} {
    lappend engines [list [$inst getName] $inst]
  }
}
set engines [lsort -dictionary -index 0 $engines]
if {[llength $engines] != 8} {
  utl::error FLW 921 "expected 8 sector_engine instances, found [llength $engines]"
}

# ----------------------------------------------------------------------------
# Geometry from the engine abstract
# ----------------------------------------------------------------------------

set master [[lindex $engines 0 1] getMaster]
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

set strip   $::env(TOP_STRIP_WIDTH)
set channel $::env(TOP_CHANNEL_WIDTH)
set band    $::env(TOP_BAND_HEIGHT)
set grid    $::env(TOP_COLUMN_GRID)
set row     $::env(TOP_ROW_HEIGHT)

set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]

proc round_up {value step} {
  set count [expr {int($value / $step + 1e-6)}]
  if {$count * $step < $value - 1e-6} { incr count }
  return [expr {$count * $step}]
}

set columns [list [round_up [expr {$core_left + $strip}] $grid]]
for {set k 1} {$k < 4} {incr k} {
  lappend columns [round_up [expr {[lindex $columns end] + $width + $channel}] $grid]
}
set bottom_row $core_bottom
set top_row    [round_up [expr {$core_bottom + $height + $band}] $row]

# The die is derived from the same abstract in config.mk. A mismatch means
# the abstract changed after the floorplan was sized.
set east_strip [expr {$core_right - [lindex $columns end] - $width}]
if {$east_strip < $strip - 1e-3 || $top_row + $height > $core_top + 1e-3} {
  utl::error FLW 922 [format "engines of %.3f x %.3f um do not fit the core %.3f x %.3f um" \
    $width $height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Engines 0 to 3 form the top row and 4 to 7 the bottom row, each from west
# to east. Mirroring about the x axis turns the bottom row's south pins to
# face north.
for {set k 0} {$k < 8} {incr k} {
  lassign [lindex $engines $k] name inst
  set x [lindex $columns [expr {$k % 4}]]
  if {$k < 4} {
    place_macro -macro_name $name -location [list $x $top_row] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $bottom_row] -orientation MX
  }
  $inst setPlacementStatus LOCKED
}
