# ============================================================================
# checks_layout.mk : own layout checks of the final design
# ============================================================================

# Each target writes its log under build/checks/TARGET/ and fails on a
# failed item, a missing input, a tool error or a result it cannot read.
# The sign-off run folders are variables, because signoff run --out can
# send a run elsewhere.

CHECKS_DIR ?= $(CURDIR)/build/checks
PYTHON     ?= python3

CHECK_ENGINE_RESULT  ?= $(CURDIR)/build/sector_engine/results/asap7/sector_engine/repair
CHECK_TOP_RESULT     ?= $(CURDIR)/build/ilion_rm/results/asap7/ilion_rm/trim
CHECK_ENGINE_SIGNOFF ?= $(CURDIR)/build/signoff/sector_engine
CHECK_TOP_SIGNOFF    ?= $(CURDIR)/build/signoff/ilion_rm

CHECK_ENGINE_ODB     ?= $(CHECK_ENGINE_RESULT)/6_final.odb
CHECK_TOP_ODB        ?= $(CHECK_TOP_RESULT)/6_final.odb
CHECK_ENGINE_NETLIST ?= $(CHECK_ENGINE_RESULT)/6_final.v
CHECK_TOP_NETLIST    ?= $(CHECK_TOP_RESULT)/6_final.v
CHECK_SYNTH_STAT     ?= $(CURDIR)/build/sector_engine/reports/asap7/sector_engine/base/synth_stat.txt

.PHONY: flat-timing check-utilization check-slvt check-ir-share

# Run one check script and keep its log. The verdict needs both a zero exit
# and the script's own closing line, so that a crash after partial output
# cannot pass.
#   $(1) target, $(2) command, $(3) closing line
check_run = rm -rf $(CHECKS_DIR)/$(1) && mkdir -p $(CHECKS_DIR)/$(1) && \
            cd $(CHECKS_DIR)/$(1) && \
            { $(2) ; } > $(1).log 2>&1 ; status=$$? ; \
            grep -E '^(PASS|FAIL|NOTE)|^$(3)' $(1).log ; \
            test $$status -eq 0 && grep -q '^$(3) 0 failed' $(1).log \
            || { echo "$(1) failed, see $(CHECKS_DIR)/$(1)/$(1).log" ; false ; }

# ----------------------------------------------------------------------------
# Flat timing of the whole hierarchy
# ----------------------------------------------------------------------------

# One sta session for each mode and corner. The sessions run one after the
# other, because each holds the parasitics of all eight engines (about
# 15 GB with placement estimates).
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_THREADS ?= 2
FLAT_LOGS    := $(CHECKS_DIR)/flat-timing

# Liberty files of a corner as the flow loads them, from both levels'
# settings. SS takes the slow list and FF the fast one. The engine's own
# timing views are left out, because the engines are timed from their
# netlist here.
flat_libraries = for level in sector_engine ilion_rm ; do \
                   $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                     DESIGN_CONFIG=$(CURDIR)/flow/$$level/config.mk \
                     WORK_HOME=$(FLAT_LOGS)/orfs print-$(1)_LIB_FILES ; \
                 done | sed 's/^[A-Z_]*: //' | tr ' ' '\n' | grep -v '/sector_engine[^/]*$$' \
                 | awk 'NF && !seen[$$0]++' | tr '\n' ' '

flat-timing:
	@rm -rf $(FLAT_LOGS) && mkdir -p $(FLAT_LOGS)
	@failed=0 ; \
	for corner in $(FLAT_CORNERS) ; do \
	  case $$corner in \
	    SS) libraries=$$($(call flat_libraries,SLOW)) ;; \
	    FF) libraries=$$($(call flat_libraries,FAST)) ;; \
	    *)  libraries= ;; \
	  esac ; \
	  for mode in $(FLAT_MODES) ; do \
	    log=$(FLAT_LOGS)/$${mode}_$$corner.log ; \
	    FLAT_MODE=$$mode \
	    FLAT_CORNER=$$corner \
	    FLAT_LIBS="$$libraries" \
	    FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	    FLAT_ENGINE_NETLIST=$(CHECK_ENGINE_NETLIST) \
	    FLAT_TOP_SPEF=$(CHECK_TOP_SIGNOFF)/parasitics/$$corner.spef \
	    FLAT_ENGINE_SPEF=$(CHECK_ENGINE_SIGNOFF)/parasitics/$$corner.spef \
	    FLAT_SDC=$(CURDIR)/constraints/ilion_rm_$$mode.sdc \
	    FLAT_ROOT=$(CURDIR) \
	    FLAT_WORK=$(FLAT_LOGS)/$${mode}_$$corner \
	    sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(CURDIR)/scripts/flat_timing.tcl > $$log 2>&1 ; \
	    status=$$? ; \
	    grep -E '^FAIL|^flat_timing: [0-9]' $$log ; \
	    test $$status -eq 0 && grep -q '^flat_timing: 0 failed' $$log || failed=1 ; \
	  done ; \
	done ; \
	{ printf '%-5s %-6s %10s %12s %10s %12s\n' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" ; \
	  grep -h '^RESULT' $(FLAT_LOGS)/*.log | cut -c8- ; } | tee $(FLAT_LOGS)/summary.txt ; \
	test $$failed -eq 0 || { echo "flat-timing failed, see $(FLAT_LOGS)" ; false ; }

# ----------------------------------------------------------------------------
# Engine utilization and top channels
# ----------------------------------------------------------------------------

check-utilization:
	@$(call check_run,$@,UTILIZATION_ENGINE_ODB=$(CHECK_ENGINE_ODB) \
	  UTILIZATION_SYNTH_STAT=$(CHECK_SYNTH_STAT) \
	  UTILIZATION_TOP_ODB=$(CHECK_TOP_ODB) \
	  openroad -no_init -no_splash -threads 1 -exit $(CURDIR)/scripts/check_utilization.tcl,check_utilization:)

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

check-slvt:
	@$(call check_run,$@,SLVT_ENGINE_ODB=$(CHECK_ENGINE_ODB) \
	  SLVT_TOP_ODB=$(CHECK_TOP_ODB) \
	  openroad -no_init -no_splash -threads 1 -exit $(CURDIR)/scripts/check_slvt.tcl,check_slvt:)

# ----------------------------------------------------------------------------
# IR-drop shares of the two levels
# ----------------------------------------------------------------------------

check-ir-share:
	@$(call check_run,$@,$(PYTHON) $(CURDIR)/scripts/check_ir_share.py \
	  $(CHECK_ENGINE_SIGNOFF)/report.json $(CHECK_TOP_SIGNOFF)/report.json,check_ir_share:)
