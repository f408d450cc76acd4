# ============================================================================
# Makefile : flow stages for each level
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

ENGINE_WORK   := $(CURDIR)/build/sector_engine
ENGINE_STAMPS := $(ENGINE_WORK)/stamps
ENGINE_RESULT := $(ENGINE_WORK)/results/asap7/sector_engine/base
ENGINE_LOGS   := $(ENGINE_WORK)/logs/asap7/sector_engine/base

# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 is barred because it has no scan equivalent.
ENGINE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ENGINE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/sector_engine/config.mk \
              WORK_HOME=$(ENGINE_WORK) \
              NUM_CORES=8 \
              OR_SEED=42 \
              DONT_USE_CELLS="$(ENGINE_DONT_USE)"

.PHONY: all FORCE
all: place-engine

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage reruns when the hash of its inputs changes, not on a new date alone.
# The hash covers the flow command line, file names and contents. Synthesis
# takes only its own settings from config.mk, so a floorplan change does not
# start it again.
hash_of = $(shell { echo '$(ENGINE_ORFS)' $(1); cat $(1); $(if $(2),$(2);) } | sha256sum | cut -c1-32)

ENGINE_CONFIG         := flow/sector_engine/config.mk
ENGINE_FLOW_SDC       := constraints/sector_engine_flow.sdc
ENGINE_SYNTH_SETTINGS := grep -E '^(ENGINE_|export (DESIGN|PLATFORM|SYNTH|VERILOG|SDC|ADDITIONAL|ASAP7|CORNER|ADDER|ABC|SLOW|FAST))' $(ENGINE_CONFIG); \
                         grep -h create_clock $(ENGINE_FLOW_SDC)

