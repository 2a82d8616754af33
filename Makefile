# ==========================================================================
# Makefile : sru from RTL to GDS and sign-off
# ==========================================================================

# NUM_THREADS sets the threads of the checks and sign-off runs, whose
# results do not depend on it. Every stage that writes a database runs at
# a pinned count instead, which is part of its stamp, because placement,
# the tree, routing and repair give other databases at other counts: a run
# with another NUM_THREADS neither rebuilds a stage nor changes a result.
NUM_THREADS ?= 8
STAGE_THREADS := 8
# Detailed routing is the longest stage and runs alone, so it gets more.
DRT_THREADS := 12
FLOW_HOME   ?= /opt/orfs/flow
BUILD       ?= build/flow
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

# Synthesis reads only the file list of design.json, which is part of the
# settings, so that a change to the bench's runs does not resynthesize.
SYNTH_HASH     := $(call hash_of,$(RTL) flow/synth.tcl,$(RTL) $(CLOCK_PERIOD_PS))
FLOORPLAN_HASH := $(call hash_of,flow/common.tcl flow/floorplan.tcl flow/pins.tcl flow/scan.tcl $(SDC_FILE),$(STAGE_THREADS))
PDN_HASH       := $(call hash_of,flow/common.tcl flow/pdn.tcl,$(STAGE_THREADS))
PLACE_HASH     := $(call hash_of,flow/common.tcl flow/place.tcl flow/scan.tcl $(SDC_FILE),$(STAGE_THREADS))
CTS_HASH       := $(call hash_of,flow/common.tcl flow/clock.tcl flow/cts.tcl flow/cts_repair.tcl $(SDC_FILE),$(STAGE_THREADS))
GRT_HASH       := $(call hash_of,flow/common.tcl flow/clock.tcl flow/grt.tcl $(SDC_FILE),$(STAGE_THREADS))
DRT_HASH       := $(call hash_of,flow/common.tcl flow/drt.tcl,$(DRT_THREADS))
ECO_HASH       := $(call hash_of,flow/common.tcl flow/clock.tcl flow/eco.tcl $(SDC_FILE),$(STAGE_THREADS))
ECO2_HASH      := $(call hash_of,flow/common.tcl flow/clock.tcl flow/eco.tcl flow/eco_round2.tcl $(SDC_FILE),$(STAGE_THREADS))
ECO3_HASH      := $(call hash_of,flow/common.tcl flow/clock.tcl flow/eco.tcl $(SDC_FILE),$(STAGE_THREADS) round 3)
CLOCKVT_HASH   := $(call hash_of,flow/common.tcl flow/clock.tcl flow/macro_clock_vt.tcl $(SDC_FILE),$(STAGE_THREADS))
CLOCKSIZE_HASH := $(call hash_of,flow/common.tcl flow/clock.tcl flow/eco.tcl flow/macro_clock_vt.tcl flow/macro_clock_size.tcl $(SDC_FILE),$(STAGE_THREADS))
FINAL_HASH     := $(call hash_of,flow/common.tcl flow/final.tcl flow/gds.sh,$(STAGE_THREADS))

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

OPENROAD := env NUM_THREADS=$(STAGE_THREADS) openroad -exit -no_init -threads $(STAGE_THREADS)

.PHONY: synth floorplan pdn place cts grt drt eco eco2 eco3 clockvt clocksize final check early signoff clean-flow FORCE
.DELETE_ON_ERROR:

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb
cts:       $(BUILD)/5_cts.odb
grt:       $(BUILD)/6_1_grt.odb
drt:       $(BUILD)/6_2_drt.odb
eco:       $(BUILD)/6_3_eco.odb
eco2:      $(BUILD)/6_4_eco.odb
eco3:      $(BUILD)/6_5_eco.odb
clockvt:   $(BUILD)/6_6_clock.odb
clocksize: $(BUILD)/6_7_clock.odb
final:     $(BUILD)/6_final.gds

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
	$(call run,env IMAGE_STAGE=4_place $(OPENROAD) flow/image.tcl,4_place_image)

