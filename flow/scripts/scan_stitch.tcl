# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

# SCAN_CHAINS lists each clock with its chain count, in the order of the
# scan_in and scan_out bits (for example "clk_core 4 clk_ring 1"). Each
# clock's scan flops are cut into that many slices of equal count from west
# to east. A chain runs north through the west half of its slice and back
# south through the east half, so that both of its ends lie near the south
# edge, where the scan pins are. Within a half, flops are taken in bands of
# SCAN_BAND_UM, alternately west to east and east to west.
#
# With SCAN_GROUP_BY_GATE set to 1, each clock's flops are first grouped by
# the clock gate that drives them, and a chain runs through one group after
# the other. A link between two gated branches sees their skew, which cost
# about 1.4 hold buffers a link at the top (run r13).

set block [ord::get_db_block]
set db    [ord::get_db]

set band_height [expr {[info exists ::env(SCAN_BAND_UM)] ? $::env(SCAN_BAND_UM) : 2.0}]
set by_gate     [expr {[info exists ::env(SCAN_GROUP_BY_GATE)] ? $::env(SCAN_GROUP_BY_GATE) : 0}]
set column_width 40.0
set no_tail     [expr {[info exists ::env(SCAN_NO_TAIL)] ? $::env(SCAN_NO_TAIL) : ""}]
set tail_patterns [expr {[info exists ::env(SCAN_TAIL)] ? $::env(SCAN_TAIL) : ""}]

# A flop may end a chain unless it matches SCAN_NO_TAIL, and, where
# SCAN_TAIL is set, only if it matches one of its patterns.
proc tail_allowed {name no_tail tail_patterns} {
  if {$no_tail ne "" && [string match $no_tail $name]} { return 0 }
  if {$tail_patterns eq ""} { return 1 }
  foreach pattern $tail_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]
if {$buffer_master eq "NULL"} { utl::error FLW 946 "no buffer master $::env(SCAN_BUFFER)" }

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------

# Walk from the clock pin up through buffers, inverters and clock gates to
# the port. Nothing else may stand in a scan flop's clock path.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [$port getName] }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return "" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# The nearest clock gate above a clock pin, or the clock's name where the
# pin is ungated
proc clock_gate {iterm clock} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return $clock }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set inst [$pin getInst] }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set iterm [$inst findITerm A]
  }
  return $clock
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 940 "scan flop [$inst getName] has no traceable clock"
  }
  set gate [expr {$by_gate ? [clock_gate [$inst findITerm CLK] $clock] : $clock}]
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
    $gate]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc band_order {members band_height direction} {
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set band [expr {int(floor($y / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [expr {$direction * $band}] $along $member]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# A group that spans the die is cut into columns, taken west to east and
# alternately north and south, so that no band runs across the whole die.
proc column_order {members column_width band_height} {
  set columns [dict create]
  foreach member $members {
    dict lappend columns [expr {int(floor([lindex $member 1] / $column_width))}] $member
  }
  set order {}
  set direction 1
  foreach column [lsort -integer [dict keys $columns]] {
    lappend order {*}[band_order [dict get $columns $column] $band_height $direction]
    set direction [expr {-$direction}]
  }
  return $order
}

set chains {}
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    utl::error FLW 941 "SCAN_CHAINS names $clock, which clocks no scan flop"
  }
  set members [lsort -real -index 1 [dict get $flops $clock]]
  set total   [llength $members]

  # Grouped: gates in column order of their flops' centre, each gate's
  # flops in column order, and the whole cut into chains of equal count
  if {$by_gate} {
    set groups [dict create]
    foreach member $members {
      dict lappend groups [lindex $member 3] $member
    }
    set centres {}
    dict for {gate group} $groups {
      set x 0.0
      set y 0.0
      foreach member $group {
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
      }
      set count_in_group [llength $group]
      lappend centres [list $gate [expr {$x / $count_in_group}] [expr {$y / $count_in_group}]]
    }
    set members {}
    foreach centre [column_order $centres $column_width $band_height] {
      lappend members {*}[column_order [dict get $groups [lindex $centre 0]] $column_width $band_height]
    }
    puts [format "Scan groups on %-9s %5d gates" $clock [dict size $groups]]
  }

  # Most of the top's flops have no reset, and a slice can hold none that
  # may end a chain. Such a slice swaps its last flop for the nearest one
  # that may, from a slice that keeps another.
  set allowed {}
  foreach member $members {
    lappend allowed [tail_allowed [[lindex $member 0] getName] $no_tail $tail_patterns]
  }
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last  [expr {($k + 1) * $total / $count - 1}]
    if {[lsearch -exact [lrange $allowed $first $last] 1] >= 0} continue
    set found -1
    for {set step 1} {$step < $total && $found < 0} {incr step} {
      foreach index [list [expr {$last + $step}] [expr {$first - $step}]] {
        if {$index < 0 || $index >= $total || ![lindex $allowed $index]} continue
        for {set other 0} {$other < $count} {incr other} {
          set other_first [expr {$other * $total / $count}]
          set other_last  [expr {($other + 1) * $total / $count - 1}]
          if {$index >= $other_first && $index <= $other_last} break
        }
        if {[llength [lsearch -all -exact [lrange $allowed $other_first $other_last] 1]] > 1} {
          set found $index
          break
        }
      }
    }
    if {$found < 0} {
      utl::error FLW 948 "chain $k on $clock has no flop that may end it"
    }
    set moved [lindex $members $found]
    lset members $found [lindex $members $last]
    lset members $last $moved
    lset allowed $found [lindex $allowed $last]
    lset allowed $last 1
    puts [format "Scan chain %d on %s ends on %s from another slice" $k $clock [[lindex $moved 0] getName]]
  }

  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last  [expr {($k + 1) * $total / $count - 1}]
    set slice [lrange $members $first $last]
    if {$by_gate} {
      # A grouped chain can end anywhere in its slice. It is turned so that
      # it ends at the flop nearer its scan_out pin, because scan_out[3]
      # missed setup by 62 ps at global route from the band's east end
      # (run r14), and scan_in is timed for hold only in func.
      set order $slice
      set port [$block findBTerm "scan_out\[[expr {[llength $chains] / 2}]\]"]
      if {$port ne "NULL" && [llength $order] > 1} {
        set box [$port getBBox]
        set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set port_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        lassign [lindex $order 0] inst first_x first_y
        lassign [lindex $order end] inst last_x last_y
        if {abs($first_x - $port_x) + abs($first_y - $port_y) < abs($last_x - $port_x) + abs($last_y - $port_y)} {
          set order [lreverse $order]
        }
      }
    } else {
      set split [expr {[llength $slice] / 2}]
      set order [concat [band_order [lrange $slice 0 [expr {$split - 1}]] $band_height 1] \
                        [band_order [lrange $slice $split end] $band_height -1]]
    }
    set order [lmap member $order {lindex $member 0}]

    # A chain must not end on a synchronizer's first stage, whose output
    # would then reach scan_out straight from an asynchronous input. In
    # func, scan_out follows the last flop of its chain, so the last flop
    # must also take a known value at reset: with SCAN_TAIL set, it must
    # match one of its patterns (the synthesized names of flops with a
    # synchronous reset). A chain that ended on a flop without reset left
    # scan_out unknown after reset (run r14). The nearest such flop to the
    # end is moved there, and the flops after it keep their order.
    set tail [expr {[llength $order] - 1}]
    while {$tail > 0 && ![tail_allowed [[lindex $order $tail] getName] $no_tail $tail_patterns]} { incr tail -1 }
    if {![tail_allowed [[lindex $order $tail] getName] $no_tail $tail_patterns]} {
      utl::error FLW 949 "chain [expr {[llength $chains] / 2}] on $clock has no flop that may end it"
    }
    if {$tail < [llength $order] - 1} {
      set moved [lrange $order [expr {$tail + 1}] end]
      set order [concat [lrange $order 0 [expr {$tail - 1}]] $moved [list [lindex $order $tail]]]
    }
    lappend chains $clock $order
  }
  dict unset flops $clock
}
if {[dict size $flops] > 0} {
  utl::error FLW 942 "scan flops on clocks [dict keys $flops] have no chain in SCAN_CHAINS"
}

