# ==========================================================================
# Makefile : sru from RTL through global placement
# ==========================================================================

NUM_THREADS ?= 8
FLOW_HOME   ?= /opt/orfs/flow
BUILD       := build/flow
LOGS        := $(BUILD)/logs

export NUM_THREADS FLOW_HOME
export FLOW_BUILD      := $(BUILD)
export DESIGN_JSON     := design.json
export SDC_FILE        := constraints/func.sdc
export CLOCK_PERIOD_PS := 943
export TMPDIR          := /tmp

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ==========================================================================
# Content stamps
# ==========================================================================

# The checkout is laid anew in each session while build/ persists, so file
# dates say nothing. Each stage has a stamp that holds the hash of its
# inputs and settings, and the stamp is rewritten only when that changes.
hash_of = $(shell (cat $(1); echo '$(2)') | sha256sum | cut -c1-16)

SYNTH_HASH     := $(call hash_of,design.json $(RTL) flow/synth.tcl,$(CLOCK_PERIOD_PS))
FLOORPLAN_HASH := $(call hash_of,flow/common.tcl flow/floorplan.tcl flow/pins.tcl flow/scan.tcl $(SDC_FILE),$(NUM_THREADS))
PDN_HASH       := $(call hash_of,flow/common.tcl flow/pdn.tcl,$(NUM_THREADS))
PLACE_HASH     := $(call hash_of,flow/common.tcl flow/place.tcl flow/scan.tcl flow/image.tcl $(SDC_FILE),$(NUM_THREADS))

define stamp
	@mkdir -p $(BUILD) $(LOGS)
	@echo $(1) | cmp -s - $@ || echo $(1) > $@
endef

# A stage runs under time(1), which records its run time and peak memory.
define run
	@echo "$(2): $(1)"
	@/usr/bin/time -f "%e s elapsed, %M kB peak" -o $(LOGS)/$(2).time $(1) > $(LOGS)/$(2).log 2>&1 \
	    || (tail -n 30 $(LOGS)/$(2).log; exit 1)
	@cat $(LOGS)/$(2).time
endef

OPENROAD := openroad -exit -no_init -threads $(NUM_THREADS)

.PHONY: synth floorplan pdn place check early clean-flow FORCE
.DELETE_ON_ERROR:

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb

# ==========================================================================
# Stages
# ==========================================================================

$(BUILD)/1_synth.stamp: FORCE
	$(call stamp,$(SYNTH_HASH))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	$(call run,yosys -c flow/synth.tcl,1_synth)

$(BUILD)/2_floorplan.stamp: FORCE
	$(call stamp,$(FLOORPLAN_HASH))

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/2_floorplan.stamp
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_pdn.stamp: FORCE
	$(call stamp,$(PDN_HASH))

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(BUILD)/3_pdn.stamp
	$(call run,$(OPENROAD) flow/pdn.tcl,3_pdn)

$(BUILD)/4_place.stamp: FORCE
	$(call stamp,$(PLACE_HASH))

$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb $(BUILD)/4_place.stamp
	$(call run,$(OPENROAD) flow/place.tcl,4_place)
	$(call run,$(OPENROAD) flow/image.tcl,4_place_image)

# ==========================================================================
# Checks
# ==========================================================================

check: $(BUILD)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/4_place.odb
	signoff run signoff/sru.toml --early $(BUILD)/4_place.odb --out build/signoff_early -j $(NUM_THREADS)

clean-flow:
	rm -rf $(BUILD)