$(BUILD)/5_cts.stamp: FORCE
	$(call stamp,$(CTS_HASH))

$(BUILD)/5_cts.odb: $(BUILD)/4_place.odb $(BUILD)/5_cts.stamp
	$(call run,$(OPENROAD) flow/cts.tcl,5_cts)
	$(call run,$(OPENROAD) flow/cts_repair.tcl,5_cts_repair)

$(BUILD)/6_1_grt.stamp: FORCE
	$(call stamp,$(GRT_HASH))

$(BUILD)/6_1_grt.odb: $(BUILD)/5_cts.odb $(BUILD)/6_1_grt.stamp
	$(call run,$(OPENROAD) flow/grt.tcl,6_1_grt)

$(BUILD)/6_2_drt.stamp: FORCE
	$(call stamp,$(DRT_HASH))

$(BUILD)/6_2_drt.odb: $(BUILD)/6_1_grt.odb $(BUILD)/6_2_drt.stamp
	$(call run,env NUM_THREADS=$(DRT_THREADS) openroad -exit -no_init -threads $(DRT_THREADS) flow/drt.tcl,6_2_drt)

# The repair on the routed database reads sign-off's parasitics and runs in
# sessions of its own (flow/eco.tcl says why): repair; scratch route of the
# changed nets and the router's check of the spliced block, repeated up to
# four times with the nets of any violation; the database with its report.
$(BUILD)/6_3_eco.stamp: FORCE
	$(call stamp,$(ECO_HASH))

eco_attempt = sh -c 'if [ -e $(BUILD)/eco_retry ]; then \
	    env ECO_STEP=route ECO_ATTEMPT=$(1) $(OPENROAD) flow/eco.tcl && \
	    env ECO_STEP=check ECO_ATTEMPT=$(1) $(OPENROAD) flow/eco.tcl; \
	    else echo "eco: attempt $(1) not needed"; fi'

# The same, in the second round's folder
ECO2 := $(BUILD)/eco2
eco2_attempt = sh -c 'if [ -e $(ECO2)/eco_retry ]; then \
	    env FLOW_BUILD=$(ECO2) ECO_STEP=route ECO_ATTEMPT=$(1) $(OPENROAD) flow/eco.tcl && \
	    env FLOW_BUILD=$(ECO2) ECO_STEP=check ECO_ATTEMPT=$(1) $(OPENROAD) flow/eco.tcl; \
	    else echo "eco2: attempt $(1) not needed"; fi'

$(BUILD)/6_3_eco.odb: $(BUILD)/6_2_drt.odb $(BUILD)/6_3_eco.stamp
	@rm -f $(BUILD)/eco_retry $(BUILD)/eco_nets_added.txt $(BUILD)/eco_routed.def
	$(call run,env ECO_STEP=repair $(OPENROAD) flow/eco.tcl,6_3_eco_repair)
	$(call run,env ECO_STEP=route ECO_ATTEMPT=1 $(OPENROAD) flow/eco.tcl,6_3_eco_route1)
	$(call run,env ECO_STEP=check ECO_ATTEMPT=1 $(OPENROAD) flow/eco.tcl,6_3_eco_check1)
	$(call run,$(call eco_attempt,2),6_3_eco_attempt2)
	$(call run,$(call eco_attempt,3),6_3_eco_attempt3)
	$(call run,$(call eco_attempt,4),6_3_eco_attempt4)
	$(call run,$(call eco_attempt,5),6_3_eco_attempt5)
	$(call run,env ECO_STEP=finish $(OPENROAD) flow/eco.tcl,6_3_eco_finish)

# The second round repairs the first round's result at sign-off's
# extraction of it (flow/eco_round2.tcl says why), in a folder of its own,
# where eco.tcl's route, check and finish steps then run.
$(BUILD)/6_4_eco.stamp: FORCE
	$(call stamp,$(ECO2_HASH))

