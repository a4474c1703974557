# Lockstep comparison of the RTL with release 1.2's over every run of the top-level bench

LOCKSTEP_BUILD ?= build/lockstep
LOCKSTEP_RELEASE ?= 5b63da0
LOCKSTEP_THREADS ?= 4
LOCKSTEP_JOBS ?= 4
LOCKSTEP_REFERENCE = $(LOCKSTEP_BUILD)/reference

.PHONY: test-lockstep test-lockstep-selftest lockstep-reference check-scan-capture check-scan-capture-selftest

# Release 1.2's RTL with every module prefixed, so that it can stand beside the design in one build
lockstep-reference: $(CELL_MODELS)
	@mkdir -p $(LOCKSTEP_BUILD)
	$(PYTHON) scripts/lockstep.py reference --release $(LOCKSTEP_RELEASE) --prefix rel12_ --output $(LOCKSTEP_REFERENCE)

# The locked bench on the design, with the checker bound into it; $(1) is the build folder, $(2) the design's files
define lockstep_build
	@mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -j $(LOCKSTEP_THREADS) \
	  --top-module backprojector_tb -Mdir $(1) -o bench -Itb \
	  $(CELL_MODELS) $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
	  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $$(cat $(LOCKSTEP_REFERENCE)/files.txt) $(2) \
	  tb/backprojector_tb_pkg.sv tb/lockstep_compare.sv tb/backprojector_tb.sv \
	  > $(1)/verilator.log 2>&1 || { tail -n 20 $(1)/verilator.log; exit 1; }
endef

test-lockstep: lockstep-reference
	$(call lockstep_build,$(LOCKSTEP_BUILD)/design,$(RTL_FILES))
	$(PYTHON) scripts/lockstep.py run --bench $(LOCKSTEP_BUILD)/design/bench --work $(LOCKSTEP_BUILD)/design/runs \
	  --jobs $(LOCKSTEP_JOBS)

# The design with bit 0 of one slice beat in 512 inverted must fail the comparison on m_axis_tdata.
LOCKSTEP_PLANTED = $(LOCKSTEP_BUILD)/planted
LOCKSTEP_PLANT_SOURCE = $(filter %/retire.sv,$(RTL_FILES))
test-lockstep-selftest: lockstep-reference
	@mkdir -p $(LOCKSTEP_PLANTED)
	@test -n "$(LOCKSTEP_PLANT_SOURCE)" || { echo "retire.sv is not among the RTL files"; exit 1; }
	sed 's/^\( *\)m_axis_tdata <= beat;$$/\1m_axis_tdata <= beat ^ (beat_count == 300);/' $(LOCKSTEP_PLANT_SOURCE) \
	  > $(LOCKSTEP_PLANTED)/retire.sv
	@test "$$(diff $(LOCKSTEP_PLANT_SOURCE) $(LOCKSTEP_PLANTED)/retire.sv | grep -c '^>')" = 1 \
	  || { echo "the plant in retire.sv did not match exactly one line"; exit 1; }
	$(call lockstep_build,$(LOCKSTEP_PLANTED),$(patsubst %/retire.sv,$(LOCKSTEP_PLANTED)/retire.sv,$(RTL_FILES)))
	$(PYTHON) scripts/lockstep.py run --bench $(LOCKSTEP_PLANTED)/bench --work $(LOCKSTEP_PLANTED)/runs \
	  --jobs $(LOCKSTEP_JOBS) --expect-difference m_axis_tdata

# Scan capture on the netlist of scripts/checks.mk, which is included first
SCAN_CAPTURE_SEED ?= 1
check-scan-capture: $(CHECK_NETLIST)
	$(PYTHON) scripts/check_scan_capture.py $(CHECK_NETLIST) --report $(SCAN_REPORT) --seed $(SCAN_CAPTURE_SEED) \
	  --work $(CHECKS)/scan_capture --jobs $(CHECK_THREADS)

# A clock gate whose enable is 1 in the capture cycle gets its enable tied to 0, and its group must unload wrong.
check-scan-capture-selftest: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/check_scan_capture.py $(CHECK_NETLIST) --plant auto --seed $(SCAN_CAPTURE_SEED) \
	  --work $(CHECKS)/scan_capture_selftest --jobs $(CHECK_THREADS) > $(CHECKS)/scan_capture_selftest.log 2>&1; \
	status=$$?; cat $(CHECKS)/scan_capture_selftest.log; \
	if [ $$status -eq 0 ]; then echo "check_scan_capture.py passed the stuck clock gate enable"; exit 1; fi; \
	for fault in "^planted: GATE of " "chain [0-9]+: [0-9]+ of [0-9]+ captured bits differ from the reference" \
	    "^[0-9]+ of the [0-9]+ differing bits are flops of the planted gate.s group, 0 are not"; do \
	  grep -qE "$$fault" $(CHECKS)/scan_capture_selftest.log || { echo "missed: $$fault"; exit 1; }; \
	done; echo "check_scan_capture.py rejected the stuck clock gate enable"
