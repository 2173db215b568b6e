BUILD ?= ../../../../build/fit_tx/shell
SEED  ?= 1
SIM   := ../../../../sim

SHELL_RTL := ../../output_transmitter.v ../../sram_port.v ../../sram_pads.v ../../lvds_tx_pair.v

# MODEL SETS
# project: the project's I/O cell and NoBL SRAM models, with the SRAM's setup and hold
# check and the read capture check on, and the pad and board delays of the SRAM budget in
# sram_test_unit.v.
# Its ODDRX2F sends the first bit five edge-clock periods after the word edge with the
# reset release of this testbench.
# strict: local models with I/O delays, a serializer without latency and an SRAM that
# returns unknown data for reads that reach it before the data phase of a write.
PROJECT_MODELS := $(SIM)/ecp5/OFS1P3DX.v $(SIM)/ecp5/OFS1P3BX.v $(SIM)/ecp5/IDDRX1F.v $(SIM)/ecp5/BB.v $(SIM)/ecp5/ODDRX1F.v \
                  $(SIM)/ecp5/ODDRX2F.v $(SIM)/sram/nobl_sram.v sram_test_unit.v
STRICT_MODELS  := ecp5_io_models.v nobl_sram_model.v sram_test_unit_strict.v

MODELS ?= project
ifeq ($(MODELS),project)
    MODEL_FILES := $(PROJECT_MODELS)
    MODEL_FLAGS := -g2012 -I $(SIM)/ecp5
    BAD_FLAGS   := -DSRAM_RELEASE_OFF=900
    DELAY       := 20833
else
    MODEL_FILES := $(STRICT_MODELS)
    MODEL_FLAGS := -g2012 -DSTRICT_SRAM
    BAD_FLAGS   :=
    DELAY       := 0
endif

VARIANT ?= B
RUN      = $(BUILD)/$(MODELS)

# A run passes only with its PASS line and without any model error in the log.
define run_and_check
	cd $(1) && vvp -n tb.vvp $(3) > run.log; status=$$?; cat run.log; exit $$status
	grep -q '^PASS $(2)' $(1)/run.log
	! grep -q '^ERROR' $(1)/run.log
endef

.PHONY: test test-bad flags flags-bad tx tx-bad sram sram-bad reset-phases reset-phases-full reset-run reset-phases-bad netlist tx-netlist \
        timing timing-aim unit-timing seeds placement placement-bad clean

# KNOWN MISS
# With the project's models the SRAM port test fails on the bus turnaround after a write
# (specification, SRAM interface budget, line 6). It counts as a known miss only while the
# contention is its one mismatch, and as a failure once it passes.
test:
	$(MAKE) flags
	$(MAKE) tx VARIANT=A MODELS=project
	$(MAKE) tx VARIANT=B MODELS=project
	$(MAKE) tx VARIANT=A MODELS=strict
	$(MAKE) tx VARIANT=B MODELS=strict
	$(MAKE) sram MODELS=strict
	mkdir -p $(BUILD)
	if $(MAKE) sram MODELS=project > $(BUILD)/sram_project.log 2>&1; then \
	    echo "FAIL  sram with the project's models passes but is listed as a known miss"; exit 1; \
	elif [ "$$(grep -c '^MISMATCH' $(BUILD)/sram_project.log)" = 1 ] \
	        && grep -q '^MISMATCH SRAM bus contention: [1-9][0-9]* on A' $(BUILD)/sram_project.log; then \
	    grep '^MISMATCH' $(BUILD)/sram_project.log; \
	    echo "miss  sram with the project's models (known, the bus turnaround after a write)"; \
	else \
	    cat $(BUILD)/sram_project.log; echo "FAIL  sram with the project's models"; exit 1; \
	fi
	$(MAKE) reset-phases-full

test-bad:
	$(MAKE) flags-bad
	$(MAKE) reset-phases-bad
	$(MAKE) tx-bad MODELS=strict
	$(MAKE) sram-bad MODELS=strict
	$(MAKE) sram-bad MODELS=project
	$(MAKE) placement-bad

