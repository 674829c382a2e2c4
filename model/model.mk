# model targets

MODEL_DIR := model/murphi
MODEL_BUILD := build/model

# rumur name variant constant value
define model_variant
$(MODEL_BUILD)/$(2).m: $(MODEL_DIR)/$(1).m | $(MODEL_BUILD)
	sed 's/^\(  $(3):\) .*;/\1 $(4);/' $$< > $$@
	grep -q '^  $(3): $(4);' $$@
endef

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.m: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	cp $< $@

$(eval $(call model_variant,lane_messages,lane_messages_wrap,REST_LIMIT,false))
$(MODEL_BUILD)/lane_messages_exact.m: $(MODEL_BUILD)/lane_messages_wrap.m
	sed 's/^\(  QUEUE_CHECK:\) .*;/\1 false;/' $< > $@
	grep -q '^  QUEUE_CHECK: false;' $@
$(eval $(call model_variant,lane_pipeline,lane_pipeline_one_forward,FORWARD_DEPTH,1))

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	command -v rumur > /dev/null || apt-get install -y rumur
	rumur --threads 4 --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A passing model must print that no error was found.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	( time ./$< ) > $(MODEL_BUILD)/$*.log 2>&1 || true
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -1
	touch $@

# A failing variant must stop on its own counterexample and no other.
$(MODEL_BUILD)/lane_messages_wrap.fail: $(MODEL_BUILD)/lane_messages_wrap.bin
	./$< > $(MODEL_BUILD)/lane_messages_wrap.log 2>&1 || true
	grep -q 'invariant "queue ahead" failed' $(MODEL_BUILD)/lane_messages_wrap.log
	touch $@

$(MODEL_BUILD)/lane_pipeline_one_forward.fail: $(MODEL_BUILD)/lane_pipeline_one_forward.bin
	./$< > $(MODEL_BUILD)/lane_pipeline_one_forward.log 2>&1 || true
	grep -Eq 'Assertion failed: .*undefined (record|total) read used' $(MODEL_BUILD)/lane_pipeline_one_forward.log
	touch $@

model: $(MODEL_BUILD)/lane_messages.pass $(MODEL_BUILD)/lane_messages_exact.pass \
       $(MODEL_BUILD)/lane_messages_wrap.fail $(MODEL_BUILD)/lane_pipeline.pass \
       $(MODEL_BUILD)/lane_pipeline_one_forward.fail
	@echo "model: lane_messages and lane_pipeline pass, both failing variants show their counterexample"

model-clean:
	rm -rf $(MODEL_BUILD)

.PHONY: model model-clean
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin
