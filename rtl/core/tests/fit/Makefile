BUILD  ?= ../../../../build/fit_tx/fit
RTL    := ../../track_fit.v
COMMIT := ../../table_commit.v
SEED   ?= 1

.PHONY: test test-bad write-delay-bad contract-bad difference-bad lint netlist dsp dsp-bad timing timing-aim \
        fit-timing clean

# RTL SIMULATION
# The unit runs with the table commit in front of it and the generated MULT18X18D model.
# A fourth argument replaces the unit's source.
define simulate
	mkdir -p $(1)
	python3 fit_reference.py --seed $(SEED) $(2) --out $(1)/fit
	python3 ../../../../sim/ecp5/mult18x18d_model.py $(1)/mult18x18d_model.v
	iverilog -g2005 -Wall -Wno-portbind -Wno-timescale -I $(1) $(3) -o $(1)/tb_track_fit.vvp tb_track_fit.v \
	    $(or $(4),$(RTL)) $(COMMIT) $(1)/mult18x18d_model.v
endef

test: lint $(BUILD)/pass.log

$(BUILD)/pass.log: $(RTL) $(COMMIT) tb_track_fit.v fit_reference.py ../../../../sim/ecp5/mult18x18d_model.py
	$(call simulate,$(BUILD),,)
	cd $(BUILD) && vvp -n tb_track_fit.vvp | tee run.log
	grep -q '^PASS track_fit' $(BUILD)/run.log
	cp $(BUILD)/run.log $@

# The cascade and shift ports of the DSP primitive stay open, hence no PINMISSING.
lint: $(RTL) ../../../../sim/ecp5/mult18x18d_model.py
	mkdir -p $(BUILD)
	python3 ../../../../sim/ecp5/mult18x18d_model.py $(BUILD)/mult18x18d_model.v
	verilator --lint-only -Wno-PINMISSING --top-module track_fit $(RTL) $(BUILD)/mult18x18d_model.v
	TMPDIR=/tmp yosys -q -p "read_verilog $(RTL); hierarchy -top track_fit"

# The testbench must reject a vector file with one flipped expected bit, and a commit
# that writes one tick early, one tick late or two ticks late.
test-bad: $(RTL) $(COMMIT) tb_track_fit.v fit_reference.py ../../../../sim/ecp5/mult18x18d_model.py
	$(call simulate,$(BUILD)/bad,--corrupt,)
	cd $(BUILD)/bad && ! vvp -n tb_track_fit.vvp > run.log
	grep -q 'FAIL track_fit' $(BUILD)/bad/run.log
	@echo "PASS track_fit rejects a corrupted vector"
	for delay in 2 4 5; do \
	    $(MAKE) --no-print-directory write-delay-bad DELAY=$$delay || exit 1; \
	done
	$(MAKE) --no-print-directory contract-bad difference-bad

write-delay-bad:
	$(call simulate,$(BUILD)/delay_$(DELAY),,-P tb_track_fit.FIT_WRITE_DELAY=$(DELAY))
	cd $(BUILD)/delay_$(DELAY) && ! vvp -n tb_track_fit.vvp > run.log
	grep -q 'FAIL track_fit' $(BUILD)/delay_$(DELAY)/run.log
	@echo "PASS track_fit rejects FIT_WRITE_DELAY = $(DELAY)"

# Picks whose partners lie past a road bound are outside the fit's input contract, so the
# reference must refuse to give a result for one.
contract-bad: fit_reference.py
	mkdir -p $(BUILD)/contract
	! python3 fit_reference.py --seed $(SEED) --outside-contract --out $(BUILD)/contract/fit \
	    2> $(BUILD)/contract/reference.log
	grep -q "outside the fit's input contract" $(BUILD)/contract/reference.log
	@echo "PASS fit_reference.py refuses a pick outside the input contract"

# Station differences kept to nine bits must fail on picks at the road bounds.
difference-bad: $(RTL) $(COMMIT) tb_track_fit.v fit_reference.py ../../../../sim/ecp5/mult18x18d_model.py
	mkdir -p $(BUILD)/nine_bits
	sed 's/difference = {{6{low\[9\]}}, low};/difference = {{7{low[8]}}, low[8:0]};/' $(RTL) \
	    > $(BUILD)/nine_bits/track_fit.v
	! cmp -s $(RTL) $(BUILD)/nine_bits/track_fit.v
	$(call simulate,$(BUILD)/nine_bits,,,$(BUILD)/nine_bits/track_fit.v)
	cd $(BUILD)/nine_bits && ! vvp -n tb_track_fit.vvp > run.log
	grep -q 'FAIL track_fit' $(BUILD)/nine_bits/run.log
	@echo "PASS track_fit rejects nine-bit station differences"

