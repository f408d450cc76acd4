# ============================================================================
# Makefile : flow stages for each level
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

ENGINE_WORK   := $(CURDIR)/build/sector_engine
ENGINE_STAMPS := $(ENGINE_WORK)/stamps
ENGINE_RESULT := $(ENGINE_WORK)/results/asap7/sector_engine/base
ENGINE_REPAIR_RESULT := $(ENGINE_WORK)/results/asap7/sector_engine/repair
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

# The views are written from the repaired database, which the sign-off
# run also reads.
$(ENGINE_STAMPS)/views.done: $(ENGINE_STAMPS)/repair.done $(ENGINE_STAMPS)/views.hash
	rm -rf $(ENGINE_VIEWS)
	mkdir -p $(ENGINE_VIEWS)
	for corner in slow fast typical; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(ENGINE_VIEWS) \
	    $(ENGINE_ORFS) FLOW_VARIANT=repair run RUN_SCRIPT=$(CURDIR)/flow/scripts/sector_engine_views.tcl \
	    RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	cat $(ENGINE_VIEWS)/sector_engine_latency_slow.txt $(ENGINE_VIEWS)/sector_engine_latency_fast.txt \
	  > $(ENGINE_VIEWS)/sector_engine_latency.txt
	cp $(ENGINE_REPAIR_RESULT)/6_final.spef $(ENGINE_VIEWS)/sector_engine.spef
	cp $(ENGINE_REPAIR_RESULT)/6_final.gds $(ENGINE_VIEWS)/sector_engine.gds
	touch $@

# ----------------------------------------------------------------------------
# Sector engine: repair on the routed database
# ----------------------------------------------------------------------------

# Setup, hold and slew are repaired on the routed engine with the sign-off
# parasitics and the functional SDC, in a flow variant of its own. The
# flow SDC's extra hold margins would add buffers that sign-off does not
# need, and each buffer costs a reroute of the engine (70 minutes at
# 25 GB in run r15). The views, the ECO stage and the sign-off run start
# from this variant.
.PHONY: repair-engine

ENGINE_REPAIR_PARASITICS := $(CURDIR)/build/signoff/sector_engine.parasitics
ENGINE_REPAIR_INPUTS     := flow/scripts/repair_routed.tcl flow/scripts/routed_route.tcl \
                            constraints/sector_engine_func.sdc
ENGINE_REPAIR_CORES      := 8
ENGINE_REPAIR_SETTINGS    = REPAIR_SDC=$(CURDIR)/constraints/sector_engine_func.sdc REPAIR_SLEW_MARGIN=0

$(ENGINE_STAMPS)/repair.hash: HASH = $(call hash_of,$(ENGINE_REPAIR_INPUTS),echo $(ENGINE_REPAIR_CORES) $(ENGINE_REPAIR_SETTINGS))

repair-engine: $(ENGINE_STAMPS)/repair.done

$(ENGINE_STAMPS)/repair.done: $(ENGINE_STAMPS)/final.done $(ENGINE_STAMPS)/repair.hash
	signoff run signoff/sector_engine.toml -D variant=base --only parasitics --out $(ENGINE_REPAIR_PARASITICS)
	rm -rf $(ENGINE_REPAIR_RESULT) $(ENGINE_WORK)/logs/asap7/sector_engine/repair
	$(ENGINE_ORFS) FLOW_VARIANT=repair NUM_CORES=$(ENGINE_REPAIR_CORES) $(ENGINE_REPAIR_SETTINGS) \
	  REPAIR_PARASITICS=$(ENGINE_REPAIR_PARASITICS)/parasitics \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/repair_routed.tcl RUN_LOG_NAME_STEM=7_repair
	$(ENGINE_ORFS) FLOW_VARIANT=repair NUM_CORES=$(ENGINE_REPAIR_CORES) SKIP_REPORT_METRICS=1 do-6_report do-gds
	IMAGE_STAGE=6_final $(ENGINE_ORFS) FLOW_VARIANT=repair \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/sector_engine_image.tcl RUN_LOG_NAME_STEM=6_image
	touch $@

# ----------------------------------------------------------------------------
# Top level and continuous integration
# ----------------------------------------------------------------------------

include flow/ilion_rm/stages.mk
include flow/checks_simulation.mk
include flow/checks_layout.mk
include flow/checks_power.mk
include flow/eco.mk
include flow/eco_stage.mk
include flow/handoff.mk
include flow/ci.mk

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Each level's run goes to its default folder, build/signoff/NAME, where the
# top's levels check finds the engine's verdict. A run that ends in PASS or
# OPEN leaves a stamp, so make signoff resumes after the last such run. FAIL
# (exit 1) and ERROR (exit 2) leave none and fail the target.
.PHONY: signoff signoff-engine signoff-top signoff-engine-eco signoff-top-eco checks checks-eco

SIGNOFF_STAMPS := $(CURDIR)/build/signoff/stamps

# $(1) configuration name
signoff_run = mkdir -p $(SIGNOFF_STAMPS) && rm -f $(SIGNOFF_STAMPS)/$(1).done && \
              signoff run signoff/$(1).toml && \
              touch $(SIGNOFF_STAMPS)/$(1).done

SIGNOFF_CONFIGS = signoff/$(1).toml signoff/pending $(wildcard signoff/*.limits.toml signoff/ilion_rm_sources.toml)

signoff-engine: $(SIGNOFF_STAMPS)/sector_engine.done
signoff-top: $(SIGNOFF_STAMPS)/ilion_rm.done
signoff-engine-eco: $(SIGNOFF_STAMPS)/sector_engine_eco.done
signoff-top-eco: $(SIGNOFF_STAMPS)/ilion_rm_eco.done

$(SIGNOFF_STAMPS)/sector_engine.done: $(ENGINE_STAMPS)/views.done $(call SIGNOFF_CONFIGS,sector_engine)
	$(call signoff_run,sector_engine)

$(SIGNOFF_STAMPS)/ilion_rm.done: $(TOP_STAMPS)/trim.done $(SIGNOFF_STAMPS)/sector_engine.done $(call SIGNOFF_CONFIGS,ilion_rm)
	$(call signoff_run,ilion_rm)

$(SIGNOFF_STAMPS)/sector_engine_eco.done: $(ENGINE_STAMPS)/views_eco.done $(call SIGNOFF_CONFIGS,sector_engine_eco)
	$(call signoff_run,sector_engine_eco)

$(SIGNOFF_STAMPS)/ilion_rm_eco.done: $(TOP_STAMPS)/eco.done $(SIGNOFF_STAMPS)/sector_engine_eco.done $(call SIGNOFF_CONFIGS,ilion_rm_eco)
	$(call signoff_run,ilion_rm_eco)

checks: scan-shift-engine scan-shift-top four-state-engine four-state-top \
        flat-timing check-utilization check-slvt check-ir-share idle-power

# The same checks on the ECO revision, from its own netlists, layouts and
# sign-off folders, into build/checks/eco
ECO_CHECK_VARIABLES = CHECKS_DIR=$(CURDIR)/build/checks/eco \
                      SIMULATION_CHECKS=$(CURDIR)/build/checks/eco \
                      IDLE_POWER_OUT=$(CURDIR)/build/checks/eco/idle-power \
                      CHECK_ENGINE_RESULT=$(ENGINE_ECO_RESULT) \
                      CHECK_TOP_RESULT=$(TOP_ECO_RESULT) \
                      CHECK_ENGINE_SIGNOFF=$(CURDIR)/build/signoff/sector_engine_eco \
                      CHECK_TOP_SIGNOFF=$(CURDIR)/build/signoff/ilion_rm_eco \
                      SCAN_ENGINE_NETLIST=$(ENGINE_ECO_RESULT)/6_final.v \
                      SCAN_TOP_NETLIST=$(TOP_ECO_RESULT)/6_final.v \
                      FOUR_STATE_ENGINE_NETLIST=$(ENGINE_ECO_RESULT)/6_final.v \
                      FOUR_STATE_TOP_NETLIST=$(TOP_ECO_RESULT)/6_final.v \
                      IDLE_POWER_ENGINE=$(ENGINE_ECO_RESULT)/6_final \
                      IDLE_POWER_TOP=$(TOP_ECO_RESULT)/6_final \
                      IDLE_POWER_ENGINE_LIB=$(ENGINE_ECO_VIEWS)/sector_engine_typical.lib

checks-eco:
	$(MAKE) --no-print-directory -k $(ECO_CHECK_VARIABLES) checks

# Both revisions side by side: the base top's route (about 13 GB) and the
# ECO engine's route (about 25 GB) fit together in 47 GB. The checks follow
# the sign-off runs they read.
#
# The two chains run as two serial makes after the engine chain that they
# share. Under make -j2 the flow's own make inherited the job slots and ran
# the engine's fill step beside its detailed route, before the routed
# database existed (ORD-0007 in the release run of r18).
#
# A failed engine chain stops the target here: with it ignored, both chains
# ran the engine's route at once in one folder (release run of r25, after
# the kernel had ended the first route when memory ran out). Every later
# part runs whatever the parts before it gave, and the target fails if any
# part failed. A second make signoff resumes after the last finished stage.
signoff:
	$(MAKE) --no-print-directory views-engine
	@failed= ; \
	$(MAKE) --no-print-directory -k signoff-top & top=$$! ; \
	$(MAKE) --no-print-directory signoff-engine-eco & engine_eco=$$! ; \
	wait $$top || failed="$$failed signoff-top" ; \
	wait $$engine_eco || failed="$$failed signoff-engine-eco" ; \
	$(MAKE) --no-print-directory signoff-top-eco || failed="$$failed signoff-top-eco" ; \
	$(MAKE) --no-print-directory prove-sorter || failed="$$failed prove-sorter" ; \
	$(MAKE) --no-print-directory -k checks || failed="$$failed checks" ; \
	$(MAKE) --no-print-directory -k checks-eco || failed="$$failed checks-eco" ; \
	if [ -n "$$failed" ] ; then echo "signoff: failed:$$failed" ; exit 1 ; fi ; \
	echo "signoff: every part passed or is open on its pending rows"
