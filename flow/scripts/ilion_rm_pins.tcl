# ============================================================================
# ilion_rm_pins.tcl : top pins by edge and middle channel
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Middle channel by query
# ----------------------------------------------------------------------------

# Candidates enter from the north and the clock, reset, ring and scan pins
# from the south, both through the channel between the second and third
# engine columns.
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sector_engine"} continue
  set box [$inst getBBox]
  lappend edges [list [$box xMin] [$box xMax]]
}
set edges [lsort -integer -unique -index 0 $edges]
if {[llength $edges] != 4} {
  utl::error FLW 941 "expected 4 engine columns, found [llength $edges]"
}

# Pins keep 0.5 um from the engines' edges.
set channel_left  [expr {[ord::dbu_to_microns [lindex $edges 1 1]] + 0.5}]
set channel_right [expr {[ord::dbu_to_microns [lindex $edges 2 0]] - 0.5}]
set channel       [format "%.3f-%.3f" $channel_left $channel_right]

# ----------------------------------------------------------------------------
# Ports by name
# ----------------------------------------------------------------------------

set sides [dict create left {} right {} top {} bottom {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob -- $name {
    hit_*   { dict lappend sides left $name }
    trk_*   { dict lappend sides right $name }
    cand_*  { dict lappend sides top $name }
    default { dict lappend sides bottom $name }
  }
}

set south {clk_core clk_ring rst_core_n rst_ring_n ring_* scan_*}
foreach name [dict get $sides bottom] {
  set known 0
  foreach pattern $south {
    if {[string match $pattern $name]} { set known 1 }
  }
  if {!$known} { utl::error FLW 942 "port $name has no edge in the pin plan" }
}

# ----------------------------------------------------------------------------
# Edge regions
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [dict get $sides left]   -region left:*
set_io_pin_constraint -pin_names [dict get $sides right]  -region right:*
set_io_pin_constraint -pin_names [dict get $sides top]    -region top:$channel
set_io_pin_constraint -pin_names [dict get $sides bottom] -region bottom:$channel

dict for {side names} $sides {
  puts "Pins $side: [llength $names]"
}
puts "Middle channel pins at x $channel um"
