# Backprojector build: make synth, floorplan, pdn, place, cts, route, eco, final, gds, views, signoff

THREADS ?= 8
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
DESIGN_JSON ?= design.json
OPENROAD ?= openroad
YOSYS ?= yosys

FLOW := build/flow
PARASITICS := $(FLOW)/parasitics
LOGS := $(FLOW)/logs
STAMPS := $(FLOW)/stamps
RTL_FILES := $(shell $(PYTHON) flow/rtl_files.py $(DESIGN_JSON))

export TMPDIR := /tmp
# save_image runs the GUI off screen
export QT_QPA_PLATFORM := offscreen
export THREADS PYTHON RTL_FILES

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts grt route eco final gds views signoff check-place check-floorplan check-floorplan-selftest signoff-early clean FORCE
.PHONY: ci test test-model test-bench model
all: place

# Inputs of each stage, by content
SETTINGS := flow/settings.tcl
OPEN := $(SETTINGS) flow/open.tcl
SDC := flow/rc.tcl flow/constraints/flow.sdc flow/constraints/block.sdc
# design.json counts only through its file list, so that a new bench run does not resynthesize
SYNTH_INPUTS := $(RTL_FILES) flow/rtl_files.py $(SETTINGS) flow/synth.tcl flow/synth_units.py
FLOORPLAN_INPUTS := $(FLOW)/1_synth.v $(OPEN) flow/floorplan.tcl
PDN_INPUTS := $(FLOW)/2_floorplan.odb $(OPEN) flow/pdn.tcl
PLACE_INPUTS := $(FLOW)/3_pdn.odb $(OPEN) $(SDC) flow/place.tcl flow/scan_chains.tcl flow/clock_source.tcl
LOAD := $(OPEN) $(SDC) flow/load.tcl flow/report.tcl
CTS_INPUTS := $(FLOW)/4_place.odb $(OPEN) $(SDC) flow/report.tcl flow/cts.tcl
GRT_INPUTS := $(FLOW)/5_cts.odb $(LOAD) flow/routing.tcl flow/grt.tcl
ROUTE_INPUTS := $(FLOW)/6_grt.odb $(LOAD) flow/routing.tcl flow/drt.tcl
ECO_INPUTS := $(FLOW)/7_route.odb $(PARASITICS)/7_route_slow.spef $(LOAD) flow/routing.tcl flow/clock_trim.tcl flow/eco.tcl
FINAL_INPUTS := $(FLOW)/8_eco.odb $(OPEN) flow/finish.tcl

# A stamp holds the checksums of a stage's inputs and is rewritten only when they change, so a stage
# reruns on new content and never on a new date alone.
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.sha256: $(FLOW)/1_synth.v
$(STAMPS)/pdn.sha256: $(FLOW)/2_floorplan.odb
$(STAMPS)/place.sha256: $(FLOW)/3_pdn.odb
$(STAMPS)/cts.sha256: $(FLOW)/4_place.odb
$(STAMPS)/grt.sha256: $(FLOW)/5_cts.odb
$(STAMPS)/route.sha256: $(FLOW)/6_grt.odb
$(STAMPS)/extract_7_route.sha256: $(FLOW)/7_route.odb
$(STAMPS)/eco.sha256: $(FLOW)/7_route.odb $(PARASITICS)/7_route_slow.spef
$(STAMPS)/final.sha256: $(FLOW)/8_eco.odb
$(STAMPS)/extract_9_final.sha256: $(FLOW)/9_final.odb

INPUTS_synth = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_pdn = $(PDN_INPUTS)
INPUTS_place = $(PLACE_INPUTS)
INPUTS_cts = $(CTS_INPUTS)
INPUTS_grt = $(GRT_INPUTS)
INPUTS_route = $(ROUTE_INPUTS)
INPUTS_extract_7_route = $(FLOW)/7_route.odb $(SETTINGS) flow/extract.tcl
INPUTS_eco = $(ECO_INPUTS)
INPUTS_final = $(FINAL_INPUTS)
INPUTS_extract_9_final = $(FLOW)/9_final.odb $(SETTINGS) flow/extract.tcl

# Stages
synth: $(FLOW)/1_synth.v
$(FLOW)/1_synth.v: $(STAMPS)/synth.sha256
	@mkdir -p $(LOGS) $(FLOW)/reports
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)

floorplan: $(FLOW)/2_floorplan.odb
$(FLOW)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call openroad,floorplan,2_floorplan)

pdn: $(FLOW)/3_pdn.odb
$(FLOW)/3_pdn.odb: $(STAMPS)/pdn.sha256
	$(call openroad,pdn,3_pdn)

place: $(FLOW)/4_place.odb
$(FLOW)/4_place.odb: $(STAMPS)/place.sha256
	$(call openroad,place,4_place)

cts: $(FLOW)/5_cts.odb
$(FLOW)/5_cts.odb: $(STAMPS)/cts.sha256
	$(call openroad,cts,5_cts)

grt: $(FLOW)/6_grt.odb
$(FLOW)/6_grt.odb: $(STAMPS)/grt.sha256
	$(call openroad,grt,6_grt)

route: $(FLOW)/7_route.odb
$(FLOW)/7_route.odb: $(STAMPS)/route.sha256
	$(call openroad,drt,7_route)

# Extracted parasitics of a routed checkpoint at the slow and fast corners
$(PARASITICS)/%_slow.spef: $(STAMPS)/extract_%.sha256
	@mkdir -p $(LOGS) $(PARASITICS)
	CHECKPOINT=$* $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit flow/extract.tcl \
	  > $(LOGS)/extract_$*.log 2>&1 || (tail -20 $(LOGS)/extract_$*.log; exit 1)

