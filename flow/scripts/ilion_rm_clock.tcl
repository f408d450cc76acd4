# ============================================================================
# ilion_rm_clock.tcl : engine clock pins ahead by their inner latency
# ============================================================================

# An engine's port registers are clocked its inner latency after its clock
# pin. Each sector gate is therefore hung on the tree net whose arrival
# brings the engine's registers closest to the mean arrival of the top's
# registers, never later than where the tree builder put it. The rest of the
# stage (re-read SDC, repair) is the common post-tree script.

set script_dir [file dirname [info script]]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Engine latency from its views
# ----------------------------------------------------------------------------

set handle [open $::env(ENGINE_LATENCY_FILE)]
set engine_latency [dict create {*}[read $handle]]
close $handle
foreach corner {slow fast} {
  if {![dict exists $engine_latency $corner]} {
    utl::error FLW 960 "$::env(ENGINE_LATENCY_FILE) gives no $corner latency"
  }
}
set inner [expr {[dict get $engine_latency slow] * 1e-12}]

# ----------------------------------------------------------------------------
# Arrivals at the slow corner
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin_name} {
  set pin [sta::get_port_pin_error pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk_core slow]} { return "" }
  return [dict get $times clk_core slow]
}

source /opt/signoff/sdc.tcl
lassign [::clock_arrival::measure clk_core] name pins means
set registers [dict get $means slow]
set target [expr {$registers - $inner}]
puts [format "Engine clocks: top registers at %.1f ps, engine inner latency %.1f ps, target at the pins %.1f ps" \
  [expr {$registers * 1e12}] [expr {$inner * 1e12}] [expr {$target * 1e12}]]

# Tree nets with the arrival at their driver's output
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set time [arrival "[$inst getName]/Y"]
    if {$time eq ""} continue
    set box [$inst getBBox]
    lappend taps [list $net $time [$box xMin] [$box yMin]]
  }
}

# ----------------------------------------------------------------------------
# Sector gates
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sector_engine"} continue
  set pin_name "[$inst getName]/clk_core"
  set gate ""
  foreach iterm [[[$inst findITerm clk_core] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 961 "the clock pin of [$inst getName] is not driven by a clock gate"
  }

  set at_pin  [arrival $pin_name]
  set at_gate [arrival "[$gate getName]/CLK"]
  if {$at_pin <= $target + 5e-12} {
    puts [format "Engine clocks: %s stays at %.1f ps, not later than the target" \
      [$inst getName] [expr {$at_pin * 1e12}]]
    continue
  }
  set through [expr {$at_pin - $at_gate}]
  set wanted  [expr {$target - $through}]

  # Latest tap that is not later than wanted, nearest first among equals
  set box [$gate getBBox]
  set best ""
  foreach tap $taps {
    lassign $tap net time x y
    if {$time > $wanted || $time >= $at_gate} continue
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    set score [expr {$time * 1e15 - $distance * 1e-3}]
    if {$best eq "" || $score > [lindex $best 0]} { set best [list $score $net $time] }
  }
  if {$best eq ""} {
    puts [format "Engine clocks: %s stays at %.1f ps, no earlier tap" [$inst getName] [expr {$at_pin * 1e12}]]
    continue
  }
  lassign $best score net time
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
  puts [format "Engine clocks: %s gate moved to %s, pin %.1f -> about %.1f ps (target %.1f)" \
    [$inst getName] [$net getName] [expr {$at_pin * 1e12}] [expr {($time + $through) * 1e12}] \
    [expr {$target * 1e12}]]
}

# With TOP_TREE_SETUP_REPAIR at 0 only hold is repaired after the tree.
if {$::env(TOP_TREE_SETUP_REPAIR)} {
  source [file join $script_dir clock_tree_post.tcl]
  return
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
# The first hold repair stopped at the resizer's buffer limit (RSZ-0060,
# 11,579 buffers, -76 ps left on scan paths between gated and ungated
# branches). The limit is raised, and a stop there is reported, not fatal,
# so that the pass reaches routing with its hold misses known.
if {[catch {repair_timing_helper -hold -max_buffer_percent 40} message]} {
  puts "Hold repair stopped: $message"
}
detailed_placement
global_connect
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
