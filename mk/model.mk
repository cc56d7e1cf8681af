# murphi models of the request protocol and the pointer pipeline, run outside CI

MODELS := $(wildcard model/*.m)
MODEL_BUILD := $(BUILD)/model

.PHONY: model
model: $(patsubst model/%.m,$(MODEL_BUILD)/%.log,$(MODELS))

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 4 --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a model that ends without "No error found" fails the target
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout 300 $< > $@.tmp 2>&1 || (cat $@.tmp; exit 1)
	grep -q "No error found" $@.tmp || (cat $@.tmp; exit 1)
	mv $@.tmp $@
	tail -n 12 $@
