# ============================================================================
# sector_engine_eco.tcl : bank arbiter ECO on the routed engine
# ============================================================================

source [file join [file dirname [info script]] routed_route.tcl]
source [file join [file dirname [info script]] outline_keep_out.tcl]

source $::env(SCRIPTS_DIR)/load.tcl

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Bits of a connection, most significant first, without escapes
proc netlist_bits {expression} {
  regexp {^\s*\{(.*)\}\s*$} $expression -> expression
  set bits {}
  foreach item [split $expression ,] {
    lappend bits [string trimleft [string trim $item] \\]
  }
  return $bits
}

# Ports {name {direction width}} and instances {name {master {pin bits}}}
# of one module of a Yosys netlist
proc netlist_module {text module} {
  set start [string first "module \\$module (" $text]
  if {$start < 0} {
    utl::error FLW 980 "the netlist has no module $module"
  }
  set body [string range $text $start [string first "\nendmodule" $text $start]]
  regsub -all {\(\*.*?\*\)} $body {} body
  set ports [dict create]
  set insts [dict create]
  foreach statement [lrange [split $body ";"] 1 end] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(?:\[(\d+):0\]\s+)?(\S+)$} $statement -> direction msb name]} {
      dict set ports $name [list $direction [expr {$msb eq "" ? 1 : $msb + 1}]]
    } elseif {[string match "assign *" $statement]} {
      utl::error FLW 981 "module $module holds an assignment ($statement)"
    } elseif {[regexp {^(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$} $statement -> master name connections]} {
      set pins [dict create]
      foreach {match pin expression} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
        dict set pins $pin [netlist_bits $expression]
      }
      dict set insts [string trimleft $name \\] [list [string trimleft $master \\] $pins]
    }
  }
  return [list $ports $insts]
}

# Port bit of a module instance for each wire of the parent
proc port_wires {instance ports} {
  set wires [dict create]
  dict for {port bits} [lindex $instance 1] {
    set width [lindex [dict get $ports $port] 1]
    if {[llength $bits] != $width} {
      utl::error FLW 983 "port $port takes $width bits, connected to [llength $bits]"
    }
    for {set index 0} {$index < $width} {incr index} {
      set bit [expr {$width == 1 ? $port : "$port\[[expr {$width - 1 - $index}]\]"}]
      dict set wires $bit [lindex $bits $index]
    }
  }
  return $wires
}

# Pins that each single-bit wire of a module reaches
proc wire_pins {insts} {
  set pins [dict create]
  dict for {name record} $insts {
    dict for {pin bits} [lindex $record 1] {
      if {[llength $bits] == 1} {
        dict lappend pins [lindex $bits 0] [list $name $pin]
      }
    }
  }
  return $pins
}

# Input pins that a wire reaches in the database. Synthesis buffers that the
# flow has removed since are looked through. A gate that timing repair has
# replaced is passed over, since the wire's other loads still name its net.
proc database_loads {block path wire cells pins} {
  set loads {}
  if {![dict exists $pins $wire]} { return $loads }
  foreach load [dict get $pins $wire] {
    lassign $load cell pin
    lassign [dict get $cells $cell] master connections
    if {[[ord::get_db] findMaster $master] eq "NULL"} continue
    set inst [$block findInst [db_name $path $cell]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $pin]
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    } elseif {[string match BUF* $master] && $pin eq "A"} {
      lappend loads {*}[database_loads $block $path [lindex [dict get $connections Y] 0] $cells $pins]
    } elseif {![dict exists $connections Y] || [dict get $connections Y] ne $wire} {
      puts "ECO: [db_name $path $cell] of the synthesized netlist is not in the database"
    }
  }
  return $loads
}

