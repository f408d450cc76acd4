# ============================================================================
# sector_engine_func.sdc : sector engine functional mode constraints
# ============================================================================
# Units are ps and fF, as in the ASAP7 Liberty.

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 1040 [get_ports clk_core]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram7_256x32 view exists only at the typical corner, so its arcs
# take a 10% derate in place of a slow and a fast view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------

# The top drives scan_en low outside scan test, so the scan multiplexers
# select functional data and no shift path is timed in this mode.
set_case_analysis 0 [get_ports scan_en]

# scan_mode is the test enable of every clock gate. It is low in functional
# operation, so each gate opens only on its own enable.
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, 624 ps (60% of the period) outside the engine
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Hit lanes
set_input_delay  {*}$outside -max 624 [get_ports {hit_valid[*] hit_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {hit_valid[*] hit_data[*]}]

# Candidate pairs
set_input_delay  {*}$outside -max 624 [get_ports {cand_valid[*] cand_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {cand_valid[*] cand_data[*]}]
set_output_delay {*}$outside -max 624 [get_ports cand_ready]
set_output_delay {*}$outside -min 0   [get_ports cand_ready]

# Tracks
set_output_delay {*}$outside -max 624 [get_ports {trk_valid[*] trk_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {trk_valid[*] trk_data[*]}]

# Crossing count, configuration and scrub request
set_input_delay  {*}$outside -max 624 [get_ports {bx_count[*] cfg_* scrub_req}]
set_input_delay  {*}$outside -min 0   [get_ports {bx_count[*] cfg_* scrub_req}]

# Status
set_output_delay {*}$outside -max 624 [get_ports {sts_* busy hit_ready}]
set_output_delay {*}$outside -min 0   [get_ports {sts_* busy hit_ready}]

# Reset, synchronous to clk_core
set_input_delay  {*}$outside -max 624 [get_ports rst_core]
set_input_delay  {*}$outside -min 0   [get_ports rst_core]

# Scan
set_input_delay  {*}$outside -max 624 [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$outside -max 624 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
