# Murphi models, run outside CI

MODEL_BUILD ?= build/model
RUMUR_FLAGS := --threads 3 --deadlock-detection stuck --pack-state off

# The pick model runs at two banks and two entries as written, and again at one bank with
# three entries, with the drain marks and with aging, because no one size fits five minutes.
PICK_DEEP := -e 's/^  BANKS : 2;/  BANKS : 1;/' -e 's/^  DEPTH : 2;/  DEPTH : 3;/'
PICK_DRAIN := -e 's/^  BANKS : 2;/  BANKS : 1;/' -e 's/^  DRAIN : false;/  DRAIN : true;/'
PICK_AGING := -e 's/^  BANKS : 2;/  BANKS : 1;/' -e 's/^  AGING : false;/  AGING : true;/'

# Marked hits delay an urgent row miss of their bank only while WRITE to PRE is longer than tCCD,
# as on the device (9 against 4), so the drain runs again with WRITE to PRE at 5. Its longest
# stall is then 18 cycles.
PICK_DRAIN_WR := $(PICK_DRAIN) -e 's/^  G_WR_PRE : 4;/  G_WR_PRE : 5;/' -e 's/^  G_MAX : 4;/  G_MAX : 5;/' \
	-e 's/^  STALL_MAX : 18;/  STALL_MAX : 19;/'

# Three entries in two banks fit only without refresh. tRAS goes up to 5, one above tRCD + 1
# like the device's 6 against 3, because at 4 an urgent unit that turns ready just as a column
# command to the other bank is picked loses its row to a PRE that its hold misses by a cycle.
PICK_ROWS := -e 's/^  DEPTH : 2;/  DEPTH : 3;/' -e 's/^  REFRESH : true;/  REFRESH : false;/' \
	-e 's/^  G_RAS : 4;/  G_RAS : 5;/' -e 's/^  G_MAX : 4;/  G_MAX : 5;/'
MODEL_RUNS := axi_order pick_pipeline pick_pipeline_deep pick_pipeline_drain pick_pipeline_drain_wr \
	pick_pipeline_aging pick_pipeline_rows

.PHONY: model model-faults
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

# copy or derive each checked model
$(MODEL_BUILD)/axi_order.m $(MODEL_BUILD)/pick_pipeline.m: $(MODEL_BUILD)/%.m: model/%.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/pick_pipeline_deep.m: model/pick_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed $(PICK_DEEP) $< > $@
	grep -q "^  DEPTH : 3;" $@

$(MODEL_BUILD)/pick_pipeline_drain.m: model/pick_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed $(PICK_DRAIN) $< > $@
	grep -q "^  DRAIN : true;" $@

$(MODEL_BUILD)/pick_pipeline_drain_wr.m: model/pick_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed $(PICK_DRAIN_WR) $< > $@
	grep -q "^  G_WR_PRE : 5;" $@

$(MODEL_BUILD)/pick_pipeline_aging.m: model/pick_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed $(PICK_AGING) $< > $@
	grep -q "^  AGING : true;" $@

$(MODEL_BUILD)/pick_pipeline_rows.m: model/pick_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed $(PICK_ROWS) $< > $@
	grep -q "^  REFRESH : false;" $@
	grep -q "^  G_RAS : 5;" $@

# a verifier that errors, times out or prints no verdict fails the target
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.m
	@echo "model $*: generating the verifier"
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model $*: checking, at most 300 s"
	timeout 300 $(MODEL_BUILD)/$* > $@.part 2>&1 || { tail -60 $@.part; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@
	@grep -E "states, .* rules fired" $@

# Seed one fault into a copy and expect the verifier to report it with the given message.
# Arguments: model, extra sed expressions, fault number, expected message.
define seed_fault
	@echo "model fault: $(1) FAULT $(3), expecting \"$(4)\""
	sed $(2) -e 's/^  FAULT : 0;/  FAULT : $(3);/' model/$(1).m > $(MODEL_BUILD)/faults/$(1)_$(3).m
	grep -q "^  FAULT : $(3);" $(MODEL_BUILD)/faults/$(1)_$(3).m
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/faults/$(1)_$(3).c $(MODEL_BUILD)/faults/$(1)_$(3).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/faults/$(1)_$(3) $(MODEL_BUILD)/faults/$(1)_$(3).c -lpthread
	timeout 300 $(MODEL_BUILD)/faults/$(1)_$(3) > $(MODEL_BUILD)/faults/$(1)_$(3).log 2>&1; \
	  status=$$?; [ $$status -ne 124 ] || { echo "model fault: time-out"; exit 1; }
	grep -q "$(4)" $(MODEL_BUILD)/faults/$(1)_$(3).log || \
	  { tail -20 $(MODEL_BUILD)/faults/$(1)_$(3).log; echo "model fault: not reported"; exit 1; }
	@grep -E "states, .* rules fired" $(MODEL_BUILD)/faults/$(1)_$(3).log
endef

model-faults:
	@mkdir -p $(MODEL_BUILD)/faults
	$(call seed_fault,axi_order,,1,best-effort unit in the critical ring)
	$(call seed_fault,axi_order,,2,write order of one ID split between the rings)
	$(call seed_fault,axi_order,,3,same-address order broken in the tracker)
	$(call seed_fault,pick_pipeline,,1,tracker entries stalled)
	$(call seed_fault,pick_pipeline,$(PICK_DEEP),2,urgent unit overtaken without bound)
	$(call seed_fault,pick_pipeline,,3,REFpb too early)
	$(call seed_fault,pick_pipeline,$(PICK_AGING),4,oldest unit past its bound)
	$(call seed_fault,pick_pipeline,$(PICK_ROWS),5,urgent unit overtaken without bound)
	$(call seed_fault,pick_pipeline,$(PICK_DRAIN_WR),6,critical unit overtaken without bound)
