BUILD ?= ../../../../build/link
# Verilator makes only the last folder of -Mdir.
$(shell mkdir -p $(BUILD))
ROOT  := ../../../..
ECP5  := $(ROOT)/sim/ecp5
RTL   := $(ROOT)/rtl/shell

VERILATOR_FLAGS := --binary --timing --no-sched-zero-delay -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -I.

RECEIVER_SOURCES := tb_link_receiver.sv tb_clocks.sv tb_link_driver.sv \
    $(RTL)/link_receiver.v $(RTL)/crc7.v $(RTL)/lvds_rx_pair.v $(ECP5)/DELAYF.v $(ECP5)/IDDRX2F.v

FORWARDER_SOURCES := tb_forwarder.sv tb_clocks.sv tb_cable.sv \
    $(RTL)/boundary_forwarder.v $(RTL)/neighbor_transmitter.v $(RTL)/link_receiver.v $(RTL)/crc7.v \
    $(RTL)/lvds_rx_pair.v $(RTL)/lvds_tx_pair.v $(ECP5)/DELAYF.v $(ECP5)/IDDRX2F.v $(ECP5)/ODDRX2F.v

CHAIN_SOURCES := tb_chain.sv tb_clocks.sv tb_link_driver.sv \
    $(RTL)/boundary_forwarder.v $(RTL)/neighbor_transmitter.v $(RTL)/link_receiver.v $(RTL)/crc7.v \
    $(RTL)/lvds_rx_pair.v $(RTL)/lvds_tx_pair.v $(ECP5)/DELAYF.v $(ECP5)/IDDRX2F.v $(ECP5)/ODDRX2F.v

RECEIVER       := $(BUILD)/receiver/Vtb_link_receiver
RECEIVER_ANY   := $(BUILD)/receiver_any/Vtb_link_receiver
RECEIVER_IDLE  := $(BUILD)/receiver_idle/Vtb_link_receiver
RECEIVER_S1    := $(BUILD)/receiver_station1/Vtb_link_receiver
FORWARDER_A    := $(BUILD)/forwarder_w2/Vtb_forwarder
FORWARDER_B    := $(BUILD)/forwarder_w3/Vtb_forwarder
FORWARDER_LONG := $(BUILD)/forwarder_cable20/Vtb_forwarder
PHASES_A       := $(BUILD)/forwarder_phases_w2/Vtb_forwarder
PHASES_B       := $(BUILD)/forwarder_phases_w3/Vtb_forwarder
CHAIN          := $(BUILD)/chain/Vtb_chain

.PHONY: all build test reset-phases reset-phases-bad planted xcheck model-library timing timing-planted lint clean
all: test planted reset-phases-bad xcheck

# BUILDS
$(RECEIVER): $(RECEIVER_SOURCES) tb_frames.svh
	verilator $(VERILATOR_FLAGS) --top-module tb_link_receiver -Mdir $(BUILD)/receiver $(RECEIVER_SOURCES)

# A receiver that takes EMPTY frames of every station, as the neighbor receivers were to.
$(RECEIVER_ANY): $(RECEIVER_SOURCES) tb_frames.svh
	verilator $(VERILATOR_FLAGS) --top-module tb_link_receiver -GSTATION=0 -GEMPTY_STATIONS=15 \
	    -Mdir $(BUILD)/receiver_any $(RECEIVER_SOURCES)

# A neighbor receiver, which aligns on IDLE frames alone.
$(RECEIVER_IDLE): $(RECEIVER_SOURCES) tb_frames.svh
	verilator $(VERILATOR_FLAGS) --top-module tb_link_receiver -GSTATION=0 -GEMPTY_STATIONS=0 \
	    -Mdir $(BUILD)/receiver_idle $(RECEIVER_SOURCES)

# A station 1 receiver, whose EMPTY frames carry station field 0.
$(RECEIVER_S1): $(RECEIVER_SOURCES) tb_frames.svh
	verilator $(VERILATOR_FLAGS) --top-module tb_link_receiver -GSTATION=0 -Mdir $(BUILD)/receiver_station1 \
	    $(RECEIVER_SOURCES)

