# Clock gating sizing and idle power, each with a selftest on a planted fault

.PHONY: gate-duty gate-duty-selftest idle-power idle-power-selftest

# Load enable duty of the gating candidates on release 1.2's RTL, over the sustained run
GATE_DUTY_BUILD ?= build/gate_duty
GATE_DUTY_COMMIT ?= 5b63da0
GATE_DUTY_THREADS ?= 3
GATE_DUTY_LOG := $(GATE_DUTY_BUILD)/workload.log

gate-duty:
	$(PYTHON) scripts/gate_duty.py --commit $(GATE_DUTY_COMMIT) --build $(GATE_DUTY_BUILD) --threads $(GATE_DUTY_THREADS)

# Planted logs from the last gate-duty run: a failed bench run, a group instance that saw no cycle, and a group
# whose probes are missing. Each must fail for its own reason.
GATE_DUTY_SELFTEST := $(GATE_DUTY_BUILD)/selftest
define gate_duty_planted
	@$(PYTHON) scripts/gate_duty.py --log $(GATE_DUTY_SELFTEST)/$(1).log --build $(GATE_DUTY_SELFTEST)/$(1) \
	  > $(GATE_DUTY_SELFTEST)/$(1).txt 2>&1; status=$$?; grep '^FAIL' $(GATE_DUTY_SELFTEST)/$(1).txt; \
	if [ $$status -eq 0 ]; then echo "gate_duty.py passed the planted log $(1)"; exit 1; fi; \
	grep -qF "$(2)" $(GATE_DUTY_SELFTEST)/$(1).txt || { echo "missed: $(2)"; exit 1; }
endef
gate-duty-selftest:
	@test -f $(GATE_DUTY_LOG) || { echo "$(GATE_DUTY_LOG) is missing; run make gate-duty first"; exit 1; }
	@mkdir -p $(GATE_DUTY_SELFTEST)
	@$(PYTHON) scripts/gate_duty.py --log $(GATE_DUTY_LOG) --build $(GATE_DUTY_SELFTEST)/clean > /dev/null \
	  || { echo "gate_duty.py fails the unplanted log"; exit 1; }
	@sed 's/^BENCH PASS$$/BENCH FAIL/' $(GATE_DUTY_LOG) > $(GATE_DUTY_SELFTEST)/failed_run.log
	@awk -F'\t' -v OFS='\t' '!done && $$1 == "DUTY" && $$2 == "0" && $$3 == "voq entries" { $$10 = 0; done = 1 } 1' \
	  $(GATE_DUTY_LOG) > $(GATE_DUTY_SELFTEST)/unobserved.log
	@awk -F'\t' '!($$1 == "DUTY" && $$3 == "bank voxel conversion")' $(GATE_DUTY_LOG) \
	  > $(GATE_DUTY_SELFTEST)/missing_group.log
	$(call gate_duty_planted,failed_run,the bench run ends with 'BENCH FAIL')
	$(call gate_duty_planted,unobserved,group 'voq entries' observed zero cycles)
	$(call gate_duty_planted,missing_group,group 'bank voxel conversion' has 0 instances)
	@echo "gate_duty.py rejected every planted log"

# Power with the engine idle: the final netlist through reset and the workload's configuration, then a VCD of
# IDLE_POWER_WINDOW clk cycles read by OpenSTA at typ in functional mode
IDLE_POWER_FLOW ?= $(FLOW)
IDLE_POWER_BUILD ?= build/idle_power
IDLE_POWER_LABEL ?= idle
IDLE_POWER_WINDOW ?= 2000
IDLE_POWER_THREADS ?= 3
# the flow's parasitics/9_final_typ.spef unless named
IDLE_POWER_SPEF ?=
IDLE_POWER_ARGS = --flow $(IDLE_POWER_FLOW) --label $(IDLE_POWER_LABEL) --window $(IDLE_POWER_WINDOW) \
  --jobs $(IDLE_POWER_THREADS) $(if $(IDLE_POWER_SPEF),--spef $(IDLE_POWER_SPEF))

idle-power:
	$(PYTHON) scripts/idle_power.py $(IDLE_POWER_ARGS) --work $(IDLE_POWER_BUILD)

# The last idle-power VCD read under a scope that it lacks and with half of its variables removed, which must fail
# the bar of 95% of the pins, and read as a window of half its length.
IDLE_POWER_SELFTEST := $(IDLE_POWER_BUILD)/selftest
define idle_power_planted
	@$(PYTHON) scripts/idle_power.py $(IDLE_POWER_ARGS) --vcd $(IDLE_POWER_BUILD)/idle.vcd $(2) \
	  --work $(IDLE_POWER_SELFTEST)/$(1) > $(IDLE_POWER_SELFTEST)/$(1).txt 2>&1; status=$$?; \
	grep -E '^(IDLE POWER FAILED|activity from)' $(IDLE_POWER_SELFTEST)/$(1).txt; \
	if [ $$status -eq 0 ]; then echo "idle_power.py passed the planted VCD $(1)"; exit 1; fi; \
	grep -qE "$(3)" $(IDLE_POWER_SELFTEST)/$(1).txt || { echo "missed: $(3)"; exit 1; }
endef
idle-power-selftest:
	@test -f $(IDLE_POWER_BUILD)/idle.vcd \
	  || { echo "$(IDLE_POWER_BUILD)/idle.vcd is missing; run make idle-power first"; exit 1; }
	@mkdir -p $(IDLE_POWER_SELFTEST)
	$(call idle_power_planted,wrong_scope,--scope idle_power_tb/u_missing,activity of 0.0% of the pins)
	$(call idle_power_planted,half_vars,--plant-vcd half,under 95%)
	$(call idle_power_planted,short_window,--window $(shell expr $(IDLE_POWER_WINDOW) / 2),not the window of)
	@echo "idle_power.py rejected every planted VCD"
