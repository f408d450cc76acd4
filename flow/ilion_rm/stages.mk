# ============================================================================
# stages.mk : top level flow stages
# ============================================================================

TOP_WORK   := $(CURDIR)/build/ilion_rm
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_RESULT := $(TOP_WORK)/results/asap7/ilion_rm/base
TOP_REPAIR_RESULT := $(TOP_WORK)/results/asap7/ilion_rm/repair
TOP_VIEWS  := $(TOP_WORK)/views
TOP_CONFIG := flow/ilion_rm/config.mk

TOP_ENGINE_FLOORPLAN := $(CURDIR)/build/sector_engine/results/asap7/sector_engine/base/2_floorplan.odb
TOP_ENGINE_LEF       := $(TOP_VIEWS)/sector_engine.lef

# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line, as for the engine.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
           WORK_HOME=$(TOP_WORK) \
           NUM_CORES=4 \
           OR_SEED=42 \
           DONT_USE_CELLS="$(TOP_DONT_USE)"

# Detailed routing takes most of the top's run and scales with threads. On
# 12 threads its stubborn-tiles pass grew to 49 GB and was stopped by the
# kernel (run r13), against the M3 pads of the grid's full via stacks. With
# two cut columns a stack, 8 threads peaked at 12.7 GB (run r15).
TOP_ROUTE_CORES := 12

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# As for the engine, a stage reruns when the hash of its inputs changes.
top_hash_of = $(shell { echo '$(TOP_ORFS)' $(1); cat $(1); $(if $(2),$(2);) } | sha256sum | cut -c1-32)

TOP_FLOW_SDC       := constraints/ilion_rm_flow.sdc
TOP_SYNTH_SETTINGS := grep -E '^export (DESIGN|PLATFORM|SYNTH|VERILOG|SDC|ADDITIONAL_LIBS|ASAP7|CORNER|ADDER|ABC)' $(TOP_CONFIG); \
                      grep -h create_clock $(TOP_FLOW_SDC)