$(BUILD)/6_4_eco.odb: $(BUILD)/6_3_eco.odb $(BUILD)/6_4_eco.stamp
	@rm -rf $(ECO2) && mkdir -p $(ECO2)
	$(call run,env FLOW_BUILD=$(ECO2) ECO_INPUT=$(BUILD) $(OPENROAD) flow/eco_round2.tcl,6_4_eco_repair)
	$(call run,env FLOW_BUILD=$(ECO2) ECO_STEP=route ECO_ATTEMPT=1 $(OPENROAD) flow/eco.tcl,6_4_eco_route1)
	$(call run,env FLOW_BUILD=$(ECO2) ECO_STEP=check ECO_ATTEMPT=1 $(OPENROAD) flow/eco.tcl,6_4_eco_check1)
	$(call run,$(call eco2_attempt,2),6_4_eco_attempt2)
	$(call run,$(call eco2_attempt,3),6_4_eco_attempt3)
	$(call run,$(call eco2_attempt,4),6_4_eco_attempt4)
	$(call run,$(call eco2_attempt,5),6_4_eco_attempt5)
	$(call run,env FLOW_BUILD=$(ECO2) ECO_STEP=finish $(OPENROAD) flow/eco.tcl,6_4_eco_finish)
	cp $(ECO2)/6_3_eco.odb $@

# The third round is the first one again (flow/eco.tcl), on the second
# round's result at sign-off's extraction of it, in a folder of its own.
# The second round has no sizing and no capture skew, and in R5 it left a
# setup miss behind a launch register that its inputs kept from moving.
ECO3 := $(BUILD)/eco3
eco3_attempt = sh -c 'if [ -e $(ECO3)/eco_retry ]; then \
	    env FLOW_BUILD=$(ECO3) ECO_STEP=route ECO_ATTEMPT=$(1) $(OPENROAD) flow/eco.tcl && \
	    env FLOW_BUILD=$(ECO3) ECO_STEP=check ECO_ATTEMPT=$(1) $(OPENROAD) flow/eco.tcl; \
	    else echo "eco3: attempt $(1) not needed"; fi'

$(BUILD)/6_5_eco.stamp: FORCE
	$(call stamp,$(ECO3_HASH))

$(BUILD)/6_5_eco.odb: $(BUILD)/6_4_eco.odb $(BUILD)/6_5_eco.stamp
	@rm -rf $(ECO3) && mkdir -p $(ECO3)
	cp $(BUILD)/6_4_eco.odb $(ECO3)/6_2_drt.odb
	$(call run,env FLOW_BUILD=$(ECO3) ECO_PARASITICS_IN=$(ECO2)/eco_parasitics_out ECO_STEP=repair $(OPENROAD) flow/eco.tcl,6_5_eco_repair)
	$(call run,env FLOW_BUILD=$(ECO3) ECO_STEP=route ECO_ATTEMPT=1 $(OPENROAD) flow/eco.tcl,6_5_eco_route1)
	$(call run,env FLOW_BUILD=$(ECO3) ECO_STEP=check ECO_ATTEMPT=1 $(OPENROAD) flow/eco.tcl,6_5_eco_check1)
	$(call run,$(call eco3_attempt,2),6_5_eco_attempt2)
	$(call run,$(call eco3_attempt,3),6_5_eco_attempt3)
	$(call run,$(call eco3_attempt,4),6_5_eco_attempt4)
	$(call run,$(call eco3_attempt,5),6_5_eco_attempt5)
	$(call run,env FLOW_BUILD=$(ECO3) ECO_STEP=finish $(OPENROAD) flow/eco.tcl,6_5_eco_finish)
	cp $(ECO3)/6_3_eco.odb $@

# SRAM clocks that come too late for their window take faster flavours of
# their own clock cells, which keeps every wire (flow/macro_clock_vt.tcl).
$(BUILD)/6_6_clock.stamp: FORCE
	$(call stamp,$(CLOCKVT_HASH))

