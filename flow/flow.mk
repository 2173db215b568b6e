# SETTINGS
VARIANT    ?= B
FILE_LIST  ?= flow/files.f
TOP_PARAMS ?=
LPF        ?= flow/mtf.lpf
SEED       ?= 1
BUILD      ?= build/$(VARIANT)
PNR_EXTRA  ?=

DEVICE_FLAGS  := --85k --package CABGA554 --speed 8
PNR_FLAGS      = --placer static --seed $(SEED) $(PNR_EXTRA) $(if $(FLOORPLAN),--pre-place $(FLOORPLAN))
FLOW_SOURCES  = $(shell sed -e 's/#.*//' $(FILE_LIST))
export TMPDIR ?= /tmp

# The shell floorplan is applied on request (FLOORPLAN=flow/floorplan.py). It names
# the cells of the full design, and its placements so far time worse than the free
# placement (runs/floorplan.md).
FLOORPLAN ?=
FLOORPLAN_FILES = $(if $(FLOORPLAN),$(FLOORPLAN) flow/floorplan_regions.csv)

.PHONY: synth pack pnr bit flow-all pin-check pin-test xclock-check xclock-test hold-check hold-test \
        floorplan-check floorplan-test carry-test flow-test FORCE \
        split-synth shell-place place-locked pnr-locked shell-compare shell-lock-check shell-lock-test \
        release-seed pnr-diagnostic timing-check timing-test

synth: $(BUILD)/synth.json
pack: $(BUILD)/packed.json
pnr: $(BUILD)/routed.json
bit: $(BUILD)/mtf.bit

$(BUILD):
	mkdir -p $@

FORCE:

# STAGE KEYS
# A key holds the hashes of a stage's inputs and settings and is rewritten only when they
# change, so each stage reruns on a change of content and never on a change of date alone.
define update_key
	cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

$(BUILD)/synth.key: FORCE | $(BUILD)
	@{ sha256sum $(FILE_LIST) $(FLOW_SOURCES) flow/synth.tcl flow/ccu2c_alu.v flow/carry_clean.py && \
	   echo "VARIANT=$(VARIANT) TOP_PARAMS=$(TOP_PARAMS)" && yosys -V; } > $@.new
	@$(update_key)

$(BUILD)/pack.key: $(BUILD)/synth.json FORCE
	@{ sha256sum $(BUILD)/synth.json $(LPF) && \
	   echo "$(DEVICE_FLAGS)" && nextpnr-ecp5 --version 2>&1; } > $@.new
	@$(update_key)

$(BUILD)/pnr.key: $(BUILD)/synth.json FORCE
	@{ sha256sum $(BUILD)/synth.json $(LPF) $(FLOORPLAN_FILES) && \
	   echo "$(DEVICE_FLAGS) $(PNR_FLAGS)" && nextpnr-ecp5 --version 2>&1; } > $@.new
	@$(update_key)

$(BUILD)/bit.key: $(BUILD)/routed.json FORCE
	@{ sha256sum $(BUILD)/mtf.config && ecppack --version 2>&1; } > $@.new
	@$(update_key)

# SYNTHESIS
$(BUILD)/synth.json: $(BUILD)/synth.key
	VARIANT=$(VARIANT) FILE_LIST=$(FILE_LIST) TOP_PARAMS="$(TOP_PARAMS)" \
	SYNTH_JSON=$(BUILD)/synth_raw.json SYNTH_STAT=$(BUILD)/synth_stat.txt \
	yosys -q -l $(BUILD)/synth.log -c flow/synth.tcl
	python3 flow/carry_clean.py $(BUILD)/synth_raw.json $@.tmp | tee $(BUILD)/carry_clean.txt
	mv -f $@.tmp $@

# SPLIT SYNTHESIS
# The shell (mtf_top with the core as a black box) and the core are synthesized on
# their own and joined, so no shell cell name depends on the core. A variant's parts
# live in $(LOCK_BUILD)/A or $(LOCK_BUILD)/B, and the shell lock in $(LOCK_BUILD).
LOCK_BUILD ?= build/lock
CORE_MATCH ?= rtl/core/
SPLIT       = $(LOCK_BUILD)/$(VARIANT)
CORE_SOURCES = $(filter $(CORE_MATCH)%,$(FLOW_SOURCES))

# The keys and netlists of the pattern rules below must survive the run.
.SECONDARY:

$(LOCK_BUILD)/%/shell.key: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(FILE_LIST) $(FLOW_SOURCES) flow/synth_shell.tcl flow/ccu2c_alu.v flow/carry_clean.py && \
	   echo "VARIANT=$* TOP_PARAMS=$(TOP_PARAMS) CORE_MATCH=$(CORE_MATCH)" && yosys -V; } > $@.new
	@$(update_key)

$(LOCK_BUILD)/%/core.key: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(FILE_LIST) $(CORE_SOURCES) flow/synth_core.tcl flow/ccu2c_alu.v flow/carry_clean.py && \
	   echo "VARIANT=$* CORE_MATCH=$(CORE_MATCH)" && yosys -V; } > $@.new
	@$(update_key)

$(LOCK_BUILD)/%/shell.json: $(LOCK_BUILD)/%/shell.key
	VARIANT=$* FILE_LIST=$(FILE_LIST) TOP_PARAMS="$(TOP_PARAMS)" CORE_MATCH=$(CORE_MATCH) \
	SYNTH_JSON=$(@D)/shell_raw.json SYNTH_STAT=$(@D)/shell_stat.txt \
	yosys -q -l $(@D)/shell.log -c flow/synth_shell.tcl
	python3 flow/carry_clean.py $(@D)/shell_raw.json $@.tmp | tee $(@D)/shell_carry_clean.txt
	mv -f $@.tmp $@

$(LOCK_BUILD)/%/core.json: $(LOCK_BUILD)/%/core.key
	VARIANT=$* FILE_LIST=$(FILE_LIST) CORE_MATCH=$(CORE_MATCH) \
	SYNTH_JSON=$(@D)/core_raw.json SYNTH_STAT=$(@D)/core_stat.txt \
	yosys -q -l $(@D)/core.log -c flow/synth_core.tcl
	python3 flow/carry_clean.py $(@D)/core_raw.json $@.tmp | tee $(@D)/core_carry_clean.txt
	mv -f $@.tmp $@

$(LOCK_BUILD)/%/joined.json: $(LOCK_BUILD)/%/shell.json $(LOCK_BUILD)/%/core.json flow/join_netlists.py
	python3 flow/join_netlists.py $(@D)/shell.json $(@D)/core.json $@.tmp
	mv -f $@.tmp $@

split-synth: $(SPLIT)/joined.json

# SHELL PLACEMENT AND LOCK
# B is placed once with the shell in its edge regions and the core in its rectangle.
# Every shell cell's site goes into the lock record, and each variant's shell netlist
# gets it back as fixed placements. flow/shell_lock_place.py binds what nextpnr does
# not bind itself and puts the free cells in their regions. The lock is placed on the
# committed seed alone, so every seed of a locked route sees the same shell.
LOCK_REGIONS ?= flow/lock_regions.csv
LOCK_SEED     := 1
SHELL_FLAGS    = --placer static --seed $(LOCK_SEED) $(PNR_EXTRA)
LOCK_FLAGS     = --placer static --seed $(SEED) $(PNR_EXTRA)
LOCK_FILES     = flow/shell_lock_place.py flow/floorplan.py $(LOCK_REGIONS)

$(LOCK_BUILD)/B/place.key: $(LOCK_BUILD)/B/joined.json FORCE
	@{ sha256sum $(LOCK_BUILD)/B/joined.json $(LPF) $(LOCK_FILES) && \
	   echo "$(DEVICE_FLAGS) $(SHELL_FLAGS)" && nextpnr-ecp5 --version 2>&1; } > $@.new
	@$(update_key)

$(LOCK_BUILD)/B/placed.json: $(LOCK_BUILD)/B/place.key
	FLOORPLAN_TABLE=$(LOCK_REGIONS) \
	nextpnr-ecp5 $(DEVICE_FLAGS) --lpf $(LPF) --json $(LOCK_BUILD)/B/joined.json $(SHELL_FLAGS) \
	    --pre-place flow/shell_lock_place.py --no-route --write $@.tmp -l $(@D)/place.log -q
	mv -f $@.tmp $@

$(LOCK_BUILD)/shell_lock.json: $(LOCK_BUILD)/B/placed.json $(LOCK_BUILD)/B/shell.json flow/shell_lock.py
	python3 flow/shell_lock.py record $(LOCK_BUILD)/B/placed.json $(LOCK_BUILD)/B/shell.json \
	    --output $@.tmp > $(LOCK_BUILD)/shell_lock.txt || { cat $(LOCK_BUILD)/shell_lock.txt; exit 1; }
	cat $(LOCK_BUILD)/shell_lock.txt
	mv -f $@.tmp $@