# TRANSMITTER WITH BOTH SRAM PORTS
tx: tb_output_transmitter.v word_flag_check.v tb_clocks.vh tx_reference.py $(SHELL_RTL) $(MODEL_FILES)
	mkdir -p $(RUN)/tx_$(VARIANT)
	python3 tx_reference.py --seed $(SEED) --variant $(VARIANT) --out $(RUN)/tx_$(VARIANT)/tx
	iverilog $(MODEL_FLAGS) -I . -I $(RUN)/tx_$(VARIANT) -P tb_output_transmitter.VARIANT='"$(VARIANT)"' \
	    -P tb_output_transmitter.SERIALIZER_DELAY=$(DELAY) \
	    -o $(RUN)/tx_$(VARIANT)/tb.vvp tb_output_transmitter.v word_flag_check.v $(SHELL_RTL) $(MODEL_FILES)
	$(call run_and_check,$(RUN)/tx_$(VARIANT),output_transmitter,)

# The frame check must reject one flipped bit in one expected frame and a transmitter that
# starts its frames in word phase 0, and the latency check a first bit one word later than
# expected. It must also reject a transmitter whose serializers are reset with the link, one
# whose record label restarts in a link reset and one whose word select is cleared in it.
tx-bad: tb_output_transmitter.v word_flag_check.v tb_clocks.vh tx_reference.py $(SHELL_RTL) $(MODEL_FILES)
	mkdir -p $(RUN)/tx_bad
	python3 tx_reference.py --seed $(SEED) --variant B --corrupt --out $(RUN)/tx_bad/tx
	iverilog $(MODEL_FLAGS) -I . -I $(RUN)/tx_bad -P tb_output_transmitter.VARIANT='"B"' \
	    -P tb_output_transmitter.SERIALIZER_DELAY=$(DELAY) \
	    -o $(RUN)/tx_bad/tb.vvp tb_output_transmitter.v word_flag_check.v $(SHELL_RTL) $(MODEL_FILES)
	cd $(RUN)/tx_bad && ! vvp -n tb.vvp > run.log
	grep -q 'FAIL output_transmitter' $(RUN)/tx_bad/run.log
	@echo "PASS frame check rejects a corrupted frame"
	python3 tx_reference.py --seed $(SEED) --variant B --out $(RUN)/tx_bad/tx
	sed -e "s/word_1 <= crossing_end || word_0;/word_0 <= crossing_end || word_2;/" \
	    -e "s/word_2 <= !crossing_end \&\& word_1;/word_1 <= !crossing_end \&\& word_0;/" \
	    -e "s/word_0 <= !crossing_end \&\& word_2;/word_2 <= !crossing_end \&\& word_1;/" \
	    ../../output_transmitter.v > $(RUN)/tx_bad/output_transmitter.v
	grep -q "word_0 <= crossing_end || word_2;" $(RUN)/tx_bad/output_transmitter.v
	grep -q "word_2 <= !crossing_end && word_1;" $(RUN)/tx_bad/output_transmitter.v
	iverilog $(MODEL_FLAGS) -I . -I $(RUN)/tx_bad -P tb_output_transmitter.VARIANT='"B"' \
	    -P tb_output_transmitter.SERIALIZER_DELAY=$(DELAY) -o $(RUN)/tx_bad/phase.vvp tb_output_transmitter.v word_flag_check.v \
	    $(RUN)/tx_bad/output_transmitter.v $(filter-out ../../output_transmitter.v,$(SHELL_RTL)) $(MODEL_FILES)
	cd $(RUN)/tx_bad && ! vvp -n phase.vvp > phase.log
	grep -q 'FAIL output_transmitter' $(RUN)/tx_bad/phase.log
	grep -q 'MISMATCH sorter frame' $(RUN)/tx_bad/phase.log
	grep -q 'MISMATCH word flags of the transmitter' $(RUN)/tx_bad/phase.log
	@echo "PASS frame check rejects frames that start in word phase 0"
	iverilog $(MODEL_FLAGS) -I . -I $(RUN)/tx_bad -P tb_output_transmitter.VARIANT='"B"' \
	    -P tb_output_transmitter.SERIALIZER_DELAY=$(DELAY) -P tb_output_transmitter.LATENCY=$$((37800 + $(DELAY) - 8333)) \
	    -o $(RUN)/tx_bad/latency.vvp tb_output_transmitter.v word_flag_check.v $(SHELL_RTL) $(MODEL_FILES)
	cd $(RUN)/tx_bad && ! vvp -n latency.vvp > latency.log
	grep -q 'MISMATCH latency' $(RUN)/tx_bad/latency.log
	@echo "PASS latency check rejects a first bit one word period later than expected"
	for fault in serializer label select; do \
	    case $$fault in \
	        serializer) edit='s/\.reset    (serializer_reset),/.reset    (link_reset),/' ;; \
	        label)      edit='s/record_label   <= core_rank_valid ? core_label : record_label + 4.d1;/record_label   <= link_reset ? 4'"'"'d0 : core_rank_valid ? core_label : record_label + 4'"'"'d1;/' ;; \
	        select)     edit='s/select_word_0 <= word_2;/select_word_0 <= word_2 \&\& !link_reset;/' ;; \
	    esac; \
	    sed -e "$$edit" ../../output_transmitter.v > $(RUN)/tx_bad/reset_$$fault.v; \
	    ! cmp -s ../../output_transmitter.v $(RUN)/tx_bad/reset_$$fault.v || exit 1; \
	    iverilog $(MODEL_FLAGS) -I . -I $(RUN)/tx_bad -P tb_output_transmitter.VARIANT='"B"' \
	        -P tb_output_transmitter.SERIALIZER_DELAY=$(DELAY) -o $(RUN)/tx_bad/reset_$$fault.vvp tb_output_transmitter.v \
	        word_flag_check.v $(RUN)/tx_bad/reset_$$fault.v $(filter-out ../../output_transmitter.v,$(SHELL_RTL)) $(MODEL_FILES) || exit 1; \
	    (cd $(RUN)/tx_bad && ! vvp -n reset_$$fault.vvp > reset_$$fault.log) || exit 1; \
	    grep -q 'MISMATCH sorter frame' $(RUN)/tx_bad/reset_$$fault.log || exit 1; \
	    echo "PASS frame check rejects a transmitter with the link reset planted on its $$fault"; \
	done

