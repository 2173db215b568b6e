# SETTINGS
VARIANT    ?= B
FILE_LIST  ?= flow/files.f
TOP_PARAMS ?=
LPF        ?= flow/mtf.lpf
SEED       ?= 1
BUILD      ?= build/$(VARIANT)
PNR_EXTRA  ?=

DEVICE_FLAGS  := --85k --package CABGA554 --speed 8
PNR_FLAGS      = --placer static --seed $(SEED) --timing-allow-fail $(PNR_EXTRA) $(if $(FLOORPLAN),--pre-place $(FLOORPLAN))
FLOW_SOURCES  = $(shell sed -e 's/#.*//' $(FILE_LIST))
export TMPDIR ?= /tmp

# The shell floorplan is applied on request (FLOORPLAN=flow/floorplan.py). It names
# the cells of the full design, and its placements so far time worse than the free
# placement (runs/floorplan.md).
FLOORPLAN ?=
FLOORPLAN_FILES = $(if $(FLOORPLAN),$(FLOORPLAN) flow/floorplan_regions.csv)

.PHONY: synth pack pnr bit flow-all pin-check pin-test xclock-check xclock-test hold-check hold-test \
        floorplan-check floorplan-test carry-test flow-test FORCE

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
	python3 flow/xclock_check.py $(BUILD)/report.json --log $(BUILD)/pnr.log

floorplan-check: $(BUILD)/routed.json
	python3 flow/floorplan.py $(BUILD)/routed.json

floorplan-test:
	sh flow/test_floorplan.sh

# The stand-in top runs the whole flow, and the same top with a planted long
# word-to-core path must fail the crossing check.
xclock-test:
	sh flow/test_xclock.sh

# nextpnr prints hold violations only when it finds some, so the check also
# requires the timing analysis that follows routing.
hold-check: $(BUILD)/routed.json
	python3 flow/hold_check.py $(BUILD)/pnr.log

hold-test: xclock-test
	sh flow/test_hold.sh

# The carry mapping and rewrite against the source, by a SAT proof.
carry-test:
	sh flow/test_carry.sh

flow-test: pin-check pin-test xclock-test hold-test floorplan-test carry-test
	$(MAKE) -f flow/flow.mk pack bit VARIANT=A FILE_LIST=flow/files_flowtest.f BUILD=build/flow/flowtest/A
	$(MAKE) -f flow/flow.mk xclock-check hold-check VARIANT=A FILE_LIST=flow/files_flowtest.f BUILD=build/flow/flowtest/A

# FULL BUILD
flow-all: pin-check pin-test xclock-test hold-test floorplan-test carry-test
	$(MAKE) -f flow/flow.mk bit xclock-check hold-check VARIANT=A
	$(MAKE) -f flow/flow.mk bit xclock-check hold-check VARIANT=B