# As for the engine, synthesis takes only the clock periods from the SDC.
TOP_SYNTH_INPUTS := flow/scripts/synth_memories.tcl \
                    scripts/strip_block_parameters.py \
                    $(sort $(wildcard rtl/common/*.sv)) \
                    $(sort $(wildcard rtl/engine/*.sv)) \
                    $(sort $(wildcard rtl/top/*.sv))

# As for the engine, each stage hashes config.mk only up to the section of
# the stage after it.
top_config_until = awk '/^\# $(1)$$/ { exit } { print }' $(TOP_CONFIG)

TOP_FLOORPLAN_INPUTS := $(TOP_FLOW_SDC) \
                        flow/scripts/scan_swap.tcl \
                        flow/scripts/ilion_rm_macros.tcl \
                        flow/scripts/ilion_rm_pdn.tcl

TOP_PLACE_INPUTS := flow/scripts/scan_stitch.tcl \
                    flow/scripts/ilion_rm_pins.tcl

# The clock tree trims the engines' clock pins to their latency, so it
# reruns when that changes. A change of the engines' data arcs alone is
# taken up by the repair stage on the routed top, which hashes the views.
TOP_CTS_INPUTS := flow/scripts/clock_tree_pre.tcl \
                  flow/scripts/ilion_rm_clock_pre.tcl \
                  flow/scripts/ilion_rm_clock.tcl \
                  $(wildcard build/sector_engine/views/sector_engine_latency.txt)

TOP_ROUTE_INPUTS := flow/scripts/ilion_rm_fastroute.tcl

TOP_FINAL_INPUTS := $(TOP_CONFIG) \
                    flow/scripts/ilion_rm_layer_rc.tcl

TOP_REPORT_INPUTS := flow/scripts/ilion_rm_timing.tcl \
                     flow/scripts/ilion_rm_image.tcl \
                     flow/scripts/ilion_rm_layout.tcl \
                     constraints/ilion_rm_func.sdc

$(TOP_STAMPS)/synth.hash:     HASH = $(call top_hash_of,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH_SETTINGS))
$(TOP_STAMPS)/floorplan.hash: HASH = $(call top_hash_of,$(TOP_FLOORPLAN_INPUTS),$(call top_config_until,Placement))
$(TOP_STAMPS)/place.hash:     HASH = $(call top_hash_of,$(TOP_PLACE_INPUTS),$(call top_config_until,Clock tree))
$(TOP_STAMPS)/report.hash:    HASH = $(call top_hash_of,$(TOP_REPORT_INPUTS))
$(TOP_STAMPS)/cts.hash:       HASH = $(call top_hash_of,$(TOP_CTS_INPUTS),$(call top_config_until,Routing))
$(TOP_STAMPS)/grt.hash:       HASH = $(call top_hash_of,$(TOP_ROUTE_INPUTS),$(call top_config_until,Final report))
$(TOP_STAMPS)/route.hash:     HASH = $(call top_hash_of,$(TOP_ROUTE_INPUTS),$(call top_config_until,Final report); echo $(TOP_ROUTE_CORES))
$(TOP_STAMPS)/final.hash:     HASH = $(call top_hash_of,$(TOP_FINAL_INPUTS))

$(TOP_STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@echo $(HASH) | cmp -s - $@ || echo $(HASH) > $@

# ----------------------------------------------------------------------------
# Engine abstract from its floorplan
# ----------------------------------------------------------------------------

.PHONY: lef-engine-floorplan synth-top floorplan-top place-top early-top

lef-engine-floorplan: $(TOP_ENGINE_LEF)

# The engine's floorplan is hashed by content, so a rerun of its flow that
# leaves the database unchanged does not rewrite the abstract. While its
# flow has removed the database for a rerun, the last abstract stands.
$(TOP_STAMPS)/engine.hash: FORCE
	@mkdir -p $(@D)
	@if test -f $(TOP_ENGINE_FLOORPLAN); then \
	  hash=$$(cat flow/scripts/ilion_rm_abstract.tcl $(TOP_ENGINE_FLOORPLAN) | sha256sum | cut -c1-32); \
	  echo $$hash | cmp -s - $@ || echo $$hash > $@; \
	elif test -f $(TOP_ENGINE_LEF); then \
	  echo "$(TOP_ENGINE_FLOORPLAN) is missing, the abstract of the last engine floorplan is kept"; \
	else \
	  echo "$(TOP_ENGINE_FLOORPLAN) is missing: the engine has not passed floorplan"; exit 1; \
	fi

# The database is copied first, so the abstract is written from one state
# of it even while the engine's flow runs.
$(TOP_ENGINE_LEF): $(TOP_STAMPS)/engine.hash
	@mkdir -p $(TOP_VIEWS)
	cp $(TOP_ENGINE_FLOORPLAN) $(TOP_VIEWS)/sector_engine_floorplan.odb
	ENGINE_FLOORPLAN_ODB=$(TOP_VIEWS)/sector_engine_floorplan.odb \
	ENGINE_LEF_OUT=$@.tmp \
	openroad -exit -no_init -no_splash -threads 4 flow/scripts/ilion_rm_abstract.tcl \
	  > $(TOP_VIEWS)/sector_engine_abstract.log 2>&1 || { tail -20 $(TOP_VIEWS)/sector_engine_abstract.log; exit 1; }
	grep 'Engine abstract' $(TOP_VIEWS)/sector_engine_abstract.log
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

synth-top: $(TOP_STAMPS)/synth.done
floorplan-top: $(TOP_STAMPS)/floorplan.done
place-top: $(TOP_STAMPS)/report.done

# Yosys writes the black-boxed engines with their parameter values, which
# OpenSTA cannot read, so ORFS stops at 1_2_yosys.v here. Later stages start
# from the stripped netlist.
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $(TOP_RESULT)/1_2_yosys.v
	python3 scripts/strip_block_parameters.py sector_engine $(TOP_RESULT)/1_2_yosys.v $(TOP_WORK)/synth.v
	touch $@

# With SYNTH_NETLIST_FILES, ORFS copies the stripped netlist over
# 1_2_yosys.v and builds 1_synth.odb from it.
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/synth.done $(TOP_ENGINE_LEF) $(TOP_STAMPS)/floorplan.hash
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) SYNTH_NETLIST_FILES=$(TOP_WORK)/synth.v do-yosys do-1_synth
	cp $(TOP_FLOW_SDC) $(TOP_RESULT)/1_synth.sdc
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/floorplan.done $(TOP_STAMPS)/place.hash
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) do-place
	touch $@

# Setup timing of the top's own paths at SS, the engines' positions and
# area use, and a picture of the placement
$(TOP_STAMPS)/report.done: $(TOP_STAMPS)/place.done $(TOP_STAMPS)/report.hash
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ilion_rm_timing.tcl RUN_LOG_NAME_STEM=3_timing_ss
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ilion_rm_layout.tcl RUN_LOG_NAME_STEM=3_layout
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ilion_rm_image.tcl RUN_LOG_NAME_STEM=3_image
	touch $@

# ----------------------------------------------------------------------------
# Top level: clock tree, routing and GDS
# ----------------------------------------------------------------------------

.PHONY: cts-top grt-top route-top final-top

cts-top: $(TOP_STAMPS)/cts.done
grt-top: $(TOP_STAMPS)/grt.done
route-top: $(TOP_STAMPS)/route.done
final-top: $(TOP_STAMPS)/final.done

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/place.done $(TOP_STAMPS)/cts.hash | $(ENGINE_STAMPS)/views.done
	@test -f build/sector_engine/views/sector_engine_slow.lib -a -f build/sector_engine/views/sector_engine_fast.lib \
	  || { echo "the engine's timing views are missing: run make views-engine first"; exit 1; }
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts
	touch $@

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/cts.done $(TOP_STAMPS)/grt.hash
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) do-5_1_grt
	touch $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/grt.done $(TOP_STAMPS)/route.hash
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/route.done $(TOP_STAMPS)/final.hash
	$(TOP_ORFS) clean_finish
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	IMAGE_STAGE=6_final $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ilion_rm_image.tcl RUN_LOG_NAME_STEM=6_image
	touch $@

early-top: $(TOP_STAMPS)/synth.done
	signoff run signoff/ilion_rm.toml --early build/ilion_rm/synth.v --out build/signoff/ilion_rm.early

# ----------------------------------------------------------------------------
# Top level: repair on the routed database
# ----------------------------------------------------------------------------

# As for the engine, setup, hold and slew are repaired with the sign-off
# parasitics in a flow variant of its own, which the sign-off run and the
# ECO revision then read. It also regroups the ring's clock leaves. The
# flow SDC serves here, since it has no margins of its own and leaves the
# shift paths free, with the engines' early derate of the repair SDC on
# top. The engines' views are read again, and their GDS is merged into the
# repaired top.
.PHONY: repair-top

TOP_REPAIR_PARASITICS := $(CURDIR)/build/signoff/ilion_rm.parasitics
# The engine stages have ended long before this stage, which routes every
# wire again, so it takes 14 of the 15 cores. At 10 threads that route
# peaked at 16.7 GB (run r19).
TOP_REPAIR_CORES      := 14
# After detailed routing 48 pins of the hit router read up to 399 ps of
# slew at SS (run r16), so nets within 15% of the limit are buffered too.
# The repair SDC adds the engines' early derate to the flow SDC. The
# incremental route stopped with DRT-1231 in run r18, so every wire is
# routed again, and hold keeps 8 ps of margin for the new wires. The clock
# ECO then moves the port registers' arrivals and splits slow clock pins.
TOP_REPAIR_SDC        := constraints/ilion_rm_repair.sdc
TOP_REPAIR_SETTINGS    = REPAIR_SDC=$(CURDIR)/$(TOP_REPAIR_SDC) REPAIR_SLEW_MARGIN=15 RING_LEAF_REACH=30 \
                         REPAIR_HOLD_MARGIN=8 REPAIR_REROUTE_ALL=1 \
                         REPAIR_CLOCK_ECO=$(CURDIR)/flow/scripts/ilion_rm_clock_eco.tcl
TOP_REPAIR_INPUTS     := flow/scripts/repair_routed.tcl \
                         flow/scripts/routed_route.tcl \
                         flow/scripts/ilion_rm_clock_eco.tcl \
                         $(TOP_FLOW_SDC) $(TOP_REPAIR_SDC) \
                         $(wildcard build/sector_engine/views/sector_engine_*.lib)

$(TOP_STAMPS)/repair.hash: HASH = $(call top_hash_of,$(TOP_REPAIR_INPUTS),echo $(TOP_REPAIR_CORES) $(TOP_REPAIR_SETTINGS))

repair-top: $(TOP_STAMPS)/repair.done

$(TOP_STAMPS)/repair.done: $(TOP_STAMPS)/final.done $(ENGINE_STAMPS)/views.done $(TOP_STAMPS)/repair.hash
	signoff run signoff/ilion_rm.toml -D variant=base --only parasitics --out $(TOP_REPAIR_PARASITICS)
	rm -rf $(TOP_REPAIR_RESULT) $(TOP_WORK)/logs/asap7/ilion_rm/repair
	$(TOP_ORFS) FLOW_VARIANT=repair NUM_CORES=$(TOP_REPAIR_CORES) $(TOP_REPAIR_SETTINGS) \
	  REPAIR_PARASITICS=$(TOP_REPAIR_PARASITICS)/parasitics \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/repair_routed.tcl RUN_LOG_NAME_STEM=7_repair
	$(TOP_ORFS) FLOW_VARIANT=repair NUM_CORES=$(TOP_REPAIR_CORES) SKIP_REPORT_METRICS=1 do-6_report do-gds
	IMAGE_STAGE=6_final $(TOP_ORFS) FLOW_VARIANT=repair \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/ilion_rm_image.tcl RUN_LOG_NAME_STEM=6_image
	touch $@

# ----------------------------------------------------------------------------
# Top level: closure ECO on the repaired database
# ----------------------------------------------------------------------------

# The repaired top is extracted as sign-off extracts it, and a last ECO in
# a flow variant of its own splits the long wires whose pins are over their
# slew limit and takes the last setup paths by faster twins of their cells. The sign-off run, the checks and the ECO revision
# read this variant.
.PHONY: closure-top

TOP_CLOSURE_RESULT      := $(TOP_WORK)/results/asap7/ilion_rm/closure
TOP_CLOSURE_PARASITICS  := $(CURDIR)/build/signoff/ilion_rm.parasitics_repair
TOP_CLOSURE_CORES       := 14
# A setup margin of 15 ps covers the nets that are routed again, and the
# hold guard is taken with the repair SDC's early derate on the engines.
# Hold is repaired again on the extraction of the repaired route, with
# 5 ps of margin for the few nets that are routed again.
# The Vt twins are chosen in a first run and swapped by odb in the second,
# which keeps their wires. The nets that the stage changes were routed
# incrementally at first, but on the repaired top of run r23 that route
# stopped at DRT-1231 and its retry read 1,882 and then 1,469 violations
# (539 and 855 metal spacing on M1 and M2 that did not fall) at 16 minutes
# a pass, so every wire is routed again, as in the repair stage (0 after 10
# passes in 77 minutes there). The keep-out over the engines' outlines left 18
# shorts against it in run r20, and the ECO stage keeps the engine inside
# its abstract instead.
TOP_CLOSURE_COMMON       = CLOSURE_SDC=$(CURDIR)/$(TOP_REPAIR_SDC) CLOSURE_SETUP_MARGIN=15 \
                           CLOSURE_HOLD_GUARD=5 CLOSURE_HOLD_MARGIN=5 CLOSURE_PIN_BUFFER=BUFx4f_ASAP7_75t_L \
                           CLOSURE_KEEP_OUT=0 CLOSURE_VT_LIST=$(TOP_CLOSURE_RESULT)/8_closure_vt.txt
TOP_CLOSURE_SETTINGS     = $(TOP_CLOSURE_COMMON) CLOSURE_REROUTE_ALL=1
# The route of every wire took two pins past the slew limit in run r23,
# on unchanged wires whose neighbours had moved (218.8 to 321.4 ps). A
# touch pass on the extraction of the main pass's route splits every pin
# within 15% of the limit and gives slow register clock pins a buffer of
# their own. Its incremental route read 1,692 and then 1,020 violations
# (367 metal spacing on M1 in both passes) in run r24, so it routes every
# wire again too. A margin of 35% split 2,510 pins, and the incremental
# global route of those nets had not ended after 37 minutes.
TOP_CLOSURE_TOUCH        = $(TOP_CLOSURE_COMMON) CLOSURE_REROUTE_ALL=1 CLOSURE_SLEW_MARGIN=15
# The touch pass of run r24 routed at 12 threads (17.4 GB), and a route
# repeats exactly only at the thread count that it ran at.
TOP_CLOSURE_TOUCH_CORES := 12
TOP_CLOSURE_ROUTED      := $(CURDIR)/build/signoff/ilion_rm.parasitics_closure
TOP_CLOSURE_INPUTS      := flow/scripts/ilion_rm_closure.tcl \
                           flow/scripts/outline_keep_out.tcl \
                           flow/scripts/routed_route.tcl \
                           $(TOP_FLOW_SDC) $(TOP_REPAIR_SDC)

$(TOP_STAMPS)/closure.hash: HASH = $(call top_hash_of,$(TOP_CLOSURE_INPUTS),echo $(TOP_CLOSURE_CORES) $(TOP_CLOSURE_SETTINGS) $(TOP_CLOSURE_TOUCH_CORES) $(TOP_CLOSURE_TOUCH))

closure-top: $(TOP_STAMPS)/closure.done

$(TOP_STAMPS)/closure.done: $(TOP_STAMPS)/repair.done $(TOP_STAMPS)/closure.hash
	signoff run signoff/ilion_rm.toml -D variant=repair --only parasitics --out $(TOP_CLOSURE_PARASITICS)
	rm -rf $(TOP_CLOSURE_RESULT) $(TOP_WORK)/logs/asap7/ilion_rm/closure
	$(TOP_ORFS) FLOW_VARIANT=closure NUM_CORES=$(TOP_CLOSURE_CORES) $(TOP_CLOSURE_SETTINGS) \
	  CLOSURE_PARASITICS=$(TOP_CLOSURE_PARASITICS)/parasitics CLOSURE_STEP=select \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/ilion_rm_closure.tcl RUN_LOG_NAME_STEM=8_closure_select
	$(TOP_ORFS) FLOW_VARIANT=closure NUM_CORES=$(TOP_CLOSURE_CORES) $(TOP_CLOSURE_SETTINGS) \
	  CLOSURE_PARASITICS=$(TOP_CLOSURE_PARASITICS)/parasitics \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/ilion_rm_closure.tcl RUN_LOG_NAME_STEM=8_closure
	$(TOP_ORFS) FLOW_VARIANT=closure NUM_CORES=$(TOP_CLOSURE_CORES) SKIP_REPORT_METRICS=1 do-6_report do-gds
	signoff run signoff/ilion_rm.toml -D variant=closure --only parasitics --out $(TOP_CLOSURE_ROUTED)
	$(TOP_ORFS) FLOW_VARIANT=closure NUM_CORES=$(TOP_CLOSURE_TOUCH_CORES) $(TOP_CLOSURE_TOUCH) \
	  CLOSURE_PARASITICS=$(TOP_CLOSURE_ROUTED)/parasitics CLOSURE_STEP=touch \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/ilion_rm_closure.tcl RUN_LOG_NAME_STEM=8_closure_touch
	$(TOP_ORFS) FLOW_VARIANT=closure NUM_CORES=$(TOP_CLOSURE_CORES) SKIP_REPORT_METRICS=1 do-6_report do-gds
	IMAGE_STAGE=6_final $(TOP_ORFS) FLOW_VARIANT=closure \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/ilion_rm_image.tcl RUN_LOG_NAME_STEM=6_image
	touch $@

# ----------------------------------------------------------------------------
# Top level: clock root and far port gates on the closed top
# ----------------------------------------------------------------------------

# The tree step left the clock root's 56 buffers in the channel's first
# rows by the clk_core pin, where they read 2.35% of static drop on VDD in
# run r28 against 1.9%, and one hit ingest gate 118 um from its driver,
# whose registers read 54.2 ps of port skew against 52 ps. This stage moves
# the root's trim and delay buffers above the first M8 VDD strap (7.52 um),
# one to a row, and gives a port gate whose registers lie 40 ps or more
# after the mean its SLVT twin. It routes only the changed nets, with the
# tree's non-default rules cleared (record r25). The route repeats exactly
# only at its thread count.
.PHONY: root-top

TOP_ROOT_RESULT   := $(TOP_WORK)/results/asap7/ilion_rm/root
TOP_ROOT_CORES    := 12
TOP_ROOT_SETTINGS  = ROOT_SDC=$(CURDIR)/$(TOP_REPAIR_SDC) ROOT_CLEAR_HEIGHT=7.5 ROOT_PORT_OFFSET=40
TOP_ROOT_INPUTS   := flow/scripts/ilion_rm_root.tcl flow/scripts/routed_route.tcl \
                     flow/scripts/routed_session.tcl $(TOP_FLOW_SDC) $(TOP_REPAIR_SDC)

$(TOP_STAMPS)/root.hash: HASH = $(call top_hash_of,$(TOP_ROOT_INPUTS),echo $(TOP_ROOT_CORES) $(TOP_ROOT_SETTINGS))

root-top: $(TOP_STAMPS)/root.done

$(TOP_STAMPS)/root.done: $(TOP_STAMPS)/closure.done $(TOP_STAMPS)/root.hash
	rm -rf $(TOP_ROOT_RESULT) $(TOP_WORK)/logs/asap7/ilion_rm/root
	$(TOP_ORFS) FLOW_VARIANT=root NUM_CORES=$(TOP_ROOT_CORES) $(TOP_ROOT_SETTINGS) \
	  ROOT_SOURCE=$(TOP_CLOSURE_RESULT)/6_final.odb \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/ilion_rm_root.tcl RUN_LOG_NAME_STEM=8_root
	$(TOP_ORFS) FLOW_VARIANT=root NUM_CORES=$(TOP_ROOT_CORES) SKIP_REPORT_METRICS=1 do-6_report do-gds
	IMAGE_STAGE=6_final $(TOP_ORFS) FLOW_VARIANT=root \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/ilion_rm_image.tcl RUN_LOG_NAME_STEM=6_image
	touch $@

# ----------------------------------------------------------------------------
# Top level: Vt trim of the closed top
# ----------------------------------------------------------------------------

# The closure stage's last route of every wire left two hold endpoints at
# FF (-9.0 ps) and one slew pin at SS (324.1 ps) in run r24, on paths whose
# wires it had not changed. An incremental route would keep the other
# wires, but on this top it leaves hundreds of metal spacing violations
# that do not fall (runs r23 and r24). This stage mends such misses, on the
# root stage's result, by Vt twins alone, which keeps every wire, so that
# the extraction stays that of the final layout: a faster twin on the worst
# path's cells for setup, a slower twin on the short path's cells (launch
# register first) for hold, a faster twin of the driver for slew. Its
# margins are those that the sign-off reads, since no wire moves: 2 ps of
# setup at SS (the touch pass's route in run r28 left one endpoint at
# -0.4 ps, which the launch register's SLVT twin took to +4.8 ps), 1 ps of
# hold at FF (the launch register's RVT twin gained 8.4 ps on
# u_hit_router/_23034_/SI in a probe with the sign-off extraction and
# views; with 2 ps, an earlier form of the root stage in run r29 left
# u_dispatcher/g_sector[4].pin_word[1][6] at +1.81 ps with every cell of
# its path at RVT) and 1% under the 320 ps slew limit. An engine input keeps 36 ps
# of setup through the views, since flat timing read the path into
# u_sector7/hit_data[49] 32.6 ps worse than they did (run r29). The
# sign-off run, the checks and the ECO revision read this variant.
.PHONY: trim-top

TOP_TRIM_RESULT      := $(TOP_WORK)/results/asap7/ilion_rm/trim
TOP_TRIM_PARASITICS  := $(CURDIR)/build/signoff/ilion_rm.parasitics_root
TOP_TRIM_CORES       := 4
TOP_TRIM_SETTINGS     = TRIM_SDC=$(CURDIR)/$(TOP_REPAIR_SDC) TRIM_SETUP_TARGET=2 TRIM_ENGINE_SETUP_TARGET=36 \
                        TRIM_HOLD_MARGIN=1 TRIM_SETUP_MARGIN=10 \
                        TRIM_SLEW_LIMIT=320 TRIM_SLEW_MARGIN=1
TOP_TRIM_INPUTS      := flow/scripts/ilion_rm_trim.tcl flow/scripts/routed_session.tcl $(TOP_FLOW_SDC) $(TOP_REPAIR_SDC)

$(TOP_STAMPS)/trim.hash: HASH = $(call top_hash_of,$(TOP_TRIM_INPUTS),echo $(TOP_TRIM_CORES) $(TOP_TRIM_SETTINGS))

trim-top: $(TOP_STAMPS)/trim.done

$(TOP_STAMPS)/trim.done: $(TOP_STAMPS)/root.done $(TOP_STAMPS)/trim.hash
	signoff run signoff/ilion_rm.toml -D variant=root --only parasitics --out $(TOP_TRIM_PARASITICS)
	rm -rf $(TOP_TRIM_RESULT) $(TOP_WORK)/logs/asap7/ilion_rm/trim
	$(TOP_ORFS) FLOW_VARIANT=trim NUM_CORES=$(TOP_TRIM_CORES) $(TOP_TRIM_SETTINGS) \
	  TRIM_SOURCE=$(TOP_ROOT_RESULT)/6_final.odb TRIM_PARASITICS=$(TOP_TRIM_PARASITICS)/parasitics \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/ilion_rm_trim.tcl RUN_LOG_NAME_STEM=8_trim
	$(TOP_ORFS) FLOW_VARIANT=trim NUM_CORES=$(TOP_TRIM_CORES) SKIP_REPORT_METRICS=1 do-6_report do-gds
	IMAGE_STAGE=6_final $(TOP_ORFS) FLOW_VARIANT=trim \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/ilion_rm_image.tcl RUN_LOG_NAME_STEM=6_image
	touch $@
