# ============================================================================
# sector_engine_views.tcl : engine timing view of one corner, and LEF
# ============================================================================

# One corner per session. With several corners loaded, write_timing_model
# gives the fast view the slow corner's clock-to-output delays, which hides
# hold misses at the top.

set corner  $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
set libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]

foreach library $::env($libraries) {
  read_liberty $library
}
# VIEW_STAGE names an earlier database (4_cts) for provisional views, which
# are timed with placement parasitics.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(ENGINE_SDC_VIEWS)
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The model is written before any other timing in the session. Written
# after report_checks, every clock-to-output arc kept the output buffer's
# delay into the 5 fF port load of the views' SDC (6.2 ps at FF, 11.6 ps
# at SS on u_sector3/trk_data in run r16), although the top adds its own
# load, and hold from the engines read better through the views than flat.
write_timing_model -library_name sector_engine_$corner $out_dir/sector_engine_$corner.lib.tmp

# Mean latency of the engine's registers, which the top's tree allows for
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set latency [mean_clock_arrival clk_core]
puts [format "Engine views: %s corner, mean register latency %.1f ps" $corner $latency]
set handle [open $out_dir/sector_engine_latency_$corner.txt w]
puts $handle [format "%s %.1f" $corner $latency]
close $handle

report_checks -path_delay min_max -format end -group_path_count 5

# Input ramps
# The model's setup and hold arcs are scalars, taken at the ramp of the
# BUFx4 that the engine's own sign-off puts on every input (about 14 ps at
# SS). A slow ramp from the top would pass unseen, as the 503 ps ramp into
# u_sector3 did in run r15 (flat timing 152 ps worse than the view). Every
# data input therefore gets a maximum transition, which the top's repair
# and sign-off then hold.
set max_transition $::env(ENGINE_INPUT_MAX_TRANSITION)
set handle [open $out_dir/sector_engine_$corner.lib.tmp]
set lines [split [read $handle] "\n"]
close $handle
set output {}
set pin ""
set limited 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set pin $name }
  lappend output $line
  if {[regexp {^\s*direction : input;} $line] && $pin ne "clk_core"} {
    lappend output "      max_transition : $max_transition;"
    incr limited
  }
}
set handle [open $out_dir/sector_engine_$corner.lib w]
puts -nonewline $handle [join $output "\n"]
close $handle
file delete $out_dir/sector_engine_$corner.lib.tmp
puts "Engine views: max_transition $max_transition ps on $limited input pins"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/sector_engine.lef
  write_verilog $out_dir/sector_engine.v
}
