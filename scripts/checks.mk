# Gate-level checks and measurements that sign-off does not make, each with a selftest on a planted fault

CHECKS := build/checks
CHECK_THREADS ?= 3
CHECK_ODB ?= $(FLOW)/4_place.odb
FLOORPLAN_ODB ?= $(FLOW)/2_floorplan.odb
CHECK_NETLIST ?= $(CHECKS)/netlist.v
SYNTH_NETLIST ?= $(FLOW)/1_synth.v
SCAN_REPORT ?= $(FLOW)/reports/scan_chains.txt

.PHONY: check-scan check-scan-selftest check-reset-x check-reset-x-selftest measure measure-selftest

# The default netlist is written from the database on every run, since CHECK_ODB may name an older file.
.PHONY: $(CHECKS)/netlist.v
$(CHECKS)/netlist.v:
	@mkdir -p $(CHECKS)
	ODB=$(CHECK_ODB) NETLIST=$@ $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/measure_netlist.tcl \
	  > $(CHECKS)/netlist.log 2>&1 || (tail -20 $(CHECKS)/netlist.log; exit 1)

# Scan shift
check-scan: $(CHECK_NETLIST)
	$(PYTHON) scripts/check_scan_shift.py $(CHECK_NETLIST) --report $(SCAN_REPORT) --work $(CHECKS)/scan \
	  --jobs $(CHECK_THREADS)

check-scan-selftest: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/check_scan_shift.py $(CHECK_NETLIST) --plant tests/cases/scan_broken_chain.json \
	  --work $(CHECKS)/scan_selftest --jobs $(CHECK_THREADS) > $(CHECKS)/scan_selftest.log 2>&1; \
	status=$$?; cat $(CHECKS)/scan_selftest.log; \
	if [ $$status -eq 0 ]; then echo "check_scan_shift.py passed the broken chain"; exit 1; fi; \
	for fault in "chain 7 is broken after 400 flops" "[0-9]+ of [0-9]+ flip-flops are on no chain" \
	    "chain 7: [0-9]+ of [0-9]+ bits differ"; do \
	  grep -qE "$$fault" $(CHECKS)/scan_selftest.log || { echo "missed: $$fault"; exit 1; }; \
	done; echo "check_scan_shift.py rejected the broken chain in its trace and in simulation"

# Reset to known values
check-reset-x: $(CHECK_NETLIST)
	$(PYTHON) scripts/check_reset_x.py $(CHECK_NETLIST) --work $(CHECKS)/reset_x

check-reset-x-selftest: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/check_reset_x.py $(CHECK_NETLIST) --plant tests/cases/reset_lost.json \
	  --work $(CHECKS)/reset_x_selftest > $(CHECKS)/reset_x_selftest.log 2>&1; \
	status=$$?; cat $(CHECKS)/reset_x_selftest.log; \
	if [ $$status -eq 0 ]; then echo "check_reset_x.py passed the lost reset"; exit 1; fi; \
	grep -qF "RESET CHECK FAILED: m_axis_tvalid unknown after the resets" $(CHECKS)/reset_x_selftest.log \
	  || { echo "missed: m_axis_tvalid unknown"; exit 1; }; \
	echo "check_reset_x.py rejected the lost reset"

# Targets that sign-off does not measure
# The figures are written from the databases on every run, since CHECK_ODB may name an older file.
# CHECK_SPEF names a corner's extracted parasitics (CORNER in place of the corner); without it the clock
# figures come from placement estimates.
CHECK_SPEF ?=
MEASURE_CORNERS := slow fast
.PHONY: $(CHECKS)/measure/floorplan.json
$(CHECKS)/measure/floorplan.json:
	$(call measure_layout,$(FLOORPLAN_ODB),floorplan,slow,)

# A pattern rule is never used for a phony target, so these are made to run every time by FORCE instead.
$(CHECKS)/measure/database_%.json: FORCE
	$(call measure_layout,$(CHECK_ODB),database_$*,$*,$(subst CORNER,$*,$(CHECK_SPEF)))

define measure_layout
	@mkdir -p $(CHECKS)/measure
	ODB=$(1) OUTPUT=$(CHECKS)/measure/$(2).json CORNER=$(3) SPEF=$(4) THREADS=$(CHECK_THREADS) $(OPENROAD) -no_splash \
	  -no_init -threads $(CHECK_THREADS) -exit scripts/measure_layout.tcl > $(CHECKS)/measure/$(2).log 2>&1 \
	  || (tail -20 $(CHECKS)/measure/$(2).log; exit 1)
endef

