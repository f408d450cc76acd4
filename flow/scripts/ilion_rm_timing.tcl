# ============================================================================
# ilion_rm_timing.tcl : placed top setup timing at SS
# ============================================================================

# The engines have no Liberty yet, so paths into and out of them end
# unconstrained and only the top's own paths are timed.

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}

read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TOP_SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_timing_ss.rpt
set paths  $::env(REPORTS_DIR)/3_worst_paths_ss.txt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

report_tns
report_wns
report_worst_slack -max
report_tns > $report
report_wns >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1 >> $report

# ----------------------------------------------------------------------------
# Ten worst endpoints
# ----------------------------------------------------------------------------

set out [open $paths w]
puts $out [format "%-8s %-6s %-60s %s" slack depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set depth 0
  foreach pin [[$path_end path] pins] {
    if {![$pin is_top_level_port] && [$pin is_driver]} { incr depth }
  }
  set start [get_full_name [[[$path_end path] start_path] pin]]
  set end   [get_full_name [$path_end pin]]
  puts $out [format "%-8.1f %-6d %-60s %s" [sta::time_sta_ui [$path_end slack]] $depth $start $end]
}
close $out
puts [exec cat $paths]