shell-place: $(LOCK_BUILD)/shell_lock.json

# LOCKED BUILDS
# Each seed of a variant is placed and routed in a folder of its own.
SEED_BUILD = $(SPLIT)/seed$(SEED)

$(LOCK_BUILD)/%/shell_locked.json: $(LOCK_BUILD)/%/shell.json $(LOCK_BUILD)/shell_lock.json flow/shell_lock.py
	python3 flow/shell_lock.py apply $(LOCK_BUILD)/shell_lock.json $(@D)/shell.json \
	    --output $@.tmp > $(@D)/shell_locked.txt || { cat $(@D)/shell_locked.txt; exit 1; }
	cat $(@D)/shell_locked.txt
	mv -f $@.tmp $@

$(LOCK_BUILD)/%/joined_locked.json: $(LOCK_BUILD)/%/shell_locked.json $(LOCK_BUILD)/%/core.json \
                                    flow/join_netlists.py flow/shell_lock.py
	python3 flow/join_netlists.py $(@D)/shell_locked.json $(@D)/core.json $@.joined
	python3 flow/shell_lock.py pair $(LOCK_BUILD)/shell_lock.json $@.joined --output $@.tmp
	rm -f $@.joined
	mv -f $@.tmp $@

$(SEED_BUILD)/locked.key: $(SPLIT)/joined_locked.json FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SPLIT)/joined_locked.json $(LOCK_BUILD)/shell_lock.json $(LPF) $(LOCK_FILES) && \
	   echo "$(DEVICE_FLAGS) $(LOCK_FLAGS)" && nextpnr-ecp5 --version 2>&1; } > $@.new
	@$(update_key)

$(SEED_BUILD)/locked_placed.json: $(SEED_BUILD)/locked.key
	SHELL_LOCK=$(LOCK_BUILD)/shell_lock.json FLOORPLAN_TABLE=$(LOCK_REGIONS) \
	nextpnr-ecp5 $(DEVICE_FLAGS) --lpf $(LPF) --json $(SPLIT)/joined_locked.json $(LOCK_FLAGS) \
	    --pre-place flow/shell_lock_place.py --no-route --write $@.tmp -l $(@D)/locked_place.log -q
	mv -f $@.tmp $@

# nextpnr exits with an error when a clock misses its constraint, after writing the
# report, so a failed route keeps its report and log but leaves no routed netlist.
$(SEED_BUILD)/locked_routed.json: $(SEED_BUILD)/locked.key
	rm -f $(@D)/report.json $(@D)/mtf.config
	SHELL_LOCK=$(LOCK_BUILD)/shell_lock.json FLOORPLAN_TABLE=$(LOCK_REGIONS) \
	nextpnr-ecp5 $(DEVICE_FLAGS) --lpf $(LPF) --json $(SPLIT)/joined_locked.json $(LOCK_FLAGS) \
	    --pre-place flow/shell_lock_place.py --report $(@D)/report.json --textcfg $(@D)/mtf.config \
	    --write $@.tmp -l $(@D)/pnr.log -q
	mv -f $@.tmp $@

place-locked: $(SEED_BUILD)/locked_placed.json
pnr-locked: $(SEED_BUILD)/locked_routed.json

# Both variants must have one shell netlist, cell for cell.
shell-compare: $(LOCK_BUILD)/A/shell.json $(LOCK_BUILD)/B/shell.json
	python3 flow/shell_lock.py compare $(LOCK_BUILD)/A/shell.json $(LOCK_BUILD)/B/shell.json

# LOCK_STAGE=placed checks the placement alone.
LOCK_STAGE ?= routed

shell-lock-check: shell-compare $(LOCK_BUILD)/shell_lock.json $(SEED_BUILD)/locked_$(LOCK_STAGE).json
	python3 flow/shell_lock.py check $(LOCK_BUILD)/shell_lock.json $(SEED_BUILD)/locked_$(LOCK_STAGE).json \
	    --shell $(SPLIT)/shell.json

# RELEASE ROUTE OF ONE SEED
# The locked route of $(VARIANT) on $(SEED) with every check of a release. flow/release.sh
# runs it for each variant on the committed seed and three others.
release-seed: shell-lock-check
	python3 flow/timing_check.py $(SEED_BUILD)/report.json
	python3 flow/xclock_check.py $(SEED_BUILD)/report.json --log $(SEED_BUILD)/pnr.log --netlist $(SEED_BUILD)/locked_routed.json
	python3 flow/hold_check.py $(SEED_BUILD)/pnr.log
	ecppack --compress $(SEED_BUILD)/mtf.config $(SEED_BUILD)/mtf.bit.tmp
	mv -f $(SEED_BUILD)/mtf.bit.tmp $(SEED_BUILD)/mtf.bit

shell-lock-test:
	sh flow/test_shell_lock.sh

# PACKING
$(BUILD)/packed.json: $(BUILD)/pack.key
	nextpnr-ecp5 $(DEVICE_FLAGS) --lpf $(LPF) --json $(BUILD)/synth.json \
	    --pack-only --write $@.tmp -l $(BUILD)/pack.log -q
	mv -f $@.tmp $@

# PLACE AND ROUTE
$(BUILD)/routed.json: $(BUILD)/pnr.key
	nextpnr-ecp5 $(DEVICE_FLAGS) --lpf $(LPF) --json $(BUILD)/synth.json $(PNR_FLAGS) \
	    --report $(BUILD)/report.json --textcfg $(BUILD)/mtf.config \
	    --write $@.tmp -l $(BUILD)/pnr.log -q
	mv -f $@.tmp $@

# DIAGNOSTIC PLACE AND ROUTE
# Keeps a routed result that misses its clocks, so its paths can be read. It is never
# part of a release, and its folder is apart from every checked build.
DIAGNOSTIC_BUILD ?= build/diagnostic/$(VARIANT)

pnr-diagnostic: $(BUILD)/synth.json
	mkdir -p $(DIAGNOSTIC_BUILD)
	nextpnr-ecp5 $(DEVICE_FLAGS) --lpf $(LPF) --json $(BUILD)/synth.json $(PNR_FLAGS) --timing-allow-fail \
	    --report $(DIAGNOSTIC_BUILD)/report.json --textcfg $(DIAGNOSTIC_BUILD)/mtf.config \
	    --write $(DIAGNOSTIC_BUILD)/routed.json -l $(DIAGNOSTIC_BUILD)/pnr.log -q

# BITSTREAM
$(BUILD)/mtf.bit: $(BUILD)/bit.key
	ecppack --compress $(BUILD)/mtf.config $@.tmp
	mv -f $@.tmp $@

# CHECKS
pin-check:
	python3 flow/pins.py --output build/flow/pins
	cmp flow/pin_table.csv build/flow/pins/pin_table.csv
	cmp flow/mtf.lpf build/flow/pins/mtf.lpf
	python3 flow/pins.py --check $(LPF) --report

pin-test:
	sh flow/test_pins.sh

xclock-check: $(BUILD)/routed.json
	python3 flow/xclock_check.py $(BUILD)/report.json --log $(BUILD)/pnr.log --netlist $(BUILD)/routed.json

floorplan-check: $(BUILD)/routed.json
	python3 flow/floorplan.py $(BUILD)/routed.json

floorplan-test:
	sh flow/test_floorplan.sh

# The stand-in top runs the whole flow, and the same top with a planted long
# word-to-core path or a count Gray-coded in its crossing must fail the crossing check.
xclock-test:
	sh flow/test_xclock.sh

timing-check: $(BUILD)/routed.json
	python3 flow/timing_check.py $(BUILD)/report.json

timing-test: xclock-test
	sh flow/test_timing.sh

# nextpnr prints hold violations only when it finds some, so the check also
# requires the timing analysis that follows routing.
hold-check: $(BUILD)/routed.json
	python3 flow/hold_check.py $(BUILD)/pnr.log

hold-test: xclock-test
	sh flow/test_hold.sh

# The carry mapping and rewrite against the source, by a SAT proof.
carry-test:
	sh flow/test_carry.sh

flow-test: pin-check pin-test xclock-test hold-test timing-test floorplan-test carry-test shell-lock-test
	$(MAKE) -f flow/flow.mk pack bit VARIANT=A FILE_LIST=flow/files_flowtest.f BUILD=build/flow/flowtest/A
	$(MAKE) -f flow/flow.mk timing-check xclock-check hold-check VARIANT=A FILE_LIST=flow/files_flowtest.f BUILD=build/flow/flowtest/A

# UNLOCKED BUILD
# Both variants placed and routed without the shell lock on $(SEED), with the release's
# checks. The release itself is flow/release.sh.
flow-all: pin-check pin-test xclock-test hold-test timing-test floorplan-test carry-test
	$(MAKE) -f flow/flow.mk bit timing-check xclock-check hold-check VARIANT=A
	$(MAKE) -f flow/flow.mk bit timing-check xclock-check hold-check VARIANT=B
