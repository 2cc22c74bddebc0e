MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_SOURCE := model/merge.m
MODEL_RUNS := $(MODEL_BUILD)/fixed $(MODEL_BUILD)/plan_pass $(MODEL_BUILD)/plan_queue

$(MODEL_BUILD)/fixed.m: $(MODEL_SOURCE)
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/plan_pass.m: $(MODEL_SOURCE)
	mkdir -p $(@D)
	sed -e 's/^  STRICT_PASS : .*;/  STRICT_PASS : true;/' $< > $@
	grep -q '^  STRICT_PASS : true;' $@

$(MODEL_BUILD)/plan_queue.m: $(MODEL_SOURCE)
	mkdir -p $(@D)
	sed -e 's/^  DEPTH : .*;/  DEPTH : 4;/' -e 's/^  THRESHOLD : .*;/  THRESHOLD : 2;/' $< > $@
	grep -q '^  DEPTH : 4;' $@
	grep -q '^  THRESHOLD : 2;' $@

$(MODEL_RUNS): %: %.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection off $< -o $@.c
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# the plan's rules must fail, each with its own error
model: $(MODEL_RUNS)
	$(MODEL_BUILD)/fixed > $(MODEL_BUILD)/fixed.log
	grep -q 'No error found' $(MODEL_BUILD)/fixed.log
	! $(MODEL_BUILD)/plan_pass > $(MODEL_BUILD)/plan_pass.log
	grep -q 'invariant "progress" failed' $(MODEL_BUILD)/plan_pass.log
	! $(MODEL_BUILD)/plan_queue > $(MODEL_BUILD)/plan_queue.log
	grep -q 'node queue overflow' $(MODEL_BUILD)/plan_queue.log
	grep -A 3 'State Space Explored' $(MODEL_BUILD)/fixed.log

.PHONY: model
