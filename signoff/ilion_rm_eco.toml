# ============================================================================
# ilion_rm_eco.toml : sign-off configuration of the ECO top level
# ============================================================================

include = ["signoff/ilion_rm.limits.toml", "signoff/ilion_rm_sources.toml"]
design  = "designs/ilion_rm_eco.json"

# The top holds eight engines' layouts, about ten times the engine's, so
# every tool's time-out is lengthened.
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

# The top's own logic is not changed by the ECO, so its netlist is the base
# synthesis. Its layout is the eco flow variant, which merges the ECO
# engine's GDS.
[vars]
variant = "eco"

[files]
synth = "build/ilion_rm/synth.v"
odb   = "build/ilion_rm/results/asap7/ilion_rm/$variant/6_final.odb"
gds   = "build/ilion_rm/results/asap7/ilion_rm/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/ilion_rm/results/asap7/ilion_rm/trim/6_final.odb"
keep   = ["netlist", "placement", "clock_tree", "pins", "outline"]
reason = "the ECO changes only the inside of the engines, whose abstract and pins stay as placed"

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_moved"
max    = 400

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

# Hardened engine. The LEF is the abstract that the top was placed with,
# whose pins the engine's floorplan fixed and the ECO kept. Liberty and GDS
# come from the ECO engine, one Liberty file per corner, and the levels
# check reads the ECO engine's own run.
[[macro]]
name   = "sector_engine"
lef    = "build/ilion_rm/views/sector_engine.lef"
gds    = "build/sector_engine/views_eco/sector_engine.gds"
lib    = { slow = "build/sector_engine/views_eco/sector_engine_slow.lib", fast = "build/sector_engine/views_eco/sector_engine_fast.lib", typical = "build/sector_engine/views_eco/sector_engine_typical.lib" }
report = "build/signoff/sector_engine_eco/report.json"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# Scan ports carry no data in functional mode. They keep the shift budget,
# 40% of the period, against clk_core.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through a synchronizer in every domain that reads it"

[[crossing]]
scheme = "reset"
from   = ["u_clock_control.core_reset"]
modes  = ["func"]
reason = "the core reset flop, which the ring side samples through its own synchronizer to set the sticky reload bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_registers.core_ack", "u_core_registers.reload_pending", "u_register_ring.reload_ack", "u_register_ring.ring_req"]
reason = "four-phase handshake and reload flags between the ring and core domains, each into a two-stage synchronizer"

# Address, write data and write strobe stay steady while ring_req is high,
# and the core loads them only after req_sync rises. The read data stays
# steady while core_ack is high, and the ring loads it after ack_sync rises.
[[crossing]]
scheme = "qualified"
from   = ["u_register_ring.ring_address", "u_register_ring.ring_wdata", "u_register_ring.ring_write"]
to     = ["u_core_registers.*"]
reason = "handshake fields, held while ring_req is high and taken under req_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_core_registers.core_rdata"]
to     = ["u_register_ring.response_data"]
reason = "read data, held while core_ack is high and taken under ack_sync"

# The engines' scan multiplexers are inside their macros, where scan_en
# holds them on the functional input in this mode.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_sector*.scan_in"]
modes  = ["func"]
reason = "scan inputs, which only shift with scan_en high in the shift mode"

# ----------------------------------------------------------------------------
# Reserved fields
# ----------------------------------------------------------------------------

# Bits 28:0 of each candidate word are reserved. The dispatcher passes them
# to the engines, which do not read them.
[[allow]]
what   = "unread_input"
reason = "reserved bits of the two candidate words, by the interface specification"
names  = [
  "cand_data[0]", "cand_data[1]", "cand_data[2]", "cand_data[3]", "cand_data[4]", "cand_data[5]",
  "cand_data[6]", "cand_data[7]", "cand_data[8]", "cand_data[9]", "cand_data[10]", "cand_data[11]",
  "cand_data[12]", "cand_data[13]", "cand_data[14]", "cand_data[15]", "cand_data[16]", "cand_data[17]",
  "cand_data[18]", "cand_data[19]", "cand_data[20]", "cand_data[21]", "cand_data[22]", "cand_data[23]",
  "cand_data[24]", "cand_data[25]", "cand_data[26]", "cand_data[27]", "cand_data[28]", "cand_data[64]",
  "cand_data[65]", "cand_data[66]", "cand_data[67]", "cand_data[68]", "cand_data[69]", "cand_data[70]",
  "cand_data[71]", "cand_data[72]", "cand_data[73]", "cand_data[74]", "cand_data[75]", "cand_data[76]",
  "cand_data[77]", "cand_data[78]", "cand_data[79]", "cand_data[80]", "cand_data[81]", "cand_data[82]",
  "cand_data[83]", "cand_data[84]", "cand_data[85]", "cand_data[86]", "cand_data[87]", "cand_data[88]",
  "cand_data[89]", "cand_data[90]", "cand_data[91]", "cand_data[92]",
]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports only"
