# ============================================================================
# clock_tree_post.tcl : SRAMs on leaf nets, budgets re-read, repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins on the nearest free ungated leaf
# ----------------------------------------------------------------------------

# A leaf is a net that a tree buffer drives and that clocks registers. It is
# ungated when the walk up from its buffer meets no clock gate.
proc ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]] > 0} { return 1 }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set inst $driver
  }
  return 0
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    } elseif {[[$pin getMTerm] getName] eq "CLK" && [[[$pin getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0} continue
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || ![ungated $inst]} continue
  lappend leaves [list $net {*}[pin_centre $driver]]
}
if {[llength $leaves] == 0} {
  utl::error FLW 950 "no ungated leaf net found for the SRAM clock pins"
}

if {[llength $leaves] < [llength $::bank_clock_pins]} {
  utl::error FLW 951 "[llength $leaves] ungated leaf nets for [llength $::bank_clock_pins] SRAM clock pins"
}

foreach entry $::bank_clock_pins {
  lassign $entry pin root
  lassign [pin_centre $pin] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best

  # One bank a leaf. Banks 3 and 4 shared a leaf, 54.6 um from bank 3, and
  # its registers' clock slew reached 79.8 ps at TT (run r14).
  set leaves [lsearch -all -inline -not -exact -index 0 $leaves $best]
  puts [format "Clock tree: %s/clk on %s, %.1f um from its buffer" \
    [[$pin getInst] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

# The SDC's input and output delays count from the registers' mean clock
# arrival, which exists only now.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
