# hand-off views of the routed block, and their consistency check
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_DB ?= $(FINAL)
HANDOFF_GDS ?= $(GDS)
HANDOFF_CONSTRAINTS ?= constraints
# the timing models are written from the functional constraints
HANDOFF_MODEL_SDC ?= $(HANDOFF_CONSTRAINTS)/func.sdc
HANDOFF_CORNERS ?= ss tt ff
HANDOFF_SDC_CORNERS ?= ss ff
HANDOFF_THREADS ?= 4
HANDOFF_TOLERANCE_PS ?= 25
STA ?= sta

H := $(HANDOFF_DIR)
HANDOFF_TCL := flow/platform.tcl flow/handoff.tcl flow/handoff_util.tcl
HANDOFF_SDC_FILES = $(wildcard $(HANDOFF_CONSTRAINTS)/*.sdc) /opt/signoff/sdc.tcl
HANDOFF_ENV = DESIGN=$(DESIGN) HANDOFF_DIR=$(H) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_THREADS=$(HANDOFF_THREADS)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(H)/$(DESIGN)_$(corner).spef)
HANDOFF_LIB := $(foreach corner,$(HANDOFF_CORNERS),$(H)/$(DESIGN)_$(corner).lib $(H)/$(DESIGN)_$(corner)_early.lib)
HANDOFF_SDC := $(foreach mode,func shift,$(H)/$(DESIGN)_$(mode).sdc)
HANDOFF_VIEWS := $(H)/$(DESIGN).gds $(H)/$(DESIGN).lef $(H)/$(DESIGN).v $(H)/$(DESIGN).pg.v $(HANDOFF_SPEF) \
  $(HANDOFF_LIB) $(HANDOFF_SDC)

.PHONY: handoff handoff-views handoff-check handoff-check-faults
.PRECIOUS: $(H)/lib_%.sha256 $(H)/sdc_%.sha256
handoff: handoff-check $(H)/crossing_skew.rpt
handoff-views: $(HANDOFF_VIEWS)

# one step with its log in the views' folder, timed
define handoff_run
	@mkdir -p $(H)/logs
	@echo "$(1): running, log in $(H)/logs/$(1).log"
	@start=$$SECONDS; \
	if ! $(2) > $(H)/logs/$(1).log 2>&1; then \
	  tail -n 30 $(H)/logs/$(1).log; echo "$(1): FAILED after $$((SECONDS - start)) s"; exit 1; \
	fi; \
	echo "$(1): done in $$((SECONDS - start)) s" | tee -a $(H)/logs/$(1).log
endef

$(H)/gds.sha256: $(call given,HANDOFF_GDS) FORCE
	$(call digest,$(HANDOFF_GDS),,true)

$(H)/$(DESIGN).gds: $(H)/gds.sha256
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@.new
	mv $@.new $@

$(H)/layout.sha256: $(call given,HANDOFF_DB) FORCE
	$(call digest,$(HANDOFF_DB) $(HANDOFF_TCL),DESIGN=$(DESIGN),$(OPENROAD) -version)

$(H)/$(DESIGN).lef: $(H)/layout.sha256
	$(call handoff_run,lef,$(HANDOFF_ENV) HANDOFF_VIEW=lef $(OPENROAD) -exit -no_init flow/handoff.tcl)

$(H)/$(DESIGN).v $(H)/$(DESIGN).pg.v &: $(H)/layout.sha256
	$(call handoff_run,netlist,$(HANDOFF_ENV) HANDOFF_VIEW=netlist $(OPENROAD) -exit -no_init flow/handoff.tcl)

$(H)/spef.sha256: $(call given,HANDOFF_DB) FORCE
	$(call digest,$(HANDOFF_DB) $(HANDOFF_TCL) $(PLATFORM_DIR)/rcx_patterns.rules,\
	  "HANDOFF_CORNERS=$(HANDOFF_CORNERS)",$(OPENROAD) -version)

$(HANDOFF_SPEF) &: $(H)/spef.sha256
	$(call handoff_run,spef,$(HANDOFF_ENV) HANDOFF_VIEW=spef HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(OPENROAD) -exit -no_init flow/handoff.tcl)

# one session for each corner, because with several corners loaded the fast
# model takes the slow corner's clock-to-output delays
$(H)/lib_%.sha256: $(H)/$(DESIGN)_%.spef FORCE
	$(call digest,$(HANDOFF_DB) $(H)/$(DESIGN)_$*.spef $(HANDOFF_TCL) $(HANDOFF_SDC_FILES) \
	  $(wildcard $(dir $(HANDOFF_MODEL_SDC))*.sdc),HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC),$(OPENROAD) -version)

$(H)/$(DESIGN)_%.lib: $(H)/lib_%.sha256
	$(call handoff_run,liberty_$*,$(HANDOFF_ENV) HANDOFF_VIEW=liberty HANDOFF_CORNER=$* \
	  HANDOFF_SDC=$(HANDOFF_MODEL_SDC) $(OPENROAD) -exit -no_init flow/handoff.tcl)

# the early model is written in the same session, after the late one
$(H)/$(DESIGN)_%_early.lib: $(H)/$(DESIGN)_%.lib
	@test -s $@ || { echo "$@ was not written beside $<"; exit 1; }

$(H)/sdc_%.sha256: $(foreach corner,$(HANDOFF_SDC_CORNERS),$(H)/$(DESIGN)_$(corner).spef) FORCE
	$(call digest,$(HANDOFF_DB) $(foreach corner,$(HANDOFF_SDC_CORNERS),$(H)/$(DESIGN)_$(corner).spef) \
	  $(HANDOFF_TCL) $(HANDOFF_SDC_FILES),"HANDOFF_SDC_CORNERS=$(HANDOFF_SDC_CORNERS)",$(OPENROAD) -version)

$(H)/$(DESIGN)_%.sdc: $(H)/sdc_%.sha256
	$(call handoff_run,sdc_$*,$(HANDOFF_ENV) HANDOFF_VIEW=sdc HANDOFF_MODE=$* \
	  HANDOFF_CORNERS="$(HANDOFF_SDC_CORNERS)" HANDOFF_SDC=$(HANDOFF_CONSTRAINTS)/$*.sdc \
	  $(OPENROAD) -exit -no_init flow/handoff.tcl)

# ports, outline and timing of the views against the netlist, the database and flat timing
HANDOFF_CHECK_ENV = VIEWS=$(H) ODB=$(HANDOFF_DB) SDC=$(HANDOFF_CONSTRAINTS)/func.sdc DESIGN=$(DESIGN) \
  CORNERS="$(HANDOFF_CORNERS)" STA=$(STA) TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS)

handoff-check: $(HANDOFF_VIEWS) scripts/check_views.tcl
	@mkdir -p $(H)/check
	$(HANDOFF_CHECK_ENV) CHECK_WORK=$(H)/check $(OPENROAD) -exit -no_init scripts/check_views.tcl \
	  2>&1 | tee $(H)/check/views.rpt | grep -E '^(PASS|FAIL|NOTE)|views check'

# the check on copies of the views with planted faults
handoff-check-faults: $(HANDOFF_VIEWS) scripts/check_views.tcl scripts/check_views_faults.sh
	$(HANDOFF_CHECK_ENV) OPENROAD=$(OPENROAD) scripts/check_views_faults.sh

# crossing skew between clk_smp and each divided clock, in both modes at SS
# and FF, from the routed database with its extracted parasitics
$(H)/crossing.sha256: $(call given,HANDOFF_DB) $(H)/$(DESIGN)_ss.spef FORCE
	$(call digest,$(HANDOFF_DB) $(H)/$(DESIGN)_ss.spef scripts/check_clocks.tcl $(FLOW_TCL) \
	  $(HANDOFF_SDC_FILES),DESIGN=$(DESIGN),$(OPENROAD) -version)

$(H)/crossing_skew.rpt: $(H)/crossing.sha256
	$(call handoff_run,crossing_skew,ODB=$(HANDOFF_DB) SPEF=$(H)/$(DESIGN)_ss.spef MODE=handoff \
	  CONSTRAINTS=$(HANDOFF_CONSTRAINTS) REPORT=$@ OPENROAD=$(OPENROAD) \
	  $(OPENROAD) -exit -no_init scripts/check_clocks.tcl)
