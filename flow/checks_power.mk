# ============================================================================
# checks_power.mk : idle standard-cell power against full load
# ============================================================================

PYTHON ?= python3

IDLE_POWER_OUT       ?= $(CURDIR)/build/checks/idle-power
IDLE_POWER_LIMIT_PCT ?= 15
IDLE_POWER_THREADS   ?= 3

IDLE_POWER_ENGINE ?= build/sector_engine/results/asap7/sector_engine/repair/6_final
IDLE_POWER_TOP    ?= build/ilion_rm/results/asap7/ilion_rm/trim/6_final

# The engine's own Liberty gives the pin loads of its eight instances in the
# top. Its power is not taken from it.
IDLE_POWER_ENGINE_LIB ?= $(firstword $(wildcard build/sector_engine/views/sector_engine_typ*.lib \
                                                build/sector_engine/views/sector_engine_slow.lib))

IDLE_POWER_COMMAND = $(PYTHON) scripts/idle_power.py \
                     --limit-pct $(IDLE_POWER_LIMIT_PCT) \
                     --threads $(IDLE_POWER_THREADS) \
                     $(addprefix --block-lib ,$(IDLE_POWER_ENGINE_LIB))

.PHONY: idle-power idle-power-estimate

# Final netlists with their parasitics
idle-power:
	$(IDLE_POWER_COMMAND) \
	  --engine-netlist $(IDLE_POWER_ENGINE).v --engine-spef $(IDLE_POWER_ENGINE).spef \
	  --top-netlist $(IDLE_POWER_TOP).v --top-spef $(IDLE_POWER_TOP).spef \
	  --out $(IDLE_POWER_OUT)

# First estimate from the synthesized netlists, without parasitics or clock trees
idle-power-estimate:
	$(IDLE_POWER_COMMAND) --estimate \
	  --engine-netlist build/sector_engine/synth.v \
	  --top-netlist build/ilion_rm/synth.v \
	  --out $(IDLE_POWER_OUT)/estimate