# LINK RESETS AGAINST THE FRAME
# A link reset starts in each word cycle of a sorter frame at four offsets, RESET_ROUNDS times
# for each of the twelve start times, in traffic with three candidates in every crossing and
# table writes beside the frame in flight. The runs use the strict models, because the
# project's SRAM model reports the bus turnaround after every write (the known miss above).
# CI runs reset-phases, and reset-phases-full takes each start time 50 times.
RESET_ROUNDS ?= 12
RESET_SEED   ?= 11
RESET_RTL    := ../../output_transmitter.v ../../sram_port.v ../../sram_pads.v ../../lvds_tx_pair.v

reset-phases:
	status=0; \
	$(MAKE) reset-run VARIANT=A MODELS=strict || status=1; \
	$(MAKE) reset-run VARIANT=B MODELS=strict RESET_SEED=$$(($(RESET_SEED) + 100)) || status=1; \
	exit $$status

reset-phases-full:
	$(MAKE) reset-phases RESET_ROUNDS=50 RESET_SEED=12

reset-run: tb_transmitter_reset.v tb_clocks.vh $(RESET_RTL) $(MODEL_FILES)
	mkdir -p $(RUN)/reset_$(VARIANT)
	iverilog $(MODEL_FLAGS) -I . -P tb_transmitter_reset.VARIANT='"$(VARIANT)"' -P tb_transmitter_reset.ROUNDS=$(RESET_ROUNDS) \
	    -P tb_transmitter_reset.SERIALIZER_DELAY=$(DELAY) -o $(RUN)/reset_$(VARIANT)/tb.vvp tb_transmitter_reset.v \
	    $(RESET_RTL) $(MODEL_FILES)
	$(call run_and_check,$(RUN)/reset_$(VARIANT),transmitter_reset,+seed=$(RESET_SEED))

