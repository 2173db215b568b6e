# Top-level targets. `make test` is the CI test command; full-size runs are separate targets.
VARIANT ?= B
TOP_BUILD := build
export TMPDIR ?= /tmp

.PHONY: test lint model-test flow-checks unit-reset-phases tb-ci tb-ci-A tb-ci-B pack-both pack-A pack-B faults \
        model sim-models pnr release

# The parts are independent, so `make -j4 test` runs them side by side.
test: lint model-test flow-checks unit-reset-phases tb-ci pack-both faults
	@echo "make test: all checks passed"

# LINT
RTL_FILES := $(shell sed -e 's/#.*//' flow/files.f)

lint:
	@mkdir -p $(TOP_BUILD)
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-GENUNNAMED -Wno-PINCONNECTEMPTY \
	    -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Irtl/core -Irtl/shell -Isim/ecp5 --timing \
	    -GVARIANT='"A"' --top-module mtf_top $(RTL_FILES) sim/ecp5/*.v 2> $(TOP_BUILD)/lint_A.log || { cat $(TOP_BUILD)/lint_A.log; exit 1; }
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-GENUNNAMED -Wno-PINCONNECTEMPTY \
	    -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Irtl/core -Irtl/shell -Isim/ecp5 --timing \
	    -GVARIANT='"B"' --top-module mtf_top $(RTL_FILES) sim/ecp5/*.v 2> $(TOP_BUILD)/lint_B.log || { cat $(TOP_BUILD)/lint_B.log; exit 1; }
	python3 tools/lint_verdict.py $(TOP_BUILD)/lint_A.log $(TOP_BUILD)/lint_B.log

# MODEL
model-test:
	$(MAKE) -C model test BUILD=$(abspath $(TOP_BUILD))/model

model:
	$(MAKE) -C murphi model

# FLOW CHECKS
flow-checks:
	$(MAKE) -f flow/flow.mk pin-check pin-test xclock-test hold-test timing-test carry-test shell-lock-test
	sh tools/test_placement_paths.sh
	python3 flow/pll_check.py rtl/shell/mtf_clocks.v flow/pll_references.csv
	@mkdir -p $(TOP_BUILD)/flow
	sed 's/\.CLKFB_DIV        (2)/.CLKFB_DIV        (3)/' rtl/shell/mtf_clocks.v > $(TOP_BUILD)/flow/planted_clocks.v
	! python3 flow/pll_check.py $(TOP_BUILD)/flow/planted_clocks.v flow/pll_references.csv > $(TOP_BUILD)/flow/planted_pll.log
	@echo "pll check fails on the planted VCO as it should"

# SHELL UNIT TESTS AT LINK RESETS
# The sorter transmitter with both SRAM ports, and the forwarder with both neighbor
# transmitters, at link resets that start in every word cycle of a frame. Both run even
# when the first fails.
unit-reset-phases:
	status=0; \
	$(MAKE) -C rtl/shell/tests/output reset-phases BUILD=$(abspath $(TOP_BUILD))/fit_tx/shell || status=1; \
	$(MAKE) -C rtl/shell/tests/link reset-phases BUILD=$(abspath $(TOP_BUILD))/link || status=1; \
	exit $$status

# TOP-LEVEL TESTBENCH
tb-ci: tb-ci-A tb-ci-B

tb-ci-A:
	$(MAKE) -C tb ci VARIANT=A JOBS=4 BUILD=$(abspath $(TOP_BUILD))/tb_A

tb-ci-B:
	$(MAKE) -C tb ci VARIANT=B JOBS=4 BUILD=$(abspath $(TOP_BUILD))/tb_B

# SYNTHESIS AND PACKING
# Every SRAM pin must have its register in its I/O cell in the packed netlist, and the
# check must fail on planted faults in a copy of B's.
pack-both: pack-A pack-B

pack-A:
	$(MAKE) -f flow/flow.mk pack VARIANT=A
	python3 flow/iologic_check.py build/A/packed.json

pack-B:
	$(MAKE) -f flow/flow.mk pack VARIANT=B
	python3 flow/iologic_check.py build/B/packed.json
	sh flow/test_iologic.sh build/B/packed.json

# PLANTED FAULTS
faults:
	python3 tools/faults.py run --timeout 3600 --check 'make fault-check FILE={file}'

# A planted RTL fault must change the frames of the basic case, which the unplanted design
# matches bit for bit; a constraint fault must fail the pin check. An event builder fault
# must also pass the builder's unit test, whose random traffic fills and overflows labels
# far more often than the basic case. The held picks of the selection exist in B only, so a
# selection fault must also leave the B held-pick case equal to the model.
fault-check:
	case "$(FILE)" in \
	  *.lpf|flow/*) $(MAKE) -f flow/flow.mk pin-check ;; \
	  rtl/core/event_builder.v) $(MAKE) lint && \
	     $(MAKE) -C rtl/core/tests/builder run SEEDS=1 CROSSINGS=50000 BUILD=$(abspath $(TOP_BUILD))/builder_fault && \
	     $(MAKE) -C tb test-basic VARIANT=A BUILD=$(abspath $(TOP_BUILD))/tb_fault && \
	     grep -q "^PASS sorter frames equal the model" $(TOP_BUILD)/tb_fault/rtl_A_basic.log && \
	     grep -q "^PASS match frames equal the model" $(TOP_BUILD)/tb_fault/rtl_A_basic.log ;; \
	  rtl/core/track_selection.v) $(MAKE) lint && \
	     $(MAKE) -C tb test-b_held_picks VARIANT=B BUILD=$(abspath $(TOP_BUILD))/tb_fault_B && \
	     grep -q "^TEST b_held_picks_B_seed1 PASS" $(TOP_BUILD)/tb_fault_B/rtl_B_b_held_picks.log && \
	     $(MAKE) -C tb test-basic VARIANT=A BUILD=$(abspath $(TOP_BUILD))/tb_fault && \
	     grep -q "^PASS sorter frames equal the model" $(TOP_BUILD)/tb_fault/rtl_A_basic.log && \
	     grep -q "^PASS match frames equal the model" $(TOP_BUILD)/tb_fault/rtl_A_basic.log ;; \
	  *) $(MAKE) lint && $(MAKE) -C tb test-basic VARIANT=A BUILD=$(abspath $(TOP_BUILD))/tb_fault && \
	     grep -q "^PASS sorter frames equal the model" $(TOP_BUILD)/tb_fault/rtl_A_basic.log && \
	     grep -q "^PASS match frames equal the model" $(TOP_BUILD)/tb_fault/rtl_A_basic.log ;; \
	esac

# FULL-SIZE RUNS (outside CI)
sim-models:
	$(MAKE) -C sim/tests

pnr:
	$(MAKE) -f flow/flow.mk bit timing-check xclock-check hold-check VARIANT=$(VARIANT)

release:
	sh flow/release.sh
