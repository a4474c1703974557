# Backprojector build: make synth, floorplan, pdn, place, cts, route, eco, final, gds, views, signoff

THREADS ?= 8
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
DESIGN_JSON ?= design.json
OPENROAD ?= openroad
STA ?= sta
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
.PHONY: ci test test-model test-bench test-islip test-probes test-band-unit test-lite-reset band-stimulus band-stimulus-tail model formal pins pins-selftest strap-drop strap-drop-selftest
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
GRT_INPUTS := $(FLOW)/5_cts.odb $(LOAD) flow/routing.tcl flow/macro_diodes.tcl flow/grt.tcl
ROUTE_INPUTS := $(FLOW)/6_grt.odb $(LOAD) flow/routing.tcl flow/drt.tcl
ECO_INPUTS := $(FLOW)/7_route.odb $(PARASITICS)/7_route_slow.spef $(LOAD) flow/routing.tcl flow/clock_trim.tcl \
  flow/macro_diodes.tcl flow/eco.tcl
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

# Hand-off views
# VIEW_CHECKPOINT names the database, VIEWS and VIEW_CHECKS the folders of its views and checks.
VIEW_CHECKPOINT := 9_final
VIEWS := build/views
VIEW_LOGS := $(LOGS)
VIEW_FINAL := $(FLOW)/$(VIEW_CHECKPOINT)
VIEW_SPEF := $(PARASITICS)/$(VIEW_CHECKPOINT)
VIEW_ENV := CHECKPOINT=$(VIEW_CHECKPOINT) VIEWS_DIR=$(VIEWS)
VIEW_INPUTS := $(VIEW_FINAL).odb $(VIEW_SPEF)_slow.spef $(SETTINGS)
CORNERS := slow typ fast
MODES := func shift
MODELS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(foreach side,late early,\
  $(VIEWS)/backprojector_$(mode)_$(corner)_$(side).lib)))
views: $(VIEWS)/backprojector.gds $(foreach corner,$(CORNERS),$(VIEWS)/backprojector_$(corner).spef) $(MODELS) \
  $(foreach mode,$(MODES),$(VIEWS)/backprojector_$(mode)_slow.sdc) check-views
$(VIEWS)/backprojector.sdc: $(VIEW_INPUTS) flow/views.tcl flow/constraints/func.sdc flow/constraints/block.sdc
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	$(VIEW_ENV) $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit flow/views.tcl > $(VIEW_LOGS)/views_design.log 2>&1 \
	  || (tail -20 $(VIEW_LOGS)/views_design.log; exit 1)
$(VIEWS)/backprojector_%.spef: $(VIEW_SPEF)_slow.spef
	@mkdir -p $(VIEWS)
	cp $(VIEW_SPEF)_$*.spef $@
$(VIEWS)/backprojector.gds: $(VIEW_FINAL).gds
	@mkdir -p $(VIEWS)
	cp $< $@

# Timing models, a late and an early library for each mode and corner. The port arcs are measured on the
# block in a session with the corner alone, and the driver delay that the chip adds is measured apart.
# The derates are the block's own (flow/constraints/block.sdc); they scale the load slope of the outputs.
VIEW_WORK := $(VIEWS)/work
VIEW_DERATES := --derate-late 1.05 --derate-early 0.95
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))
$(VIEW_WORK)/arcs_%.tsv: $(VIEW_INPUTS) flow/views_model.tcl flow/constraints/func.sdc flow/constraints/shift.sdc \
    flow/constraints/block.sdc
	@mkdir -p $(VIEW_WORK) $(VIEW_LOGS)
	MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) $(VIEW_ENV) $(OPENROAD) -no_splash -no_init -threads $(THREADS) \
	  -exit flow/views_model.tcl > $(VIEW_LOGS)/views_arcs_$*.log 2>&1 || (tail -20 $(VIEW_LOGS)/views_arcs_$*.log; exit 1)
$(VIEW_WORK)/drive_%.tsv: $(VIEW_WORK)/arcs_%.tsv scripts/views_drive.tcl
	CORNER=$(call corner_of,$*) ARCS=$< OUTPUT=$@ $(STA) -no_splash -exit scripts/views_drive.tcl \
	  > $(VIEW_LOGS)/views_drive_$*.log 2>&1 || (tail -20 $(VIEW_LOGS)/views_drive_$*.log; exit 1)
