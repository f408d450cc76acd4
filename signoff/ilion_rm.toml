# ============================================================================
# ilion_rm.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/ilion_rm.limits.toml"
design  = "designs/ilion_rm.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/ilion_rm/results/asap7/ilion_rm/base/1_synth.v"
odb   = "build/ilion_rm/results/asap7/ilion_rm/base/6_final.odb"
gds   = "build/ilion_rm/results/asap7/ilion_rm/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ilion_rm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ilion_rm_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through its own domain's synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports only"
