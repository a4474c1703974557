# Metal fill ECO on the release database

.PHONY: fill fill-gds check-fill-time check-density check-density-selftest fill-views check-fill-cover-selftest

FILL_INPUTS := $(FLOW)/9_final.odb $(PARASITICS)/9_final_slow.spef $(SETTINGS) flow/constraints/func.sdc \
  flow/constraints/block.sdc eco/fill.tcl eco/fill_metal.json eco/fill_topmetal1.json
$(STAMPS)/fill.sha256: $(FLOW)/9_final.odb $(PARASITICS)/9_final_slow.spef
$(STAMPS)/extract_10_fill.sha256: $(FLOW)/10_fill.odb
INPUTS_fill = $(FILL_INPUTS)
INPUTS_extract_10_fill = $(FLOW)/10_fill.odb $(SETTINGS) flow/extract.tcl

# Fill stage, with its wall time and peak memory
fill: $(FLOW)/10_fill.odb
$(FLOW)/10_fill.odb: $(STAMPS)/fill.sha256
	@mkdir -p $(LOGS) $(FLOW)/reports
	/usr/bin/time -f "%e s %M kB" -o $(LOGS)/10_fill.time $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit \
	  eco/fill.tcl > $(LOGS)/10_fill.log 2>&1 || (tail -20 $(LOGS)/10_fill.log; exit 1)
	@cat $(LOGS)/10_fill.time

fill-gds: $(FLOW)/10_fill.gds
$(FLOW)/10_fill.gds: $(FLOW)/10_fill.odb flow/gds.py eco/gds.py
	$(PYTHON_EXE) eco/gds.py $(FLOW)/10_fill.def $@ > $(LOGS)/10_gds.log 2>&1 || (tail -20 $(LOGS)/10_gds.log; exit 1)

# The fill stage must end within 30 minutes
FILL_MINUTES := 30
check-fill-time: $(FLOW)/10_fill.odb
	@awk -v limit=$(FILL_MINUTES) '{ printf "fill stage: %.0f s, peak %.2f GB\n", $$1, $$3 / 1e6; \
	  if ($$1 > 60 * limit) { print "the fill stage took over " limit " minutes"; exit 1 } }' $(LOGS)/10_fill.time

# Density windows of the filled GDS by the kit's deck, with a table of every window that must agree with it
DENSITY_CHECKS := build/checks/density
DENSITY_THREADS ?= 2
define check_density
	@mkdir -p $(2)
	$(PYTHON_EXE) eco/check_density.py $(1) --work $(2) --threads $(DENSITY_THREADS) > $(2).txt 2>&1; \
	  status=$$?; cat $(2).txt; exit $$status
endef
check-density: $(FLOW)/10_fill.gds eco/check_density.py
	$(call check_density,$(FLOW)/10_fill.gds,$(DENSITY_CHECKS)/fill)

# The unfilled release GDS must fail, window by window
check-density-selftest: $(FLOW)/9_final.gds eco/check_density.py
	@! $(MAKE) --no-print-directory -s density-unfilled || { echo "check_density.py passed the unfilled GDS"; exit 1; }
	@for fault in "M1Fil.h window (1200.00, 1471.36)" "M2Fil.h window (1200.00, 1471.36)" \
	    "M3Fil.h window (800.00, 800.00)" "M4Fil.h window (0.00, 0.00)" "M5Fil.h window (2607.04, 1471.36)"; do \
	  grep -qF "$$fault" $(DENSITY_CHECKS)/unfilled.txt || { echo "missed: $$fault"; exit 1; }; done
	@echo "check_density.py rejected the unfilled GDS for its windows"

.PHONY: density-unfilled
density-unfilled:
	$(call check_density,$(FLOW)/9_final.gds,$(DENSITY_CHECKS)/unfilled)

# Views of the filled block, by the release's rules, and the abstract held to every shape of the GDS
FILL_VIEWS := build/views_fill
FILL_VIEW_CHECKS := build/checks/views_fill
fill-views: $(FLOW)/10_fill.gds $(PARASITICS)/10_fill_slow.spef
	$(MAKE) --no-print-directory views VIEW_CHECKPOINT=10_fill VIEWS=$(FILL_VIEWS) VIEW_CHECKS=$(FILL_VIEW_CHECKS) \
	  VIEW_LOGS=$(LOGS)/views_fill
	$(PYTHON_EXE) eco/check_cover.py $(FILL_VIEWS)/backprojector.lef $(FILL_VIEWS)/backprojector.gds

# The release's abstract, which leaves out the east strip, must fail on the filled GDS
check-fill-cover-selftest: $(FILL_VIEWS)/backprojector.gds $(VIEWS)/backprojector.lef
	@$(PYTHON_EXE) eco/check_cover.py $(VIEWS)/backprojector.lef $(FILL_VIEWS)/backprojector.gds \
	  > $(FILL_VIEW_CHECKS)/cover_selftest.txt 2>&1; status=$$?; cat $(FILL_VIEW_CHECKS)/cover_selftest.txt; \
	if [ $$status -eq 0 ]; then echo "check_cover.py passed the release abstract"; exit 1; fi; \
	grep -qE "^COVER CHECK FAILED: Metal2: [0-9]+ shapes outside the obstruction" $(FILL_VIEW_CHECKS)/cover_selftest.txt \
	  || { echo "missed: Metal2 fill in the east strip"; exit 1; }; \
	echo "check_cover.py rejected the release abstract on the filled GDS"

# The fill's effect on timing, bounded with the fill as grounded metal, since the extraction leaves fill out
FILL_TIMING := build/checks/fill_timing
$(STAMPS)/extract_10_fill_grounded.sha256: $(FLOW)/10_fill_grounded.odb
INPUTS_extract_10_fill_grounded = $(FLOW)/10_fill_grounded.odb $(SETTINGS) flow/extract.tcl
$(FLOW)/10_fill_grounded.odb: $(FLOW)/10_fill.odb eco/fill_grounded.tcl
	$(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit eco/fill_grounded.tcl > $(LOGS)/10_fill_grounded.log 2>&1 \
	  || (tail -20 $(LOGS)/10_fill_grounded.log; exit 1)

.PHONY: fill-timing
fill-timing: $(PARASITICS)/10_fill_slow.spef $(PARASITICS)/10_fill_grounded_slow.spef eco/fill_timing.tcl
	@mkdir -p $(FILL_TIMING)
	@for corner in slow fast; do for mode in func shift; do for parasitics in 10_fill 10_fill_grounded; do \
	  run=$(FILL_TIMING)/$${parasitics}_$${mode}_$$corner; \
	  CORNER=$$corner MODE=$$mode SPEF=$(PARASITICS)/$${parasitics}_$$corner.spef OUTPUT=$$run.txt THREADS=$(THREADS) \
	    $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit eco/fill_timing.tcl > $$run.log 2>&1 \
	    || { tail -20 $$run.log; exit 1; }; \
	done; done; done
	@echo "mode corner  worst setup and TNS, worst hold and TNS (ns): extracted, then with the fill grounded"
	@for corner in slow fast; do for mode in func shift; do \
	  paste -d ' ' $(FILL_TIMING)/10_fill_$${mode}_$$corner.txt $(FILL_TIMING)/10_fill_grounded_$${mode}_$$corner.txt \
	    | awk '{ printf "%-5s %-5s setup %7.3f %8.3f -> %7.3f %8.3f   hold %7.3f %8.3f -> %7.3f %8.3f\n", \
	      $$1, $$2, $$4, $$5, $$12, $$13, $$7, $$8, $$15, $$16 }'; \
	done; done

# Sign-off of the ECO: its own targets, the own checks on the filled database and the whole sign-off run of
# its configuration. Every part runs even when an earlier one fails.
FILL_CONFIG := signoff/backprojector_fill.toml
.PHONY: signoff-fill
signoff-fill: fill-views
	@status=0; \
	$(MAKE) --no-print-directory -k check-fill-time check-density check-density-selftest check-fill-cover-selftest \
	  fill-timing || status=1; \
	$(MAKE) --no-print-directory -k check-scan check-reset-x measure check-macro-diodes check-antenna-gds \
	  CHECKS=build/checks/fill CHECK_ODB=$(FLOW)/10_fill.odb CHECK_SPEF=$(PARASITICS)/10_fill_CORNER.spef \
	  ANTENNA_GDS=$(FLOW)/10_fill.gds || status=1; \
	signoff run $(FILL_CONFIG) $(RECORD) --out $(SIGNOFF_OUT)/fill || status=1; \
	exit $$status