# ----------------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------------

# Scan ports get buffers of their own beside their pins, so that the long
# wire between a pin and its chain is driven by a cell and can be repaired.
# Their names carry the chain number without brackets, because parasitics
# readers take an escaped bracket in an instance name for a bus index.
proc port_location {block port} {
  set box  [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

proc place_buffer {buffer location} {
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# The net that a scan input port drives, through the port buffer that
# placement may have added, else through a new one
proc input_net {block index buffer_master} {
  set name "scan_in\[$index\]"
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { utl::error FLW 943 "the netlist has no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $loads] > 0} {
    utl::error FLW 947 "scan input $name already drives [llength $loads] pins"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set chain_net [odb::dbNet_create $block "scan_in_net_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $chain_net
  place_buffer $buffer [port_location $block $port]
  return $chain_net
}

# Remove the drivers of a net that has no load left: the tie cell of the
# RTL's constant, and a port buffer in front of it
proc remove_dead_drivers {net} {
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} { return }
  }
  foreach pin [$net getITerms] {
    set inst   [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|TIE)} $master]} {
      set input [$inst findITerm A]
      set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $inst
      if {$upstream ne "NULL"} { remove_dead_drivers $upstream }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# The scan output port gets a buffer of its own, on a net of its own
proc drive_output {block index source_net buffer_master} {
  set name "scan_out\[$index\]"
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { utl::error FLW 944 "the netlist has no port $name" }
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_dead_drivers $old
  }
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { utl::error FLW 945 "net $name is still in use after its drivers were removed" }
  $port connect $net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  place_buffer $buffer [port_location $block $port]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set index 0
foreach {clock order} $chains {
  set previous [input_net $block $index $buffer_master]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_[$inst getName]"]
      $output connect $previous
    }
  }
  drive_output $block $index $previous $buffer_master
  puts [format "Scan chain %2d on %-9s %5d flops, last %s" $index $clock [llength $order] \
    [[lindex $order end] getName]]
  incr index
}

global_connect