# SYNTHESIZED NETLIST
CELLS := /usr/local/share/yosys/ecp5

# yosys's DP16KD is a black box, so the netlist run takes dp16kd_pdp36.v in its place.
netlist: $(RTL) $(COMMIT) tb_track_fit.v fit_reference.py ../../../../sim/ecp5/mult18x18d_model.py dp16kd_pdp36.v
	mkdir -p $(BUILD)/netlist
	python3 fit_reference.py --seed $(SEED) --out $(BUILD)/netlist/fit
	TMPDIR=/tmp yosys -q -p "read_verilog $(RTL); synth_ecp5 -top track_fit -nowidelut; \
	    write_verilog -noattr $(BUILD)/netlist/track_fit_netlist.v"
	python3 ../../../../sim/ecp5/mult18x18d_model.py $(BUILD)/netlist/mult18x18d_model.v
	awk '/^module DP16KD/ {skip = 1} !skip {print} /^endmodule/ {skip = 0}' $(CELLS)/cells_sim.v \
	    > $(BUILD)/netlist/cells_sim.v
	! grep -q "module DP16KD" $(BUILD)/netlist/cells_sim.v
	iverilog -g2005 -DNO_INCLUDES -I $(BUILD)/netlist -I $(CELLS) -o $(BUILD)/netlist/tb.vvp tb_track_fit.v \
	    $(BUILD)/netlist/track_fit_netlist.v $(COMMIT) $(BUILD)/netlist/mult18x18d_model.v \
	    $(BUILD)/netlist/cells_sim.v dp16kd_pdp36.v
	cd $(BUILD)/netlist && vvp -n tb.vvp | tee run.log
	grep -q '^PASS track_fit' $(BUILD)/netlist/run.log

# Ten MULT18X18D and four DP16KD per fit after synth_ecp5, and no distributed RAM.
CELL_COUNTS := MULT18X18D=10 DP16KD=4 TRELLIS_DPR16X4=0

dsp: $(RTL) count_cells.py
	mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -p "read_verilog $(RTL); synth_ecp5 -top track_fit -nowidelut; tee -q -o $(BUILD)/synth_stat.txt stat"
	python3 count_cells.py $(BUILD)/synth_stat.txt $(CELL_COUNTS)

# The count check must reject a netlist whose constants went to distributed RAM.
dsp-bad: $(RTL) count_cells.py
	mkdir -p $(BUILD)/bad
	sed 's/(\* ram_style = "block", no_rw_check \*)/(* ram_style = "distributed" *)/' $(RTL) > $(BUILD)/bad/track_fit_lutram.v
	! grep -q '"block"' $(BUILD)/bad/track_fit_lutram.v
	TMPDIR=/tmp yosys -q -p "read_verilog $(BUILD)/bad/track_fit_lutram.v; synth_ecp5 -top track_fit -nowidelut; \
	    tee -q -o $(BUILD)/bad/synth_stat.txt stat"
	! python3 count_cells.py $(BUILD)/bad/synth_stat.txt $(CELL_COUNTS)
	@echo "PASS count check rejects a netlist with the constants in distributed RAM"

# OUT-OF-CONTEXT TIMING
# The unit sits between registered ports (timing_harness.py), so that the P3 mode, the P4
# record and the P6 results are timed as in the core. timing holds it to the 80 MHz core
# clock, timing-aim to 9.3 ns, each on seeds 1 to 3.
HARNESS := ../timing_harness.py
SEEDS   := 1 2 3

timing:
	$(MAKE) fit-timing MHZ=80 NAME=core

timing-aim:
	$(MAKE) fit-timing MHZ=107.5 NAME=aim

fit-timing: $(RTL) $(HARNESS)
	mkdir -p $(BUILD)/timing
	python3 $(HARNESS) --top track_fit --include ../.. --output $(BUILD)/timing/harness.v $(RTL)
	TMPDIR=/tmp yosys -q -p "read_verilog $(RTL) $(BUILD)/timing/harness.v; \
	    synth_ecp5 -top track_fit_timing -nowidelut -json $(BUILD)/timing/track_fit.json"
	echo 'ctx.addClock("clk", $(MHZ))' > $(BUILD)/timing/clock_$(NAME).py
	status=0; \
	for seed in $(SEEDS); do \
	    log=$(BUILD)/timing/track_fit_$(NAME)_$$seed.log; \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed $$seed \
	        --json $(BUILD)/timing/track_fit.json --pre-pack $(BUILD)/timing/clock_$(NAME).py \
	        --log $$log --quiet > /dev/null 2>&1 || status=1; \
	    grep -q 'Max frequency' $$log || status=1; \
	    echo "seed $$seed: $$(grep 'Max frequency' $$log | tail -1)"; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
