ROOT  := $(abspath ../../../..)
RTL   := $(ROOT)/rtl/core
MODEL := $(ROOT)/model
BUILD ?= $(ROOT)/build/builder

LIB       := $(BUILD)/model/libmtfmodel.a
VERILATOR := verilator --cc --exe --build -j 8 -O2 --public-flat-rw --x-assign unique --x-initial unique
CFLAGS    := -std=c++17 -O1 -I$(MODEL)/include

CONFIGS   := A_station1 A_station2 A_neighbor B_station2 B_station4 B_neighbor
SEEDS     ?= 1 2
CROSSINGS ?= 200000
PLANTS    := $(basename $(notdir $(wildcard planted/*.diff)))

# W, NEIGHBOR and STATION of a configuration name
width    = $(if $(filter A_%,$1),2,3)
neighbor = $(if $(filter %_neighbor,$1),1,0)
station  = $(if $(filter %_station2,$1),1,$(if $(filter %_station4,$1),3,0))
defines  = -DBUILDER_W=$(call width,$1) -DBUILDER_NEIGHBOR=$(call neighbor,$1) -DBUILDER_STATION=$(call station,$1)
config   = $(firstword $(subst -, ,$1))
generics = -GW=$(call width,$1) -GNEIGHBOR=$(call neighbor,$1) -GSTATION=$(call station,$1)

.PHONY: test lint run planted timing clean
.SECONDARY:

test: lint run planted

# LINT
lint:
	for p in "-GW=2" "-GW=2 -GNEIGHBOR=1" "-GW=3 -GSTATION=3" "-GW=3 -GNEIGHBOR=1"; do \
	    verilator --lint-only -Wall -Wno-UNUSEDSIGNAL $$p --top-module event_builder $(RTL)/event_builder.v || exit 1; \
	done
	TMPDIR=/tmp yosys -q -p "read_verilog $(RTL)/event_builder.v; chparam -set W 2 -set NEIGHBOR 1 event_builder; hierarchy -top event_builder; proc; check -assert"
	TMPDIR=/tmp yosys -q -p "read_verilog $(RTL)/event_builder.v; chparam -set W 3 -set STATION 3 event_builder; hierarchy -top event_builder; proc; check -assert"

# MODEL LIBRARY
$(LIB): $(wildcard $(MODEL)/src/*.cpp $(MODEL)/include/mtf/*.h)
	$(MAKE) -C $(MODEL) BUILD=$(BUILD)/model $(LIB)

# TESTBENCHES
$(CONFIGS:%=$(BUILD)/%/builder_tb): $(BUILD)/%/builder_tb: $(RTL)/event_builder.v builder_tb.cpp $(LIB)
	$(VERILATOR) $(call generics,$*) --top-module event_builder -Mdir $(dir $@) \
	    -CFLAGS "$(CFLAGS) $(call defines,$*)" $(RTL)/event_builder.v $(CURDIR)/builder_tb.cpp $(LIB) -o builder_tb

run: $(CONFIGS:%=$(BUILD)/%/builder_tb)
	@for config in $(CONFIGS); do for seed in $(SEEDS); do \
	    $(BUILD)/$$config/builder_tb --seed $$seed --crossings $(CROSSINGS) > $(BUILD)/$$config/seed$$seed.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL) |^random' $(BUILD)/$$config/seed$$seed.log | sed "s/^/$$config seed $$seed: /"; \
	    test $$status -eq 0 || { echo "$$config seed $$seed: FAILED"; fail=1; }; \
	done; done; test -z "$$fail"

# PLANTED FAULTS
# A diff is named <configuration>-<fault>, and its first line names the check that must fail.
$(BUILD)/planted/%/event_builder.v: planted/%.diff $(RTL)/event_builder.v
	mkdir -p $(dir $@)
	cp $(RTL)/event_builder.v $@
	patch -s $@ $<
	! cmp -s $@ $(RTL)/event_builder.v

$(BUILD)/planted/%/builder_tb: $(BUILD)/planted/%/event_builder.v builder_tb.cpp $(LIB)
	$(VERILATOR) $(call generics,$(call config,$*)) --top-module event_builder -Mdir $(dir $@) \
	    -CFLAGS "$(CFLAGS) $(call defines,$(call config,$*))" $< $(CURDIR)/builder_tb.cpp $(LIB) -o builder_tb

planted: $(PLANTS:%=$(BUILD)/planted/%/builder_tb) $(BUILD)/A_neighbor/builder_tb
	@for plant in $(PLANTS); do \
	    log=$(BUILD)/planted/$$plant/run.log; \
	    expected="$$(sed -n '1s/^Expected: //p' planted/$$plant.diff)"; \
	    test -n "$$expected" || { echo "planted $$plant: no expected failure"; fail=1; continue; }; \
	    if $(BUILD)/planted/$$plant/builder_tb --crossings 50000 > $$log 2>&1; then \
	        echo "planted $$plant: NOT CAUGHT"; fail=1; continue; \
	    fi; \
	    echo "$$expected" | tr ',' '\n' | sed 's/^ *//' > $$log.expected; \
	    while read -r check; do \
	        if grep -q "^FAIL $$check:" $$log; then echo "planted $$plant: caught by $$check"; \
	        else echo "planted $$plant: not caught by $$check"; fail=1; fi; \
	    done < $$log.expected; \
	done; test -z "$$fail"
	@# too few crossings to reach every class
	@! $(BUILD)/A_neighbor/builder_tb --crossings 300 > $(BUILD)/short.log 2>&1
	@grep -q "^FAIL random coverage:" $(BUILD)/short.log && echo "short run: caught by random coverage"

# OUT-OF-CONTEXT TIMING
# The crossing counter with the builder of station link 4 or of the left neighbor link,
# two placer seeds side by side. An aim of 500 MHz must be reported as missed.
timing:
	BUILD=$(BUILD) ./timing.sh neighbor_B W=3 LINK=4
	BUILD=$(BUILD) ./timing.sh station_B W=3 LINK=3
	BUILD=$(BUILD) ./timing.sh neighbor_A W=2 LINK=4
	BUILD=$(BUILD) ./timing.sh station_A W=2 LINK=3
	! BUILD=$(BUILD) AIM_MHZ=500 SEEDS=1 ./timing.sh missed_aim W=2 LINK=3 > $(BUILD)/timing/missed_aim.log 2>&1
	grep -q "500 MHz missed with seed 1" $(BUILD)/timing/missed_aim.log

clean:
	rm -rf $(BUILD)