proc port_of {bit} {
  return [lindex [split $bit {[}] 0]
}

# A wire that the base logic never read keeps no net in the database when
# synthesis drove it by an inverter from a register's QN. The inverter is
# built again from the register's QN net, beside the register.
proc register_wire {block path wire cells} {
  set built [$block findNet [db_name $path $wire]]
  if {$built ne "NULL"} {
    foreach iterm [$built getITerms] {
      if {[$iterm isOutputSignal]} { return [list [$iterm getInst] $built 0] }
    }
  }
  dict for {cell record} $cells {
    lassign $record master connections
    if {![string match INV* $master] || ![dict exists $connections Y]} continue
    if {[lindex [dict get $connections Y] 0] ne $wire} continue
    set input [lindex [dict get $connections A] 0]

    # Through synthesis buffers up to the register
    for {set depth 0} {$depth < 4} {incr depth} {
      set through ""
      dict for {buffer buffer_record} $cells {
        lassign $buffer_record buffer_master buffer_connections
        if {[string match BUF* $buffer_master] && [dict exists $buffer_connections Y]
            && [lindex [dict get $buffer_connections Y] 0] eq $input} {
          set through [lindex [dict get $buffer_connections A] 0]
        }
      }
      if {$through eq ""} break
      set input $through
    }

    dict for {source source_record} $cells {
      lassign $source_record source_master source_connections
      if {![string match DFF* $source_master] || ![dict exists $source_connections QN]} continue
      if {[lindex [dict get $source_connections QN] 0] ne $input} continue
      set register [$block findInst [db_name $path $source]]
      if {$register eq "NULL"} { return "" }
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_SL] \
                      [db_name $path $cell] 0 [$register getModule]]
      set net [odb::dbNet_create $block [db_name $path $wire]]
      [$inverter findITerm A] connect [[$register findITerm QN] getNet]
      [$inverter findITerm Y] connect $net
      $inverter setLocation {*}[$register getLocation]
      $inverter setPlacementStatus PLACED
      return [list $inverter $net 1]
    }
  }
  return ""
}

# Database names keep the module path and escape the brackets of the local name
proc db_name {path local} {
  return $path/[string map {[ \\[ ] \\]} $local]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst x y} {
  lassign [centre $inst] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# A net without loads loses its drivers, and so on up their inputs
proc remove_unloaded {block net} {
  if {[llength [$net getBTerms]] > 0} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 0 }
  }
  set removed 0
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return $removed }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
        lappend inputs [$pin getNet]
      }
    }
    puts "ECO removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    incr removed [remove_unloaded $block $input]
  }
  return $removed
}

# Chain index and place of a scan flop, counted back to its scan_in port
# through the port and hold buffers
proc chain_place {inst} {
  set place 1
  set iterm [$inst findITerm SI]
  for {set steps 0} {$steps < 100000} {incr steps} {
    set net [$iterm getNet]
    foreach port [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} {
        return [list $chain $place]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return [list - -] }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      incr place
      set iterm [$driver findITerm SI]
    } else {
      set iterm [$driver findITerm A]
      if {$iterm eq "NULL"} { return [list - -] }
    }
  }
  return [list - -]
}

# ----------------------------------------------------------------------------
# Routed database and netlists
# ----------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The routed engine is the repair variant. Its netlist before the flow and
# its SDC are those of the base variant.
set results    [file join $::env(WORK_HOME) results $::env(PLATFORM) $::env(DESIGN_NICKNAME)]
set start_dir  [file join $results $::env(ECO_START_VARIANT)]
set source_dir [file join $results base]
log_cmd read_db $start_dir/6_final.odb
log_cmd read_sdc $source_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db    [ord::get_db]

set base_netlist [read_text $source_dir/1_2_yosys.v]
set eco_netlist  [read_text $::env(ECO_NETLIST)]

# ----------------------------------------------------------------------------
# Bank arbiters by query
# ----------------------------------------------------------------------------

set arbiters [dict create]
foreach inst [$block getInsts] {
  set module [$inst getModule]
  if {[string match bank_arbiter* [$module getName]]} {
    dict lappend arbiters [$module getName] $inst
  }
}
if {[dict size $arbiters] != 6} {
  utl::error FLW 982 "the database holds [dict size $arbiters] bank arbiters, expected 6"
}

# Registers by name without the suffix of their synthesized type
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [lindex [split [$inst getName] $] 0] $inst
  }
}

# ----------------------------------------------------------------------------
# State before the change
# ----------------------------------------------------------------------------

log_cmd remove_fillers

set locations [dict create]
set masters   [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pin_map]

# ----------------------------------------------------------------------------
# Keep-out beside the core
# ----------------------------------------------------------------------------