$(BUILD)/forwarder_w%/Vtb_forwarder: $(FORWARDER_SOURCES) tb_frames.svh
	verilator $(VERILATOR_FLAGS) --top-module tb_forwarder -GW=$* -Mdir $(BUILD)/forwarder_w$* $(FORWARDER_SOURCES)

# Room for the reset sweep of reset_phases.
$(BUILD)/forwarder_phases_w%/Vtb_forwarder: $(FORWARDER_SOURCES) tb_frames.svh
	verilator $(VERILATOR_FLAGS) --top-module tb_forwarder -GW=$* -GSLOTS=34000 -Mdir $(BUILD)/forwarder_phases_w$* \
	    $(FORWARDER_SOURCES)

$(CHAIN): $(CHAIN_SOURCES) tb_frames.svh
	verilator $(VERILATOR_FLAGS) --top-module tb_chain -Mdir $(BUILD)/chain $(CHAIN_SOURCES)

# A cable of 20 ns, close to the longest that keeps the neighbor's receive slot.
$(FORWARDER_LONG): $(FORWARDER_SOURCES) tb_frames.svh
	verilator $(VERILATOR_FLAGS) --top-module tb_forwarder -GW=3 -GCABLE_PS=20000 -Mdir $(BUILD)/forwarder_cable20 \
	    $(FORWARDER_SOURCES)

# The C++ model's forwarder, for the comparison with the testbench's reference.
MODEL_BUILD := $(abspath $(BUILD))/model
XCHECK      := $(BUILD)/forwarder_xcheck

model-library:
	$(MAKE) -C $(ROOT)/model $(MODEL_BUILD)/libmtfmodel.a BUILD=$(MODEL_BUILD)

$(XCHECK): forwarder_xcheck.cpp model-library
	g++ -std=c++17 -O2 -Wall -Wextra -Werror -I$(ROOT)/model/include forwarder_xcheck.cpp \
	    $(MODEL_BUILD)/libmtfmodel.a -o $@

build: $(RECEIVER) $(RECEIVER_ANY) $(RECEIVER_IDLE) $(RECEIVER_S1) $(FORWARDER_A) $(FORWARDER_B) $(FORWARDER_LONG) $(CHAIN) \
       $(PHASES_A) $(PHASES_B)

