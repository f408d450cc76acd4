# ============================================================================
# config.mk : top level OpenROAD-flow-scripts settings
# ============================================================================

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/scripts

export DESIGN_NAME     = ilion_rm
export DESIGN_NICKNAME = ilion_rm
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The engine sources are read for its ports only. The engine is hardened on
# its own and stays a black box at this level.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(TOP_ROOT)/rtl/engine/*.sv)) \
                            $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
export SYNTH_BLACKBOXES   = sector_engine

# The flow SDC leaves scan_en and scan_mode free; sign-off reads the func
# and shift SDC files.
export SDC_FILE  = $(TOP_ROOT)/constraints/ilion_rm_flow.sdc
export FLOW_SDC := $(SDC_FILE)

# The banks sit inside the engines; their views are needed to read the RTL.
# The engine is placed from an abstract written from its own floorplan,
# which already has the routed engine's pins. Its timing views exist once
# the engine is routed. Until then paths into it are not timed, and from
# the clock tree on they are required.
ENGINE_LEF   := $(TOP_ROOT)/build/ilion_rm/views/sector_engine.lef
ENGINE_VIEWS := $(TOP_ROOT)/build/sector_engine/views

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(ENGINE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(wildcard $(ENGINE_VIEWS)/sector_engine_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(wildcard $(ENGINE_VIEWS)/sector_engine_fast.lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Array flops keep the RTL's word names
export SYNTH_CANONICALIZE_TCL  = $(TOP_FLOW)/synth_memories.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Eight engines stand in two rows of four. The top row keeps R0 and the
# bottom row is mirrored (MX), so all engine pins face the band between the
# rows. Columns start on a 0.432 um grid (8 sites, 9 M5 tracks), which keeps
# the engines' M5 pins on track.
#
#   core width  = strip + 4 engine widths + 3 channels + strip, each column
#                 start rounded up to the grid, then rounded up to a site
#   core height = 2 engine heights + band, the top row rounded up to a row
#   die         = core + 1.08 um margin on every side
#
# The engine outline is read from its abstract, so the die follows the
# engine whenever the abstract is rewritten. An engine of 115.884 x
# 184.140 um places the columns at x = 11.232, 138.240, 265.248 and
# 392.256 um, with channels of 11.124 um, strips of 10.152 and 10.044 um
# and a band of 40.230 um, in a die of 519.264 x 410.670 um.
export TOP_CORE_MARGIN   = 1.08
export TOP_STRIP_WIDTH   = 10.0
export TOP_CHANNEL_WIDTH = 11.0
export TOP_BAND_HEIGHT   = 40.0
export TOP_COLUMN_GRID   = 0.432
export TOP_SITE_WIDTH    = 0.054
export TOP_ROW_HEIGHT    = 0.27

TOP_OUTLINE := $(shell awk -v m=$(TOP_CORE_MARGIN) -v s=$(TOP_STRIP_WIDTH) \
  -v c=$(TOP_CHANNEL_WIDTH) -v b=$(TOP_BAND_HEIGHT) -v g=$(TOP_COLUMN_GRID) \
  -v site=$(TOP_SITE_WIDTH) -v row=$(TOP_ROW_HEIGHT) ' \
  function up(v, q,  n) { n = int(v / q + 1e-6); if (n * q < v - 1e-6) n++; return n * q } \
  $$1 == "SIZE" { \
    w = $$2; h = $$4; \
    x = up(m + s, g); \
    for (k = 1; k < 4; k++) x = up(x + w + c, g); \
    right = m + up(x + w + s - m, site); \
    top = up(m + h + b, row) + h; \
    top = m + up(top - m, row); \
    printf "%.3f %.3f", right, top; exit }' $(ENGINE_LEF) 2>/dev/null)

ifneq ($(words $(TOP_OUTLINE)),2)
  TOP_OUTLINE := 0 0
endif

export CORE_AREA := $(TOP_CORE_MARGIN) $(TOP_CORE_MARGIN) $(TOP_OUTLINE)
export DIE_AREA := 0 0 $(shell awk 'BEGIN { printf "%.3f %.3f", $(word 1,$(TOP_OUTLINE)) + $(TOP_CORE_MARGIN), $(word 2,$(TOP_OUTLINE)) + $(TOP_CORE_MARGIN) }')

export MACRO_PLACEMENT_TCL  = $(TOP_FLOW)/ilion_rm_macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

export PDN_TCL = $(TOP_FLOW)/ilion_rm_pdn.tcl

# Flops become scan flops before the floorplan, as in the engine.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# North and south pins share the middle channel, so both vertical layers
# carry pins there.
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/ilion_rm_pins.tcl
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5 M7

# The top's cells fill about a quarter of the band's rows. At a target of
# 0.50 the track sorter sat at 56% in x 320 to 440 um while the band's east
# end stayed empty, and global routing overflowed on M2 there (run r11).
# The lower target spreads the sorter towards its east pins. No fence holds
# the cells in the band, because the placer keeps every cell that joins no
# group, port and repair buffers included, out of a region of either type.
export PLACE_DENSITY = 0.42

export TOP_SDC_FUNC = $(TOP_ROOT)/constraints/ilion_rm_func.sdc

# Four chains on clk_core and one on clk_ring. The synchronizers' first
# stages are named stage1, and no chain may end on one.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export SCAN_CHAINS           = clk_core 4 clk_ring 1
export SCAN_NO_TAIL          = *stage1*
# A chain ends on a flop with a reset, so that scan_out is known after
# reset in func. The patterns are the synthesized names of flops with a
# synchronous or an asynchronous reset.
export SCAN_TAIL             = *SDFF* *DFF_P[NP][01]_*
export SCAN_GROUP_BY_GATE    = 1
export SCAN_BUFFER           = BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

# Setup repair after the tree covers the worst tenth of the failing
# endpoints.
export TNS_END_PERCENT        = 10
export TOP_TREE_SETUP_REPAIR  = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(TOP_FLOW)/ilion_rm_clock_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/ilion_rm_clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export ENGINE_LATENCY_FILE    = $(ENGINE_VIEWS)/sector_engine_latency.txt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# The first global route stopped at one track of overflow on M2 with 19% of
# the resources in use, and the router asked for an adjustment of 19% in
# place of the platform's 25%. That run had not converged either when it was
# stopped (run r11).
export FASTROUTE_TCL = $(TOP_FLOW)/ilion_rm_fastroute.tcl

# Global routing found slews up to 842 ps on long nets that placement had
# buffered for shorter wires, and hold misses of up to 23 ps at the engine
# inputs at FF (run r12), so slew, setup and hold are repaired once more
# with routing parasitics.
export SKIP_INCREMENTAL_REPAIR = 0

# That repair crashed (signal 11) in run r14 while it removed buffers on the
# path to scan_out[3], after its slack had jumped from -52 to -115 ps.
export SKIP_BUFFER_REMOVAL = 1

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/ilion_rm_layer_rc.tcl

# The engines' layout comes from their own GDS view
export ADDITIONAL_GDS = $(ENGINE_VIEWS)/sector_engine.gds
