ROOT  := $(abspath ../../..)
RTL   := $(ROOT)/rtl/core
MODEL := $(ROOT)/model
BUILD ?= $(ROOT)/build/core_track

SOURCES := $(RTL)/track_finder.v $(RTL)/extrapolation_unit.v $(RTL)/track_builder.v $(RTL)/track_fit.v \
           $(RTL)/track_filter.v $(RTL)/track_assembler.v $(RTL)/track_selection.v
HEADERS := $(RTL)/mtf_track.vh $(wildcard $(MODEL)/include/mtf/*.h) bits.h
CELL_MODELS := $(ROOT)/sim/ecp5/MULT18X18D.v
MODEL_SOURCES := $(MODEL)/src/track_finder.cpp $(MODEL)/src/tables.cpp $(MODEL)/src/frames.cpp

VERILATOR := verilator --cc --exe --build -j 8 -O2 -Wno-PINMISSING -I$(RTL)
CFLAGS    := -std=c++17 -O1 -I$(MODEL)/include -I$(CURDIR)

SEEDS  ?= 24
PASSES ?= 500

.PHONY: test lint xcheck timing timing-choice timing-whole clean

# TESTS
test: lint xcheck $(BUILD)/extrapolation/extrapolation_tb $(BUILD)/ownership/extrapolation_tb \
      $(BUILD)/A/track_finder_tb $(BUILD)/B/track_finder_tb
	$(BUILD)/extrapolation/extrapolation_tb
	! $(BUILD)/extrapolation/extrapolation_tb --rounds 2000 --corrupt > $(BUILD)/extrapolation_corrupt.log
	$(BUILD)/ownership/extrapolation_tb
	! $(BUILD)/ownership/extrapolation_tb --rounds 2000 --corrupt > $(BUILD)/ownership_corrupt.log
	$(BUILD)/A/track_finder_tb --seeds $(SEEDS) --passes $(PASSES)
	$(BUILD)/B/track_finder_tb --seeds $(SEEDS) --passes $(PASSES)
	! $(BUILD)/A/track_finder_tb --seeds 2 --passes 100 --corrupt 40 > $(BUILD)/A_corrupt.log
	! $(BUILD)/B/track_finder_tb --seeds 2 --passes 100 --corrupt 40 > $(BUILD)/B_corrupt.log
	$(BUILD)/A/track_finder_tb --empty-expectations
	$(BUILD)/B/track_finder_tb --empty-expectations

lint:
	verilator --lint-only -Wno-PINMISSING -I$(RTL) -GVARIANT='"A"' --top-module track_finder $(SOURCES) $(CELL_MODELS)
	verilator --lint-only -Wno-PINMISSING -I$(RTL) -GVARIANT='"B"' --top-module track_finder $(SOURCES) $(CELL_MODELS)
	yosys -q -p "read_verilog -I$(RTL) $(SOURCES) $(CELL_MODELS); chparam -set VARIANT \"A\" track_finder; hierarchy -top track_finder"
	yosys -q -p "read_verilog -I$(RTL) $(SOURCES) $(CELL_MODELS); chparam -set VARIANT \"B\" track_finder; hierarchy -top track_finder"

# Four-state run after reset, and once without the reset, which must fail
xcheck:
	mkdir -p $(BUILD)
	for v in A B; do \
	    iverilog -g2005 -I$(RTL) -P track_finder_xcheck.VARIANT=\"$$v\" -s track_finder_xcheck \
	        -o $(BUILD)/xcheck_$$v.vvp track_finder_xcheck.v $(SOURCES) $(CELL_MODELS) || exit 1; \
	    vvp -n $(BUILD)/xcheck_$$v.vvp > $(BUILD)/xcheck_$$v.log; \
	    grep -qx PASS $(BUILD)/xcheck_$$v.log || { cat $(BUILD)/xcheck_$$v.log; exit 1; }; \
	done
	iverilog -g2005 -I$(RTL) -P track_finder_xcheck.RESET=0 -s track_finder_xcheck \
	    -o $(BUILD)/xcheck_noreset.vvp track_finder_xcheck.v $(SOURCES) $(CELL_MODELS)
	vvp -n $(BUILD)/xcheck_noreset.vvp > $(BUILD)/xcheck_noreset.log
	grep -qx FAIL $(BUILD)/xcheck_noreset.log

$(BUILD)/extrapolation/extrapolation_tb: $(RTL)/extrapolation_unit.v extrapolation_tb.cpp $(HEADERS)
	$(VERILATOR) -GN_INNER=18 -GN_OUTER=6 --top-module extrapolation_unit -Mdir $(dir $@) \
	    -CFLAGS "$(CFLAGS)" $(RTL)/extrapolation_unit.v $(CURDIR)/extrapolation_tb.cpp -o $(notdir $@)

# The ownership shape of variant B, one bit per outer candidate
$(BUILD)/ownership/extrapolation_tb: $(RTL)/extrapolation_unit.v extrapolation_tb.cpp $(HEADERS)
	$(VERILATOR) -GN_INNER=12 -GN_OUTER=6 -GANY_INNER=1 --top-module extrapolation_unit -Mdir $(dir $@) \
	    -CFLAGS "$(CFLAGS) -DINNER=12 -DOUTER=6 -DANY_INNER=1" $(RTL)/extrapolation_unit.v \
	    $(CURDIR)/extrapolation_tb.cpp -o $(notdir $@)

$(BUILD)/%/track_finder_tb: $(SOURCES) $(CELL_MODELS) track_finder_tb.cpp $(HEADERS) $(MODEL_SOURCES)
	$(VERILATOR) -GVARIANT='"$*"' --top-module track_finder -Mdir $(dir $@) \
	    -CFLAGS "$(CFLAGS) -DVARIANT_$*" $(SOURCES) $(CELL_MODELS) $(CURDIR)/track_finder_tb.cpp $(MODEL_SOURCES) -o $(notdir $@)

# OUT-OF-CONTEXT TIMING
# The seeds of PLACE_SEEDS run in parallel, the units of one seed one after the other, each
# placed and routed against FREQ (MHz). timing-choice runs the fit and the selection
# alone at the aim of 9.3 ns.
TIMING := ./unit_timing.sh
PLACE_SEEDS ?= 1 2 3
FREQ   ?= 107.5
export FREQ

timing:
	status=0; pids=""; \
	for seed in $(PLACE_SEEDS); do \
	    ( set -e; export SEED=$$seed BUILD=$(BUILD); \
	      $(TIMING) extrapolation_B_18x6 extrapolation_unit N_INNER=18 N_OUTER=6; \
	      $(TIMING) extrapolation_B_6x18 extrapolation_unit N_INNER=6 N_OUTER=18; \
	      $(TIMING) extrapolation_B_12x6 extrapolation_unit N_INNER=12 N_OUTER=6 ANY_INNER=1; \
	      $(TIMING) extrapolation_A_12x4 extrapolation_unit N_INNER=12 N_OUTER=4; \
	      $(TIMING) extrapolation_A_4x12 extrapolation_unit N_INNER=4 N_OUTER=12; \
	      $(TIMING) extrapolation_A_8x4 extrapolation_unit N_INNER=8 N_OUTER=4 ANY_INNER=1; \
	      $(TIMING) builder_B track_builder W=3; \
	      $(TIMING) builder_A track_builder W=2; \
	      $(TIMING) filter_B track_filter W=3; \
	      $(TIMING) filter_A track_filter W=2; \
	      $(TIMING) selection_B track_selection 'VARIANT="B"'; \
	      $(TIMING) selection_A track_selection 'VARIANT="A"'; \
	      $(TIMING) fit track_fit ) & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; exit $$status

timing-choice:
	status=0; pids=""; \
	for seed in $(PLACE_SEEDS); do \
	    ( set -e; export SEED=$$seed BUILD=$(BUILD) FREQ=107.5; \
	      $(TIMING) fit track_fit; \
	      $(TIMING) selection_A track_selection 'VARIANT="A"'; \
	      $(TIMING) selection_B track_selection 'VARIANT="B"' ) & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; exit $$status

timing-whole:
	status=0; pids=""; \
	for seed in $(PLACE_SEEDS); do \
	    ( set -e; export SEED=$$seed BUILD=$(BUILD); \
	      $(TIMING) track_finder_A track_finder 'VARIANT="A"'; \
	      $(TIMING) track_finder_B track_finder 'VARIANT="B"' ) & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; exit $$status

clean:
	rm -rf $(BUILD)/A $(BUILD)/B $(BUILD)/extrapolation $(BUILD)/ownership $(BUILD)/timing