# The top is placed with the engine's floorplan abstract, which obstructs
# M1 to M6 over the core only, and routes its own wires beside it. The
# ECO's route had put about 100 wire shapes there, and one met a top wire
# in the ECO top's LVS (run r19). The die outside the abstract's
# obstruction is therefore obstructed on those layers before the route.
set abstract [read_text $::env(ECO_ABSTRACT_LEF)]
if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\M} $abstract match obstructions]} {
  utl::error FLW 992 "no OBS section in $::env(ECO_ABSTRACT_LEF)"
}
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set keep_out {}
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  if {![regexp "LAYER $layer_name ;\\s*RECT\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s*;" \
      $obstructions match x0 y0 x1 y1]} {
    utl::error FLW 993 "no $layer_name obstruction in $::env(ECO_ABSTRACT_LEF)"
  }
  set covered [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
  lappend keep_out {*}[box_less_box $layer_name $die_box $covered]
}
obstruct_rectangles $keep_out
set outside [nets_in_rectangles $keep_out]
puts "ECO keep-out: [llength $keep_out] rectangles beside the core,\
  [dict size $outside] signal nets of the base route with wires there"

log_cmd global_route -start_incremental

# ----------------------------------------------------------------------------
# New arbiter logic
# ----------------------------------------------------------------------------

set parents    [dict create]
set count_nets [dict create]
set new_cells  {}
set new_flops  {}
set removed    0

