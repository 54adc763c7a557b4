SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk

BUILD := build/$(DESIGN)

# release 1.1, the saturation count ECO (its stages are at the end)
SAT := build/$(DESIGN)_sat
SAT_SRC := $(SAT)/src
SAT_PATCHES := $(sort $(wildcard eco/*.patch))
SAT_COPY := Makefile design.json rtl tb model tests scripts flow constraints signoff
SAT_SYNTH := $(SAT)/synth/$(DESIGN).v
SAT_EDIT := $(SAT)/edit/edit.odb
SAT_HOLD := $(SAT)/repair/$(DESIGN).odb
SAT_ROUTE := $(SAT)/route/$(DESIGN).odb
SAT_FINAL := $(SAT)/final/$(DESIGN).odb
SAT_GDS := $(SAT)/final/$(DESIGN).gds
SAT_CONFIG := signoff/$(DESIGN)_sat.toml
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

# A database named on make's command line is only read: a check or a view
# of it never rebuilds the stages that made it.
given = $(if $(filter command line,$(origin $(1))),,$($(1)))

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
CI_STEPS = model bench sat-bench sat-rtl-checks ci-place early check-floorplan check-floorplan-faults \
  check-design check-latency fourstate fourstate-faults check-targets-faults check-correct check-correct-faults \
  held-rules-faults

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
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench \
	  --out build/signoff/ci_bench -j $(CI_BENCH_CORES)

# the ECO's patched copy: its model tests, then its bench, coverage and mutants
.PHONY: sat-bench sat-rtl-checks
sat-bench: $(SAT)/design.json
	cd $(SAT_SRC) && python3 -m unittest discover model
	$(SIGNOFF) run $(SAT_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci_sat_bench -j $(CI_BENCH_CORES)

# the own checks of RTL, inside the patched copy
sat-rtl-checks: $(SAT)/design.json
	$(MAKE) -C $(SAT_SRC) check-correct fourstate check-latency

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
SCAN_REPORT ?= $(BUILD)/place/reports/scan_chains.rpt
SCAN_ENV = $(SCAN_INPUT) SCAN_REPORT=$(SCAN_REPORT)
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
check-design: $(call given,ODB)
	ODB=$(ODB) STAGE=$(STAGE) REPORT=$(REPORT) $(OPENROAD) -exit -no_init scripts/check_design.tcl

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
own-checks: $(GDS) $(SAT_GDS)
	scripts/own_checks.sh
	scripts/own_checks.sh sat

# The sign-off runs read only the built files, so the runs of release 1.0
# and of the ECO (release 1.1) go in the background while the own checks
# of both and then the hand-off views of 1.1 are made one make at a time.
# Each runs to its end, and any failure fails the target.
# SIGNOFF_ARGS=--record renews both configurations' rows of runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_LOG := build/signoff/$(DESIGN).run.log
SAT_SIGNOFF_LOG := build/signoff/$(DESIGN)_sat.run.log
signoff: $(GDS) $(SAT_GDS)
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@echo "signoff: both runs in the background, logs in $(SIGNOFF_LOG) and $(SAT_SIGNOFF_LOG)"
	@$(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG) 2>&1 & run=$$!; \
	$(SIGNOFF) run $(SAT_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > $(SAT_SIGNOFF_LOG) 2>&1 & sat_run=$$!; \
	status=0; \
	scripts/own_checks.sh || status=1; \
	scripts/own_checks.sh sat || status=1; \
	$(MAKE) handoff HANDOFF_DB=$(SAT_FINAL) HANDOFF_GDS=$(SAT_GDS) HANDOFF_DIR=$(SAT)/handoff || status=1; \
	wait $$run || status=1; \
	wait $$sat_run || status=1; \
	tail -n 40 $(SIGNOFF_LOG); \
	tail -n 40 $(SAT_SIGNOFF_LOG); \
	if [ $$status -ne 0 ]; then echo "signoff: a sign-off run, an own check or the hand-off views failed"; fi; \
	exit $$status

# clock insertion delay and skew, on the routed database unless CLOCK_ODB is given
CLOCK_SPEF ?= $(if $(filter $(FINAL),$(CLOCK_ODB)),$(BUILD)/final/$(DESIGN).spef)
check-clocks: $(call given,CLOCK_ODB)
	ODB=$(CLOCK_ODB) MODE=$(MODE) CORNER=$(CORNER) SPEF=$(CLOCK_SPEF) \
	  $(OPENROAD) -exit -no_init scripts/check_clocks.tcl

# the same check on a leaf delayed by a buffer chain and on the placed database
check-clocks-faults: $(CTS) $(PLACE)
	ODB=$(CTS) PLACED_ODB=$(PLACE) OPENROAD=$(OPENROAD) scripts/check_clocks_faults.sh
include flow/handoff.mk

# Release 1.1: the saturation count, as an ECO on the routed database of
# release 1.0. The patches of eco/ are applied to a copy of the project,
# whose synthesis gives the cones that are copied into the final database
# of 1.0. The copy is a project of its own, so its RTL checks run inside it.

.PHONY: sat-src sat-synth sat-cones sat-edit sat-repair sat-route sat-final sat-gds
sat-src: $(SAT)/design.json
sat-synth: $(SAT_SYNTH)
sat-cones: $(SAT)/cones/edits.tcl
sat-edit: $(SAT_EDIT)
sat-repair: $(SAT_HOLD)
sat-route: $(SAT_ROUTE)
sat-final: $(SAT_FINAL)
sat-gds: $(SAT_GDS)

# The copy's own design.json keeps its paths; $(SAT)/design.json gives the
# same files from the project's root, for the sign-off configuration, and
# points the bench at the copy's cases.
$(SAT)/src.sha256: FORCE
	$(call digest,$(SAT_PATCHES) $(shell git ls-files $(SAT_COPY) 2>/dev/null || find $(SAT_COPY) -type f),,patch --version | head -n 1)

$(SAT)/design.json: $(SAT)/src.sha256
	rm -rf $(SAT_SRC) $(SAT_SRC).new
	mkdir -p $(SAT_SRC).new
	cp -r $(SAT_COPY) $(SAT_SRC).new/
	for patch in $(SAT_PATCHES); do patch -p1 --batch --forward -s -d $(SAT_SRC).new < $$patch; done
	find $(SAT_SRC).new -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	cd $(SAT_SRC).new && python3 model/gen_cases.py --check
	mv $(SAT_SRC).new $(SAT_SRC)
	python3 flow/eco_design.py --copy $(SAT_SRC) --out $@

SAT_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SAT)/design.json"))["files"]))')

$(SAT)/synth/inputs.sha256: $(SAT)/design.json FORCE
	$(call digest,$(SAT_RTL_FILES) flow/platform.tcl flow/synth.tcl,\
	  DESIGN=$(DESIGN) LAGS=$(LAGS) SLVT_MAP_PENALTY=$(SLVT_MAP_PENALTY),$(YOSYS) -V)

$(SAT_SYNTH): $(SAT)/synth/inputs.sha256
	@mkdir -p $(SAT)/synth
	@echo "sat_synth: running, log in $(SAT)/synth/synth.log"
	@start=$$SECONDS; \
	if ! STAGE_DIR=$(SAT)/synth RTL_FILES="$(SAT_RTL_FILES)" $(YOSYS) -c flow/synth.tcl > $(SAT)/synth/synth.log 2>&1; then \
	  tail -n 30 $(SAT)/synth/synth.log; echo "sat_synth: FAILED"; exit 1; fi; \
	echo "sat_synth: done in $$((SECONDS - start)) s"

# changed registers and their cones, against the synthesis of 1.0
ECO_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
ECO_LIBS = $(foreach family,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib.gz)))

$(SAT)/cones/inputs.sha256: $(SAT_SYNTH) $(SYNTH) $(FINAL) FORCE
	$(call digest,$(SAT_SYNTH) $(SYNTH) $(BUILD)/final/$(DESIGN).v flow/eco_cones.py eco/sat_fronts.v,\
	  ECO_JOBS=$(ECO_JOBS),$(YOSYS) -V)

$(SAT)/cones/edits.tcl: $(SAT)/cones/inputs.sha256
	$(call run,../$(DESIGN)_sat/cones,cones,python3 flow/eco_cones.py --old $(SYNTH) --new $(SAT_SYNTH) \
	  --routed $(BUILD)/final/$(DESIGN).v --lef $(ECO_LEFS) --lib $(ECO_LIBS) \
	  --scan-master SDFHx1_ASAP7_75t_L --out $@ --report $(SAT)/cones/cones.rpt \
	  --work $(SAT)/cones/proofs --jobs $(ECO_JOBS) --fronts eco/sat_fronts.v)

# the cones go into the final database of 1.0, the dead gates go, and the
# new cells are placed with every other cell locked
$(SAT)/edit/inputs.sha256: $(SAT)/cones/edits.tcl $(FINAL) FORCE
	$(call digest,$(SAT)/cones/edits.tcl $(FINAL) $(BUILD)/place/reports/scan_chains.rpt \
	  flow/platform.tcl flow/util.tcl flow/eco_edit.tcl,,$(OPENROAD) -version)

$(SAT_EDIT): $(SAT)/edit/inputs.sha256
	$(call run,../$(DESIGN)_sat/edit,edit,START_DB=$(FINAL) ECO_EDITS=$(SAT)/cones/edits.tcl \
	  START_CHAINS=$(BUILD)/place/reports/scan_chains.rpt $(OPENROAD) -exit -no_init flow/eco_edit.tcl)

# hold repair of the changed nets at the fast corner, in func and in shift
$(SAT)/repair/inputs.sha256: $(SAT_EDIT) FORCE
	$(call digest,$(SAT_EDIT) $(SAT)/edit/changed_nets.txt $(SAT)/edit/new_cells.txt flow/platform.tcl \
	  flow/util.tcl flow/eco_endpoint.tcl flow/eco_repair.tcl $(wildcard constraints/*.sdc),SAT_HOLD_MARGIN=$(SAT_HOLD_MARGIN),\
	  $(OPENROAD) -version)

$(SAT_HOLD): $(SAT)/repair/inputs.sha256
	$(call run,../$(DESIGN)_sat/repair,hold_func,REPAIR_KIND=hold REPAIR_TAG=func \
	  REPAIR_DB=$(SAT_EDIT) REPAIR_OUT=$(SAT)/repair/func.odb REPAIR_MARGIN=$(SAT_HOLD_MARGIN) \
	  NETS_IN=$(SAT)/edit/changed_nets.txt NETS_OUT=$(SAT)/repair/func_nets.txt \
	  CELLS_IN=$(SAT)/edit/new_cells.txt CELLS_OUT=$(SAT)/repair/func_cells.txt \
	  SDC=constraints/flow.sdc $(OPENROAD) -exit -no_init flow/eco_repair.tcl)
	$(call run,../$(DESIGN)_sat/repair,hold_shift,REPAIR_KIND=hold REPAIR_TAG=shift \
	  REPAIR_DB=$(SAT)/repair/func.odb REPAIR_OUT=$@ REPAIR_MARGIN=$(SAT_HOLD_MARGIN) \
	  NETS_IN=$(SAT)/repair/func_nets.txt NETS_OUT=$(SAT)/repair/changed_nets.txt \
	  CELLS_IN=$(SAT)/repair/func_cells.txt CELLS_OUT=$(SAT)/repair/new_cells.txt \
	  SDC=constraints/flow_shift.sdc $(OPENROAD) -exit -no_init flow/eco_repair.tcl)

# The changed nets are routed again among the wires of 1.0, with the nets
# whose kept wires can stop the router (flow/eco_route.tcl, scope
# SAT_ROUTE_SCOPE). Should that route stop or end with violations, its log
# and report are kept under the scope's name (route_SCOPE.log,
# reports/route_SCOPE.rpt), and the next scope of SAT_ROUTE_FALLBACK is
# routed in a new session; reports/route.rpt then names the failed scopes
# in its first lines.
$(SAT)/route/inputs.sha256: $(SAT_HOLD) FORCE
	$(call digest,$(SAT_HOLD) $(SAT)/repair/changed_nets.txt $(SAT)/repair/new_cells.txt \
	  flow/platform.tcl flow/util.tcl flow/incremental_route.tcl flow/stale_access.tcl flow/eco_route.tcl \
	  flow/held_route.tcl flow/eco_route_held.tcl flow/eco_route_held_stage.tcl flow/held_conflicts.py \
	  flow/held_corners.py \
	  $(wildcard constraints/*.sdc),\
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) \
	  SAT_ROUTE_SCOPE=$(SAT_ROUTE_SCOPE) SAT_ROUTE_FALLBACK=$(SAT_ROUTE_FALLBACK) \
	  SAT_HELD_ATTEMPTS=$(SAT_HELD_ATTEMPTS) SAT_HELD_END_ITER=$(SAT_HELD_END_ITER) \
	  "SAT_HELD_CORNERS=$(SAT_HELD_CORNERS)",$(OPENROAD) -version)

SAT_ROUTE_RUN = STAGE_DIR=$(SAT)/route ROUTE_IN=$(SAT_HOLD) NETS_IN=$(SAT)/repair/changed_nets.txt \
  CELLS_IN=$(SAT)/repair/new_cells.txt ROUTE_OUT=$@ OPENROAD_EXE=$(OPENROAD) HELD_ATTEMPTS=$(SAT_HELD_ATTEMPTS) \
  HELD_END_ITER_EARLY=$(SAT_HELD_END_ITER) HELD_CORNERS="$(SAT_HELD_CORNERS)" \
  $(OPENROAD) -exit -no_init flow/eco_route.tcl
$(SAT_ROUTE): $(SAT)/route/inputs.sha256
	@mkdir -p $(SAT)/route/reports
	@rm -f $(SAT)/route/route_*.log $(SAT)/route/reports/route_*.rpt $(SAT)/route/reports/route.rpt
	@start=$$SECONDS; failed=; \
	for scope in $(SAT_ROUTE_SCOPE) $(SAT_ROUTE_FALLBACK); do \
	  echo "route: running ($$scope), log in $(SAT)/route/route.log"; \
	  if SAT_ROUTE_SCOPE=$$scope $(SAT_ROUTE_RUN) > $(SAT)/route/route.log 2>&1; then \
	    if [ -n "$$failed" ]; then \
	      { echo "failed scopes, each with its route_SCOPE.log and reports/route_SCOPE.rpt:$$failed"; \
	        cat $(SAT)/route/reports/route.rpt; } > $(SAT)/route/reports/route.rpt.new; \
	      mv $(SAT)/route/reports/route.rpt.new $(SAT)/route/reports/route.rpt; fi; \
	    echo "route: done ($$scope) in $$((SECONDS - start)) s" | tee -a $(SAT)/route/route.log; \
	    exit 0; fi; \
	  tail -n 30 $(SAT)/route/route.log; \
	  echo "route: the route of scope $$scope failed after $$((SECONDS - start)) s"; \
	  mv $(SAT)/route/route.log $(SAT)/route/route_$$scope.log; \
	  if [ -f $(SAT)/route/reports/route.rpt ]; then \
	    mv $(SAT)/route/reports/route.rpt $(SAT)/route/reports/route_$$scope.rpt; fi; \
	  failed="$$failed $$scope"; \
	done; \
	echo "route: FAILED in every scope ($$failed) after $$((SECONDS - start)) s"; exit 1

# Faults planted in the held route's inputs and splice: a signal via lost
# or unknown in the DEF, a held shape moved, a spliced point moved, a held
# wire changed, a special box lost (scripts/held_route_faults.sh,
# scripts/held_splice_faults.tcl). Each comparison of scope held must
# catch its fault. Reads the route stage's folder held/.
.PHONY: sat-held-faults held-rules-faults
sat-held-faults: $(SAT_ROUTE) held-rules-faults
	HELD=$(SAT)/route/held OPENROAD=$(OPENROAD) scripts/held_route_faults.sh
	HELD=$(SAT)/route/held HOLD_DB=$(SAT_HOLD) $(OPENROAD) -exit -no_init scripts/held_splice_faults.tcl

# the release rules of the held route on small cases of their own
# (scripts/held_rules_faults.py): runs in seconds, in CI
held-rules-faults:
	python3 scripts/held_rules_faults.py

# fill and reports by the stage of 1.0, then the GDS
$(SAT)/final/inputs.sha256: $(SAT_ROUTE) FORCE
	$(call digest,$(SAT_ROUTE) $(FLOW_TCL) flow/finish.tcl $(SDC) $(wildcard constraints/*.sdc),\
	  SDC=$(SDC),$(OPENROAD) -version)

$(SAT_FINAL): $(SAT)/final/inputs.sha256
	$(call run,../$(DESIGN)_sat/final,finish,ROUTE_DB=$(SAT_ROUTE) $(OPENROAD) -exit -no_init flow/finish.tcl)

$(SAT_GDS): $(SAT_FINAL)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(SAT)/final/klayout.lyt \
	  --reference-dir $(SAT)/final --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
	$(call run,../$(DESIGN)_sat/final,gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(SAT)/final/$(DESIGN).def \
	  -rd in_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file= -rd out_file=$(SAT)/final/$(DESIGN).new.gds -rd tech_file=$(SAT)/final/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)
	mv $(SAT)/final/$(DESIGN).new.gds $@

SAT_LAYOUT_PNG := $(SAT)/final/$(DESIGN).png
.PHONY: sat-layout-image
sat-layout-image: $(SAT_LAYOUT_PNG)
$(SAT_LAYOUT_PNG): $(SAT_GDS) flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd gds=$(SAT_GDS) -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd png=$@

# Hold of the ECO's new paths at the fast corner, before routing (the
# repair's placement estimates, on the repaired database) and after it
# (the flow's extraction, on the final database), and the repair margin
# that their shift calls for (flow/eco_hold_shift.py). A report for
# choosing SAT_HOLD_MARGIN, not a sign-off check.
SAT_HOLD_SHIFT := $(SAT)/hold_shift/hold_shift.rpt
.PHONY: sat-hold-shift
sat-hold-shift: $(SAT_HOLD_SHIFT)
$(SAT)/hold_shift/inputs.sha256: $(SAT_HOLD) $(SAT_FINAL) FORCE
	$(call digest,$(SAT_HOLD) $(SAT_FINAL) $(SAT)/repair/changed_nets.txt flow/platform.tcl flow/util.tcl \
	  flow/eco_endpoint.tcl flow/eco_hold_paths.tcl flow/eco_hold_shift.py constraints/flow.sdc constraints/flow_shift.sdc \
	  $(wildcard constraints/*.sdc),SAT_HOLD_FLOOR=$(SAT_HOLD_FLOOR) SAT_HOLD_MARGIN=$(SAT_HOLD_MARGIN),\
	  $(OPENROAD) -version)

HOLD_PATHS = HOLD_NETS=$(SAT)/repair/changed_nets.txt $(OPENROAD) -exit -no_init flow/eco_hold_paths.tcl
$(SAT_HOLD_SHIFT): $(SAT)/hold_shift/inputs.sha256
	$(call run,../$(DESIGN)_sat/hold_shift,func_placement,HOLD_DB=$(SAT_HOLD) HOLD_SDC=constraints/flow.sdc \
	  HOLD_PARASITICS=placement HOLD_OUT=$(SAT)/hold_shift/func_placement.tsv $(HOLD_PATHS))
	$(call run,../$(DESIGN)_sat/hold_shift,func_extract,HOLD_DB=$(SAT_FINAL) HOLD_SDC=constraints/flow.sdc \
	  HOLD_PARASITICS=extract HOLD_OUT=$(SAT)/hold_shift/func_extract.tsv $(HOLD_PATHS))
	$(call run,../$(DESIGN)_sat/hold_shift,shift_placement,HOLD_DB=$(SAT_HOLD) HOLD_SDC=constraints/flow_shift.sdc \
	  HOLD_PARASITICS=placement HOLD_OUT=$(SAT)/hold_shift/shift_placement.tsv $(HOLD_PATHS))
	$(call run,../$(DESIGN)_sat/hold_shift,shift_extract,HOLD_DB=$(SAT_FINAL) HOLD_SDC=constraints/flow_shift.sdc \
	  HOLD_PARASITICS=extract HOLD_OUT=$(SAT)/hold_shift/shift_extract.tsv $(HOLD_PATHS))
	python3 flow/eco_hold_shift.py --floor $(SAT_HOLD_FLOOR) --margin $(SAT_HOLD_MARGIN) \
	  $(foreach mode,func shift,--pair $(mode) $(SAT)/hold_shift/$(mode)_placement.tsv $(SAT)/hold_shift/$(mode)_extract.tsv) \
	  > $@.new
	mv $@.new $@
	tail -n 3 $@

# Timing of the final database of 1.1 in both modes, setup at SS and hold
# at FF for each clock, on the flow's extraction (flow/eco_timing.tcl), one
# corner a session as release 1.0's ECO stage reads; the final stage's own
# report loads both corners at once and is not the layout's timing. A
# report for the record, not a check.
SAT_TIMING := $(SAT)/timing/timing.rpt
.PHONY: sat-timing
sat-timing: $(SAT_TIMING)
$(SAT)/timing/inputs.sha256: $(SAT_FINAL) FORCE
	$(call digest,$(SAT_FINAL) flow/platform.tcl flow/util.tcl flow/eco_timing.tcl \
	  constraints/flow.sdc constraints/flow_shift.sdc $(wildcard constraints/*.sdc),,$(OPENROAD) -version)
SAT_TIMING_RUN = TIMING_DB=$(SAT_FINAL) TIMING_SPEF=$(SAT)/timing/final.spef $(OPENROAD) -exit -no_init flow/eco_timing.tcl
$(SAT_TIMING): $(SAT)/timing/inputs.sha256
	@rm -f $(SAT)/timing/final.spef
	$(call run,../$(DESIGN)_sat/timing/func,timing_ss,SDC=constraints/flow.sdc TIMING_CORNER=ss TIMING_EXTRACT=1 $(SAT_TIMING_RUN))
	$(call run,../$(DESIGN)_sat/timing/func,timing_ff,SDC=constraints/flow.sdc TIMING_CORNER=ff TIMING_EXTRACT=0 $(SAT_TIMING_RUN))
	$(call run,../$(DESIGN)_sat/timing/shift,timing_ss,SDC=constraints/flow_shift.sdc TIMING_CORNER=ss TIMING_EXTRACT=0 $(SAT_TIMING_RUN))
	$(call run,../$(DESIGN)_sat/timing/shift,timing_ff,SDC=constraints/flow_shift.sdc TIMING_CORNER=ff TIMING_EXTRACT=0 $(SAT_TIMING_RUN))
	for mode in func shift; do echo "== $$mode (setup at SS, hold at FF, ps; one corner a session)"; \
	  cat $(SAT)/timing/$$mode/reports/timing_ss.rpt; tail -n +2 $(SAT)/timing/$$mode/reports/timing_ff.rpt; \
	  done > $@.new
	mv $@.new $@
	cat $@

# The hold read at global route that the ECO route stage made up to release
# run r21 (its reports/timing_global_route.rpt, which gave wires only to the
# nets that its session routed; the stage no longer makes it), with its
# worst path written out and set beside placement estimates and extracted
# wires (flow/eco_grt_hold.tcl). Reads the repaired database only; routes
# nothing that is kept. make sat-timing reads the final database instead.
SAT_GRT_HOLD := $(SAT)/grt_hold/grt_hold.rpt
.PHONY: sat-grt-hold
sat-grt-hold: $(SAT_GRT_HOLD)
$(SAT)/grt_hold/inputs.sha256: $(SAT_HOLD) FORCE
	$(call digest,$(SAT_HOLD) $(SAT)/repair/changed_nets.txt flow/platform.tcl flow/util.tcl \
	  flow/incremental_route.tcl flow/eco_grt_hold.tcl constraints/flow.sdc $(wildcard constraints/*.sdc),\
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT),$(OPENROAD) -version)
$(SAT_GRT_HOLD): $(SAT)/grt_hold/inputs.sha256
	$(call run,../$(DESIGN)_sat/grt_hold,grt_hold,ROUTE_IN=$(SAT_HOLD) NETS_IN=$(SAT)/repair/changed_nets.txt \
	  PROBE_OUT=$@.new $(OPENROAD) -exit -no_init flow/eco_grt_hold.tcl)
	mv $@.new $@
	grep '^==' $@

# Summaries of a finished sign-off run's own reports, for the records: power
# by group and unit (scripts/report_power_split.py) and setup endpoints near
# failing per capture clock (scripts/report_setup_margin.py). They read
# build/signoff/$(REPORT_RUN)/ and run no tool. Reports, not checks.
REPORT_RUN ?= $(DESIGN)_sat
REPORT_MODE ?= func
REPORT_CORNER ?= SS
.PHONY: report-power report-setup
report-power:
	python3 scripts/report_power_split.py build/signoff/$(REPORT_RUN) signoff/$(DESIGN).limits.toml
report-setup:
	python3 scripts/report_setup_margin.py build/signoff/$(REPORT_RUN) $(REPORT_MODE) $(REPORT_CORNER)
