# ============================================================================
# sector_engine_flow.sdc : sector engine constraints for place and route
# ============================================================================
# Units are ps and fF, as in the ASAP7 Liberty.

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 1040 [get_ports clk_core]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# Flow only: hold at the bank inputs read 27 ps worse after detailed routing
# than at global route (run r13), and the banks need 50 ps of hold at every
# corner. Repair aims 22 ps higher there.
set_clock_uncertainty -hold 30 [get_pins -hierarchical */u_ram/clk]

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

# scan_en and scan_mode are left free here, unlike in the sign-off modes.
# Shift paths through the scan multiplexers and the clock gates' test enable
# then get hold repair at this period, which also covers the 10 ns shift mode.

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

# Flow only: the minimum input delay of the data inputs is 20 ps below the
# sign-off modes' zero. Hold from hit_data into the hit writer's lane
# registers read -2.0 ps at sign-off after routing, where repair had aimed
# at +15 ps (run r14), as at the bank inputs above.

# Hit lanes
set_input_delay  {*}$outside -max 624 [get_ports {hit_valid[*] hit_data[*]}]
set_input_delay  {*}$outside -min -20 [get_ports {hit_valid[*] hit_data[*]}]

# Candidate pairs
set_input_delay  {*}$outside -max 624 [get_ports {cand_valid[*] cand_data[*]}]
set_input_delay  {*}$outside -min -20 [get_ports {cand_valid[*] cand_data[*]}]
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
set_input_delay  {*}$outside -max 624 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]

# scan_en and scan_mode are static in both sign-off modes. Their trees reach
# every scan flop and clock gate, and a functional budget would only make
# repair size them for a period that they never see.
set_input_delay  {*}$outside -max 0 [get_ports {scan_en scan_mode}]
set_input_delay  {*}$outside -min 0 [get_ports {scan_en scan_mode}]
set_output_delay {*}$outside -max 624 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