# TESTS
# Each line is a name, a binary and its arguments. Runs named in KNOWN_MISSES fail for reasons
# in the specification and are reported, never counted as passes.
TESTS := \
    receiver_nominal:$(RECEIVER):+test=basic \
    receiver_early_skew:$(RECEIVER):+test=basic+seed=2+phase_ps=-6000+skew0_ps=1500+skew1_ps=-2000+skew2_ps=700 \
    receiver_late_skew:$(RECEIVER):+test=basic+seed=3+phase_ps=7000+skew0_ps=-2500+skew1_ps=800 \
    receiver_early_edge:$(RECEIVER):+test=basic+seed=4+phase_ps=-9000+skew0_ps=1200+skew1_ps=1200+skew2_ps=-800 \
    receiver_late_edge:$(RECEIVER):+test=basic+seed=5+phase_ps=10000+skew1_ps=-1500+skew2_ps=1300 \
    receiver_next_crossing:$(RECEIVER):+test=basic+seed=6+phase_ps=16000+expect_k=3 \
    receiver_late_rotations:$(RECEIVER):+test=crc+seed=12+phase_ps=10000+skew0_ps=-1700+skew2_ps=2500 \
    receiver_crc_errors:$(RECEIVER):+test=crc \
    receiver_drift_in_eye:$(RECEIVER):+test=drift \
    receiver_loss_quiet:$(RECEIVER):+test=loss+occupancy=2 \
    receiver_realign_quiet:$(RECEIVER):+test=realign+occupancy=2 \
    receiver_drift_out_quiet:$(RECEIVER):+test=drift_out+occupancy=2 \
    receiver_loss_5:$(RECEIVER):+test=loss+occupancy=5+seed=21 \
    receiver_realign_5:$(RECEIVER):+test=realign+occupancy=5+seed=22 \
    receiver_drift_out_5:$(RECEIVER):+test=drift_out+occupancy=5+seed=23 \
    receiver_loss_10:$(RECEIVER):+test=loss+occupancy=10+seed=24 \
    receiver_realign_10:$(RECEIVER):+test=realign+occupancy=10+seed=25 \
    receiver_drift_out_10:$(RECEIVER):+test=drift_out+occupancy=10+seed=26 \
    receiver_loss_busy:$(RECEIVER):+test=loss+occupancy=30 \
    receiver_realign_busy:$(RECEIVER):+test=realign+occupancy=30 \
    receiver_realign_sparse_crc:$(RECEIVER):+test=realign+occupancy=10+seed=61+sparse_crc=9 \
    receiver_realign_sparse_crc_late:$(RECEIVER):+test=realign+occupancy=10+seed=62+sparse_crc=9+phase_ps=13000 \
    receiver_drift_out_busy:$(RECEIVER):+test=drift_out+occupancy=30 \
    receiver_busy_skewed:$(RECEIVER):+test=loss+occupancy=30+seed=7+phase_ps=-6000+skew0_ps=1500+skew1_ps=-2000+skew2_ps=700 \
    receiver_window_early:$(RECEIVER):+test=loss+occupancy=30+seed=41+phase_ps=-4100 \
    receiver_window_late:$(RECEIVER):+test=loss+occupancy=30+seed=42+phase_ps=13000 \
    receiver_window_late_realign:$(RECEIVER):+test=realign+occupancy=10+seed=43+phase_ps=13000 \
    receiver_window_skewed:$(RECEIVER):+test=loss+occupancy=30+seed=44+phase_ps=11500+skew0_ps=1500+skew1_ps=-800 \
    receiver_window_late_jitter:$(RECEIVER):+test=loss+occupancy=30+seed=45+phase_ps=13000+jitter_ps=500 \
    receiver_window_late_station1:$(RECEIVER_S1):+test=basic+seed=48+phase_ps=13000+jitter_ps=0+reset_words=29 \
    receiver_window_late_station1_busy:$(RECEIVER_S1):+test=loss+occupancy=30+seed=49+phase_ps=13000+jitter_ps=0+reset_words=44 \
    receiver_before_wrap:$(RECEIVER):+test=loss+occupancy=30+seed=46+phase_ps=14000 \
    receiver_after_wrap:$(RECEIVER):+test=basic+seed=47+phase_ps=14500+expect_k=3 \
    receiver_align_all_segments:$(RECEIVER):+test=loss+seed=51+traffic_from=0+occupancy=70+filler=segments \
    receiver_align_all_seg1:$(RECEIVER):+test=loss+seed=52+traffic_from=0+occupancy=100 \
    receiver_align_83:$(RECEIVER):+test=loss+seed=53+traffic_from=0+occupancy=83+second_percent=0 \
    receiver_align_busy_skewed:$(RECEIVER):+test=realign+seed=54+traffic_from=0+occupancy=70+filler=segments+phase_ps=-6000+skew0_ps=1500+skew1_ps=-2000+skew2_ps=700 \
    receiver_align_busy_late:$(RECEIVER):+test=loss+seed=55+traffic_from=0+occupancy=83+second_percent=0+phase_ps=13000 \
    receiver_any_station_empty:$(RECEIVER_ANY):+test=basic \
    receiver_any_station_busy:$(RECEIVER_ANY):+test=loss+occupancy=30+seed=9 \
    receiver_idle_only:$(RECEIVER_IDLE):+test=basic+filler=idle \
    receiver_idle_only_busy:$(RECEIVER_IDLE):+test=loss+filler=idle+occupancy=30+seed=8 \
    receiver_neighbor_align_busy:$(RECEIVER_IDLE):+test=loss+filler=idle+occupancy=90+seed=56+traffic_from=0 \
    forwarder_directed_a:$(FORWARDER_A):+test=directed \
    forwarder_directed_b:$(FORWARDER_B):+test=directed \
    forwarder_random_a:$(FORWARDER_A):+test=all+seed=11 \
    forwarder_random_b:$(FORWARDER_B):+test=all+seed=12 \
    forwarder_busy_a:$(FORWARDER_A):+test=busy+seed=13 \
    forwarder_busy_b:$(FORWARDER_B):+test=busy+seed=14 \
    forwarder_long_cable:$(FORWARDER_LONG):+test=all+seed=15 \
    forwarder_resets_a:$(FORWARDER_A):+test=resets+seed=16 \
    forwarder_resets_b:$(FORWARDER_B):+test=resets+seed=17 \
    reset_phases_a:$(PHASES_A):+test=reset_phases+seed=21 \
    reset_phases_b:$(PHASES_B):+test=reset_phases+seed=22 \
    forwarder_lag:$(CHAIN):+phase_ps=0+max_lag_ps=67000

