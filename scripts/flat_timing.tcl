# ============================================================================
# flat_timing.tcl : whole-hierarchy timing of one mode and corner
# ============================================================================

# Run in sta by make flat-timing, once for each mode and corner, with the
# inputs named in the environment (FLAT_*).

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# Warnings and errors of a reader are captured, printed and counted, because
# a name that the reader skips would otherwise leave a net unannotated or a
# constraint unapplied without failing the run.
proc quietly {what script} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  set problems [regexp -all -line {^(Warning|Error)} $text]
  if {$text ne ""} { puts -nonewline $text }
  if {$status} {
    puts "Error: [regsub {^Error: } $message {}]"
    incr problems
  }
  verdict [expr {$problems == 0}] "$what: $problems warnings or errors"
  return [expr {$status == 0}]
}

set started [clock seconds]
proc finish {} {
  global failures started
  puts "flat_timing: $failures failed, [expr {[clock seconds] - $started}] s"
  exit [expr {$failures > 0}]
}

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
puts "flat_timing: mode $mode, corner $corner"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set libraries       $::env(FLAT_LIBS)
set top_netlist     $::env(FLAT_TOP_NETLIST)
set engine_netlist  $::env(FLAT_ENGINE_NETLIST)
set top_spef        $::env(FLAT_TOP_SPEF)
set engine_spef     $::env(FLAT_ENGINE_SPEF)
set constraints     $::env(FLAT_SDC)

set missing {}
foreach file [concat $libraries $top_netlist $engine_netlist $top_spef $engine_spef $constraints] {
  if {![file readable $file]} { lappend missing $file }
}
verdict [expr {[llength $libraries] > 0 && [llength $constraints] > 0}] \
  "[llength $libraries] Liberty files and [llength $constraints] SDC files given"
verdict [expr {[llength $missing] == 0}] "missing inputs: [llength $missing] $missing"
if {$failures > 0} { finish }

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# STA-1212 flags output pins with timing groups in the kit's Liberty; the
# flow loads the same files with the same message.
suppress_msg 1212

# The kit's clock gates put a condition on ENA and SE on their falling clock
# arc. With a gate held open, as in shift, the timer then passes no rising
# clock edge through it. The condition is removed in a copy of each such
# file, as the sign-off timing does.
set work_folder $::env(FLAT_WORK)
file mkdir $work_folder

proc timer_view {file} {
  global work_folder
  if {[file extension $file] ne ".lib"} {
    return $file
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    return $file
  }
  set copy [file join $work_folder [file tail $file]]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

foreach library $libraries {
  set view [timer_view $library]
  if {![quietly "read_liberty [file tail $library]" [list read_liberty $view]]} { finish }
}

if {![quietly "read_verilog [file tail $engine_netlist]" [list read_verilog $engine_netlist]]} { finish }
if {![quietly "read_verilog [file tail $top_netlist]" [list read_verilog $top_netlist]]} { finish }

# An unknown cell must stop the link rather than become a black box.
quietly "link_design ilion_rm" {link_design -no_black_boxes ilion_rm}
if {$failures > 0} { finish }

# Engine instances of the top, each linked to the engine's netlist and not
# to a timing model of the engine
set engines {}
set models {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "sector_engine"} {
    lappend engines [get_full_name $instance]
    if {[$instance is_leaf]} { lappend models [get_full_name $instance] }
  }
}
set engines [lsort $engines]
verdict [expr {[llength $engines] == 8}] "[llength $engines] sector_engine instances, 8 planned: $engines"
verdict [expr {[llength $models] == 0}] "engine instances linked to a Liberty model: [llength $models] $models"

# Leaf instances without a Liberty cell
set unlinked {}
set leaf_count 0
set leaves [sta::network_leaf_instances]
foreach instance $leaves {
  incr leaf_count
  if {[$instance liberty_cell] eq "NULL"} { lappend unlinked [get_full_name $instance] }
}
verdict [expr {[llength $unlinked] == 0}] \
  "leaf instances without a Liberty cell: [llength $unlinked] of $leaf_count [lrange $unlinked 0 4]"
if {$failures > 0} { finish }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The top's file goes first. Each engine's port nets then join the network
# that the top's file made for the net above them, while reading the top
# last would replace those networks with the top's part alone.
#
# A flat layout with slashes in its names is extracted with the divider |.
# The Verilog reader keeps such a slash as an escaped character (\/), so a
# copy of that file is read, with every slash escaped and the divider /.
proc readable_spef {file name} {
  global work_folder
  set stream [open $file]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $stream
  if {$divider eq "/"} {
    return $file
  }
  set copy [file join $work_folder $name.spef]
  exec sed -e {/^\*DIVIDER/!s@\([^\\]\)/@\1\\/@g} -e {s@^\*DIVIDER |@*DIVIDER /@} $file > $copy
  return $copy
}