dict for {module_name old_cells} $arbiters {
  set module      [[lindex $old_cells 0] getModule]
  set mod_inst    [$module getModInst]
  set parent      [$mod_inst getParent]
  set path        [$mod_inst getHierarchicalName]
  set parent_path [[$parent getModInst] getHierarchicalName]
  set plain       [string map {\\[ [ \\] ]} $module_name]
  set instance    [string map {\\[ [ \\] ]} [$mod_inst getName]]
  set parent_name [string map {\\[ [ \\] ]} [$parent getName]]

  lassign [netlist_module $base_netlist $plain] base_ports base_cells
  lassign [netlist_module $eco_netlist $plain] eco_ports eco_cells
  foreach {version text} [list base $base_netlist eco $eco_netlist] {
    if {![dict exists $parents $version $parent_name]} {
      lassign [netlist_module $text $parent_name] ports cells
      dict set parents $version $parent_name [list $cells [wire_pins $cells]]
    }
  }
  lassign [dict get $parents base $parent_name] base_parent_cells base_parent_pins
  lassign [dict get $parents eco $parent_name] eco_parent_cells eco_parent_pins
  set base_wires [port_wires [dict get $base_parent_cells $instance] $base_ports]
  set eco_wires  [port_wires [dict get $eco_parent_cells $instance] $eco_ports]

  # Old port nets, from the pins of the old cells that are still placed
  set port_nets [dict create]
  set old_inputs {}
  dict for {cell record} $base_cells {
    set inst [$block findInst [db_name $path $cell]]
    if {$inst eq "NULL"} continue
    dict for {pin bits} [lindex $record 1] {
      set bit [lindex $bits 0]
      if {[dict exists $base_ports [port_of $bit]]} {
        set iterm [$inst findITerm $pin]
        dict set port_nets $bit [$iterm getNet]
        if {[$iterm isInputSignal]} { lappend old_inputs [$iterm getNet] }
      }
    }
  }

  # Nets for the new ports. An input that the old logic read keeps its net.
  # An input that the new netlist loads into a register takes that
  # register's D net. Any other input (the read counts) takes the copy of
  # its wire nearest the new logic. A clock is joined after placement.
  set clock_bits {}
  dict for {cell record} $eco_cells {
    if {[dict exists [lindex $record 1] CLK]} {
      lappend clock_bits {*}[dict get [lindex $record 1] CLK]
    }
  }
  set nets         [dict create]
  set wire_bits    {}
  set moved_loads  {}
  set anchor_cells {}
  dict for {bit wire} $eco_wires {
    set direction [lindex [dict get $eco_ports [port_of $bit]] 0]
    if {$direction eq "output"} {
      if {[dict exists $port_nets $bit]} {
        set net [dict get $port_nets $bit]
      } else {
        # A bit that the base logic fed straight through (grant[0] from
        # want[0]) gets a net of its own, and its loads move from the input.
        set net [odb::dbNet_create $block [db_name $parent_path $wire]]
        if {$net eq "NULL"} {
          utl::error FLW 984 "net [db_name $parent_path $wire] exists already"
        }
        foreach iterm [database_loads $block $parent_path [dict get $base_wires $bit] \
                         $base_parent_cells $base_parent_pins] {
          if {[lsearch -exact $old_inputs [$iterm getNet]] < 0} {
            utl::error FLW 985 "load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of $bit\
              is on [[$iterm getNet] getName], not on an input of the old arbiter"
          }
          lappend moved_loads $iterm $net
          lappend anchor_cells [$iterm getInst]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend anchor_cells [$iterm getInst] }
      }
      dict set nets $bit $net
      continue
    }
    if {[lsearch -exact $clock_bits $bit] >= 0} continue
    if {[dict exists $port_nets $bit]} {
      set net [dict get $port_nets $bit]
    } else {
      set register ""
      foreach load [expr {[dict exists $eco_parent_pins $wire] ? [dict get $eco_parent_pins $wire] : {}}] {
        lassign $load cell pin
        if {$pin eq "D" && [string match DFF* [lindex [dict get $eco_parent_cells $cell] 0]]} {
          set register [db_name $parent_path [lindex [split $cell $] 0]]
        }
      }
      if {$register ne ""} {
        if {![dict exists $registers $register]} {
          utl::error FLW 986 "the database has no register $register for $bit"
        }
        set net [[[dict get $registers $register] findITerm D] getNet]
        dict set count_nets [$net getName] [list $wire $parent_path $parent]
      } else {
        lappend wire_bits $bit $wire
        continue
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend anchor_cells [$iterm getInst] }
    }
    dict set nets $bit $net
  }

  # The new cells go to the middle of the pins that they join, not to the
  # bank strips. The count registers, the conflict logic and the old grant
  # gates stand above the bank stacks (about 53, 173 um on the r15
  # database), 45 to 150 um from the strips, and the compare has no slack
  # for that distance.
  set anchor_x 0
  set anchor_y 0
  foreach inst $anchor_cells {
    lassign [centre $inst] x y
    set anchor_x [expr {$anchor_x + $x / [llength $anchor_cells]}]
    set anchor_y [expr {$anchor_y + $y / [llength $anchor_cells]}]
  }

  foreach {bit wire} $wire_bits {
    set best ""
    foreach iterm [database_loads $block $parent_path $wire $base_parent_cells $base_parent_pins] {
      set reach [distance [$iterm getInst] $anchor_x $anchor_y]
      if {$best eq "" || $reach < [lindex $best 0]} {
        set best [list $reach [$iterm getNet]]
      }
    }
    if {$best eq ""} {
      set rebuilt [register_wire $block $parent_path $wire $base_parent_cells]
      if {$rebuilt eq ""} {
        utl::error FLW 987 "no net in the base carries $wire for $bit of $path"
      }
      lassign $rebuilt inverter net fresh
      if {$fresh} {
        lappend new_cells $inverter
        puts "ECO $path: $wire rebuilt by [$inverter getName] from [[[$inverter findITerm A] getNet] getName]"
      }
      set best [list 0 $net]
    }
    dict set nets $bit [lindex $best 1]
    dict set count_nets [[lindex $best 1] getName] [list $wire $parent_path $parent]
    puts "ECO $path: $bit on [[lindex $best 1] getName]"
  }

  # Old cells out, with the nets that only they used
  set old_nets {}
  foreach inst $old_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend old_nets [[$iterm getNet] getName]
      }
    }
    puts "ECO removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    incr removed
  }
  set old_nets [lsort -unique $old_nets]
  foreach name $old_nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach {iterm net} $moved_loads {
    $iterm disconnect
    $iterm connect $net
  }

  # New cells. A flop becomes a scan flop of the same drive and Vt. The
  # grant gates lie on the conflict path, whose registers had 73 to 114 ps
  # of setup slack at SS in the base (run r15), so every new gate takes the
  # SLVT twin of its cell.
  set cells_here {}
  dict for {cell record} $eco_cells {
    lassign $record master pins
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      set master [format SDFHx%s_ASAP7_75t_%s $drive $vt]
    } else {
      regsub {_75t_[A-Z]+$} $master _75t_SL master
    }
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
      utl::error FLW 988 "no master $master for $cell of $path"
    }
    set inst [odb::dbInst_create $block $master_object [db_name $path $cell] 0 $module]
    dict for {pin bits} $pins {
      set bit [lindex $bits 0]
      if {[lsearch -exact $clock_bits $bit] >= 0} continue
      if {[regexp {^\d+'} $bit]} {
        utl::error FLW 989 "$cell of $path takes a constant on $pin"
      }
      if {![dict exists $nets $bit]} {
        dict set nets $bit [odb::dbNet_create $block [db_name $path $bit]]
      }
      [$inst findITerm $pin] connect [dict get $nets $bit]
    }
    if {[string match SDFH* $master]} {
      lappend new_flops $inst
    }
    $inst setLocation [expr {round($anchor_x)}] [expr {round($anchor_y)}]
    $inst setPlacementStatus PLACED
    lappend cells_here $inst
  }
  lappend new_cells {*}$cells_here

  foreach name $old_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr removed [remove_unloaded $block $net]
    }
  }
  puts [format "ECO %s: %d cells added at (%.2f, %.2f) um, beside %d pins" $path [llength $cells_here] \
    [ord::dbu_to_microns [expr {round($anchor_x)}]] [ord::dbu_to_microns [expr {round($anchor_y)}]] \
    [llength $anchor_cells]]
}

