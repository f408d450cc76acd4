# ============================================================================
# config.mk : top level OpenROAD-flow-scripts settings
# ============================================================================

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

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

export SDC_FILE = $(TOP_ROOT)/constraints/ilion_rm_func.sdc

# The banks sit inside the engines; their views are needed to read the RTL.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
