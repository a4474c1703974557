# Murphi models of the bank pipeline and the band rules (make model, outside CI)

MURPHI_SOURCE := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_TIMEOUT := 300
RUMUR := rumur
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck

# Each run: name, model, sed edits of its switches, text the verifier must
# print, and the verifier's exit status. An edited switch must change the
# model, and a run that times out or crashes prints neither text.
define murphi_run
MURPHI_LOGS += $(MURPHI_BUILD)/$(1).log
$(MURPHI_BUILD)/$(1).log: $(MURPHI_SOURCE)/$(2).m $(MURPHI_SOURCE)/model.mk
	@mkdir -p $(MURPHI_BUILD)
	$(if $(3),sed $(3),cat) $$< > $(MURPHI_BUILD)/$(1).m
	$(if $(3),! cmp -s $$< $(MURPHI_BUILD)/$(1).m)
	$(RUMUR) $(RUMUR_FLAGS) --output $(MURPHI_BUILD)/$(1).c $(MURPHI_BUILD)/$(1).m
	cc -std=gnu11 -O2 -mcx16 -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c -lpthread
	status=0; timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).out 2>&1 || status=$$$$?; \
	  echo "verifier exit $$$$status" >> $(MURPHI_BUILD)/$(1).out
	grep -q -F '$(4)' $(MURPHI_BUILD)/$(1).out
	grep -q -x 'verifier exit $(5)' $(MURPHI_BUILD)/$(1).out
	mv $(MURPHI_BUILD)/$(1).out $$@
endef

# bank pipeline: full forwarding passes, every weaker forwarding fails
$(eval $(call murphi_run,bank_pipeline,bank_pipeline,,No error found,0))
$(eval $(call murphi_run,bank_forward_depth_2,bank_pipeline,-e 's/^  FORWARD_DEPTH : 3;/  FORWARD_DEPTH : 2;/',read data from a same-edge write is used,1))
$(eval $(call murphi_run,bank_forward_skip_1,bank_pipeline,-e 's/^  FORWARD_SKIP : 0;/  FORWARD_SKIP : 1;/',memory and in-flight operations hold the sum in grant order,1))
$(eval $(call murphi_run,bank_forward_skip_2,bank_pipeline,-e 's/^  FORWARD_SKIP : 0;/  FORWARD_SKIP : 2;/',memory and in-flight operations hold the sum in grant order,1))
$(eval $(call murphi_run,bank_forward_oldest_first,bank_pipeline,-e 's/^  FORWARD_OLDEST_FIRST : false;/  FORWARD_OLDEST_FIRST : true;/',memory and in-flight operations hold the sum in grant order,1))

# band: the rules pass, each weakened rule fails
$(eval $(call murphi_run,band,band,,No error found,0))
$(eval $(call murphi_run,band_weak_retire_rule,band,-e 's/^  RETIRE_RULE_WEAK : false;/  RETIRE_RULE_WEAK : true;/',retirement starts with an update of its slice in flight,1))
$(eval $(call murphi_run,band_retire_out_of_turn,band,-e 's/^  RETIRE_IN_TURN : true;/  RETIRE_IN_TURN : false;/',slices retire out of belt order,1))
$(eval $(call murphi_run,band_skip_not_held,band,-e 's/^  SKIP_HELD : true;/  SKIP_HELD : false;/',tag 1 view ends on a half that is not accumulating,1))

.PHONY: model
model: $(MURPHI_LOGS)
	@for log in $(MURPHI_LOGS); do \
	  printf '%-28s %s\n' "$$(basename $$log .log)" "$$(grep -h -e 'rules fired in' $$log | tr -s ' \t' ' ')"; \
	done