$(VIEWS)/backprojector_%_late.lib $(VIEWS)/backprojector_%_early.lib: $(VIEW_WORK)/arcs_%.tsv $(VIEW_WORK)/drive_%.tsv \
    scripts/views_liberty.py
	for side in late early; do \
	  $(PYTHON) scripts/views_liberty.py --skeleton $(VIEW_WORK)/skeleton_$*.lib --arcs $(VIEW_WORK)/arcs_$*.tsv \
	    --drive $(VIEW_WORK)/drive_$*.tsv --side $$side $(VIEW_DERATES) --output $(VIEWS)/backprojector_$*_$$side.lib \
	    || exit 1; done
.SECONDARY: $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEW_WORK)/arcs_$(mode)_$(corner).tsv \
  $(VIEW_WORK)/drive_$(mode)_$(corner).tsv))

# The chip's constraints of each mode, naming ports alone, one file for each corner
$(VIEWS)/backprojector_%_slow.sdc $(VIEWS)/backprojector_%_typ.sdc $(VIEWS)/backprojector_%_fast.sdc: $(VIEW_FINAL).odb \
    $(VIEW_SPEF)_slow.spef $(SETTINGS) flow/views_sdc.tcl flow/constraints/%.sdc flow/constraints/block.sdc
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	MODE=$* $(VIEW_ENV) $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit flow/views_sdc.tcl \
	  > $(VIEW_LOGS)/views_sdc_$*.log 2>&1 || (tail -20 $(VIEW_LOGS)/views_sdc_$*.log; exit 1)

# Arrivals from the two test pins, which both signed-off modes hold constant (doc/integration.rst, Scan)
.PHONY: static-inputs
static-inputs: $(FLOW)/9_final.odb $(PARASITICS)/9_final_slow.spef scripts/static_inputs.tcl
	@mkdir -p build/checks
	@for corner in slow fast; do \
	  CORNER=$$corner $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit scripts/static_inputs.tcl \
	    > build/checks/static_inputs_$$corner.log 2>&1 || { tail -20 build/checks/static_inputs_$$corner.log; exit 1; }; \
	  grep -E "^(scan_en|test_mode) " build/checks/static_inputs_$$corner.log; done

# Read-back of the views as the chip uses them. Each check leaves its log in build/checks/views and
# fails on a finding; check-views-selftest plants a fault in a copy of each view and must see it fail.
VIEW_CHECKS := build/checks/views
VIEW_SELFTEST := $(VIEW_CHECKS)/selftest
.PHONY: check-views check-views-selftest
check-views: $(VIEW_CHECKS)/lef.pass \
  $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEW_CHECKS)/liberty_$(mode)_$(corner).pass)) \
  $(foreach mode,$(MODES),$(VIEW_CHECKS)/sdc_$(mode).pass)

$(VIEW_CHECKS)/top.v: $(VIEWS)/backprojector.sdc scripts/views_top.py
	@mkdir -p $(VIEW_CHECKS)
	$(PYTHON) scripts/views_top.py $(VIEWS)/backprojector.v $@

# Abstract: placed in a small top, pins held to the integration notes and to the GDS labels
define check_lef
	LEF=$(1) OUTPUT=$(2).tsv TOP=$(VIEW_CHECKS)/top.v $(OPENROAD) -no_splash -no_init -threads 1 -exit \
	  scripts/views_lef.tcl > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)
	$(PYTHON_EXE) scripts/check_views_pins.py $(2).tsv $(VIEWS)/backprojector.gds $(VIEW_CHECKS)/top.v --log $(2).log \
	  > $(2).txt 2>&1; status=$$?; cat $(2).txt; exit $$status
endef
$(VIEW_CHECKS)/lef.pass: $(VIEWS)/backprojector.sdc $(VIEWS)/backprojector.gds $(VIEW_CHECKS)/top.v scripts/views_lef.tcl \
    scripts/check_views_pins.py
	$(call check_lef,$(VIEWS)/backprojector.lef,$(VIEW_CHECKS)/lef)
	@touch $@

