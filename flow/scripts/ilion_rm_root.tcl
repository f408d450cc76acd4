# ============================================================================
# ilion_rm_root.tcl : clock root off the edge rows, far port gates fed early
# ============================================================================
#
# Reads the closure stage's routed top and makes two placement edits of the
# clock network, then routes the changed nets incrementally.
#
# Root buffers: the tree step places the engine chains' heads, their trim
# buffers and the top's delay chain at the clk_core pin. On the layout of
# run r28 those 56 buffers stood in the channel's first 20 rows, six to a
# supply rail, and read 16.5 mV of static drop (2.35%). Every trim and
# delay buffer below ROOT_CLEAR_HEIGHT (um) moves to the rows above it, one
# to a row, in two columns beside a VDD strap, so that a rail carries at
# most two of them. The eight heads stay, with the wires that they drive:
# moved in a first run, their nets of 100 um and more were routed again
# with a third of their capacitance, and the engines' clock pins came
# 48 ps earlier at FF (hold -43.4 ps from u_sector3/busy, run r29). A
# chain whose next load lies at the south edge is laid from that end, so
# that its last buffer takes the lowest row of the chain.
#
# Port gates: a port register whose latest clock arrival lies more than
# ROOT_PORT_OFFSET (ps) after the mean has its clock gate swapped to the
# SLVT twin. In run r28 u_hit_ingest/g_stream[13].u_data_gate stood 118 um
# from the buffer that drove it and 23 other loads, at 119 ps of slew, and
# its registers read 54.2 ps of port skew against 52 ps. A buffer of its
# own, fed one level earlier, was tried first (run r29): the driver's net,
# routed again without the gate, put the dispatcher's sector 4 pin gate
# 15.6 ps later at FF, and 41 hold endpoints fell under 1 ps.
#
# Both edits are judged on placement estimates, before and after. The
# stage stops with an error when a root buffer is left below the clear
# height or a net is left unrouted.

source [file join [file dirname [info script]] routed_route.tcl]
source [file join [file dirname [info script]] routed_session.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

log_cmd read_db $::env(ROOT_SOURCE)
set block [ord::get_db_block]
set escaped [plain_tree_names $block]

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_wire_rc -clock -layer M5
log_cmd estimate_parasitics -placement

set ::clock_tree_built 1
log_cmd read_sdc $::env(ROOT_SDC)
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Registers behind an input port or ahead of an output port, through
# buffers alone, by the plain name of their clock pin
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc port_register_pins {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list $net]
      while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[[$inst getMaster] isSequential]} {
            if {[[$iterm getMTerm] getName] ne "D"} continue
            dict set found [plain [$inst getName]/CLK] $inst
          } elseif {[is_buffer $inst]} {
            lappend nets [[$inst findITerm Y] getNet]
          }
        }
      }
    } else {
      set driver [net_driver $net]
      while {$driver ne "" && [is_buffer [$driver getInst]]} {
        set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
      }
      if {$driver ne "" && [[[$driver getInst] getMaster] isSequential]} {
        dict set found [plain [[$driver getInst] getName]/CLK] [$driver getInst]
      }
    }
  }
  return $found
}
set ::port_pins [port_register_pins]

proc pin_arrival {name} {
  set pin [get_pins $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict get $times clk_core slow]
}

