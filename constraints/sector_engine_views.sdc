# ============================================================================
# sector_engine_views.sdc : engine constraints for its timing views
# ============================================================================
# Units are ps and fF, as in the ASAP7 Liberty.

# The views are written without a driving cell on the inputs. With one,
# write_timing_model counts the driver's delay into every arc from the clock
# pin, which would make the engine look slower for setup and faster for hold
# than it is. Scan ports are left free, so the views carry both the
# functional and the shift arcs.

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 1040 [get_ports clk_core]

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
# Port load
# ----------------------------------------------------------------------------

set_load 5 [all_outputs]