KNOWN_MISSES :=

PLANTS := \
    receiver:$(RECEIVER):+test=crc+plant=latency \
    receiver:$(RECEIVER):+test=crc+plant=content \
    receiver:$(RECEIVER):+test=crc+plant=crc \
    receiver:$(RECEIVER):+test=crc+plant=count \
    receiver:$(RECEIVER):+test=crc+plant=lock \
    receiver:$(RECEIVER):+test=loss+occupancy=2+plant=eye \
    receiver:$(RECEIVER):+test=crc+plant=early \
    receiver:$(RECEIVER):+test=crc+plant=hold \
    forwarder:$(FORWARDER_B):+test=all+plant=model \
    forwarder:$(FORWARDER_B):+test=all+plant=label \
    forwarder:$(FORWARDER_B):+test=all+plant=drops \
    forwarder:$(FORWARDER_B):+test=all+plant=directed \
    forwarder:$(FORWARDER_B):+test=all+plant=serial \
    forwarder:$(FORWARDER_B):+test=all+plant=delta \
    forwarder:$(FORWARDER_B):+test=directed+serial_lag=5 \
    chain:$(CHAIN):+plant_lag \
    chain:$(CHAIN):+max_lag_ps=66000

# A run passes only when it prints its PASS line; a crash or a missing line is a failure.
test: build
	@mkdir -p $(BUILD)/logs; pass=0; fail=0; miss=0; \
	for entry in $(TESTS); do \
	    name=$${entry%%:*}; rest=$${entry#*:}; binary=$${rest%%:*}; args=$$(echo $${rest#*:} | tr '+' ' ' | sed 's/ / +/g'); \
	    timeout 1200 $$binary $$args > $(BUILD)/logs/$$name.log 2>&1; \
	    if grep -q '^PASS' $(BUILD)/logs/$$name.log; then result=pass; else result=fail; fi; \
	    case " $(KNOWN_MISSES) " in *" $$name "*) known=1;; *) known=0;; esac; \
	    if [ $$result = pass ] && [ $$known = 0 ]; then pass=$$((pass+1)); echo "pass  $$name"; \
	    elif [ $$result = pass ]; then fail=$$((fail+1)); echo "FAIL  $$name passes but is listed as a known miss"; \
	    elif [ $$known = 1 ]; then miss=$$((miss+1)); echo "miss  $$name (known, see the log)"; \
	    else fail=$$((fail+1)); echo "FAIL  $$name"; fi; \
	done; \
	if python3 scan_criterion.py > $(BUILD)/logs/scan_criterion.log 2>&1 && grep -q '^PASS' $(BUILD)/logs/scan_criterion.log; \
	then pass=$$((pass+1)); echo "pass  scan_criterion"; else fail=$$((fail+1)); echo "FAIL  scan_criterion"; fi; \
	echo "$$pass passed, $$miss known misses, $$fail failed"; \
	[ $$fail = 0 ]

