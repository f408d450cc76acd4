# ============================================================================
# sector_engine.toml : sign-off configuration of the sector engine
# ============================================================================

include = "signoff/sector_engine.limits.toml"
design  = "designs/sector_engine.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

# The routed engine is signed off after its repair stage, which writes a
# flow variant of its own. The base variant is judged with -D variant=base.
[vars]
variant = "repair"

[files]
synth = "build/sector_engine/results/asap7/sector_engine/base/1_2_yosys.v"
odb   = "build/sector_engine/results/asap7/sector_engine/$variant/6_final.odb"
gds   = "build/sector_engine/results/asap7/sector_engine/$variant/6_final.gds"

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

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

# The candidate word's reserved bits (28:0) and its sector field (63:61),
# which the top fills in and the engine does not need, and the sector bits
# (31:29) of each hit lane word, which the router drives to 0.
[[allow]]
what   = "unread_input"
reason = "reserved and sector fields of the candidate and hit lane words, by the interface specification"
names  = [
  "cand_data[0]", "cand_data[1]", "cand_data[2]", "cand_data[3]", "cand_data[4]", "cand_data[5]",
  "cand_data[6]", "cand_data[7]", "cand_data[8]", "cand_data[9]", "cand_data[10]", "cand_data[11]",
  "cand_data[12]", "cand_data[13]", "cand_data[14]", "cand_data[15]", "cand_data[16]", "cand_data[17]",
  "cand_data[18]", "cand_data[19]", "cand_data[20]", "cand_data[21]", "cand_data[22]", "cand_data[23]",
  "cand_data[24]", "cand_data[25]", "cand_data[26]", "cand_data[27]", "cand_data[28]", "cand_data[61]",
  "cand_data[62]", "cand_data[63]", "cand_data[64]", "cand_data[65]", "cand_data[66]", "cand_data[67]",
  "cand_data[68]", "cand_data[69]", "cand_data[70]", "cand_data[71]", "cand_data[72]", "cand_data[73]",
  "cand_data[74]", "cand_data[75]", "cand_data[76]", "cand_data[77]", "cand_data[78]", "cand_data[79]",
  "cand_data[80]", "cand_data[81]", "cand_data[82]", "cand_data[83]", "cand_data[84]", "cand_data[85]",
  "cand_data[86]", "cand_data[87]", "cand_data[88]", "cand_data[89]", "cand_data[90]", "cand_data[91]",
  "cand_data[92]", "cand_data[125]", "cand_data[126]", "cand_data[127]", "hit_data[29]", "hit_data[30]",
  "hit_data[31]", "hit_data[61]", "hit_data[62]", "hit_data[63]",
]
