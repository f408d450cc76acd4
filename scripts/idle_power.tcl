# ============================================================================
# idle_power.tcl : standard-cell power of a netlist from simulated activity
# ============================================================================

# No clock is defined, so that every pin takes its activity from the
# simulation. A defined clock would make the timer run each gated clock pin
# at the full rate whatever the simulation shows.

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

# Port drivers and loads of the functional mode
source $::env(POWER_PORTS)

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# One line per pin: name without escapes, transitions per second, share of
# time high. Names are compared without escapes, so a flat netlist, whose
# instance names hold the hierarchy, matches the simulation as well as a
# hierarchical one.
set stream [open $::env(POWER_ACTIVITY) r]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name density duty
  set activity($name) [list $density $duty]
}
close $stream

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

foreach port [get_ports *] {
  set name [plain_name $port]
  if {[get_property $port direction] eq "input" && [info exists activity($name)]} {
    sta::set_power_input_port_activity $port {*}$activity($name)
  }
}

# ----------------------------------------------------------------------------
# Sum over standard cells, macros apart
# ----------------------------------------------------------------------------

set macros $::env(POWER_MACROS)
set cells 0
set macro_count 0
set pins 0
set annotated 0
set missed {}
set counted {}

foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[lsearch -exact $macros $cell] >= 0} {
    incr macro_count
    continue
  }
  if {[$inst liberty_cell] eq "NULL"} {
    if {[llength [get_pins -quiet -of_objects $inst]] > 0 && ![info exists unknown($cell)]} {
      puts "POWER ERROR no Liberty for $cell"
      set unknown($cell) 1
    }
    continue
  }
  lappend counted $inst
  incr cells
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set name [plain_name $pin]
    if {[info exists activity($name)]} {
      sta::set_power_pin_activity $pin {*}$activity($name)
      incr annotated
    } elseif {[llength $missed] < 5} {
      lappend missed $name
    }
  }
}

set scene [sta::cmd_scene]
set internal 0.0
set switching 0.0
set leakage 0.0
set table [open $::env(POWER_INSTANCES) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
foreach inst $counted {
  set power [sta::instance_power $inst $scene]
  puts $table [join [list [plain_name $inst] [get_property $inst ref_name] {*}[lrange $power 0 2]] \t]
  set internal  [expr {$internal  + [lindex $power 0]}]
  set switching [expr {$switching + [lindex $power 1]}]
  set leakage   [expr {$leakage   + [lindex $power 2]}]
}
close $table

# ----------------------------------------------------------------------------
# Results for the caller
# ----------------------------------------------------------------------------

puts "POWER cells $cells"
puts "POWER macros $macro_count"
puts "POWER pins $pins"
puts "POWER annotated $annotated"
puts "POWER unannotated_examples $missed"
puts [format "POWER internal_w %.6e" $internal]
puts [format "POWER switching_w %.6e" $switching]
puts [format "POWER leakage_w %.6e" $leakage]
puts [format "POWER total_w %.6e" [expr {$internal + $switching + $leakage}]]
