# ============================================================================
# ilion_rm_shift.sdc : top level scan shift mode constraints
# ============================================================================
# Units are ps and fF, as in the ASAP7 Liberty.

# ----------------------------------------------------------------------------
# Shift clocks, 100 MHz on both clock pins
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_ring}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_ring}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------

# Shift holds scan_en high, so every chain shifts, and scan_mode high, so
# every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports {rst_core_n rst_ring_n}]

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, 40% of the shift period
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# Chains 0 to 3 and the engines' chains shift on clk_core
set core_chains {}
for {set chain 0} {$chain < 37} {incr chain} {
  if {$chain != 4} { lappend core_chains $chain }
}
set core_scan_in  [get_ports [lmap chain $core_chains {format "scan_in\[%d\]" $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format "scan_out\[%d\]" $chain}]]

set_input_delay  {*}$core_outside -max 4000 $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_input_delay  {*}$core_outside -max 4000 [get_ports {hit_* cand_*}]
set_input_delay  {*}$core_outside -min 0    [get_ports {hit_* cand_*}]
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out
set_output_delay {*}$core_outside -max 4000 [get_ports {trk_*}]
set_output_delay {*}$core_outside -min 0    [get_ports {trk_*}]

# Chain 4 and the ring ports on clk_ring
set_input_delay  {*}$ring_outside -max 4000 [get_ports {ring_in_* scan_in[4]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in_* scan_in[4]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_* scan_out[4]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_* scan_out[4]}]

# ----------------------------------------------------------------------------
# Crossings between the two shift clocks
# ----------------------------------------------------------------------------

# Functional crossings stay in the netlist in shift. They keep the same
# bound as in functional mode and no hold check between unrelated clocks.
set_max_delay 1040 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 1040 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
