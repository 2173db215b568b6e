# SETTINGS
VARIANT   ?= B
TOP       ?= rtl
ROOT      := $(abspath ..)
BUILD     ?= $(ROOT)/build/tb
MODEL     := $(BUILD)/model
JOBS      ?= 8
PLUSARGS  ?=
TIMEOUT   ?= 3600

VERILATOR ?= verilator
IVERILOG  ?= iverilog
VVP       ?= vvp
PYTHON    ?= python3
export TMPDIR ?= /tmp

RTL_LIST  := $(ROOT)/$(or $(FILE_LIST),flow/files.f)
# The flow's file list is used once it names the top level, the RTL folders until then.
RTL_FILES  = $(if $(shell grep -l mtf_top $(RTL_LIST)),$(addprefix $(ROOT)/,$(shell sed -e 's/\#.*//' $(RTL_LIST))),\
             $(ROOT)/rtl/mtf_top.v $(wildcard $(ROOT)/rtl/shell/*.v) $(wildcard $(ROOT)/rtl/core/*.v))
MODELS    := $(wildcard $(ROOT)/sim/ecp5/*.v) $(ROOT)/sim/sram/nobl_sram.v
TB_FILES  := tb_top.sv tb_monitor.sv
TB_HEADERS := registers.svh table_backdoor.svh

# Cells that the RTL instantiates without a model in sim/ecp5 (MULT18X18D, some I/O registers)
# come from the yosys library through cells.py.
CELLS     := $(BUILD)/cells/cells.v

ifeq ($(TOP),rtl)
TOP_FILES  = $(RTL_FILES) $(CELLS)
else
TOP_FILES  = standin_top.sv
endif
RUN_TOP   := $(TOP)
ifeq ($(TOP),replay)
override TOP := standin
endif

SIM_DIR   := $(BUILD)/obj_$(TOP)_$(VARIANT)
SIM       := $(SIM_DIR)/Vtb_top
RESULTS   := $(BUILD)/results_$(RUN_TOP)_$(VARIANT).txt

# The testbench and the clock models wait on computed delays and mix integer widths.
VERILATOR_FLAGS := --binary --timing -j 0 --top-module tb_top -GVARIANT='"$(VARIANT)"' \
    -I$(CURDIR) -I$(ROOT)/sim/ecp5 -I$(ROOT)/rtl/core -I$(ROOT)/rtl/shell \
    -Wno-fatal -Wno-WIDTH -Wno-ZERODLY -Wno-MULTITOP -Wno-TIMESCALEMOD -Wno-DECLFILENAME \
    -Wno-UNUSED -Wno-PINCONNECTEMPTY -Wno-SPECIFYIGN +define+TB_VARIANT_$(VARIANT) $(EXTRA_VERILATOR_FLAGS)
BACKDOOR  ?= 1
ifeq ($(TOP)$(BACKDOOR),rtl1)
VERILATOR_FLAGS += +define+TB_TABLE_BACKDOOR +define+TB_PROBE_WORD_RESET=dut.link_reset_right \
    +define+TB_PROBE_DIVIDER_LEFT=dut.clocks.word_divider_left +define+TB_PROBE_DIVIDER_RIGHT=dut.clocks.word_divider_right \
    +define+TB_PROBE_SELECTION=dut.core.finder.selection +define+TB_PROBE_CORE=dut.core \
    +define+TB_PROBE_ALIGNED=dut.link_aligned +define+TB_PROBE_LINK_RESET_LEFT=dut.link_reset_left \
    +define+TB_PROBE_LINK_RESET_RIGHT=dut.link_reset_right
endif
# Each unit's reset input can be given a delay of its own (rtl/shell/unit_reset.v, +reset_skew_seed).
ifeq ($(TOP),rtl)
VERILATOR_FLAGS += +define+TB_RESET_SKEW
endif

# TESTS
CI_TESTS   := basic errors reset_link reset_core reset_control sorter_packing_all_ranks b_two_station_mix
FULL_TESTS := $(CI_TESTS) drift divider_random_parity table_rewrite_spi clock_loss_stopped_low \
              clock_loss_stopped_high align_empty_frames rank_write_reset sram_write_under_traffic \
              resync_edge_traffic forwarder_lag b_held_picks cancelled_best crc_newest_label \
              crc_after_resync latency_all_ranks_resets edge_station2_age edge_three_sector \
              lc_late_link lc_single_link input_phase_window input_phase_spread
FULL_TESTS += config_before_lock table_data4_upper idle_label_core_reset spy_neighbor_outputs
FULL_TESTS += counters_board_reset counters_core_link_reset forwarder_drops_wrap align_busy_resync tx_link_resets
FULL_TESTS += tx_reset_in_flight tx_reset_skew

.PHONY: build ci full summary clean selftest netlist-smoke x-check coverage model $(addprefix test-,$(FULL_TESTS))

build: $(SIM)

$(SIM): $(TB_FILES) $(TB_HEADERS) $(TOP_FILES) $(MODELS) $(if $(filter rtl,$(TOP)),$(RTL_LIST))
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(SIM_DIR) -o Vtb_top $(TB_FILES) $(MODELS) $(TOP_FILES) \
	    > $(SIM_DIR)/build.log 2>&1 || (tail -30 $(SIM_DIR)/build.log; exit 1)

# The model tools are built into this folder, apart from the model's own build.
$(CELLS): cells.py $(wildcard $(ROOT)/sim/ecp5/*.v)
	@mkdir -p $(dir $@)
	$(PYTHON) cells.py "$$(yosys-config --datdir)/ecp5/cells_sim.v" $(ROOT)/sim/ecp5 $@

model:
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory -C $(ROOT)/model BUILD=$(MODEL) $(MODEL)/mtf_model $(MODEL)/mtf_generate > $(BUILD)/model.log 2>&1 \
	    || (tail -20 $(BUILD)/model.log; exit 1)
	@$(MAKE) --no-print-directory $(MODEL)/case_probe

$(MODEL)/case_probe: case_probe.cpp $(MODEL)/libmtfmodel.a $(wildcard $(ROOT)/model/include/mtf/*.h)
	$(CXX) -std=c++17 -O2 -Wall -Wextra -Werror -I$(ROOT)/model/include case_probe.cpp $(MODEL)/libmtfmodel.a -o $@

$(addprefix test-,$(FULL_TESTS)): test-%: build model
	@mkdir -p $(BUILD)
	$(PYTHON) run_test.py $* --variant $(VARIANT) --top $(RUN_TOP) --sim $(SIM) --model-build $(MODEL) \
	    --build $(BUILD)/$(RUN_TOP)_$(VARIANT)/$* --results $(RESULTS) --timeout $(TIMEOUT) \
	    --plusargs "$(PLUSARGS)" > $(BUILD)/$(RUN_TOP)_$(VARIANT)_$*.log 2>&1 || true
	@tail -1 $(BUILD)/$(RUN_TOP)_$(VARIANT)_$*.log

# A test that ends without a verdict line counts as failed.
ci: build model
	@rm -f $(RESULTS)
	@$(MAKE) --no-print-directory -j$(JOBS) $(addprefix test-,$(CI_TESTS))
	@$(MAKE) --no-print-directory summary TESTS="$(CI_TESTS)"

full: build model
	@rm -f $(RESULTS)
	@$(MAKE) --no-print-directory -j$(JOBS) $(addprefix test-,$(FULL_TESTS))
	@$(MAKE) --no-print-directory summary TESTS="$(FULL_TESTS)"

summary:
	$(PYTHON) verdict.py "$(BUILD)/$(RUN_TOP)_$(VARIANT)_%.log" $(VARIANT) known_misses.txt $(TESTS)

# SELF-TEST
# The checkers must fail on planted faults: a corrupted frame, a latency step, SRAM contention
# and a capture cut short, all from the replay stand-in.
selftest:
	$(MAKE) --no-print-directory TOP=replay VARIANT=$(VARIANT) build model
	BUILD=$(BUILD) VARIANT=$(VARIANT) SIM=$(BUILD)/obj_standin_$(VARIANT)/Vtb_top PYTHON=$(PYTHON) MODEL=$(MODEL) \
	    sh selftest.sh

# NETLIST SMOKE TEST AND FOUR-STATE RUN
netlist-smoke: model
	BUILD=$(BUILD) VARIANT=$(VARIANT) ROOT=$(ROOT) PYTHON=$(PYTHON) MODEL=$(MODEL) sh $@.sh

x-check:
	BUILD=$(BUILD) VARIANT=$(VARIANT) ROOT=$(ROOT) PYTHON=$(PYTHON) sh $@.sh

# COVERAGE
coverage: model
	BUILD=$(BUILD) VARIANT=$(VARIANT) ROOT=$(ROOT) PYTHON=$(PYTHON) MODEL=$(MODEL) TESTS="$(or $(COVERAGE_TESTS),$(FULL_TESTS))" \
	    JOBS=$(JOBS) PLUSARGS="$(PLUSARGS)" BACKDOOR=$(BACKDOOR) \
	    sh coverage.sh

clean:
	rm -rf $(BUILD)