# ----------------------------------------------------------------------------
# Count buffers
# ----------------------------------------------------------------------------

# Each count now also feeds the six compares, up to 25 pins on a net whose
# driver was sized for its old loads (241 ps of slew at SS with placement
# estimates on the r15 database). A buffer takes the compares' pins, and the
# old loads keep the old driver to themselves.
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_SL]
dict for {name record} $count_nets {
  lassign $record wire parent_path parent
  set net   [$block findNet $name]
  set label [string map {[ _ ] {}} $wire]
  set branch [odb::dbNet_create $block $parent_path/${label}_branch]
  set buffer [odb::dbInst_create $block $buffer_master $parent_path/${label}_buffer 0 $parent]
  set x 0
  set y 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $new_cells [$iterm getInst]] >= 0} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] load_x load_y
    set x [expr {$x + $load_x / [llength $loads]}]
    set y [expr {$y + $load_y / [llength $loads]}]
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  puts "ECO [$buffer getName]: [llength $loads] pins of [$net getName]"
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Only the new cells move.
legalize_only $new_cells

# ----------------------------------------------------------------------------
# Clock and scan of the new flops
# ----------------------------------------------------------------------------

# Each new flop joins the clock leaf of the nearest register of its own
# scheduler, and follows the nearest chain flop on that leaf.
set links {}
set used  {}
foreach flop $new_flops {
  lassign [centre $flop] x y
  set parent [[$flop getModule] getModInst]
  set scheduler [[$parent getParent] getName]
  set best ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getModule] getName] ne $scheduler
        || [lsearch -exact $new_flops $inst] >= 0} continue
    set reach [distance $inst $x $y]
    if {$best eq "" || $reach < [lindex $best 0]} {
      set best [list $reach [[$inst findITerm CLK] getNet]]
    }
  }
  set leaf [lindex $best 1]
  [$flop findITerm CLK] connect $leaf

  # The neighbour's successor must sit right on its output, so that the
  # new flop can take its place without a hold buffer in between.
  set best ""
  foreach sink [$leaf getITerms] {
    set inst [$sink getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0
        || [lsearch -exact $used $inst] >= 0} continue
    set output [[$inst findITerm QN] getNet]
    set successor ""
    foreach pin [$output getITerms] {
      if {[[$pin getMTerm] getName] eq "SI" && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
        set successor $pin
      }
    }
    if {$successor eq ""} continue
    set reach [distance $inst $x $y]
    if {$best eq "" || $reach < [lindex $best 0]} {
      set best [list $reach $inst $successor]
    }
  }
  if {$best eq ""} {
    utl::error FLW 990 "no chain flop on [$leaf getName] for [$flop getName]"
  }
  lassign $best reach neighbour successor
  lappend used $neighbour

  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  [$flop findITerm SI] connect [[$neighbour findITerm QN] getNet]
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "scan_chain_[$flop getName]"]
    [$flop findITerm QN] connect $output
  }
  $successor disconnect
  $successor connect $output
  lappend links $flop $neighbour [$successor getInst] $leaf
}

