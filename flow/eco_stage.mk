# ============================================================================
# eco_stage.mk : ECO revision of the routed sector engine
# ============================================================================

ENGINE_ECO_WORK    := $(CURDIR)/build/sector_engine_eco
ENGINE_ECO_STAMPS  := $(ENGINE_ECO_WORK)/stamps
ENGINE_ECO_NETLIST := $(ENGINE_ECO_WORK)/results/asap7/sector_engine/base/1_2_yosys.v
ENGINE_ECO_RESULT  := $(ENGINE_WORK)/results/asap7/sector_engine/eco
ENGINE_ECO_VIEWS   := $(ENGINE_WORK)/views_eco

# Expanded only once the patched copy exists
ENGINE_ECO_SOURCES = $(sort $(wildcard $(ECO_SOURCE)/rtl/common/*.sv)) \
                     $(sort $(wildcard $(ECO_SOURCE)/rtl/engine/*.sv))

ENGINE_ECO_ORFS = $(ENGINE_ORFS) WORK_HOME=$(ENGINE_ECO_WORK) NUM_CORES=3 \
                  VERILOG_FILES="$(ENGINE_ECO_SOURCES)"

ENGINE_ECO_INPUTS := flow/scripts/sector_engine_eco.tcl \
                     flow/scripts/routed_route.tcl \
                     flow/scripts/outline_keep_out.tcl \
                     flow/scripts/sector_engine_legalize.tcl

.PHONY: eco-synth-engine eco-engine views-engine-eco

eco-synth-engine: $(ENGINE_ECO_STAMPS)/synth.done
eco-engine: $(ENGINE_STAMPS)/eco.done
views-engine-eco: $(ENGINE_STAMPS)/views_eco.done

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# Each hash waits for the files that it reads, the patched copy and the
# ECO netlist.
$(ENGINE_ECO_STAMPS)/synth.hash: HASH = $(call hash_of,flow/scripts/synth_memories.tcl $(ENGINE_ECO_SOURCES),$(ENGINE_SYNTH_SETTINGS))
$(ENGINE_STAMPS)/eco.hash:       HASH = $(call hash_of,$(ENGINE_ECO_INPUTS) $(ENGINE_ECO_NETLIST))
$(ENGINE_STAMPS)/views_eco.hash: HASH = $(call hash_of,$(ENGINE_VIEWS_INPUTS))

$(ENGINE_ECO_STAMPS)/synth.hash: $(ECO_STAMPS)/source.done
$(ENGINE_STAMPS)/eco.hash: $(ENGINE_ECO_STAMPS)/synth.done

$(ENGINE_ECO_STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@echo $(HASH) | cmp -s - $@ || echo $(HASH) > $@

# ----------------------------------------------------------------------------
# ECO synthesis, stage and views
# ----------------------------------------------------------------------------

$(ENGINE_ECO_STAMPS)/synth.done: $(ENGINE_ECO_STAMPS)/synth.hash
	$(ENGINE_ECO_ORFS) clean_synth
	$(ENGINE_ECO_ORFS) synth
	touch $@

# The stage edits the repaired base engine's 6_final.odb with the help of
# the base variant's 1_2_yosys.v, so a rebuilt or repaired base starts it
# again.
# The top's abstract of the engine bounds the ECO's wires.
$(ENGINE_STAMPS)/eco.done: $(ENGINE_STAMPS)/repair.done $(ENGINE_ECO_STAMPS)/synth.done $(ENGINE_STAMPS)/eco.hash \
                           $(TOP_ENGINE_LEF)
	rm -rf $(ENGINE_ECO_RESULT) $(ENGINE_WORK)/logs/asap7/sector_engine/eco \
	  $(ENGINE_WORK)/reports/asap7/sector_engine/eco
	$(ENGINE_ORFS) FLOW_VARIANT=eco NUM_CORES=8 ECO_NETLIST=$(ENGINE_ECO_NETLIST) ECO_START_VARIANT=repair \
	  ECO_ABSTRACT_LEF=$(TOP_ENGINE_LEF) \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/sector_engine_eco.tcl RUN_LOG_NAME_STEM=7_eco
	$(ENGINE_ORFS) FLOW_VARIANT=eco NUM_CORES=8 SKIP_REPORT_METRICS=1 do-6_report do-gds
	touch $@

# As for the base views, one session for each corner
$(ENGINE_STAMPS)/views_eco.done: $(ENGINE_STAMPS)/eco.done $(ENGINE_STAMPS)/views_eco.hash
	rm -rf $(ENGINE_ECO_VIEWS)
	mkdir -p $(ENGINE_ECO_VIEWS)
	for corner in slow fast typical; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(ENGINE_ECO_VIEWS) \
	    $(ENGINE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/sector_engine_views.tcl \
	    RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	cat $(ENGINE_ECO_VIEWS)/sector_engine_latency_slow.txt $(ENGINE_ECO_VIEWS)/sector_engine_latency_fast.txt \
	  > $(ENGINE_ECO_VIEWS)/sector_engine_latency.txt
	cp $(ENGINE_ECO_RESULT)/6_final.spef $(ENGINE_ECO_VIEWS)/sector_engine.spef
	cp $(ENGINE_ECO_RESULT)/6_final.gds $(ENGINE_ECO_VIEWS)/sector_engine.gds
	cp $(ENGINE_ECO_RESULT)/6_1_scan_links.txt $(ENGINE_ECO_VIEWS)/sector_engine_scan_links.txt
	touch $@