eco: $(FLOW)/8_eco.odb
$(FLOW)/8_eco.odb: $(STAMPS)/eco.sha256
	$(call openroad,eco,8_eco)

final: $(FLOW)/9_final.odb
$(FLOW)/9_final.odb: $(STAMPS)/final.sha256
	$(call openroad,finish,9_final)

gds: $(FLOW)/9_final.gds
$(FLOW)/9_final.gds: $(FLOW)/9_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(FLOW)/9_final.def $@ > $(LOGS)/9_gds.log 2>&1 || (tail -20 $(LOGS)/9_gds.log; exit 1)

# Hand-off views; each timing model is written in a session with its corner alone
VIEWS := build/views
VIEW_INPUTS := $(FLOW)/9_final.odb $(PARASITICS)/9_final_slow.spef $(SETTINGS) flow/views.tcl
CORNERS := slow typ fast
views: $(VIEWS)/backprojector.gds $(foreach corner,$(CORNERS),$(VIEWS)/backprojector_$(corner).lib $(VIEWS)/backprojector_$(corner).spef)
$(VIEWS)/backprojector.sdc: $(VIEW_INPUTS) flow/constraints/func.sdc flow/constraints/block.sdc
	@mkdir -p $(VIEWS)
	VIEW=design $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit flow/views.tcl > $(LOGS)/views_design.log 2>&1 \
	  || (tail -20 $(LOGS)/views_design.log; exit 1)
$(VIEWS)/backprojector_%.lib: $(VIEWS)/backprojector.sdc
	VIEW=$* $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit flow/views.tcl > $(LOGS)/views_$*.log 2>&1 \
	  || (tail -20 $(LOGS)/views_$*.log; exit 1)
$(VIEWS)/backprojector_%.spef: $(PARASITICS)/9_final_slow.spef
	@mkdir -p $(VIEWS)
	cp $(PARASITICS)/9_final_$*.spef $@
$(VIEWS)/backprojector.gds: $(FLOW)/9_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

define openroad
	@mkdir -p $(LOGS) $(FLOW)/reports
	$(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 \
	  || (tail -20 $(LOGS)/$(2).log; exit 1)
endef

# Checks on the placed design, in each mode. A constraint that matches nothing only warns in OpenSTA,
# so its warnings fail the check here.
check-place: $(FLOW)/4_place.odb
	@for mode in func shift; do \
	  log=$(LOGS)/check_place_$$mode.log; \
	  MODE=$$mode $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit flow/check_place.tcl > $$log 2>&1 \
	    || { grep -E "CHECK FAILED|ERROR|Error" $$log | head -40; echo "placement checks failed in mode $$mode"; exit 1; }; \
	  if grep -E "WARNING STA-[0-9]+.*(not found|matches nothing|no valid)" $$log; then \
	    echo "a constraint of mode $$mode matches nothing"; exit 1; fi; \
	  grep "Placement checks passed" $$log; \
	done

check-floorplan: check-place
	$(PYTHON) scripts/check_floorplan.py $(FLOW)/reports/layout.json

# The bad floorplan must fail, and for its planted faults rather than a crash
check-floorplan-selftest:
	@mkdir -p $(FLOW)
	@$(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_bad.json > $(FLOW)/check_floorplan_selftest.log 2>&1; \
	status=$$?; cat $(FLOW)/check_floorplan_selftest.log; \
	if [ $$status -eq 0 ]; then echo "check_floorplan.py passed the bad floorplan"; exit 1; fi; \
	for fault in "utilization at the floorplan is 52.0%" "bank 2 is R0, expected MX" \
	    "scan chain 15 holds flops of ['clk']" "section 'routing' is missing"; do \
	  grep -qF "$$fault" $(FLOW)/check_floorplan_selftest.log || { echo "missed: $$fault"; exit 1; }; \
	done; echo "check_floorplan.py rejected the bad floorplan for its planted faults"

# Tests of the RTL and the models
SIGNOFF_CONFIG ?= signoff/backprojector.toml
SIGNOFF_OUT := build/signoff
test-model:
	$(PYTHON) -m pytest -q model/tests

test-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

test: test-model test-bench

include model/murphi/model.mk
include scripts/checks.mk

# Continuous integration: the tests, the flow through placement and its checks
ci: test check-floorplan-selftest place check-place check-floorplan signoff-early

# Sign-off's constraint and tap checks on the placed database
signoff-early: $(FLOW)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/4_place.odb --out $(SIGNOFF_OUT)/early

# Whole sign-off run on the final database, and the own checks on the final netlist and trees. Every part
# runs even when an earlier one fails. RECORD=--record renews runs/signoff.csv.
FINAL_CHECKS := CHECK_ODB=$(FLOW)/9_final.odb CHECK_SPEF=$(PARASITICS)/9_final_CORNER.spef
signoff: views
	@status=0; \
	$(MAKE) --no-print-directory -k check-scan check-reset-x measure $(FINAL_CHECKS) || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(RECORD) --out $(SIGNOFF_OUT)/full || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW)/*.v $(FLOW)/*.odb $(FLOW)/*.def $(FLOW)/*.gds $(FLOW)/*.json $(FLOW)/*.constr $(FLOW)/logs \
	  $(FLOW)/reports $(PARASITICS) $(STAMPS) $(VIEWS)