# Port registers' offsets from the mean at the slow corner, and the
# engines' clock pins against it
proc clock_figures {title} {
  lassign [::clock_arrival::measure clk_core] clock pins means
  set mean [dict get $means slow]
  set ::port_offsets [dict create]
  dict for {pin corners} $pins {
    set name [plain [get_full_name $pin]]
    if {![dict exists $::port_pins $name]} continue
    dict set ::port_offsets $name [expr {[dict get $corners slow] - $mean}]
  }
  set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $::port_offsets] 1]
  set earliest [lindex [lsort -real -increasing -stride 2 -index 1 $::port_offsets] 1]
  puts [format "Root %s: mean %.1f ps, %d port registers from %+.1f to %+.1f ps" $title \
    [expr {$mean * 1e12}] [dict size $::port_offsets] [expr {$earliest * 1e12}] [expr {$latest * 1e12}]]
  set engines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend engines [$inst getName] }
  }
  set line {}
  foreach engine [lsort $engines] {
    lappend line [format "%s %+.1f" $engine [expr {([pin_arrival $engine/clk_core] - $mean) * 1e12}]]
  }
  puts "Root $title: engine clock pins against the mean (ps): [join $line {, }]"
  report_worst_slack -max
  report_worst_slack -min
}

clock_figures "before"

# ----------------------------------------------------------------------------
# Far port gates
# ----------------------------------------------------------------------------

# Clock gate of a register, up its clock net through buffers
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} { return $source }
    if {![is_buffer $source]} { return "" }
    set net [[$source findITerm A] getNet]
  }
}

set port_offset [expr {$::env(ROOT_PORT_OFFSET) * 1e-12}]
set gates [dict create]
dict for {name offset} $::port_offsets {
  if {$offset <= $port_offset} continue
  set gate [clock_gate_of [dict get $::port_pins $name]]
  if {$gate eq ""} {
    utl::error FLW 959 "port register $name is [format %+.1f [expr {$offset * 1e12}]] ps off the mean with no clock gate"
  }
  dict set gates [$gate getName] $gate
}

# The twin has the gate's footprint and pins, so its wires stay. The swap
# comes before the incremental global route starts, which would take the
# wires of a swapped cell's nets off (repair stage, run r18).
dict for {name gate} $gates {
  set master_name [[$gate getMaster] getName]
  regsub {_75t_[A-Z]+$} $master_name _75t_SL twin_name
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 956 "$name: no twin $twin_name"
  }
  if {$twin_name eq $master_name} {
    puts "Root gate: $name is $master_name already"
    continue
  }
  $gate swapMaster $twin
  puts "Root gate: $name $master_name -> $twin_name"
}

set pins_before [net_pin_map]
set moved {}
set added {}

# The incremental router has to see every edit below.
log_cmd global_route -start_incremental

# ----------------------------------------------------------------------------
# Root buffers off the edge rows
# ----------------------------------------------------------------------------

set ::clear_height [ord::microns_to_dbu $::env(ROOT_CLEAR_HEIGHT)]
set ::root_pattern {^(engine_clock_trim_[0-9]+_[0-9]+|top_clock_delay_[0-9]+)$}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  return $loads
}

proc is_root_buffer {inst} {
  return [expr {[regexp $::root_pattern [$inst getName]] && [[$inst getBBox] yMin] < $::clear_height}]
}

# Chains from the clock pin, in order from the pin
set root_net [[$block findBTerm clk_core] getNet]
set chains {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![is_root_buffer $inst]} continue
  set chain [list $inst]
  while {1} {
    set loads [input_loads [[[lindex $chain end] findITerm Y] getNet]]
    if {[llength $loads] != 1 || ![is_root_buffer [lindex $loads 0]]} break
    lappend chain [lindex $loads 0]
  }
  set onward [input_loads [[[lindex $chain end] findITerm Y] getNet]]
  set onward_y [[[lindex $onward 0] getBBox] yMin]
  lappend chains [list [expr {$onward_y < $::clear_height}] [[lindex $chain 0] getName] $chain]
}

set left_behind 0
foreach inst [$block getInsts] {
  if {[is_root_buffer $inst]} { incr left_behind }
}
set chained [tcl::mathop::+ {*}[lmap chain $chains { llength [lindex $chain 2] }]]
if {$chained != $left_behind} {
  utl::error FLW 960 "$left_behind root buffers under the clear height, $chained of them in chains from clk_core"
}