set top_spef [readable_spef $top_spef top]
if {![quietly "read_spef [file tail $top_spef]" [list read_spef $top_spef]]} { finish }

set engine_spef [readable_spef $engine_spef engine]
foreach engine $engines {
  if {![quietly "read_spef -path $engine" [list read_spef -path $engine $engine_spef]]} { finish }
}
file delete -force [file join $work_folder top.spef] [file join $work_folder engine.spef]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The tree is built, as at sign-off, so the SDC's port budgets take their
# reference pins from the propagated clocks.
set ::clock_tree_built 1

# The port budgets count from the mean clock arrival of the top's
# registers. The sign-off of the top sees the engines as blocks and leaves
# them out of that mean. Flat, the budget helper finds the engines' own
# registers too, and its reference moved 12.7 ps earlier (hold -11.5 ps on
# cand_data[38] where the top's sign-off read +1.2 ps, run r28). Each time
# an SDC sources the helper, its register list is cut to the top's own.
set ::flat_engines $engines
proc top_registers_only {command code result operation} {
  if {[file tail [lindex $command 1]] ne "sdc.tcl" || [info commands ::clock_arrival::latencies] eq ""} {
    return
  }
  if {[info commands ::clock_arrival::every_latency] ne ""} {
    rename ::clock_arrival::every_latency {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} {
    set found [::clock_arrival::every_latency $skip]
    set kept {}
    dict for {clock pins} $found {
      dict for {pin corners} $pins {
        set instance [lindex [split [sta::get_full_name $pin] /] 0]
        if {$instance in $::flat_engines} continue
        dict set kept $clock $pin $corners
      }
    }
    return $kept
  }
  puts "NOTE  port budgets from the mean clock arrival of the top's own registers"
}
trace add execution source leave top_registers_only
cd $::env(FLAT_ROOT)
foreach file $constraints {
  if {![quietly "read_sdc [file tail $file]" [list source $file]]} { finish }
}

set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# The timer lists every driver without parasitics, unused outputs and open
# ports included. Only drivers with a load count, as at sign-off. A listed
# name that cannot be found again is counted as loaded.
proc load_count {name} {
  set object [get_ports -quiet $name]
  if {$object ne ""} {
    set object [sta::get_port_pin $object]
  } else {
    set object [get_pins -quiet $name]
  }
  if {$object eq ""} {
    return -1
  }
  set loads 0
  foreach vertex [$object vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { incr loads }
    }
    $edges finish
  }
  return $loads
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated ""
set partial ""
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
verdict [expr {$unannotated ne "" && $partial ne ""}] "annotation report read"
if {$failures > 0} { finish }

# The eight engines and the top list about 6,000 drivers without loads
# (the tree's dummy loads, unused bank outputs, reserved inputs), so each
# name is looked up. Above 20,000 a whole netlist has no parasitics, and
# every listed driver counts as loaded.
set listed [lrange [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $annotation] 1] "\n"] 0 end-1]
if {$unannotated > 20000} {
  set loaded $unannotated
  set unused "not counted"
} else {
  set loaded 0
  set unused 0
  set examples {}
  foreach name $listed {
    set name [string trim $name]
    if {[load_count $name] == 0} {
      incr unused
    } else {
      incr loaded
      if {[llength $examples] < 5} { lappend examples $name }
    }
  }
}
puts "NOTE  drivers without parasitics and without loads: $unused"
verdict [expr {$loaded == 0 && $partial == 0}] \
  "loaded drivers without parasitics: $loaded, partially annotated: $partial [expr {$loaded > 0 && $unannotated <= 20000 ? $examples : ""}]"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Setup includes recovery and gating setup, hold includes removal and gating
# hold, as the checks are enabled above.
proc slack_figures {side} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {abs($worst) > 1.0} {
    return [list "" ""]
  }
  return [list [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

lassign [slack_figures max] setup_worst setup_total
lassign [slack_figures min] hold_worst hold_total
verdict [expr {$setup_worst ne "" && $hold_worst ne ""}] "constrained setup and hold paths found"
if {$setup_worst eq "" || $hold_worst eq ""} { finish }

verdict [expr {$setup_worst >= 0}] [format "setup %s %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $setup_worst $setup_total]
verdict [expr {$hold_worst >= 0}]  [format "hold  %s %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $hold_worst $hold_total]
puts [format "RESULT %-5s %-6s %10.1f %12.1f %10.1f %12.1f" $mode $corner $setup_worst $setup_total $hold_worst $hold_total]

# The worst path of each side is printed whether it passes or not, so that
# it can be set beside the sign-off's path through the engine views.
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 1

finish
