# Band rule proofs with SymbiYosys (make formal, outside CI)

FORMAL_SOURCE := formal
FORMAL_BUILD := build/formal
FORMAL_TIMEOUT := 1800
SBY := sby
FORMAL_DIR = $(abspath $(FORMAL_BUILD))

# The solver clocks every register in every step, so the gated units are read from copies in which each clock
# gate becomes its enable.
$(FORMAL_BUILD)/ungated/%.sv: rtl/%.sv $(FORMAL_SOURCE)/ungate.py
	@mkdir -p $(dir $@)
	$(PYTHON) $(FORMAL_SOURCE)/ungate.py $< $@

# The task file names the build folder as build/formal. The runs use a copy with absolute paths, so that
# FORMAL_BUILD may lie elsewhere.
$(FORMAL_BUILD)/band.sby: $(FORMAL_SOURCE)/band.sby $(FORMAL_SOURCE)/formal.mk
	@mkdir -p $(dir $@)
	sed -e 's#\.\./build/formal/#$(FORMAL_DIR)/#' -e 's#\.\./rtl/#$(abspath rtl)/#' \
	  -e 's#^\([a-z_]*\.s\?v\)$$#$(abspath $(FORMAL_SOURCE))/\1#' $< > $@
	test $$(grep -c '\.\./' $@) -eq 0

# The weakened queues never claim a half. The reduced bank sweeps eight words of each half (one row),
# and the reduced retire unit ends a slice after eight beats. Each edit must change its file.
$(FORMAL_BUILD)/weakened/voq.sv: $(FORMAL_BUILD)/ungated/voq.sv $(FORMAL_SOURCE)/formal.mk
	@mkdir -p $(dir $@)
	sed -e 's/^\(\s*holds_half\[[01]\] = holds_half\[[01]\]\) | .*;$$/\1;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

# The weakened bank pipelines never claim a half, which is a superset of mutant 4.
$(FORMAL_BUILD)/weakened/bank.sv: $(FORMAL_BUILD)/ungated/bank.sv $(FORMAL_SOURCE)/formal.mk
	@mkdir -p $(dir $@)
	sed -e "s/^      holds_half\[h\] = (input_update/      holds_half[h] = 1'b0 \&\& ((input_update/" \
	  -e 's/^\(                      || (write_update && (write_address\[9\] == h\[0\]))\);$$/\1);/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

$(FORMAL_BUILD)/reduced/bank.sv: $(FORMAL_BUILD)/ungated/bank.sv $(FORMAL_SOURCE)/formal.mk
	@mkdir -p $(dir $@)
	sed -e 's/^  assign sweep_last = (&sweep_address\[8:0\])/  assign sweep_last = (\&sweep_address[2:0])/' \
	  -e "s/^      sweep_address <= sweep_address + 10'd1;/      sweep_address <= {sweep_address[9] | (\&sweep_address[2:0]), 6'd0, sweep_address[2:0] + 3'd1};/" \
	  $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

$(FORMAL_BUILD)/reduced/retire.sv: $(FORMAL_BUILD)/ungated/retire.sv $(FORMAL_SOURCE)/formal.mk
	@mkdir -p $(dir $@)
	sed -e 's/^      m_axis_tlast <= &beat_count;/      m_axis_tlast <= \&beat_count[2:0];/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

FORMAL_INPUTS := $(wildcard $(FORMAL_SOURCE)/*.sv $(FORMAL_SOURCE)/*.v) $(FORMAL_BUILD)/band.sby \
  rtl/islip.sv rtl/crossbar.sv rtl/band_control.sv \
  $(FORMAL_BUILD)/ungated/voq.sv $(FORMAL_BUILD)/ungated/bank.sv $(FORMAL_BUILD)/ungated/retire.sv \
  $(FORMAL_BUILD)/weakened/voq.sv $(FORMAL_BUILD)/weakened/bank.sv $(FORMAL_BUILD)/reduced/bank.sv $(FORMAL_BUILD)/reduced/retire.sv

# Each run: sby task and the status that it must end with. A time-out, an undecided proof or an error
# leaves another status and fails.
define formal_run
FORMAL_RESULTS += $(FORMAL_BUILD)/$(1).result
$(FORMAL_BUILD)/$(1).result: $(FORMAL_INPUTS)
	@rm -rf $(FORMAL_BUILD)/$(1) $$@
	cd $(FORMAL_SOURCE) && timeout $(FORMAL_TIMEOUT) $(SBY) -f $(FORMAL_DIR)/band.sby $(1) -d $(FORMAL_DIR)/$(1) \
	  > $(FORMAL_DIR)/$(1).log 2>&1 || true
	@grep -E 'summary|DONE' $(FORMAL_BUILD)/$(1).log | sed 's/^SBY *[0-9:]* //'
	test "$$$$(cut -d ' ' -f 1 $(FORMAL_BUILD)/$(1)/status 2>/dev/null)" = "$(2)"
	cp $(FORMAL_BUILD)/$(1)/status $$@
endef

# band rule on the RTL, by induction
$(eval $(call formal_run,prove,PASS))
# every cover reached on the reduced band
$(eval $(call formal_run,cover,PASS))
# a counterexample with the queues' claims forced low
$(eval $(call formal_run,weak,FAIL))
# band rule with the bank pipelines' claims forced low, by induction
$(eval $(call formal_run,banks,PASS))

.PHONY: formal
formal: $(FORMAL_RESULTS)
	@for result in $(FORMAL_RESULTS); do printf '%-8s %s\n' "$$(basename $$result .result)" "$$(cat $$result)"; done