# Serializers reset with the link must fail the check of the frames sent while it is held.
reset-phases-bad: tb_transmitter_reset.v tb_clocks.vh $(RESET_RTL) $(STRICT_MODELS)
	mkdir -p $(BUILD)/strict/reset_bad
	sed 's/\.reset    (serializer_reset),/.reset    (link_reset),/' ../../output_transmitter.v \
	    > $(BUILD)/strict/reset_bad/output_transmitter.v
	! cmp -s ../../output_transmitter.v $(BUILD)/strict/reset_bad/output_transmitter.v
	iverilog -g2012 -DSTRICT_SRAM -I . -P tb_transmitter_reset.ROUNDS=1 -o $(BUILD)/strict/reset_bad/tb.vvp \
	    tb_transmitter_reset.v $(BUILD)/strict/reset_bad/output_transmitter.v \
	    $(filter-out ../../output_transmitter.v,$(RESET_RTL)) $(STRICT_MODELS)
	cd $(BUILD)/strict/reset_bad && ! vvp -n tb.vvp > run.log
	grep -q '^MISMATCH frame of record [0-9]* while held' $(BUILD)/strict/reset_bad/run.log
	grep -q 'FAIL transmitter_reset' $(BUILD)/strict/reset_bad/run.log
	@echo "PASS reset check rejects serializers that are reset with the link"

# SRAM PORTS
sram: tb_sram_port.v word_flag_check.v tb_clocks.vh ../../sram_port.v ../../sram_pads.v $(MODEL_FILES)
	mkdir -p $(RUN)/sram
	iverilog $(MODEL_FLAGS) -I . -o $(RUN)/sram/tb.vvp tb_sram_port.v word_flag_check.v ../../sram_port.v ../../sram_pads.v $(MODEL_FILES)
	$(call run_and_check,$(RUN)/sram,sram_port,)

