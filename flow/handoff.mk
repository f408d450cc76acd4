# ============================================================================
# handoff.mk : ECO top layout and hand-off views of both revisions
# ============================================================================

HANDOFF        := $(CURDIR)/build/handoff
TOP_ECO_RESULT := $(TOP_WORK)/results/asap7/ilion_rm/eco

.PHONY: eco-top views views-base views-eco

# ----------------------------------------------------------------------------
# ECO revision of the top
# ----------------------------------------------------------------------------

# The top is frozen in the ECO revision. Its closed routed database is
# copied unchanged into a variant of its own, and the GDS is merged again
# with the ECO engine's GDS view.
eco-top: $(TOP_STAMPS)/eco.done

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/trim.done $(ENGINE_STAMPS)/views_eco.done
	rm -rf $(TOP_ECO_RESULT) $(TOP_WORK)/logs/asap7/ilion_rm/eco
	mkdir -p $(TOP_ECO_RESULT) $(TOP_WORK)/logs/asap7/ilion_rm/eco
	cd $(TOP_TRIM_RESULT) && cp 6_final.odb 6_final.def 6_final.v 6_final.spef $(TOP_ECO_RESULT)/
	cp $(TOP_RESULT)/6_final.sdc $(TOP_ECO_RESULT)/
	$(TOP_ORFS) FLOW_VARIANT=eco ENGINE_VIEWS=$(ENGINE_ECO_VIEWS) do-gds
	touch $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each revision gets the engine's LEF, Liberty per corner, netlist, SPEF
# and GDS, the top's GDS, netlist and SPEF, and the SDC of both levels.
#   $(1) revision, $(2) engine views, $(3) top results
handoff_copy = rm -rf $(HANDOFF)/$(1) && \
               mkdir -p $(HANDOFF)/$(1)/sector_engine $(HANDOFF)/$(1)/ilion_rm && \
               cd $(2) && cp sector_engine.lef sector_engine.v sector_engine.spef sector_engine.gds \
                 sector_engine_slow.lib sector_engine_fast.lib sector_engine_typical.lib \
                 sector_engine_latency.txt $(HANDOFF)/$(1)/sector_engine/ && \
               cd $(CURDIR) && cp constraints/sector_engine_func.sdc constraints/sector_engine_shift.sdc \
                 $(HANDOFF)/$(1)/sector_engine/ && \
               cp $(3)/6_final.gds $(HANDOFF)/$(1)/ilion_rm/ilion_rm.gds && \
               cp $(3)/6_final.v $(HANDOFF)/$(1)/ilion_rm/ilion_rm.v && \
               cp $(3)/6_final.spef $(HANDOFF)/$(1)/ilion_rm/ilion_rm.spef && \
               cp constraints/ilion_rm_func.sdc constraints/ilion_rm_shift.sdc $(HANDOFF)/$(1)/ilion_rm/ && \
               ls -l $(HANDOFF)/$(1)/*

views: views-base views-eco

views-base: $(ENGINE_STAMPS)/views.done $(TOP_STAMPS)/trim.done
	$(call handoff_copy,base,$(ENGINE_VIEWS),$(TOP_TRIM_RESULT))

views-eco: $(ENGINE_STAMPS)/views_eco.done $(TOP_STAMPS)/eco.done
	$(call handoff_copy,eco,$(ENGINE_ECO_VIEWS),$(TOP_ECO_RESULT))