# Rows above the clear height
set rows {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[lindex $origin 1] >= $::clear_height} { lappend rows [lindex $origin 1] }
}
set rows [lsort -integer -unique $rows]

# Two columns, one on each side of the VDD strap on M7 nearest to the
# cluster's centre, since a rail's current leaves through the strap's via
# stack. The columns take alternate rows, so that each chain keeps links of
# two rows and a rail carries one buffer of each column.
set left 1e12
set right -1e12
foreach chain $chains {
  foreach inst [lindex $chain 2] {
    set box [$inst getBBox]
    set left  [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
  }
}
set centre [expr {($left + $right) / 2}]
set strap ""
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne "M7" || [$box yMin] > $::clear_height} continue
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$strap eq "" || abs($middle - $centre) < abs([lindex $strap 0] - $centre)} {
      set strap [list $middle [$box xMin] [$box xMax]]
    }
  }
}
if {$strap eq ""} {
  utl::error FLW 957 "no VDD strap on M7 beside the clock root"
}
set width [[[ord::get_db] findMaster BUFx12_ASAP7_75t_L] getWidth]
set site [[lindex [$block getRows] 0] getSpacing]
set columns [list [expr {[lindex $strap 1] - $width - 2 * $site}] [expr {[lindex $strap 2] + 2 * $site}]]
puts [format "Root buffers: columns at %.3f and %.3f um, beside the VDD strap at %.3f um" \
  [ord::dbu_to_microns [lindex $columns 0]] [ord::dbu_to_microns [lindex $columns 1]] \
  [ord::dbu_to_microns [lindex $strap 0]]]

# Chains toward the south edge go first, laid from their last buffer, so
# that it takes the lowest row. Each chain goes to the column with fewer
# buffers so far.
set filled {0 0}
set slots 0
foreach chain [lsort -integer -decreasing -index 0 [lsort -index 1 $chains]] {
  lassign $chain south name members
  if {$south} { set members [lreverse $members] }
  set column [expr {[lindex $filled 0] <= [lindex $filled 1] ? 0 : 1}]
  foreach inst $members {
    set slot [expr {2 * [lindex $filled $column] + $column}]
    $inst setLocation [lindex $columns $column] [lindex $rows $slot]
    $inst setPlacementStatus PLACED
    lappend moved $inst
    lset filled $column [expr {[lindex $filled $column] + 1}]
    set slots [expr {max($slots, $slot + 1)}]
  }
  puts [format "Root chain from %s: %d buffers, %s, column %d" $name [llength $members] \
    [expr {$south ? "last buffer lowest" : "first buffer lowest"}] $column]
}
puts [format "Root buffers: %d moved to %d rows from %.2f um" [llength $moved] $slots \
  [ord::dbu_to_microns [lindex $rows 0]]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

log_cmd remove_fillers
legalize_only [concat $moved $added]

set low 0
foreach inst $moved {
  if {[[$inst getBBox] yMin] < $::clear_height} {
    puts "Root buffers: [$inst getName] legalized under the clear height"
    incr low
  }
}
if {$low > 0} {
  utl::error FLW 958 "$low root buffers under the clear height after legalization"
}

log_cmd estimate_parasitics -placement
clock_figures "after"

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

set dirty [dict create]
foreach inst [concat $moved $added] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set dirty $name $net
  }
}
puts "Root nets: [dict size $dirty] to route"

# The tree's non-default rules are cleared first. With them in place the
# detailed router read back the ruled nets' wires by the rule's double
# spacing, also beside the rails where its own route had left the default,
# and an incremental route kept over a thousand such markers (record r25);
# with the rules cleared the same route read 6. The trunks are drawn, so
# the rules have done their work.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "Root nets: non-default rules cleared on $ruled nets"

orfs_write_db $::env(RESULTS_DIR)/8_root_placed.odb
route_changed_nets root [dict values $dirty]

restore_tree_names $block $escaped

report_design_area
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
