BUILD := ../build/murphi
RUMUR := rumur
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
LIMIT := 300

# The seen-state set starts at 1 GiB, so it is never grown during a run.
RUMUR_FLAGS := --pack-state off --set-capacity 1073741824 --threads 1

MODELS := builder_messages builder_pipeline
WIDTHS := 2 3
RUNS := $(foreach model,$(MODELS),$(foreach width,$(WIDTHS),$(model)_w$(width)))
PLANTS := $(basename $(notdir $(wildcard planted/*.diff)))

.PHONY: model planted clean
.SECONDARY:
.DELETE_ON_ERROR:

model: $(RUNS:%=check-%)

planted: $(PLANTS:%=plant-%)

$(BUILD):
	mkdir -p $@

# MODEL SOURCES

$(BUILD)/%_w2.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%_w3.m: %.m | $(BUILD)
	sed 's/^  W: 2; /  W: 3; /' $< > $@
	grep -q '^  W: 3; ' $@

$(BUILD)/planted_%.m: planted/%.diff $(MODELS:%=%.m) | $(BUILD)
	cp $$(sed -n 's/^--- //p' $< | head -1) $@
	patch -s $@ $<
	! cmp -s $@ $$(sed -n 's/^--- //p' $< | head -1)

# VERIFIERS

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RUNS

check-%: $(BUILD)/%.bin
	@echo "model $*"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; echo "model $*: FAILED"; exit 1; }
	@grep -q 'No error found' $(BUILD)/$*.log || { echo "model $*: no verdict in log"; exit 1; }
	@grep -E 'states, .* rules fired' $(BUILD)/$*.log

# A planted fault passes only when the verifier stops on the failure named
# in the first line of its diff.
plant-%: $(BUILD)/planted_%.bin
	@expected="$$(sed -n '1s/^Expected: //p' planted/$*.diff)"; \
	test -n "$$expected" || { echo "planted $*: no expected failure"; exit 1; }; \
	if timeout $(LIMIT) $< > $(BUILD)/planted_$*.log 2>&1; then \
	  echo "planted $*: NOT CAUGHT"; exit 1; \
	fi; \
	grep -qF "$$expected" $(BUILD)/planted_$*.log || { echo "planted $*: failed for another reason"; tail -20 $(BUILD)/planted_$*.log; exit 1; }; \
	echo "planted $*: caught ($$expected)"

clean:
	rm -rf $(BUILD)