# Timing models: each port's slack on the models with the chip's constraints against the block's own, per
# mode and corner. A model may read better than the block by no more than the tolerance derived in
# runs/views_readback.rst, and worse by no more than 0.1 ns.
VIEW_BETTER_NS := 0.01
VIEW_WORSE_NS := 0.1
$(VIEW_CHECKS)/block_%.tsv: $(VIEW_FINAL).odb $(VIEW_SPEF)_slow.spef $(SETTINGS) flow/constraints/func.sdc \
    flow/constraints/shift.sdc flow/constraints/block.sdc scripts/views_port_timing.tcl
	@mkdir -p $(VIEW_CHECKS)
	CORNER=$(call corner_of,$*) SOURCE=block OUTPUT=$@ ODB=$(VIEW_FINAL).odb \
	  SPEF=$(VIEW_SPEF)_$(call corner_of,$*).spef SDC=flow/constraints/$(call mode_of,$*).sdc \
	  THREADS=$(THREADS) $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit scripts/views_port_timing.tcl \
	  > $(VIEW_CHECKS)/block_$*.log 2>&1 || (tail -20 $(VIEW_CHECKS)/block_$*.log; exit 1)

.SECONDARY: $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEW_CHECKS)/block_$(mode)_$(corner).tsv))

# Arguments: mode_corner, late model, early model, output stem. The constraints name the block as current
# design, which is the model's cell here and not the top.
define check_liberty
	CORNER=$(call corner_of,$(1)) SOURCE=model OUTPUT=$(4).tsv LIBERTY_LATE=$(2) LIBERTY_EARLY=$(3) \
	  TOP=$(VIEW_CHECKS)/top.v SDC=$(VIEWS)/backprojector_$(1).sdc \
	  $(STA) -no_splash -exit scripts/views_port_timing.tcl > $(4).log 2>&1 || (tail -20 $(4).log; exit 1)
	@if grep -E "^(Warning|Error)" $(4).log | grep -v "current_design for other than top cell"; then \
	  echo "the $(1) models or their constraints do not fit the top"; exit 1; fi
	$(PYTHON) scripts/check_views_timing.py --block $(VIEW_CHECKS)/block_$(1).tsv --model $(4).tsv \
	  --label "$(call mode_of,$(1)), $(call corner_of,$(1))" --better $(VIEW_BETTER_NS) --worse $(VIEW_WORSE_NS) \
	  > $(4).txt 2>&1; status=$$?; cat $(4).txt; exit $$status
endef
$(VIEW_CHECKS)/liberty_%.pass: $(VIEWS)/backprojector_%_late.lib $(VIEWS)/backprojector_%_early.lib \
    $(VIEWS)/backprojector_func_slow.sdc $(VIEWS)/backprojector_shift_slow.sdc $(VIEW_CHECKS)/top.v \
    $(VIEW_CHECKS)/block_%.tsv scripts/views_port_timing.tcl scripts/check_views_timing.py
	$(call check_liberty,$*,$(VIEWS)/backprojector_$*_late.lib,$(VIEWS)/backprojector_$*_early.lib,$(VIEW_CHECKS)/liberty_$*)
	@touch $@

# Netlist and constraints of each mode. An object that matches nothing only warns in OpenSTA, so any
# warning fails the check.
define check_sdc
	NETLIST=$(VIEWS)/backprojector.v SDCS="$(2)" $(STA) -no_splash -exit scripts/views_sdc.tcl > $(3).log 2>&1 \
	  || (tail -20 $(3).log; exit 1)
	@if grep -E "^(Warning|Error)" $(3).log; then echo "the $(1) constraints name what the netlist lacks"; exit 1; fi
	@grep "constraints read" $(3).log
endef
$(VIEW_CHECKS)/sdc_%.pass: $(VIEWS)/backprojector.sdc $(VIEWS)/backprojector_%_slow.sdc scripts/views_sdc.tcl
	@mkdir -p $(VIEW_CHECKS)
	$(call check_sdc,$*,$(if $(filter func,$*),$(VIEWS)/backprojector.sdc) \
	  $(foreach corner,$(CORNERS),$(VIEWS)/backprojector_$*_$(corner).sdc),$(VIEW_CHECKS)/sdc_$*)
	@touch $@