# Synthesis takes only the clock period from the flow SDC. The floorplan
# stage starts from the whole file.
ENGINE_SYNTH_INPUTS := flow/scripts/synth_memories.tcl \
                       $(sort $(wildcard rtl/common/*.sv)) \
                       $(sort $(wildcard rtl/engine/*.sv))

# Each later stage hashes config.mk only up to the section of the stage
# after it, so a setting of a later stage does not start an earlier one again.
config_until = awk '/^\# $(1)$$/ { exit } { print }' $(ENGINE_CONFIG)

ENGINE_FLOORPLAN_INPUTS := $(ENGINE_FLOW_SDC) \
                           flow/scripts/scan_swap.tcl \
                           flow/scripts/sector_engine_pins.tcl \
                           flow/scripts/sector_engine_macros.tcl \
                           flow/scripts/sector_engine_strips.tcl \
                           flow/scripts/sector_engine_pdn.tcl

ENGINE_PLACE_INPUTS := flow/scripts/scan_stitch.tcl \
                       flow/scripts/sector_engine_pins_restore.tcl \
                       flow/scripts/sector_engine_legalize.tcl

ENGINE_REPORT_INPUTS := flow/scripts/sector_engine_timing.tcl \
                        flow/scripts/sector_engine_image.tcl \
                        constraints/sector_engine_func.sdc

ENGINE_CTS_INPUTS := flow/scripts/clock_tree_pre.tcl \
                     flow/scripts/clock_tree_post.tcl

ENGINE_VIEWS_INPUTS := $(ENGINE_CONFIG) \
                       flow/scripts/sector_engine_views.tcl \
                       constraints/sector_engine_views.sdc

$(ENGINE_STAMPS)/synth.hash:     HASH = $(call hash_of,$(ENGINE_SYNTH_INPUTS),$(ENGINE_SYNTH_SETTINGS))
$(ENGINE_STAMPS)/floorplan.hash: HASH = $(call hash_of,$(ENGINE_FLOORPLAN_INPUTS),$(call config_until,Repair))
$(ENGINE_STAMPS)/place.hash:     HASH = $(call hash_of,$(ENGINE_PLACE_INPUTS),$(call config_until,Clock tree))
$(ENGINE_STAMPS)/report.hash:    HASH = $(call hash_of,$(ENGINE_REPORT_INPUTS))
$(ENGINE_STAMPS)/cts.hash:       HASH = $(call hash_of,$(ENGINE_CTS_INPUTS),$(call config_until,Routing))
$(ENGINE_STAMPS)/grt.hash:       HASH = $(call hash_of,,$(call config_until,Views))
$(ENGINE_STAMPS)/route.hash:     HASH = $(call hash_of,,$(call config_until,Views))
$(ENGINE_STAMPS)/final.hash:     HASH = $(call hash_of,,$(call config_until,Views))
$(ENGINE_STAMPS)/views.hash:     HASH = $(call hash_of,$(ENGINE_VIEWS_INPUTS))

$(ENGINE_STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@echo $(HASH) | cmp -s - $@ || echo $(HASH) > $@

# ----------------------------------------------------------------------------
# Sector engine
# ----------------------------------------------------------------------------

.PHONY: synth-engine floorplan-engine place-engine early-engine check-engine

synth-engine: $(ENGINE_STAMPS)/synth.done
floorplan-engine: $(ENGINE_STAMPS)/floorplan.done
place-engine: $(ENGINE_STAMPS)/report.done

$(ENGINE_STAMPS)/synth.done: $(ENGINE_STAMPS)/synth.hash
	$(ENGINE_ORFS) clean_synth
	$(ENGINE_ORFS) synth
	cp $(ENGINE_RESULT)/1_2_yosys.v $(ENGINE_WORK)/synth.v
	touch $@

$(ENGINE_STAMPS)/floorplan.done: $(ENGINE_STAMPS)/synth.done $(ENGINE_STAMPS)/floorplan.hash
	$(ENGINE_ORFS) clean_floorplan
	cp $(ENGINE_FLOW_SDC) $(ENGINE_RESULT)/1_synth.sdc
	$(ENGINE_ORFS) do-floorplan
	touch $@

$(ENGINE_STAMPS)/place.done: $(ENGINE_STAMPS)/floorplan.done $(ENGINE_STAMPS)/place.hash
	$(ENGINE_ORFS) clean_place
	$(ENGINE_ORFS) do-place
	cp $(ENGINE_RESULT)/3_place.odb $(ENGINE_WORK)/placed.odb
	touch $@

# Setup timing at SS with the functional SDC, and a picture of the placement
$(ENGINE_STAMPS)/report.done: $(ENGINE_STAMPS)/place.done $(ENGINE_STAMPS)/report.hash
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/sector_engine_timing.tcl RUN_LOG_NAME_STEM=3_timing_ss
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/sector_engine_image.tcl RUN_LOG_NAME_STEM=3_image
	touch $@

early-engine: $(ENGINE_STAMPS)/place.done
	signoff run signoff/sector_engine.toml --early build/sector_engine/placed.odb

check-engine: $(ENGINE_STAMPS)/place.done
	CHECK_STAGE=floorplan $(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=2_check_floorplan
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan

# ----------------------------------------------------------------------------
# Sector engine: clock tree, routing and GDS
# ----------------------------------------------------------------------------

.PHONY: cts-engine grt-engine route-engine final-engine views-engine

cts-engine: $(ENGINE_STAMPS)/cts.done
grt-engine: $(ENGINE_STAMPS)/grt.done
route-engine: $(ENGINE_STAMPS)/route.done
final-engine: $(ENGINE_STAMPS)/final.done
views-engine: $(ENGINE_STAMPS)/views.done

$(ENGINE_STAMPS)/cts.done: $(ENGINE_STAMPS)/place.done $(ENGINE_STAMPS)/cts.hash
	$(ENGINE_ORFS) clean_cts
	$(ENGINE_ORFS) do-cts
	touch $@

$(ENGINE_STAMPS)/grt.done: $(ENGINE_STAMPS)/cts.done $(ENGINE_STAMPS)/grt.hash
	$(ENGINE_ORFS) clean_route
	$(ENGINE_ORFS) do-5_1_grt
	touch $@

$(ENGINE_STAMPS)/route.done: $(ENGINE_STAMPS)/grt.done $(ENGINE_STAMPS)/route.hash
	$(ENGINE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(ENGINE_STAMPS)/final.done: $(ENGINE_STAMPS)/route.done $(ENGINE_STAMPS)/final.hash
	$(ENGINE_ORFS) clean_finish
	$(ENGINE_ORFS) do-finish
	$(ENGINE_ORFS) do-gds
	IMAGE_STAGE=6_final $(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/sector_engine_image.tcl RUN_LOG_NAME_STEM=6_image
	touch $@

# Views for the top: LEF, a Liberty file for each corner (each from a
# session of its own), the netlist, SPEF and GDS
ENGINE_VIEWS := $(ENGINE_WORK)/views

$(ENGINE_STAMPS)/views.done: $(ENGINE_STAMPS)/final.done $(ENGINE_STAMPS)/views.hash
	rm -rf $(ENGINE_VIEWS)
	mkdir -p $(ENGINE_VIEWS)
	for corner in slow fast typical; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(ENGINE_VIEWS) \
	    $(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/sector_engine_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	cat $(ENGINE_VIEWS)/sector_engine_latency_slow.txt $(ENGINE_VIEWS)/sector_engine_latency_fast.txt \
	  > $(ENGINE_VIEWS)/sector_engine_latency.txt
	cp $(ENGINE_RESULT)/6_final.spef $(ENGINE_VIEWS)/sector_engine.spef
	cp $(ENGINE_RESULT)/6_final.gds $(ENGINE_VIEWS)/sector_engine.gds
	touch $@

# ----------------------------------------------------------------------------
# Sector engine: repair on the routed database
# ----------------------------------------------------------------------------

# Setup, hold and slew are repaired on the routed engine with the sign-off
# parasitics, in a flow variant of its own. The views and the sign-off run
# still read the base variant, until the repaired database has passed
# DRC and LVS.
.PHONY: repair-engine

ENGINE_REPAIR_PARASITICS := $(CURDIR)/build/signoff/sector_engine.parasitics
ENGINE_REPAIR_INPUTS     := flow/scripts/repair_routed.tcl

$(ENGINE_STAMPS)/repair.hash: HASH = $(call hash_of,$(ENGINE_REPAIR_INPUTS))

repair-engine: $(ENGINE_STAMPS)/repair.done

$(ENGINE_STAMPS)/repair.done: $(ENGINE_STAMPS)/final.done $(ENGINE_STAMPS)/repair.hash
	signoff run signoff/sector_engine.toml --only parasitics --out $(ENGINE_REPAIR_PARASITICS)
	rm -rf $(ENGINE_WORK)/results/asap7/sector_engine/repair $(ENGINE_WORK)/logs/asap7/sector_engine/repair
	$(ENGINE_ORFS) FLOW_VARIANT=repair NUM_CORES=4 REPAIR_PARASITICS=$(ENGINE_REPAIR_PARASITICS)/parasitics \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/repair_routed.tcl RUN_LOG_NAME_STEM=7_repair
	$(ENGINE_ORFS) FLOW_VARIANT=repair NUM_CORES=4 SKIP_REPORT_METRICS=1 do-6_report do-gds
	touch $@

# ----------------------------------------------------------------------------
# Top level and continuous integration
# ----------------------------------------------------------------------------

include flow/ilion_rm/stages.mk
include flow/checks_simulation.mk
include flow/checks_layout.mk
include flow/checks_power.mk
include flow/ci.mk

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Each level's run goes to its default folder, build/signoff/NAME, where the
# top's levels check finds the engine's verdict.
.PHONY: signoff signoff-engine signoff-top checks

signoff-engine: $(ENGINE_STAMPS)/views.done
	signoff run signoff/sector_engine.toml

signoff-top: $(TOP_STAMPS)/final.done
	signoff run signoff/ilion_rm.toml

checks: scan-shift-engine scan-shift-top four-state-engine four-state-top \
        flat-timing check-utilization check-slvt check-ir-share idle-power

signoff:
	-$(MAKE) --no-print-directory signoff-engine
	-$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory -k checks
