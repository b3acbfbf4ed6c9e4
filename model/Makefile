SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec

BUILD ?= $(abspath ../build/model)
THREADS ?= 2
MODELS = tracker_messages tracker_pipeline

.PHONY: model $(MODELS)
.SECONDARY:

model: $(MODELS)

# VERIFIER
$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# CHECK
# A model past five minutes is cut down, so a longer run fails. A cover that is never hit
# fails too, because the case it names was not explored.
$(MODELS): %: $(BUILD)/%
	timeout 300 $< > $(BUILD)/$@.log 2>&1 || { tail -n 40 $(BUILD)/$@.log; echo "$@: FAIL"; exit 1; }
	grep -E "cover .* hit|states, " $(BUILD)/$@.log
	if grep -q " hit 0 times" $(BUILD)/$@.log; then echo "$@: FAIL, cover not hit"; exit 1; fi
	grep -q "No error found" $(BUILD)/$@.log
	echo "$@: PASS"
