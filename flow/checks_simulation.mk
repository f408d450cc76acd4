# ============================================================================
# checks_simulation.mk : scan shift, four-state and sorter proof checks
# ============================================================================

# Each check writes check.log and the tool logs to its own folder under
# SIMULATION_CHECKS. It reads only built netlists and never starts a flow
# stage, so a missing netlist fails the check.

PYTHON             ?= python3
FLOW_HOME          ?= /opt/orfs/flow
SIMULATION_CHECKS  ?= $(CURDIR)/build/checks
SIMULATION_THREADS ?= 2

SIMULATION_MODELS := $(SIMULATION_CHECKS)/models

SCAN_ENGINE_NETLIST       ?= $(CURDIR)/build/sector_engine/results/asap7/sector_engine/repair/6_final.v
SCAN_TOP_NETLIST          ?= $(CURDIR)/build/ilion_rm/results/asap7/ilion_rm/trim/6_final.v
FOUR_STATE_ENGINE_NETLIST ?= $(CURDIR)/build/sector_engine/results/asap7/sector_engine/repair/6_final.v
FOUR_STATE_TOP_NETLIST    ?= $(CURDIR)/build/ilion_rm/results/asap7/ilion_rm/trim/6_final.v

.PHONY: scan-shift-engine scan-shift-top four-state-engine four-state-top prove-sorter

# ----------------------------------------------------------------------------
# Cell models from the kit's Liberty
# ----------------------------------------------------------------------------

$(SIMULATION_MODELS)/cells.v: scripts/four_state_models.py
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/four_state_models.py $@.tmp
	mv $@.tmp $@

$(SIMULATION_MODELS)/cells_shift.v: scripts/four_state_models.py
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/four_state_models.py --shift $@.tmp
	mv $@.tmp $@

# Run one check into its folder, show its log and keep its status
# (target, command)
simulation_check = mkdir -p $(SIMULATION_CHECKS)/$(1) && \
                   { $(2) > $(SIMULATION_CHECKS)/$(1)/check.log 2>&1 ; status=$$? ; \
                     cat $(SIMULATION_CHECKS)/$(1)/check.log ; exit $$status ; }

# ----------------------------------------------------------------------------
# Scan shift on the final netlists
# ----------------------------------------------------------------------------

scan-shift-engine: $(SIMULATION_MODELS)/cells_shift.v
	@$(call simulation_check,$@,$(PYTHON) scripts/scan_shift.py engine \
	  --engine $(SCAN_ENGINE_NETLIST) \
	  --models $(SIMULATION_MODELS)/cells_shift.v \
	  --work $(SIMULATION_CHECKS)/$@ --threads $(SIMULATION_THREADS))

scan-shift-top: $(SIMULATION_MODELS)/cells_shift.v
	@$(call simulation_check,$@,$(PYTHON) scripts/scan_shift.py top \
	  --top $(SCAN_TOP_NETLIST) --engine $(SCAN_ENGINE_NETLIST) \
	  --models $(SIMULATION_MODELS)/cells_shift.v \
	  --work $(SIMULATION_CHECKS)/$@ --threads $(SIMULATION_THREADS))

# ----------------------------------------------------------------------------
# Four-state reset on the final netlists
# ----------------------------------------------------------------------------

# The final netlists are judged because only they drive scan_out from the
# chains' last flops. The synthesized netlists tie it low.

four-state-engine: $(SIMULATION_MODELS)/cells.v
	@$(call simulation_check,$@,$(PYTHON) scripts/four_state.py engine \
	  --engine $(FOUR_STATE_ENGINE_NETLIST) \
	  --models $(SIMULATION_MODELS)/cells.v \
	  --work $(SIMULATION_CHECKS)/$@)

four-state-top: $(SIMULATION_MODELS)/cells.v
	@$(call simulation_check,$@,$(PYTHON) scripts/four_state.py top \
	  --top $(FOUR_STATE_TOP_NETLIST) --engine $(FOUR_STATE_ENGINE_NETLIST) \
	  --models $(SIMULATION_MODELS)/cells.v \
	  --work $(SIMULATION_CHECKS)/$@)

# ----------------------------------------------------------------------------
# Sorter drop proof on the RTL
# ----------------------------------------------------------------------------

prove-sorter:
	@$(call simulation_check,$@,sby -f scripts/track_sorter_drop.sby \
	  --prefix $(SIMULATION_CHECKS)/$@/run)