# Each planted fault must make the SRAM testbench fail, and so must a port that presents its
# reads in word phases 0 and 1 and its write in phase 2, one that selects the SRAM for the
# reads of a record that is not valid and, with the project's models and their timing checks,
# pads whose forwarded clock is in phase with the pad registers and board traces of 0.9 ns,
# with which read data settles too late for the capture register. With the project's models
# the faults are planted on a 0.9 ns DQ turn-off route, which meets the bus turnaround, so
# that no run fails on the overlap that the placed routes give.
sram-bad: tb_sram_port.v word_flag_check.v tb_clocks.vh ../../sram_port.v ../../sram_pads.v $(MODEL_FILES)
	mkdir -p $(RUN)/sram_bad
	iverilog $(MODEL_FLAGS) $(BAD_FLAGS) -I . -o $(RUN)/sram_bad/tb.vvp tb_sram_port.v word_flag_check.v ../../sram_port.v ../../sram_pads.v $(MODEL_FILES)
	for fault in contention no_resend no_bypass power_up late_drive; do \
	    (cd $(RUN)/sram_bad && ! vvp -n tb.vvp +plant=$$fault > $$fault.log) || exit 1; \
	    grep -q 'FAIL sram_port' $(RUN)/sram_bad/$$fault.log || exit 1; \
	    echo "PASS SRAM testbench rejects planted fault $$fault"; \
	done
	sed -e "s/phase_slot1 <= crossing_end || phase_slot0;/phase_slot0 <= crossing_end || phase_slot2;/" \
	    -e "s/phase_slot2 <= !crossing_end \&\& phase_slot1;/phase_slot1 <= !crossing_end \&\& phase_slot0;/" \
	    -e "s/phase_slot0 <= !crossing_end \&\& phase_slot2;/phase_slot2 <= !crossing_end \&\& phase_slot1;/" \
	    -e "s/capture_core <= !crossing_end \&\& phase_slot2 \&\& !capture_core;/capture_core <= crossing_end || phase_slot2;/" \
	    -e "s/slot0_cycle  <= !crossing_end \&\& phase_slot2 \&\& !slot0_cycle;/slot0_cycle  <= crossing_end || phase_slot2;/" \
	    ../../sram_port.v > $(RUN)/sram_bad/sram_port.v
	grep -q "phase_slot0 <= crossing_end || phase_slot2;" $(RUN)/sram_bad/sram_port.v
	grep -q "phase_slot2 <= !crossing_end && phase_slot1;" $(RUN)/sram_bad/sram_port.v
	grep -q "capture_core <= crossing_end || phase_slot2;" $(RUN)/sram_bad/sram_port.v
	grep -q "slot0_cycle  <= crossing_end || phase_slot2;" $(RUN)/sram_bad/sram_port.v
	iverilog $(MODEL_FLAGS) $(BAD_FLAGS) -I . -o $(RUN)/sram_bad/slots.vvp tb_sram_port.v word_flag_check.v $(RUN)/sram_bad/sram_port.v ../../sram_pads.v \
	    $(MODEL_FILES)
	cd $(RUN)/sram_bad && ! vvp -n slots.vvp > slots.log
	grep -q 'MISMATCH SRAM A word phase' $(RUN)/sram_bad/slots.log
	grep -q 'MISMATCH word flags of SRAM port A' $(RUN)/sram_bad/slots.log
	@echo "PASS SRAM testbench rejects reads in word phases 0 and 1"
	sed -e "s/(slot0_cycle && core_valid)/slot0_cycle/g" \
	    -e "s/other_read    = SECOND_READ && phase_slot1 && record_valid;/other_read    = SECOND_READ \&\& phase_slot1;/" \
	    ../../sram_port.v > $(RUN)/sram_bad/sram_port_invalid.v
	grep -q "pad_ce_n    = !(slot0_cycle || (other_read || slot_write));" $(RUN)/sram_bad/sram_port_invalid.v
	grep -q "other_read    = SECOND_READ && phase_slot1;" $(RUN)/sram_bad/sram_port_invalid.v
	iverilog $(MODEL_FLAGS) $(BAD_FLAGS) -I . -o $(RUN)/sram_bad/invalid.vvp tb_sram_port.v word_flag_check.v $(RUN)/sram_bad/sram_port_invalid.v \
	    ../../sram_pads.v $(MODEL_FILES)
	cd $(RUN)/sram_bad && ! vvp -n invalid.vvp > invalid.log
	grep -q 'MISMATCH SRAM [AB] word phase [20] of crossing [0-9]*: ce_n 0 .*expected no read' $(RUN)/sram_bad/invalid.log
	@echo "PASS SRAM testbench rejects reads selected for a record that is not valid"
ifeq ($(MODELS),project)
	sed -e "s/\.D0   (1'b0),/.D0   (1'b1),/" -e "s/\.D1   (1'b1),/.D1   (1'b0),/" ../../sram_pads.v > $(RUN)/sram_bad/sram_pads_in_phase.v
	grep -q "\.D0   (1'b1)," $(RUN)/sram_bad/sram_pads_in_phase.v
	iverilog $(MODEL_FLAGS) $(BAD_FLAGS) -I . -o $(RUN)/sram_bad/in_phase.vvp tb_sram_port.v word_flag_check.v ../../sram_port.v \
	    $(RUN)/sram_bad/sram_pads_in_phase.v $(MODEL_FILES)
	cd $(RUN)/sram_bad && ! vvp -n in_phase.vvp > in_phase.log
	grep -q 'MISMATCH SRAM setup and hold: [1-9]' $(RUN)/sram_bad/in_phase.log
	@echo "PASS SRAM testbench rejects an SRAM clock in phase with the pad registers"
	iverilog $(MODEL_FLAGS) $(BAD_FLAGS) -DSRAM_TRACE=900 -I . -o $(RUN)/sram_bad/long_trace.vvp tb_sram_port.v word_flag_check.v ../../sram_port.v \
	    ../../sram_pads.v $(MODEL_FILES)
	cd $(RUN)/sram_bad && ! vvp -n long_trace.vvp > long_trace.log
	grep -q 'MISMATCH SRAM read capture: [1-9]' $(RUN)/sram_bad/long_trace.log
	@echo "PASS SRAM testbench rejects read data that settles late at the capture register"