$(BUILD)/6_6_clock.odb: $(BUILD)/6_5_eco.odb $(BUILD)/6_6_clock.stamp
	$(call run,$(OPENROAD) flow/macro_clock_vt.tcl,6_6_clock)

# SRAM clocks still outside their window take other sizes of their own
# clock cells (flow/macro_clock_size.tcl), in a folder of its own, where
# eco.tcl's route, check and finish steps then route the changed nets.
# With no change to make, the flavour step's database goes on as it is.
CLOCKSIZE := $(BUILD)/clocksize
clocksize_attempt = sh -c 'if [ -e $(CLOCKSIZE)/clock_size_unchanged ]; then \
	    echo "clocksize: no change"; \
	    elif [ $(1) -eq 1 ] || [ -e $(CLOCKSIZE)/eco_retry ]; then \
	    env FLOW_BUILD=$(CLOCKSIZE) ECO_STEP=route ECO_ATTEMPT=$(1) $(OPENROAD) flow/eco.tcl && \
	    env FLOW_BUILD=$(CLOCKSIZE) ECO_STEP=check ECO_ATTEMPT=$(1) $(OPENROAD) flow/eco.tcl; \
	    else echo "clocksize: attempt $(1) not needed"; fi'

$(BUILD)/6_7_clock.stamp: FORCE
	$(call stamp,$(CLOCKSIZE_HASH))

$(BUILD)/6_7_clock.odb: $(BUILD)/6_6_clock.odb $(BUILD)/6_7_clock.stamp
	@rm -rf $(CLOCKSIZE) && mkdir -p $(CLOCKSIZE)
	cp $(BUILD)/6_6_clock.odb $(CLOCKSIZE)/6_2_drt.odb
	$(call run,env FLOW_BUILD=$(CLOCKSIZE) $(OPENROAD) flow/macro_clock_size.tcl,6_7_clock_size)
	$(call run,$(call clocksize_attempt,1),6_7_clock_attempt1)
	$(call run,$(call clocksize_attempt,2),6_7_clock_attempt2)
	$(call run,$(call clocksize_attempt,3),6_7_clock_attempt3)
	$(call run,$(call clocksize_attempt,4),6_7_clock_attempt4)
	$(call run,$(call clocksize_attempt,5),6_7_clock_attempt5)
	$(call run,sh -c 'if [ -e $(CLOCKSIZE)/clock_size_unchanged ]; then echo "clocksize: no change"; \
	    else env FLOW_BUILD=$(CLOCKSIZE) ECO_STEP=finish $(OPENROAD) flow/eco.tcl; fi',6_7_clock_finish)
	if [ -e $(CLOCKSIZE)/clock_size_unchanged ]; then cp $(CLOCKSIZE)/6_2_drt.odb $@; \
	    else cp $(CLOCKSIZE)/6_3_eco.odb $@; fi

$(BUILD)/6_final.stamp: FORCE
	$(call stamp,$(FINAL_HASH))

# final.tcl writes 6_final.odb, .def and .v; gds.sh streams the GDS.
$(BUILD)/6_final.gds: $(BUILD)/6_7_clock.odb $(BUILD)/6_final.stamp
	$(call run,$(OPENROAD) flow/final.tcl,6_final)
	$(call run,bash flow/gds.sh,6_final_gds)
	$(call run,env IMAGE_STAGE=6_final $(OPENROAD) flow/image.tcl,6_final_image)

# ==========================================================================
# Checks
# ==========================================================================

check: $(BUILD)/4_place.odb
	env CHECK_DB=$(BUILD)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/4_place.odb
	signoff run signoff/sru.toml --early $(BUILD)/4_place.odb --out build/signoff_early -j $(NUM_THREADS)

# The whole sign-off run and the project's own checks on the final design
signoff: $(BUILD)/6_final.gds
	bash scripts/signoff.sh

clean-flow:
	rm -rf $(BUILD)

# ==========================================================================
# Hand-off views
# ==========================================================================

include flow/views.mk
