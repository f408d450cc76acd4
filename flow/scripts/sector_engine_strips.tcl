# ============================================================================
# sector_engine_strips.tcl : density limit beside each bank stack
# ============================================================================

# Each strip holds the write queues, the bank arbiters and the bank output
# registers. Placement is kept at 60% there to leave room for a later ECO.

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Write queues and bank logic take about 4,100 um2, so 2,050 um2 a side. At
# 60% over the 137 um stack that needs a strip 25 um wide.
set strip_width   25.0
set strip_density 60
set halo          [lindex $::env(MACRO_ROWS_HALO_X) 0]

set core_middle [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]

# ----------------------------------------------------------------------------
# Stack outlines by query
# ----------------------------------------------------------------------------

set stacks [dict create west {} east {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  set box [$inst getBBox]
  set outline [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  set side [expr {([lindex $outline 0] + [lindex $outline 2]) / 2 < $core_middle ? "west" : "east"}]
  dict lappend stacks $side $outline
}

# ----------------------------------------------------------------------------
# Partial blockages
# ----------------------------------------------------------------------------

dict for {side outlines} $stacks {
  if {[llength $outlines] != 3} {
    utl::error FLW 902 "$side stack holds [llength $outlines] banks, expected 3"
  }
  set bottom [tcl::mathfunc::min {*}[lmap o $outlines {lindex $o 1}]]
  set top    [tcl::mathfunc::max {*}[lmap o $outlines {lindex $o 3}]]
  if {$side eq "west"} {
    set inner [tcl::mathfunc::max {*}[lmap o $outlines {lindex $o 2}]]
    set region [list [expr {$inner + $halo}] $bottom [expr {$inner + $halo + $strip_width}] $top]
  } else {
    set inner [tcl::mathfunc::min {*}[lmap o $outlines {lindex $o 0}]]
    set region [list [expr {$inner - $halo - $strip_width}] $bottom [expr {$inner - $halo}] $top]
  }
  create_blockage -region $region -max_density $strip_density
  puts "Bank strip $side: $region at $strip_density%"
}
