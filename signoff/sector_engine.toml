# ============================================================================
# sector_engine.toml : sign-off configuration of the sector engine
# ============================================================================

include = "signoff/sector_engine.limits.toml"
design  = "designs/sector_engine.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/sector_engine/results/asap7/sector_engine/base/1_2_yosys.v"
odb   = "build/sector_engine/results/asap7/sector_engine/base/6_final.odb"
gds   = "build/sector_engine/results/asap7/sector_engine/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sector_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sector_engine_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top level takes 60% of the period on each side of an engine port in
# functional mode, and 40% of the 10 ns shift period.

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"