endif

# WORD PHASE FLAGS
# The output units' own word phase flags against the decode of crossing_strobes' word phase,
# on a word clock that stops at random, so that crossings end in every word phase. flags-bad
# must fail on a capture enable and on a pad multiplexer select that miss a crossing end.
FLAG_RTL := ../../crossing_strobes.v ../../output_transmitter.v ../../sram_port.v ../../sram_pads.v ../../lvds_tx_pair.v

flags: tb_word_flags.v word_flag_check.v $(FLAG_RTL) ecp5_io_models.v
	mkdir -p $(BUILD)/flags
	iverilog -g2012 -o $(BUILD)/flags/tb.vvp tb_word_flags.v word_flag_check.v $(FLAG_RTL) ecp5_io_models.v
	$(call run_and_check,$(BUILD)/flags,word_flags,)

flags-bad: tb_word_flags.v word_flag_check.v $(FLAG_RTL) ecp5_io_models.v
	mkdir -p $(BUILD)/flags_bad
	sed 's/capture_fit  <= !crossing_end && word_2/capture_fit  <= word_2/' \
	    ../../output_transmitter.v > $(BUILD)/flags_bad/output_transmitter.v
	grep -q 'capture_fit  <= word_2' $(BUILD)/flags_bad/output_transmitter.v
	iverilog -g2012 -o $(BUILD)/flags_bad/capture.vvp tb_word_flags.v word_flag_check.v \
	    $(BUILD)/flags_bad/output_transmitter.v $(filter-out ../../output_transmitter.v,$(FLAG_RTL)) ecp5_io_models.v
	cd $(BUILD)/flags_bad && ! vvp -n capture.vvp > capture.log
	grep -q 'MISMATCH word flags of the transmitter' $(BUILD)/flags_bad/capture.log
	@echo "PASS flag check rejects a capture enable that misses a crossing end"
	sed 's/slot0_cycle  <= !crossing_end && phase_slot2/slot0_cycle  <= phase_slot2/' \
	    ../../sram_port.v > $(BUILD)/flags_bad/sram_port.v
	grep -q 'slot0_cycle  <= phase_slot2' $(BUILD)/flags_bad/sram_port.v
	iverilog -g2012 -o $(BUILD)/flags_bad/select.vvp tb_word_flags.v word_flag_check.v \
	    $(BUILD)/flags_bad/sram_port.v $(filter-out ../../sram_port.v,$(FLAG_RTL)) ecp5_io_models.v
	cd $(BUILD)/flags_bad && ! vvp -n select.vvp > select.log
	grep -q 'MISMATCH word flags of SRAM port A' $(BUILD)/flags_bad/select.log
	@echo "PASS flag check rejects a pad multiplexer select that misses a crossing end"

# SYNTHESIZED TRANSMITTER
# The SRAM ports stay RTL. Yosys's own cell models cover the LUTs, flip-flops and carries.
CELLS := /usr/local/share/yosys/ecp5

netlist:
	$(MAKE) tx-netlist VARIANT=A
	$(MAKE) tx-netlist VARIANT=B

