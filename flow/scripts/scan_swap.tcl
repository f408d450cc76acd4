# ============================================================================
# scan_swap.tcl : plain flops replaced by scan flops
# ============================================================================

# Every DFFHQNx<n> becomes SDFHx<n> of the same Vt, with SE on scan_en and
# SI left open until the chains are stitched after global placement. Both
# cells store the inverse of D on QN, so the function with SE low is
# unchanged. Flops with an asynchronous reset (the reset synchronizers) have
# no scan twin and stay as they are.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 930 "the netlist has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([LRS]L?)$} $master_name -> drive vt]} {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_name [format "SDFHx%s_ASAP7_75t_%s" $drive $vt]
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 931 "no scan master $scan_name for [$inst getName]"
  }

  # swapMaster refuses a master with more pins, so the instance is made
  # again under its own name and module, and its nets are joined by pin name.
  set name   [$inst getName]
  set module [$inst getModule]
  set status [$inst getPlacementStatus]
  set origin [$inst getLocation]
  set orient [$inst getOrient]
  set nets   {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name 0 $module]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
  if {$status ne "NONE"} {
    $inst setOrient $orient
    $inst setLocation {*}$origin
    $inst setPlacementStatus $status
  }
  incr swapped
}

puts "Scan swap: $swapped flops replaced by SDFH"
dict for {name count} $kept {
  puts "Scan swap: $count $name kept without scan"
}