# LINK RESETS AGAINST THE FRAME
# A left link reset starts in each word cycle of a neighbor frame at four offsets, 180 times
# for each of the twelve start times, in edge traffic on both sides. CI runs these two cases.
reset-phases: $(PHASES_A) $(PHASES_B)
	@mkdir -p $(BUILD)/logs; status=0; \
	for entry in reset_phases_a:$(PHASES_A):21 reset_phases_b:$(PHASES_B):22; do \
	    name=$${entry%%:*}; rest=$${entry#*:}; binary=$${rest%%:*}; seed=$${rest#*:}; \
	    timeout 600 $$binary +test=reset_phases +seed=$$seed > $(BUILD)/logs/$$name.log 2>&1; \
	    grep -v '^- ' $(BUILD)/logs/$$name.log; \
	    if grep -q '^PASS' $(BUILD)/logs/$$name.log; then echo "pass  $$name"; else echo "FAIL  $$name"; status=1; fi; \
	done; \
	exit $$status

# Neighbor transmitters that do not flag their IDLE frames while the link is held must fail
# the check of the held frames.
PHASES_PLANTED := $(BUILD)/phases_planted/Vtb_forwarder

$(PHASES_PLANTED): $(FORWARDER_SOURCES) tb_frames.svh
	mkdir -p $(BUILD)/phases_planted
	sed 's/wire        running_now  = running_sync\[1\] \&\& !link_reset_left;/wire        running_now  = running_sync[1];/' \
	    $(RTL)/neighbor_transmitter.v > $(BUILD)/phases_planted/neighbor_transmitter.v
	! cmp -s $(RTL)/neighbor_transmitter.v $(BUILD)/phases_planted/neighbor_transmitter.v
	verilator $(VERILATOR_FLAGS) --top-module tb_forwarder -GW=3 -GSLOTS=34000 -Mdir $(BUILD)/phases_planted \
	    $(BUILD)/phases_planted/neighbor_transmitter.v $(filter-out $(RTL)/neighbor_transmitter.v,$(FORWARDER_SOURCES))

reset-phases-bad: $(PHASES_PLANTED)
	@mkdir -p $(BUILD)/logs
	timeout 600 $(PHASES_PLANTED) +test=reset_phases +seed=22 > $(BUILD)/logs/reset_phases_planted.log 2>&1 || true
	grep -q '^ERROR slot [0-9]* side [01] while held' $(BUILD)/logs/reset_phases_planted.log
	grep -q '^FAIL reset_phases' $(BUILD)/logs/reset_phases_planted.log
	! grep -q '^PASS' $(BUILD)/logs/reset_phases_planted.log
	@echo "caught  neighbor IDLE frames not flagged while the link is held"

# Every planted fault must make its run fail.
planted: build
	@mkdir -p $(BUILD)/logs; caught=0; missed=0; index=0; \
	for entry in $(PLANTS); do \
	    index=$$((index+1)); name=$${entry%%:*}; rest=$${entry#*:}; binary=$${rest%%:*}; \
	    args=$$(echo $${rest#*:} | tr '+' ' ' | sed 's/ / +/g'); log=$(BUILD)/logs/plant_$$index.log; \
	    timeout 1200 $$binary $$args > $$log 2>&1; \
	    if grep -q '^FAIL' $$log && ! grep -q '^PASS' $$log; then caught=$$((caught+1)); echo "caught  $$name $$args"; \
	    else missed=$$((missed+1)); echo "MISSED  $$name $$args"; fi; \
	done; \
	log=$(BUILD)/logs/plant_criterion.log; python3 scan_criterion.py --criterion format > $$log 2>&1; \
	if grep -q '^FAIL' $$log && ! grep -q '^PASS' $$log; then caught=$$((caught+1)); echo "caught  scan_criterion --criterion format"; \
	else missed=$$((missed+1)); echo "MISSED  scan_criterion --criterion format"; fi; \
	echo "$$caught planted faults caught, $$missed missed"; \
	[ $$missed = 0 ]

# Random streams through the reference and the C++ model, for both windows and five loads.
# The planted runs change the reference and must be told apart from the model.
XCHECK_SEEDS := 41 42 43 44 45 46
XCHECK_LOADS := 5 12 30 45 80

xcheck: $(FORWARDER_A) $(FORWARDER_B) $(XCHECK)
	@mkdir -p $(BUILD)/xcheck; pass=0; fail=0; \
	for binary in $(FORWARDER_A) $(FORWARDER_B); do for seed in $(XCHECK_SEEDS); do for load in $(XCHECK_LOADS); do \
	    name=$(BUILD)/xcheck/$$(basename $$(dirname $$binary))_$${seed}_$$load; \
	    if timeout 600 $$binary +test=reference +seed=$$seed +percent=$$load +dump=$$name.txt > $$name.log 2>&1 \
	        && grep -q '^PASS' $$name.log && $(XCHECK) $$name.txt > $$name.compare 2>&1; then pass=$$((pass+1)); \
	    else fail=$$((fail+1)); echo "FAIL  $$name"; fi; \
	done; done; done; \
	for plant in model drops; do \
	    name=$(BUILD)/xcheck/planted_$$plant; \
	    timeout 600 $(FORWARDER_B) +test=reference +seed=41 +percent=30 +plant=$$plant +dump=$$name.txt > $$name.log 2>&1; \
	    if grep -q '^PASS' $$name.log && ! $(XCHECK) $$name.txt > $$name.compare 2>&1 && grep -q '^FAIL' $$name.compare; \
	    then pass=$$((pass+1)); echo "caught  planted $$plant"; else fail=$$((fail+1)); echo "MISSED  planted $$plant"; fi; \
	done; \
	echo "$$pass comparisons and planted faults as expected, $$fail not"; \
	[ $$fail = 0 ]

# Seeds 1 to 3 side by side, each on its own core.
timing:
	@mkdir -p $(BUILD); status=0; \
	BUILD=$(abspath $(BUILD)) SEED=1 sh timing.sh > $(BUILD)/timing_seed1.log 2>&1 & first=$$!; \
	BUILD=$(abspath $(BUILD)) SEED=2 sh timing.sh > $(BUILD)/timing_seed2.log 2>&1 & second=$$!; \
	BUILD=$(abspath $(BUILD)) SEED=3 sh timing.sh > $(BUILD)/timing_seed3.log 2>&1 & third=$$!; \
	wait $$first || status=1; wait $$second || status=1; wait $$third || status=1; \
	cat $(BUILD)/timing_seed1.log $(BUILD)/timing_seed2.log $(BUILD)/timing_seed3.log; exit $$status

# Every planted fault must make the timing script fail: stand-ins that cannot be pinned, a path
# register that does not exist and a unit that is not known.
timing-planted:
	@mkdir -p $(BUILD)/timing_planted; missed=0; \
	for plant in pins path unit; do \
	    units=neighbor_transmitter; [ $$plant = unit ] && units=no_such_unit; \
	    if BUILD=$(abspath $(BUILD))/timing_planted PLANT=$$plant UNITS=$$units sh timing.sh \
	        > $(BUILD)/timing_planted/$$plant.log 2>&1; \
	    then missed=$$((missed+1)); echo "MISSED  $$plant"; else echo "caught  $$plant"; fi; \
	done; \
	[ $$missed = 0 ]

lint:
	verilator --lint-only -Wall $(RTL)/boundary_forwarder.v --top-module boundary_forwarder
	verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET $(RTL)/link_receiver.v \
	    $(RTL)/crc7.v timing_io_stubs.v --top-module link_receiver
	verilator --lint-only -Wall -Wno-TIMESCALEMOD $(RTL)/neighbor_transmitter.v $(RTL)/crc7.v \
	    timing_io_stubs.v --top-module neighbor_transmitter

clean:
	rm -rf $(BUILD)/receiver $(BUILD)/receiver_any $(BUILD)/receiver_idle $(BUILD)/receiver_station1 $(BUILD)/forwarder_w2 $(BUILD)/forwarder_w3 \
	    $(BUILD)/forwarder_cable20 $(BUILD)/forwarder_phases_w2 $(BUILD)/forwarder_phases_w3 $(BUILD)/phases_planted \
	    $(BUILD)/chain $(BUILD)/logs $(BUILD)/timing $(BUILD)/timing_planted \
	    $(BUILD)/timing_seed1.log $(BUILD)/timing_seed2.log $(BUILD)/timing_seed3.log $(BUILD)/xcheck $(BUILD)/model $(XCHECK)