# Planted views: a pin moved out of order and one renamed; release 1.0's model faults (the late library read
# as the early one, and the block's derates left out) and a scan arc 0.05 ns too short in shift mode; a
# constraint on a port that the netlist lacks
VIEW_LIBERTY_FAULTS := early_is_late no_derates shift_scan_setup
check-views-selftest: $(VIEW_CHECKS)/top.v $(VIEW_CHECKS)/block_func_slow.tsv $(VIEW_CHECKS)/block_shift_slow.tsv \
    $(VIEWS)/backprojector_func_slow_late.lib $(VIEWS)/backprojector_shift_slow_late.lib $(VIEWS)/backprojector_func_slow.sdc \
    $(VIEWS)/backprojector_shift_slow.sdc
	@rm -rf $(VIEW_SELFTEST)
	$(PYTHON) scripts/views_plant.py tests/cases/views_faults.json --views $(VIEWS) --work $(VIEW_SELFTEST)
	@! $(MAKE) --no-print-directory -s view-selftest-lef || { echo "the LEF check passed the planted abstract"; exit 1; }
	@for fault in "port irq has no pin in the abstract" "the GDS labels irq, which the abstract lacks" \
	    "pin m_axis_tready (x 1996.160 um) is not east of m_axis_tvalid"; do \
	  grep -qF "$$fault" $(VIEW_SELFTEST)/lef.txt || { echo "missed: $$fault"; exit 1; }; done
	@for fault in $(VIEW_LIBERTY_FAULTS); do \
	  ! $(MAKE) --no-print-directory -s view-selftest-liberty FAULT=$$fault \
	    || { echo "the Liberty check passed the planted models ($$fault)"; exit 1; }; done
	@grep -qF "s_axis_tready hold: the model reads" $(VIEW_SELFTEST)/liberty_early_is_late.txt \
	  || { echo "missed: the early path of s_axis_tready"; exit 1; }
	@grep -qF "m_axis_tready setup: the model reads" $(VIEW_SELFTEST)/liberty_no_derates.txt \
	  || { echo "missed: the derates of m_axis_tready"; exit 1; }
	@grep -qF "scan_in[3] setup: the model reads" $(VIEW_SELFTEST)/liberty_shift_scan_setup.txt \
	  || { echo "missed: the shifted setup arc of scan_in[3]"; exit 1; }
	@! $(MAKE) --no-print-directory -s view-selftest-sdc || { echo "the SDC check passed the planted constraints"; exit 1; }
	@grep -qF "port 's_axis_tkeep[0]' not found" $(VIEW_SELFTEST)/sdc_func.log \
	  || { echo "missed: the constraint on s_axis_tkeep[0]"; exit 1; }
	@echo "the read-back checks rejected every planted view"

.PHONY: view-selftest-lef view-selftest-liberty view-selftest-sdc
view-selftest-liberty: VIEW_FAULT = $(shell cat $(VIEW_SELFTEST)/$(FAULT).view)
view-selftest-liberty: VIEW_FAULT_STEM = $(VIEW_SELFTEST)/$(FAULT)
view-selftest-lef:
	$(call check_lef,$(VIEW_SELFTEST)/backprojector.lef,$(VIEW_SELFTEST)/lef)
view-selftest-liberty:
	$(call check_liberty,$(VIEW_FAULT),$(VIEW_FAULT_STEM)_late.lib,$(VIEW_FAULT_STEM)_early.lib,$(VIEW_SELFTEST)/liberty_$(FAULT))
view-selftest-sdc:
	$(call check_sdc,func,$(VIEW_SELFTEST)/backprojector_func_slow.sdc,$(VIEW_SELFTEST)/sdc_func)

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

