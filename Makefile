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
	  "DIE_SIZE=$(DIE_SIZE)" "NOTCH_SHARE=$(NOTCH_SHARE)" \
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

TREE := $(BUILD)/cts/tree.odb
CTS := $(BUILD)/cts/$(DESIGN).odb
GRT := $(BUILD)/grt/$(DESIGN).odb
ROUTE := $(BUILD)/route/$(DESIGN).odb
ECO := $(BUILD)/eco/$(DESIGN).odb
FINAL := $(BUILD)/final/$(DESIGN).odb
GDS := $(BUILD)/final/$(DESIGN).gds
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_TCL := flow/platform.tcl flow/setup.tcl flow/util.tcl flow/timing.tcl

.PHONY: tree cts grt route eco final gds
tree: $(TREE)
cts: $(CTS)
grt: $(GRT)
route: $(ROUTE)
eco: $(ECO)
final: $(FINAL)
gds: $(GDS)

$(BUILD)/cts/inputs.sha256: $(PLACE) FORCE
	$(call digest,$(PLACE) $(FLOW_TCL) flow/cts.tcl $(SDC) $(wildcard constraints/*.sdc),\
	  SDC=$(SDC) CLOCK_BALANCE_PS=$(CLOCK_BALANCE_PS) CLOCK_SPREAD_PS=$(CLOCK_SPREAD_PS),$(OPENROAD) -version)

$(TREE): $(BUILD)/cts/inputs.sha256
	$(call run,cts,cts,PLACE_DB=$(PLACE) $(OPENROAD) -exit -no_init flow/cts.tcl)

$(BUILD)/cts/repair.sha256: $(TREE) FORCE
	$(call digest,$(TREE) $(FLOW_TCL) flow/cts_repair.tcl $(SDC) $(wildcard constraints/*.sdc),\
	  SDC=$(SDC),$(OPENROAD) -version)

$(BUILD)/cts/setup.odb: $(BUILD)/cts/repair.sha256
	$(call run,cts,cts_repair,TREE_DB=$(TREE) $(OPENROAD) -exit -no_init flow/cts_repair.tcl)

$(BUILD)/cts/hold.sha256: $(BUILD)/cts/setup.odb FORCE
	$(call digest,$(BUILD)/cts/setup.odb flow/platform.tcl flow/util.tcl flow/incremental_route.tcl flow/hold.tcl \
	  $(SDC) $(wildcard constraints/*.sdc),SDC=$(SDC) HOLD_MARGIN=$(CTS_HOLD_MARGIN),$(OPENROAD) -version)

$(CTS): $(BUILD)/cts/hold.sha256
	$(call run,cts,hold,HOLD_DB=$(BUILD)/cts/setup.odb HOLD_PARASITICS=placement HOLD_OUT=$@ \
	  HOLD_MARGIN=$(CTS_HOLD_MARGIN) \
	  $(OPENROAD) -exit -no_init flow/hold.tcl)

$(BUILD)/grt/inputs.sha256: $(CTS) FORCE
	$(call digest,$(CTS) $(FLOW_TCL) flow/global_route.tcl $(SDC) $(wildcard constraints/*.sdc),\
	  SDC=$(SDC) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT),$(OPENROAD) -version)

$(BUILD)/grt/setup.odb: $(BUILD)/grt/inputs.sha256
	$(call run,grt,global_route,CTS_DB=$(CTS) $(OPENROAD) -exit -no_init flow/global_route.tcl)

$(BUILD)/grt/hold.sha256: $(BUILD)/grt/setup.odb FORCE
	$(call digest,$(BUILD)/grt/setup.odb flow/platform.tcl flow/util.tcl flow/incremental_route.tcl flow/hold.tcl \
	  $(SDC) $(wildcard constraints/*.sdc),SDC=$(SDC) ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) \
	  HOLD_MARGIN=$(GRT_HOLD_MARGIN) \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER),$(OPENROAD) -version)

$(BUILD)/grt/hold_func.odb: $(BUILD)/grt/hold.sha256
	$(call run,grt,hold,HOLD_DB=$(BUILD)/grt/setup.odb HOLD_PARASITICS=global_routing HOLD_OUT=$@ \
	  HOLD_MARGIN=$(GRT_HOLD_MARGIN) \
	  $(OPENROAD) -exit -no_init flow/hold.tcl)

# a second hold repair with the shift constraints, at the fast corner
$(GRT): $(BUILD)/grt/hold_func.odb
	$(call run,grt,hold_shift,HOLD_DB=$(BUILD)/grt/hold_func.odb HOLD_PARASITICS=global_routing HOLD_OUT=$@ \
	  HOLD_MARGIN=$(GRT_HOLD_MARGIN) HOLD_TAG=shift SDC=constraints/flow_shift.sdc \
	  $(OPENROAD) -exit -no_init flow/hold.tcl)

$(BUILD)/route/inputs.sha256: $(GRT) FORCE
	$(call digest,$(GRT) flow/platform.tcl flow/setup.tcl flow/util.tcl flow/detail_route.tcl,\
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  ROUTE_THREADS=$(ROUTE_THREADS),$(OPENROAD) -version)

$(ROUTE): $(BUILD)/route/inputs.sha256
	$(call run,route,detail_route,GRT_DB=$(GRT) $(OPENROAD) -exit -no_init flow/detail_route.tcl)

# Hold ECO on the routed database, with parasitics extracted from its
# wires. The repair runs at FF alone; SS and FF are read before and after,
# each in its own session, into eco/reports/timing.rpt.
$(BUILD)/eco/inputs.sha256: $(ROUTE) FORCE
	$(call digest,$(ROUTE) flow/platform.tcl flow/util.tcl flow/incremental_route.tcl flow/eco.tcl $(SDC) $(wildcard constraints/*.sdc),\
	  SDC=$(SDC) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS),$(OPENROAD) -version)

ECO_SCRIPT = $(OPENROAD) -exit -no_init flow/eco.tcl

$(ECO): $(BUILD)/eco/inputs.sha256
	@rm -f $(BUILD)/eco/reports/timing.rpt $(BUILD)/eco/reports/eco.rpt
	$(call run,eco,extract_before,ECO_STEP=extract ECO_CORNER=ss ECO_TAG=before ECO_DB=$(ROUTE) \
	  ECO_SPEF=$(BUILD)/eco/before.spef $(ECO_SCRIPT))
	$(call run,eco,repair,ECO_STEP=repair ECO_CORNER=ff ECO_TAG=before ECO_DB=$(ROUTE) \
	  ECO_SPEF=$(BUILD)/eco/before.spef ECO_OUT=$@ $(ECO_SCRIPT))
	$(call run,eco,extract_after,ECO_STEP=extract ECO_CORNER=ss ECO_TAG=after ECO_DB=$@ \
	  ECO_SPEF=$(BUILD)/eco/after.spef $(ECO_SCRIPT))
	$(call run,eco,report_after,ECO_STEP=report ECO_CORNER=ff ECO_TAG=after ECO_DB=$@ \
	  ECO_SPEF=$(BUILD)/eco/after.spef $(ECO_SCRIPT))
	@cat $(BUILD)/eco/reports/eco.rpt $(BUILD)/eco/reports/timing.rpt

$(BUILD)/final/inputs.sha256: $(ECO) FORCE
	$(call digest,$(ECO) $(FLOW_TCL) flow/finish.tcl $(SDC) $(wildcard constraints/*.sdc),\
	  SDC=$(SDC),$(OPENROAD) -version)

$(FINAL): $(BUILD)/final/inputs.sha256
	$(call run,final,finish,ROUTE_DB=$(ECO) $(OPENROAD) -exit -no_init flow/finish.tcl)

# The SRAM views have no layout, so their cells stay empty in the GDS.
# The technology file's LEF paths count from the DEF's folder.
$(GDS): $(FINAL)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD)/final/klayout.lyt \
	  --reference-dir $(BUILD)/final --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
	$(call run,final,gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(BUILD)/final/$(DESIGN).def \
	  -rd in_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file= -rd out_file=$(BUILD)/final/$(DESIGN).new.gds -rd tech_file=$(BUILD)/final/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)
	mv $(BUILD)/final/$(DESIGN).new.gds $@

# picture of the routed layout, made from the GDS by flow/layout_image.py
LAYOUT_PNG := $(BUILD)/final/$(DESIGN).png
.PHONY: layout-image
layout-image: $(LAYOUT_PNG)
$(LAYOUT_PNG): $(GDS) flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd gds=$(GDS) -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd png=$@

# the placement stage again, then every check on the placed database
ci-place: $(PLACE)
	$(call run,check,check,PLACE_DB=$(PLACE) $(OPENROAD) -exit -no_init flow/check.tcl)

clean:
	rm -rf $(BUILD)

FORCE:

# continuous integration: bench and mutants, the flow through placement,
# early sign-off on the placed database, and the floorplan and scan check
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CHECK_ENV = ODB=$(PLACE) CORE_UTILIZATION=$(CORE_UTILIZATION) DIE_SIZE="$(DIE_SIZE)" \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  MACRO_HALO="$(MACRO_HALO)"

# The steps run side by side under one make with CI_JOBS job slots. Each
# step's output is printed whole when it ends, followed by its finishing
# time, and a failed step lets the others finish.
CI_STEPS = model bench ci-place early check-floorplan check-floorplan-faults check-design \
  check-latency fourstate fourstate-faults check-targets-faults check-correct check-correct-faults

.PHONY: ci model bench early check-floorplan check-floorplan-faults cases
ci:
	@start=$$(date +%s); status=0; \
	CI_START=$$start $(MAKE) --no-print-directory --jobs=$(CI_JOBS) --output-sync=target \
	  --keep-going $(addprefix ci-step-,$(CI_STEPS)) || status=$$?; \
	echo "ci: $$(test $$status = 0 && echo passed || echo FAILED) in $$(($$(date +%s) - start)) s"; \
	exit $$status

ci-step-%: %
	@echo "$*: finished $$(($$(date +%s) - CI_START)) s after the start of ci"

# The light checks run one after another beside the bench, so that
# synthesis, at the head of the flow, keeps a core to itself. The target
# faults rebuild the latency check's bench in its folder, so they follow it.
ifneq ($(filter ci-step-%,$(MAKECMDGOALS)),)
check-latency: | model
fourstate-faults: | check-latency
check-targets-faults: | check-latency
endif

# model tests, and the committed case files against the model
model:
	python3 -m unittest discover model
	python3 model/gen_cases.py --check

bench:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci_bench -j $(CI_BENCH_CORES)

early: $(PLACE)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACE) --out build/signoff/ci_early \
	  -j $(CI_EARLY_CORES)

check-floorplan: $(PLACE)
	$(CHECK_ENV) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

check-floorplan-faults: $(PLACE)
	$(CHECK_ENV) $(OPENROAD) -exit -no_init scripts/check_floorplan_faults.tcl

# model tests, then the case files the bench reads
cases:
	python3 -m unittest discover model
	python3 model/gen_cases.py

# own checks of targets that the sign-off command does not measure
STAGE ?= place
ODB ?= $(if $(filter final,$(STAGE)),$(FINAL),$(PLACE))
SCAN_INPUT = $(if $(NETLIST),NETLIST=$(NETLIST),ODB=$(or $(SCAN_ODB),$(FINAL)))
SCAN_ENV = $(SCAN_INPUT) SCAN_REPORT=$(BUILD)/place/reports/scan_chains.rpt
MODE ?= func
CORNER ?= ss
CLOCK_ODB ?= $(FINAL)

.PHONY: fourstate fourstate-faults check-design check-latency check-targets-faults
.PHONY: check-correct check-correct-faults
.PHONY: scan-shift scan-shift-faults check-clocks check-clocks-faults own-checks signoff

# four-state Icarus run from reset, and the same run on planted faults
fourstate:
	scripts/fourstate.sh

fourstate-faults:
	scripts/fourstate_faults.sh

# the correction unit alone, at valid counts of 2^31 and more that no bench
# run reaches, and the same run on planted faults
check-correct:
	scripts/check_correct.sh

check-correct-faults:
	scripts/check_correct_faults.sh

# SLVT share and utilization, port to accumulator latency
check-design: $(ODB)
	ODB=$(ODB) STAGE=$(STAGE) $(OPENROAD) -exit -no_init scripts/check_design.tcl

check-latency:
	scripts/check_latency.sh

check-targets-faults: $(PLACE)
	ODB=$(PLACE) scripts/check_targets_faults.sh

# scan shift through every chain, on the routed netlist unless NETLIST or SCAN_ODB is given
scan-shift: $(if $(NETLIST)$(SCAN_ODB),,$(FINAL))
	$(SCAN_ENV) scripts/scan_shift/run.sh

scan-shift-faults: $(if $(NETLIST)$(SCAN_ODB),,$(FINAL))
	$(SCAN_ENV) python3 scripts/scan_shift/faults.py

# The full sign-off: the layout, every signoff check in both modes at both
# corners, then the own checks. A miss of either stands in signoff/pending.
own-checks: $(GDS)
	scripts/own_checks.sh

# The sign-off run reads only the built files, so it runs in the
# background while the own checks and then the hand-off views are made one
# make at a time; each of the three runs to its end, and any failure fails
# the target. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_LOG := build/signoff/$(DESIGN).run.log
signoff: $(GDS)
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@echo "signoff: running in the background, log in $(SIGNOFF_LOG)"
	@$(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG) 2>&1 & run=$$!; \
	status=0; \
	scripts/own_checks.sh || status=1; \
	$(MAKE) handoff || status=1; \
	wait $$run || status=1; \
	tail -n 60 $(SIGNOFF_LOG); \
	if [ $$status -ne 0 ]; then echo "signoff: the sign-off run, an own check or the hand-off views failed"; fi; \
	exit $$status

# clock insertion delay and skew, on the routed database unless CLOCK_ODB is given
CLOCK_SPEF ?= $(if $(filter $(FINAL),$(CLOCK_ODB)),$(BUILD)/final/$(DESIGN).spef)
check-clocks: $(CLOCK_ODB)
	ODB=$(CLOCK_ODB) MODE=$(MODE) CORNER=$(CORNER) SPEF=$(CLOCK_SPEF) \
	  $(OPENROAD) -exit -no_init scripts/check_clocks.tcl

# the same check on a leaf delayed by a buffer chain and on the placed database
check-clocks-faults: $(CTS) $(PLACE)
	ODB=$(CTS) PLACED_ODB=$(PLACE) OPENROAD=$(OPENROAD) scripts/check_clocks_faults.sh
include flow/handoff.mk
