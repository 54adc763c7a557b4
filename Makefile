SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk

BUILD := build/$(DESIGN)
YOSYS ?= yosys
OPENROAD ?= openroad

# sources: design.json when present, else every module file in rtl/
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no source files)
endif
else
RTL_FILES := $(wildcard rtl/*.sv)
endif

SYNTH := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN := $(BUILD)/floorplan/$(DESIGN).odb
GLOBAL := $(BUILD)/place/global.odb
PLACE := $(BUILD)/place/$(DESIGN).odb
SCAN_REPLACE := $(wildcard flow/scan/replace.tcl)
SCAN_STITCH := $(wildcard flow/scan/stitch.tcl)

.PHONY: synth floorplan place ci-place clean FORCE
synth: $(SYNTH)
floorplan: $(FLOORPLAN)
place: $(PLACE)

# A stage runs again only when the digest of its inputs changes: the
# contents of its files, its settings and the tools' versions. The digest
# file is rewritten only then, so its date tells make.
define digest
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); $(3); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# runs one step in its stage's folder under build, with its log, and times it
define run
	@mkdir -p $(BUILD)/$(1)
	@echo "$(2): running, log in $(BUILD)/$(1)/$(2).log"
	@start=$$SECONDS; \
	if ! STAGE_DIR=$(BUILD)/$(1) $(3) > $(BUILD)/$(1)/$(2).log 2>&1; then \
	  tail -n 30 $(BUILD)/$(1)/$(2).log; echo "$(2): FAILED after $$((SECONDS - start)) s"; exit 1; \
	fi; \
	echo "$(2): done in $$((SECONDS - start)) s" | tee -a $(BUILD)/$(1)/$(2).log
endef

$(BUILD)/synth/inputs.sha256: FORCE
	$(call digest,$(RTL_FILES) flow/platform.tcl flow/synth.tcl,\
	  DESIGN=$(DESIGN) LAGS=$(LAGS) SLVT_MAP_PENALTY=$(SLVT_MAP_PENALTY),$(YOSYS) -V)

$(SYNTH): $(BUILD)/synth/inputs.sha256
	$(call run,synth,synth,RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl)

$(BUILD)/floorplan/inputs.sha256: $(SYNTH) FORCE
	$(call digest,$(SYNTH) flow/platform.tcl flow/setup.tcl flow/util.tcl flow/floorplan.tcl \
	  flow/pdn.tcl $(SCAN_REPLACE),\
	  CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_ASPECT=$(CORE_ASPECT) "NOTCH_SHARE=$(NOTCH_SHARE)" \
	  CORE_MARGIN=$(CORE_MARGIN) "MACRO_HALO=$(MACRO_HALO)" BANK_SPAN=$(BANK_SPAN) \
	  GUIDE_DENSITY=$(GUIDE_DENSITY) \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  "SCAN_REPLACE=$(SCAN_REPLACE)",$(OPENROAD) -version)

$(FLOORPLAN): $(BUILD)/floorplan/inputs.sha256
	$(call run,floorplan,floorplan,SYNTH_NETLIST=$(SYNTH) $(OPENROAD) -exit -no_init flow/floorplan.tcl)

$(BUILD)/place/global.sha256: $(FLOORPLAN) FORCE
	$(call digest,$(FLOORPLAN) flow/platform.tcl flow/setup.tcl flow/util.tcl flow/timing.tcl \
	  flow/global_place.tcl $(SDC) $(wildcard constraints/*.sdc) $(SCAN_STITCH),\
	  SDC=$(SDC) PLACE_DENSITY=$(PLACE_DENSITY) PLACE_ROUTABILITY=$(PLACE_ROUTABILITY) \
	  "SCAN_STITCH=$(SCAN_STITCH)",$(OPENROAD) -version)

$(GLOBAL): $(BUILD)/place/global.sha256
	$(call run,place,global_place,FLOORPLAN_DB=$(FLOORPLAN) $(OPENROAD) -exit -no_init flow/global_place.tcl)

$(BUILD)/place/inputs.sha256: $(GLOBAL) FORCE
	$(call digest,$(GLOBAL) flow/platform.tcl flow/setup.tcl flow/util.tcl flow/timing.tcl \
	  flow/place.tcl flow/image.py $(SDC) $(wildcard constraints/*.sdc),SDC=$(SDC),$(OPENROAD) -version)

$(PLACE): $(BUILD)/place/inputs.sha256
	$(call run,place,place,$(OPENROAD) -exit -no_init flow/place.tcl)

# the placement stage again, then every check on the placed database
ci-place: $(PLACE)
	$(call run,check,check,PLACE_DB=$(PLACE) $(OPENROAD) -exit -no_init flow/check.tcl)

clean:
	rm -rf $(BUILD)

FORCE:

# continuous integration: bench and mutants, the flow through placement,
# early sign-off on the placed database, and the floorplan and scan check
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CHECK_ENV = ODB=$(PLACE) CORE_UTILIZATION=$(CORE_UTILIZATION) \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  MACRO_HALO="$(MACRO_HALO)"

.PHONY: ci model bench early check-floorplan cases
ci: model bench ci-place early check-floorplan

# model tests, and the committed case files against the model
model:
	python3 -m unittest discover model
	python3 model/gen_cases.py --check

bench:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci_bench -j $(SIGNOFF_CORES)

early: $(PLACE)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACE) --out build/signoff/ci_early \
	  -j $(SIGNOFF_CORES)

check-floorplan: $(PLACE)
	$(CHECK_ENV) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	$(CHECK_ENV) $(OPENROAD) -exit -no_init scripts/check_floorplan_faults.tcl

# model tests, then the case files the bench reads
cases:
	python3 -m unittest discover model
	python3 model/gen_cases.py