# Scheduler unit bench; a run passes when its last line before Verilator's own is BENCH PASS
ISLIP_BUILD ?= build/islip
ISLIP_RUNS := +test=vectors "+test=random +seed=1" "+test=random +seed=2"
test-islip:
	@mkdir -p $(ISLIP_BUILD)
	verilator --binary --timing -Wno-fatal -j 2 --top-module islip_tb -Mdir $(ISLIP_BUILD) -o islip_tb \
	  rtl/islip.sv tb/islip_tb.sv > $(ISLIP_BUILD)/verilator.log 2>&1 || { tail -n 20 $(ISLIP_BUILD)/verilator.log; exit 1; }
	@for run in $(ISLIP_RUNS); do \
	  echo "islip_tb $$run"; \
	  $(ISLIP_BUILD)/islip_tb $$run > $(ISLIP_BUILD)/run.log 2>&1; status=$$?; \
	  grep -v '^- ' $(ISLIP_BUILD)/run.log; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(ISLIP_BUILD)/run.log | tail -n 1)" != "BENCH PASS" ]; then exit 1; fi; \
	done

# Bench with the checkers bound into the RTL. Sign-off's bench may not reach inside the design, so these runs
# build it apart, with the kit's models of the clock gate and the SRAM. A run passes when its last line before
# Verilator's own is BENCH PASS, and +probes makes it fail if the checkers are missing.
PROBES_BUILD ?= build/probes
PROBES_THREADS ?= 3
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")
# The kit's cell models without their timing, for the clock gates in the RTL
CELL_MODELS := build/cells/cells.v
$(CELL_MODELS): $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(dir $@)
	$(PYTHON) -c "import re, sys; t = re.sub(r'\bspecify\b.*?\bendspecify\b', '', open(sys.argv[1]).read(), flags=re.S); \
	  open(sys.argv[2], 'w').write(re.sub(r'\bdelayed_(\w+)', r'\1', t))" $< $@

