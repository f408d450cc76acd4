# ============================================================================
# ilion_rm_repair.sdc : top level constraints for the repair stage
# ============================================================================
# Units are ps and fF, as in the ASAP7 Liberty.

source [file join [file dirname [info script]] ilion_rm_flow.sdc]

# ----------------------------------------------------------------------------
# Early derate on the engines' timing views
# ----------------------------------------------------------------------------

# Each clock-to-output arc of an engine's Liberty view is taken from the
# late path behind the output. The ASAP7 Liberty's pin-capacitance ranges
# put that path about 4% above the early one with no derate at all (9.1 ps
# at FF and 17.0 ps at SS on u_sector3/trk_data in run r16), so hold on
# paths that the engines launch read better through the views than in flat
# timing of both netlists. For repair, the early cell derate of the eight
# engine instances is therefore 0.95 / 1.04 = 0.912 in place of 0.95, so
# that hold is repaired as flat timing reads it. Sign-off's functional SDC
# keeps 0.95: the derate is a repair margin, not a sign-off constraint.
set_timing_derate -early -cell_delay 0.912 [get_cells {u_sector0 u_sector1 u_sector2 u_sector3 u_sector4 u_sector5 u_sector6 u_sector7}]