tx-netlist: tb_output_transmitter.v word_flag_check.v tb_clocks.vh tx_reference.py $(SHELL_RTL) $(MODEL_FILES)
	mkdir -p $(RUN)/netlist_$(VARIANT)
	python3 tx_reference.py --seed $(SEED) --variant $(VARIANT) --out $(RUN)/netlist_$(VARIANT)/tx
	TMPDIR=/tmp yosys -q -p "read_verilog ../../output_transmitter.v ../../lvds_tx_pair.v; \
	    synth_ecp5 -top output_transmitter -nowidelut; \
	    write_verilog -noattr $(RUN)/netlist_$(VARIANT)/transmitter_netlist.v"
	iverilog $(MODEL_FLAGS) -DNO_INCLUDES -DNETLIST -I . -I $(RUN)/netlist_$(VARIANT) \
	    -P tb_output_transmitter.VARIANT='"$(VARIANT)"' -P tb_output_transmitter.SERIALIZER_DELAY=$(DELAY) \
	    -o $(RUN)/netlist_$(VARIANT)/tb.vvp tb_output_transmitter.v word_flag_check.v $(RUN)/netlist_$(VARIANT)/transmitter_netlist.v \
	    ../../sram_port.v ../../sram_pads.v $(MODEL_FILES) $(CELLS)/common_sim.vh $(CELLS)/ccu2c_sim.vh
	$(call run_and_check,$(RUN)/netlist_$(VARIANT),output_transmitter,)

# OUT-OF-CONTEXT TIMING
# The I/O cell wrappers are replaced by fabric registers of the same latency.
# timing holds the units to the 120 MHz word clock, timing-aim to 5.5 ns.
timing:
	$(MAKE) unit-timing MHZ=120 NAME=word
	$(MAKE) placement

timing-aim:
	$(MAKE) unit-timing MHZ=181.8 NAME=aim

unit-timing: ../../output_transmitter.v ../../sram_port.v timing_stubs.v
	mkdir -p $(BUILD)/timing
	echo 'ctx.addClock("clk_word", $(MHZ))' > $(BUILD)/timing/clock_$(NAME).py
	TMPDIR=/tmp yosys -q -p "read_verilog ../../output_transmitter.v timing_stubs.v; \
	    synth_ecp5 -top output_transmitter -nowidelut -json $(BUILD)/timing/transmitter.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --json $(BUILD)/timing/transmitter.json --pre-pack $(BUILD)/timing/clock_$(NAME).py \
	    --log $(BUILD)/timing/transmitter_$(NAME).log --quiet
	grep 'Max frequency' $(BUILD)/timing/transmitter_$(NAME).log | tail -1
	for role in A B; do \
	    TMPDIR=/tmp yosys -q -p "read_verilog ../../sram_port.v timing_stubs.v; \
	        chparam -set ROLE \"$$role\" sram_port; \
	        synth_ecp5 -top sram_port -nowidelut -json $(BUILD)/timing/sram_port_$$role.json" || exit 1; \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	        --json $(BUILD)/timing/sram_port_$$role.json --pre-pack $(BUILD)/timing/clock_$(NAME).py \
	        --log $(BUILD)/timing/sram_port_$${role}_$(NAME).log --quiet || exit 1; \
	    grep 'Max frequency' $(BUILD)/timing/sram_port_$${role}_$(NAME).log | tail -1; \
	done

# SEEDS
# Each unit at 160 MHz, a third faster than the word clock, on seeds 1 to 3, SEED_JOBS runs at a
# time. The rank path unit is the sorter transmitter with both SRAM ports, so the path from
# the SRAM input registers to the serializers is timed. A run passes only with its clock met.
SEED_MHZ  := 160
SEED_RUNS := $(BUILD)/seeds
SEED_JOBS ?= 3