test-probes: $(CELL_MODELS)
	@mkdir -p $(PROBES_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -j $(PROBES_THREADS) \
	  --top-module backprojector_tb -Mdir $(PROBES_BUILD) -o bench -Itb \
	  $(CELL_MODELS) $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
	  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(RTL_FILES) tb/backprojector_tb_pkg.sv tb/backprojector_probes.sv tb/backprojector_tb.sv \
	  > $(PROBES_BUILD)/verilator.log 2>&1 || { tail -n 20 $(PROBES_BUILD)/verilator.log; exit 1; }
	@status=0; for run in $(BENCH_RUNS); do \
	  $(PROBES_BUILD)/bench $$run +period_ns=10 +probes > $(PROBES_BUILD)/$$run.log 2>&1 || status=1; \
	  grep '^PROBES' $(PROBES_BUILD)/$$run.log | sed "s/^/$$run /"; \
	  last=$$(grep -v '^- ' $(PROBES_BUILD)/$$run.log | tail -n 1); \
	  if [ "$$last" != "BENCH PASS" ]; then echo "$$run: $$last"; status=1; fi; \
	done; exit $$status

include formal/formal.mk

# Unit bench of the band slice on the counterexamples of the band rule harness. Each stimulus must pass on the
# RTL and fail on the copy whose queues never claim a half.
# Enable duty of every clock gate in the sustained run, from the RTL with a counter bound into each gate
GATE_ENABLES_BUILD ?= build/gate_enables
.PHONY: gate-enables
gate-enables: $(CELL_MODELS)
	@mkdir -p $(GATE_ENABLES_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -j $(PROBES_THREADS) \
	  --top-module backprojector_tb -Mdir $(GATE_ENABLES_BUILD) -o bench -Itb \
	  $(CELL_MODELS) $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
	  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(RTL_FILES) tb/backprojector_tb_pkg.sv tb/gate_enable_count.sv tb/backprojector_tb.sv \
	  > $(GATE_ENABLES_BUILD)/verilator.log 2>&1 || { tail -n 20 $(GATE_ENABLES_BUILD)/verilator.log; exit 1; }
	$(GATE_ENABLES_BUILD)/bench +test=workload +period_ns=10 > $(GATE_ENABLES_BUILD)/workload.log 2>&1
	$(PYTHON) scripts/gate_enables.py $(GATE_ENABLES_BUILD)/workload.log --netlist $(FLOW)/1_synth.v \
	  --out $(GATE_ENABLES_BUILD)/gate_enables.tsv

# The last gate-enables log with its pass line changed, and with one gate's count removed: both must fail
.PHONY: gate-enables-selftest
gate-enables-selftest:
	@test -f $(GATE_ENABLES_BUILD)/workload.log || { echo "run make gate-enables first"; exit 1; }
	@sed 's/^BENCH PASS$$/BENCH FAIL/' $(GATE_ENABLES_BUILD)/workload.log > $(GATE_ENABLES_BUILD)/failed.log
	@grep -v 'u_voq.g_queue\[3\].g_slot\[1\].u_gate_entry' $(GATE_ENABLES_BUILD)/workload.log > $(GATE_ENABLES_BUILD)/missing.log
	@for planted in failed missing; do \
	  $(PYTHON) scripts/gate_enables.py $(GATE_ENABLES_BUILD)/$$planted.log --netlist $(FLOW)/1_synth.v \
	    --out $(GATE_ENABLES_BUILD)/$$planted.tsv > $(GATE_ENABLES_BUILD)/$$planted.txt 2>&1 \
	    && { echo "gate_enables.py passed the planted log $$planted"; exit 1; }; \
	  grep '^FAIL' $(GATE_ENABLES_BUILD)/$$planted.txt; \
	done; echo "gate_enables.py rejected both planted logs"

BAND_UNIT_BUILD ?= build/band_unit
BAND_UNIT_FILES := $(CELL_MODELS) $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v rtl/clock_gate.sv \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  rtl/islip.sv rtl/crossbar.sv rtl/sram_wrapper.sv rtl/bank.sv rtl/retire.sv rtl/band_control.sv \
  formal/lane_stand_in.sv formal/ray_stand_in.sv formal/band_slice.sv \
  tb/backprojector_tb_pkg.sv tb/backprojector_probes.sv tb/band_unit_tb.sv
BAND_STIMULI := tests/cases/band_queue_claims.txt tests/cases/band_queue_claims_tail.txt
define band_unit_build
	@mkdir -p $(BAND_UNIT_BUILD)/$(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 2 \
	  --top-module band_unit_tb -Mdir $(BAND_UNIT_BUILD)/$(1) -o bench -Itb $(2) $(BAND_UNIT_FILES) \
	  > $(BAND_UNIT_BUILD)/$(1)/verilator.log 2>&1 || { tail -n 20 $(BAND_UNIT_BUILD)/$(1)/verilator.log; exit 1; }
endef
test-band-unit: $(FORMAL_BUILD)/weakened/voq.sv $(CELL_MODELS)
	$(call band_unit_build,rtl,rtl/voq.sv)
	$(call band_unit_build,weak,$(FORMAL_BUILD)/weakened/voq.sv)
	@for stimulus in $(BAND_STIMULI); do \
	  name=$$(basename $$stimulus .txt); \
	  $(BAND_UNIT_BUILD)/rtl/bench +stimulus=$$stimulus > $(BAND_UNIT_BUILD)/$$name.rtl.log 2>&1; \
	  grep -v '^- ' $(BAND_UNIT_BUILD)/$$name.rtl.log | sed 's/^/rtl  /'; \
	  [ "$$(grep -v '^- ' $(BAND_UNIT_BUILD)/$$name.rtl.log | tail -n 1)" = "BENCH PASS" ] || exit 1; \
	  $(BAND_UNIT_BUILD)/weak/bench +stimulus=$$stimulus +verilator+error+limit+100 > $(BAND_UNIT_BUILD)/$$name.weak.log 2>&1; \
	  grep -v '^- ' $(BAND_UNIT_BUILD)/$$name.weak.log | sed 's/^/weak /'; \
	  [ "$$(grep -v '^- ' $(BAND_UNIT_BUILD)/$$name.weak.log | tail -n 1)" = "BENCH FAIL" ] \
	    && grep -q "update written after the retirement sweep read the word" $(BAND_UNIT_BUILD)/$$name.weak.log \
	    && grep -qE ", [1-9][0-9]* voxels differ" $(BAND_UNIT_BUILD)/$$name.weak.log \
	    || { echo "$$stimulus: the bench passed the copy whose queues never claim a half"; exit 1; }; \
	done

# Unit bench of the register port slave and its reset synchronizer, with the two reset copies released on one
# edge and on neighbouring edges. It must pass on the RTL and fail on the earlier slave, which took an access
# from offer flags that follow only the synchronous reset copy.
LITE_RESET_BUILD ?= build/lite_reset
LITE_RESET_WEAK := tests/cases/lite_slave_offer_take.sv
define lite_reset_build
	@mkdir -p $(LITE_RESET_BUILD)/$(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --top-module lite_reset_unit_tb -Mdir $(LITE_RESET_BUILD)/$(1) -o bench rtl/reset_sync.sv $(2) \
	  tb/lite_reset_unit_tb.sv > $(LITE_RESET_BUILD)/$(1)/verilator.log 2>&1 \
	  || { tail -n 20 $(LITE_RESET_BUILD)/$(1)/verilator.log; exit 1; }
endef
test-lite-reset:
	$(call lite_reset_build,rtl,rtl/lite_slave.sv)
	$(call lite_reset_build,weak,$(LITE_RESET_WEAK))
	@status=0; \
	$(LITE_RESET_BUILD)/rtl/bench > $(LITE_RESET_BUILD)/rtl.log 2>&1; \
	grep -v '^- ' $(LITE_RESET_BUILD)/rtl.log | sed 's/^/rtl  /'; \
	$(LITE_RESET_BUILD)/weak/bench > $(LITE_RESET_BUILD)/weak.log 2>&1; \
	grep -v '^- ' $(LITE_RESET_BUILD)/weak.log | sed 's/^/weak /'; \
	[ "$$(grep -v '^- ' $(LITE_RESET_BUILD)/rtl.log | tail -n 1)" = "BENCH PASS" ] \
	  || { echo "the bench failed on the RTL"; status=1; }; \
	[ "$$(grep -v '^- ' $(LITE_RESET_BUILD)/weak.log | tail -n 1)" = "BENCH FAIL" ] \
	  && grep -q "write, srst_n one edge before arst_n: 2 writes and 0 reads performed" $(LITE_RESET_BUILD)/weak.log \
	  && grep -q "read, srst_n one edge before arst_n: hang" $(LITE_RESET_BUILD)/weak.log \
	  || { echo "the bench passed the earlier slave, which takes accesses from its offer flags"; status=1; }; \
	exit $$status

# Stimuli of the unit bench, written from the counterexamples of make formal's weak run and of the mixed3
# search, which starts from the last state of mixed3_start's cover trace
band-stimulus: $(FORMAL_BUILD)/weak.result
	$(PYTHON) scripts/band_trace.py $(FORMAL_BUILD)/weak/engine_0/trace.vcd tests/cases/band_queue_claims.txt

band-stimulus-tail: $(FORMAL_INPUTS)
	rm -rf $(FORMAL_BUILD)/mixed3_start $(FORMAL_BUILD)/mixed3
	cd $(FORMAL_SOURCE) && $(SBY) -f band.sby mixed3_start -d ../$(FORMAL_BUILD)/mixed3_start > ../$(FORMAL_BUILD)/mixed3_start.log 2>&1 || true
	cd $(FORMAL_SOURCE) && $(SBY) -f band.sby mixed3 -d ../$(FORMAL_BUILD)/mixed3 > ../$(FORMAL_BUILD)/mixed3.log 2>&1 || true
	test "$$(cut -d ' ' -f 1 $(FORMAL_BUILD)/mixed3/status)" = "FAIL"
	$(PYTHON) scripts/band_trace.py $(FORMAL_BUILD)/mixed3/engine_0/trace.vcd tests/cases/band_queue_claims_tail.txt \
	  --before $(FORMAL_BUILD)/mixed3_start/engine_0/trace0.vcd --lanes 3

test: test-model test-islip test-probes test-band-unit test-lite-reset test-lockstep test-bench

# Pin table of the integration notes, from the abstract that the design view writes
pins: $(VIEWS)/backprojector.sdc
	$(PYTHON) scripts/pin_table.py $(VIEWS)/backprojector.lef --output doc/pins.rst

# A pin with a statement that the script does not read, a LEF cut off inside a pin and a missing LEF must
# each fail, for that fault
pins-selftest:
	@mkdir -p $(FLOW)
	@for case in "pins_unparsed.lef:unparsed line in pin scan_en" "pins_truncated.lef:the file ends inside pin scan_en" \
	    "pins_missing.lef:No such file or directory"; do \
	  lef=tests/cases/$${case%%:*}; fault=$${case#*:}; \
	  $(PYTHON) scripts/pin_table.py $$lef --output $(FLOW)/pins_selftest.rst > $(FLOW)/pins_selftest.log 2>&1; \
	  status=$$?; cat $(FLOW)/pins_selftest.log; \
	  if [ $$status -eq 0 ]; then echo "pin_table.py passed $$lef"; exit 1; fi; \
	  grep -qF "PIN TABLE FAILED: " $(FLOW)/pins_selftest.log && grep -qF "$$fault" $(FLOW)/pins_selftest.log \
	    || { echo "missed: $$fault"; exit 1; }; \
	done; echo "pin_table.py rejected the bad LEFs"

# Static drop along the TopMetal1 VDD straps between TopMetal2 crossings, from sign-off's power of each instance
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
STRAP_DROP ?= scripts/strap_drop.py
strap-drop:
	$(PYTHON) $(STRAP_DROP) $(SIGNOFF_OUT)/full/power/instances.tsv $(FLOW)/9_final.def \
	  $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)

# The one-strap case must give its closed-form drops, and the DEF without components must fail
STRAP_CASE := tests/cases/strap_instances.tsv tests/cases/strap_grid.def tests/cases/strap_cells.lef
strap-drop-selftest:
	@out=$$($(PYTHON) $(STRAP_DROP) $(STRAP_CASE) --steps 400 500 1500) \
	  || { echo "strap_drop.py failed on the one-strap case"; exit 1; }; \
	echo "$$out"; \
	for row in "400 0.542 0.0452 0.737" "500 0.875 0.0729 0.510" "1500 1.785 0.1488 1.000"; do \
	  echo "$$out" | tr -s ' ' | sed 's/^ //' | grep -qxF "$$row" || { echo "missed: $$row"; exit 1; }; \
	done; \
	err=$$($(PYTHON) $(STRAP_DROP) tests/cases/strap_instances.tsv tests/cases/strap_no_components.def \
	  tests/cases/strap_cells.lef 2>&1 >/dev/null); status=$$?; echo "$$err"; \
	if [ $$status -eq 0 ]; then echo "strap_drop.py passed the DEF without components"; exit 1; fi; \
	echo "$$err" | grep -qF "no COMPONENTS section" || { echo "missed: no COMPONENTS section"; exit 1; }; \
	echo "strap_drop.py gave the closed-form drops and rejected the DEF without components"

include model/murphi/model.mk
include scripts/checks.mk
include eco/fill.mk
include scripts/power.mk
include scripts/equiv.mk

# Continuous integration: the tests, the flow through placement and its checks
# The locked bench, its data and the limits against the specification's copies
.PHONY: lock
lock:
	signoff lock

ci: lock test check-floorplan-selftest pins-selftest strap-drop-selftest place check-place check-floorplan signoff-early \
  check-macro-diodes-selftest check-antenna-gds-selftest

# Sign-off's constraint and tap checks on the placed database
signoff-early: $(FLOW)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/4_place.odb --out $(SIGNOFF_OUT)/early

# Own checks on the final netlist, trees and views, the whole sign-off run on the final database, the
# strap-drop estimate from its power, and then the same for the fill ECO. Every part
# runs even when an earlier one fails. RECORD=--record renews runs/signoff.csv.
FINAL_CHECKS := CHECK_ODB=$(FLOW)/9_final.odb CHECK_SPEF=$(PARASITICS)/9_final_CORNER.spef
signoff: views
	@status=0; \
	$(MAKE) --no-print-directory -k check-scan check-scan-capture check-scan-capture-selftest check-reset-x measure \
	  check-views-selftest static-inputs idle-power check-macro-diodes check-antenna-gds check-antenna-gds-selftest \
	  $(FINAL_CHECKS) || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(RECORD) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory strap-drop || status=1; \
	$(MAKE) --no-print-directory signoff-fill || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW)/*.v $(FLOW)/*.odb $(FLOW)/*.def $(FLOW)/*.gds $(FLOW)/*.json $(FLOW)/*.constr $(FLOW)/logs \
	  $(FLOW)/reports $(PARASITICS) $(STAMPS) $(VIEWS)