measure: $(CHECKS)/measure/floorplan.json $(foreach corner,$(MEASURE_CORNERS),$(CHECKS)/measure/database_$(corner).json)
	$(PYTHON) scripts/measure_targets.py --floorplan $(CHECKS)/measure/floorplan.json \
	  --database $(foreach corner,$(MEASURE_CORNERS),$(CHECKS)/measure/database_$(corner).json) --netlist $(SYNTH_NETLIST)

# The floorplan database has no tree, the case netlist has two stages too many, and the utilization
# target is set 10 points off.
measure-selftest: $(CHECKS)/measure/floorplan.json
	@$(PYTHON) scripts/measure_targets.py --floorplan $(CHECKS)/measure/floorplan.json \
	  --database $(CHECKS)/measure/floorplan.json --netlist tests/cases/latency_extra_stage.v --utilization 0.36 \
	  > $(CHECKS)/measure_selftest.log 2>&1; \
	status=$$?; cat $(CHECKS)/measure_selftest.log; \
	if [ $$status -eq 0 ]; then echo "measure_targets.py passed the bad inputs"; exit 1; fi; \
	for fault in "^clk tree " "^lite_clk tree " "^utilization at the floorplan " "^grant-to-write latency \(1 banks\) +8 cycles "; do \
	  grep -E "$$fault" $(CHECKS)/measure_selftest.log | grep -q "FAIL$$" || { echo "missed: $$fault"; exit 1; }; \
	done; echo "measure_targets.py rejected the bad inputs"

# Antenna diodes at the SRAMs (flow/macro_diodes.tcl): every SRAM input and every gate that an SRAM output
# drives has one of its own beside it. The selftest reads the placed database, which has none.
.PHONY: check-macro-diodes check-macro-diodes-selftest
check-macro-diodes:
	@mkdir -p $(CHECKS)
	ODB=$(CHECK_ODB) $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/check_macro_diodes.tcl \
	  > $(CHECKS)/macro_diodes.log 2>&1; status=$$?; grep -v "^\[INFO" $(CHECKS)/macro_diodes.log; \
	  grep -q "^DIODE CHECK PASSED" $(CHECKS)/macro_diodes.log && [ $$status -eq 0 ]

check-macro-diodes-selftest: $(FLOW)/4_place.odb
	@mkdir -p $(CHECKS)
	@ODB=$(FLOW)/4_place.odb $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/check_macro_diodes.tcl \
	  > $(CHECKS)/macro_diodes_selftest.log 2>&1; status=$$?; grep -v "^\[INFO" $(CHECKS)/macro_diodes_selftest.log; \
	if [ $$status -eq 0 ]; then echo "check_macro_diodes.tcl passed the placed database"; exit 1; fi; \
	grep -qE "^DIODE CHECK FAILED: [0-9]+ pins without a diode" $(CHECKS)/macro_diodes_selftest.log \
	  || { echo "missed: pins without a diode"; exit 1; }; \
	echo "check_macro_diodes.tcl rejected the placed database"

# Antenna ratios of a GDS, each layer counting a driver or diode only once that layer joins it to the gate
# (scripts/check_antenna_gds.py). It takes half an hour or more on the block. The selftest plants a gate on a
# long Metal2 wire that meets its driver only on Metal3, which the kit's own deck passes.
ANTENNA_GDS ?= $(FLOW)/9_final.gds
ANTENNA_THREADS ?= 4
.PHONY: check-antenna-gds check-antenna-gds-selftest
check-antenna-gds:
	$(PYTHON_EXE) scripts/check_antenna_gds.py --gds $(ANTENNA_GDS) --top backprojector \
	  --work $(CHECKS)/antenna_$(notdir $(basename $(ANTENNA_GDS))) --threads $(ANTENNA_THREADS)

check-antenna-gds-selftest:
	@mkdir -p $(CHECKS)/antenna_selftest
	@$(PYTHON_EXE) scripts/check_antenna_gds.py --plant $(CHECKS)/antenna_selftest/plant.gds --work $(CHECKS)/antenna_selftest
	@$(PYTHON_EXE) scripts/check_antenna_gds.py --gds $(CHECKS)/antenna_selftest/plant.gds --top antenna_plant \
	  --work $(CHECKS)/antenna_selftest --threads 1 > $(CHECKS)/antenna_selftest.log 2>&1; \
	status=$$?; cat $(CHECKS)/antenna_selftest.log; \
	if [ $$status -eq 0 ]; then echo "check_antenna_gds.py passed the planted gate"; exit 1; fi; \
	grep -qE "^  gate \(10\.71, (0\.96|2\.63)\): Ant\.b_Metal2, cumulative ratio 331\.5" $(CHECKS)/antenna_selftest.log \
	  || { echo "missed: the planted gate at Metal2"; exit 1; }; \
	echo "check_antenna_gds.py rejected the planted gate"