seeds: ../../output_transmitter.v ../../sram_port.v timing_stubs.v timing_rank_path.v
	mkdir -p $(SEED_RUNS)
	echo 'ctx.addClock("clk_word", $(SEED_MHZ))' > $(SEED_RUNS)/clock.py
	TMPDIR=/tmp yosys -q -p "read_verilog ../../output_transmitter.v ../../sram_port.v timing_stubs.v timing_rank_path.v; \
	    synth_ecp5 -top timing_rank_path -nowidelut -json $(SEED_RUNS)/rank_path.json"
	TMPDIR=/tmp yosys -q -p "read_verilog ../../output_transmitter.v timing_stubs.v; \
	    chparam -set SORTER_LINK 0 output_transmitter; \
	    synth_ecp5 -top output_transmitter -nowidelut -json $(SEED_RUNS)/match.json"
	for role in A B; do \
	    TMPDIR=/tmp yosys -q -p "read_verilog ../../sram_port.v timing_stubs.v; chparam -set ROLE \"$$role\" sram_port; \
	        synth_ecp5 -top sram_port -nowidelut -json $(SEED_RUNS)/sram_port_$$role.json" || exit 1; \
	done
	for unit in rank_path match sram_port_A sram_port_B; do for seed in 1 2 3; do echo $$unit $$seed; done; done | \
	    xargs -P $(SEED_JOBS) -n 2 sh -c 'nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --timing-allow-fail \
	        --seed $$1 --json $(SEED_RUNS)/$$0.json --pre-pack $(SEED_RUNS)/clock.py \
	        --log $(SEED_RUNS)/$$0_s$$1.log --quiet'
	python3 seed_summary.py $(SEED_MHZ) $(SEED_RUNS)/*_s[123].log

# PAD PLACEMENT
# SRAM A's pads on their pins from flow/mtf.lpf, placed and routed in context, with each
# pin's release registers held next to its pad by pads_placement_regions.py. The
# post-route script pads_placement_check.py checks that the enables are preset in the
# I/O cell, that each DQ buffer is switched by a LUT fed by one rising-edge and one
# falling-edge register, and the routing from those registers to the pad, and it lists
# the placement. placement-bad must fail on a copy whose second register runs on the
# rising edge, and on the same pads placed without the regions.
LPF := ../../../../flow/mtf.lpf

define place_pads
	mkdir -p $(1)
	{ grep '"clk_osc"' $(LPF); grep '"sram_a_' $(LPF); } > $(1)/pads.lpf
	grep -q 'sram_a_dq\[17\]' $(1)/pads.lpf
	TMPDIR=/tmp yosys -q -p "read_verilog $(2) pads_placement_top.v; \
	    synth_ecp5 -top pads_placement_top -nowidelut -json $(1)/pads.json"
	cd $(1) && nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --seed 1 --json pads.json \
	    --lpf pads.lpf $(3) --post-route $(CURDIR)/pads_placement_check.py --log nextpnr.log --quiet
	cat $(1)/pads_placement.txt
endef

REGIONS := --pre-place $(CURDIR)/pads_placement_regions.py

placement: ../../sram_pads.v pads_placement_top.v pads_placement_check.py pads_placement_regions.py
	$(call place_pads,$(BUILD)/placement,../../sram_pads.v,$(REGIONS))
	grep -q '^PASS pads placement' $(BUILD)/placement/pads_placement.txt

placement-bad: ../../sram_pads.v pads_placement_top.v pads_placement_check.py pads_placement_regions.py
	mkdir -p $(BUILD)/placement_bad
	sed 's/always @(negedge clk_word)/always @(posedge clk_word)/' ../../sram_pads.v > $(BUILD)/placement_bad/sram_pads.v
	! grep -q negedge $(BUILD)/placement_bad/sram_pads.v
	$(call place_pads,$(BUILD)/placement_bad,$(BUILD)/placement_bad/sram_pads.v,$(REGIONS))
	grep -q '^FAIL pads placement' $(BUILD)/placement_bad/pads_placement.txt
	@echo "PASS placement check rejects pads without a falling-edge register"
	$(call place_pads,$(BUILD)/placement_free,../../sram_pads.v,)
	grep -q '^FAIL pads placement' $(BUILD)/placement_free/pads_placement.txt
	@echo "PASS placement check rejects release registers placed away from their pads"

clean:
	rm -rf $(BUILD)