set handle [open $::env(RESULTS_DIR)/6_1_scan_links.txt w]
puts $handle [format "%-5s %-5s %-60s %-60s %s" chain place flop follows precedes]
foreach {flop neighbour successor leaf} $links {
  lassign [chain_place $flop] chain place
  set line [format "%-5s %-5s %-60s %-60s %s" $chain $place [$flop getName] [$neighbour getName] [$successor getName]]
  puts $handle $line
  puts "ECO scan: $line"
  puts "ECO clock: [$flop getName] on [$leaf getName], [llength [$leaf getITerms]] pins"
}
close $handle

# ----------------------------------------------------------------------------
# Timing of the new paths
# ----------------------------------------------------------------------------

# The new grant gates lengthen the conflict path, so cells on any failing
# path take a faster Vt. Placement estimates come first, so that a new net
# is timed with a wire (in run r16 it had none, and the swap found nothing
# on a path that missed by 20.9 ps at sign-off). The extracted parasitics
# then replace them on every old net. A changed net keeps the parasitics of
# its old pins, so the warnings for pins that the SPEF no longer matches
# are suppressed. Routed parasitics of the changed nets exist only after
# detailed routing, and the sign-off run judges them.
suppress_message STA 1648
suppress_message STA 1650
suppress_message STA 1651
log_cmd estimate_parasitics -placement
log_cmd read_spef $start_dir/6_final.spef
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max

# With these estimates the engine's worst path read +0.91 ps after the
# swap, and the routed engine's sign-off read -20.7 ps on a grant path (run
# r18). The margin covers that gap on the new nets, and the base engine's
# own paths all have more slack (+26.3 ps).
log_cmd repair_timing -setup -setup_margin 25 -sequence vt_swap -skip_pin_swap

# repair_timing also sizes cells up. A wider cell stays where it stands if
# the sites beside it are free, and its nets are routed again. Otherwise it
# keeps its drive and takes only the new Vt, because no old cell may move.
# A second round of repair gained nothing on the r15 database.
set wider    {}
set outlines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  if {[[$inst getMaster] getWidth] != [[$db findMaster [dict get $masters $name]] getWidth]} {
    set box [$inst getBBox]
    lappend wider $inst
    lappend outlines [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x_min [$box xMin]
  set y_min [$box yMin]
  set x_max [$box xMax]
  set y_max [$box yMax]
  foreach outline $outlines {
    lassign $outline grown grown_x_min grown_y_min grown_x_max grown_y_max
    if {$inst ne $grown && $x_min < $grown_x_max && $x_max > $grown_x_min
        && $y_min < $grown_y_max && $y_max > $grown_y_min} {
      lappend blocked $grown
    }
  }
}
set regrown {}
foreach inst $wider {
  if {[lsearch -exact $blocked $inst] < 0} {
    lappend regrown $inst
    continue
  }
  regexp {_75t_[A-Z]+$} [[$inst getMaster] getName] vt
  regsub {_75t_[A-Z]+$} [dict get $masters [$inst getName]] $vt twin
  $inst swapMaster [$db findMaster $twin]
}
puts "ECO timing: [llength $wider] cells sized up, [llength $regrown] of them in place"
check_placement -verbose

set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}

report_worst_slack -max
report_worst_slack -min
report_tns
foreach flop $new_flops {
  report_checks -to [get_pins [$flop getName]/D] -path_delay min_max -format end
}

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
    puts "ECO moved $name"
    incr moved
  }
}
puts "ECO cells: [llength $new_cells] added, $removed removed, $moved moved, [llength $resized] resized"

# The frozen layout allows 400 new or moved cells.
if {[llength $new_cells] + $moved > 400} {
  utl::error FLW 991 "[llength $new_cells] cells added and $moved moved, over 400"
}

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

set regrown_nets {}
foreach inst $regrown {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend regrown_nets [[$iterm getNet] getName] }
  }
}
set dirty {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]
      && [lsearch -exact $regrown_nets $name] < 0} continue
  lappend dirty $net
}

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

route_changed_nets eco [concat $dirty [dict values $outside]]

set left_outside [nets_in_rectangles $keep_out]
if {[dict size $left_outside] > 0} {
  utl::error FLW 994 "[dict size $left_outside] nets have wires beside the core,\
    first [lindex [dict keys $left_outside] 0]"
}
puts "ECO keep-out: no signal wire beside the core"

report_design_area
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
