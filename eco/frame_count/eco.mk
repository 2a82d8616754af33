# ==========================================================================
# eco.mk : frame counter ECO on the v1.0 database
# ==========================================================================

# Read after the Makefile, whose BUILD, LOGS, hash_of, stamp and run it
# uses. The patches apply to a copy of the sources in build/, so the v1.0
# sources and scripts stay as they are.

FC_DIR     := eco/frame_count
FC_OUT     := build/frame_count
FC_SRC     := $(FC_OUT)/src
FC_BUILD   := $(FC_OUT)/flow
FC_REPAIR  := $(FC_OUT)/repair
FC_PATCHES := $(sort $(wildcard $(FC_DIR)/*.patch))
FC_COPIED  := $(sort $(wildcard rtl/*.sv rtl/sram/*.v tb/*.sv model/*.py) $(RTL))

FC_SOURCE_HASH := $(call hash_of,$(FC_PATCHES) $(FC_COPIED),$(FC_PATCHES))

.PHONY: eco-source

eco-source: $(FC_SRC)/patched

$(FC_OUT)/source.stamp: FORCE
	@mkdir -p $(FC_OUT)
	@echo $(FC_SOURCE_HASH) | cmp -s - $@ || echo $(FC_SOURCE_HASH) > $@

# Patched copy
$(FC_SRC)/patched: $(FC_OUT)/source.stamp
	@rm -rf $(FC_SRC) && mkdir -p $(FC_SRC)
	@cp -r rtl tb model $(FC_SRC)/
	@for patch in $(FC_PATCHES); do \
	    echo "eco-source: $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(FC_SRC) < $$patch || exit 1; \
	done
	@touch $@

# ==========================================================================
# Synthesis of the patched copy
# ==========================================================================

# Synthesis reads only the file list of the design file, as in the Makefile
FC_RTL         := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FC_DIR)/design.json"))["files"]))')
FC_SYNTH_HASH  := $(call hash_of,flow/synth.tcl,$(FC_SOURCE_HASH) $(FC_RTL) $(CLOCK_PERIOD_PS))
FC_CONES_HASH  := $(call hash_of,$(FC_DIR)/cones.py,)
FC_STAGE_HASH  := $(call hash_of,$(FC_DIR)/stage.tcl $(FC_DIR)/spef_mix.py flow/common.tcl flow/clock.tcl flow/scan.tcl $(SDC_FILE),$(STAGE_THREADS))
FC_ROUTE_HASH  := $(call hash_of,flow/common.tcl flow/clock.tcl flow/eco.tcl $(FC_DIR)/route.tcl $(FC_DIR)/unblock.tcl $(SDC_FILE),$(STAGE_THREADS))
FC_REPAIR_HASH := $(call hash_of,flow/common.tcl flow/clock.tcl flow/eco.tcl flow/eco_round2.tcl $(FC_DIR)/repair.tcl $(FC_DIR)/stage.tcl $(FC_DIR)/route.tcl $(FC_DIR)/unblock.tcl $(SDC_FILE),$(STAGE_THREADS))
FC_FINAL_HASH  := $(call hash_of,flow/common.tcl flow/final.tcl flow/gds.sh,$(STAGE_THREADS))
FC_LOGS        := $(FC_BUILD)/logs

.PHONY: eco-synth eco-patch eco-stage eco-route eco-repair eco-final

eco-synth: $(FC_BUILD)/1_synth.v
eco-patch: $(FC_BUILD)/patch.tcl
eco-stage: $(FC_BUILD)/eco_full.def
eco-route: $(FC_BUILD)/6_4_eco.odb
eco-repair: $(FC_REPAIR)/6_4_eco.odb
eco-final: $(FC_REPAIR)/6_final.gds

define fc_stamp
	@mkdir -p $(FC_BUILD) $(FC_LOGS)
	@echo $(1) | cmp -s - $@ || echo $(1) > $@
endef

define fc_run
	@echo "$(2): $(1)"
	@/usr/bin/time -f "%e s elapsed, %M kB peak" -o $(FC_LOGS)/$(2).time $(1) > $(FC_LOGS)/$(2).log 2>&1 \
	    || (tail -n 30 $(FC_LOGS)/$(2).log; exit 1)
	@cat $(FC_LOGS)/$(2).time
endef

$(FC_BUILD)/1_synth.stamp: $(FC_SRC)/patched FORCE
	$(call fc_stamp,$(FC_SYNTH_HASH))

$(FC_BUILD)/1_synth.v: $(FC_BUILD)/1_synth.stamp
	$(call fc_run,env FLOW_BUILD=$(FC_BUILD) DESIGN_JSON=$(FC_DIR)/design.json yosys -c flow/synth.tcl,1_synth)

# ==========================================================================
# Patch of the v1.0 database
# ==========================================================================

$(FC_BUILD)/cones.stamp: FORCE
	$(call fc_stamp,$(FC_CONES_HASH))

FC_LEFS := $(FLOW_HOME)/platforms/asap7/lef

# The cones of the changed and added registers, as odb commands
$(FC_BUILD)/patch.tcl: $(FC_BUILD)/1_synth.v $(BUILD)/6_final.gds $(FC_BUILD)/cones.stamp
	$(call fc_run,python3 $(FC_DIR)/cones.py --base-synth $(BUILD)/1_synth.v --new-synth $(FC_BUILD)/1_synth.v \
	    --layout $(BUILD)/6_final.v --lef $(FC_LEFS)/asap7sc7p5t_28_L_1x_220121a.lef \
	    --lef $(FC_LEFS)/asap7sc7p5t_28_R_1x_220121a.lef --lef $(FC_LEFS)/asap7sc7p5t_28_SL_1x_220121a.lef \
	    --lef $(FC_LEFS)/fakeram_256x128.lef --lef $(FC_LEFS)/fakeram_256x64.lef --lef $(FC_LEFS)/fakeram7_256x32.lef \
	    --out $@ --report $(FC_BUILD)/reports/cones.txt,cones)

$(FC_BUILD)/stage.stamp: FORCE
	$(call fc_stamp,$(FC_STAGE_HASH))

# New cells placed, clocked and stitched, with the changed nets unrouted
$(FC_BUILD)/eco_full.def: $(FC_BUILD)/patch.tcl $(FC_BUILD)/stage.stamp
	$(call fc_run,env FLOW_BUILD=$(FC_BUILD) FC_START=$(BUILD)/6_final.odb FC_PATCH=$(FC_BUILD)/patch.tcl \
	    $(OPENROAD) $(FC_DIR)/stage.tcl,6_1_stage)

# ==========================================================================
# Routing of the changed nets, fill and GDS
# ==========================================================================

# The repair stage's route, check and finish steps, in this folder (the
# route step through route.tcl, which holds the patches of nearby wires). The
# ECO's nets lie denser than a repair round's, so the route and check pair
# may repeat seven times.
$(FC_BUILD)/route.stamp: FORCE
	$(call fc_stamp,$(FC_ROUTE_HASH))

fc_attempt = sh -c 'if [ -e $(FC_BUILD)/eco_retry ]; then \
	    env FLOW_BUILD=$(FC_BUILD) ECO_STEP=route ECO_ATTEMPT=$(1) $(OPENROAD) $(FC_DIR)/route.tcl && \
	    env FLOW_BUILD=$(FC_BUILD) ECO_STEP=check ECO_ATTEMPT=$(1) $(OPENROAD) flow/eco.tcl; \
	    else echo "eco: attempt $(1) not needed"; fi'

$(FC_BUILD)/6_4_eco.odb: $(FC_BUILD)/eco_full.def $(FC_BUILD)/route.stamp
	@rm -f $(FC_BUILD)/eco_retry $(FC_BUILD)/eco_nets_added.txt $(FC_BUILD)/eco_routed.def
	$(call fc_run,env FLOW_BUILD=$(FC_BUILD) ECO_STEP=route ECO_ATTEMPT=1 $(OPENROAD) $(FC_DIR)/route.tcl,6_2_route1)
	$(call fc_run,env FLOW_BUILD=$(FC_BUILD) ECO_STEP=check ECO_ATTEMPT=1 $(OPENROAD) flow/eco.tcl,6_2_check1)
	$(call fc_run,$(call fc_attempt,2),6_2_attempt2)
	$(call fc_run,$(call fc_attempt,3),6_2_attempt3)
	$(call fc_run,$(call fc_attempt,4),6_2_attempt4)
	$(call fc_run,$(call fc_attempt,5),6_2_attempt5)
	$(call fc_run,$(call fc_attempt,6),6_2_attempt6)
	$(call fc_run,$(call fc_attempt,7),6_2_attempt7)
	$(call fc_run,$(call fc_attempt,8),6_2_attempt8)
	$(call fc_run,env FLOW_BUILD=$(FC_BUILD) ECO_STEP=finish $(OPENROAD) flow/eco.tcl,6_2_finish)
	$(call fc_run,env FLOW_BUILD=$(FC_BUILD) $(OPENROAD) $(FC_DIR)/unblock.tcl,6_2_unblock)

# ==========================================================================
# Repair round on the routed ECO
# ==========================================================================

# repair.tcl repairs the routed ECO at sign-off's extraction of it, as the
# v1.0 repair stage's second round does, in a folder of its own, where the
# route (route.tcl), check and finish steps and the removal of the
# obstructions then run. The final step follows in that folder.
$(FC_REPAIR)/repair.stamp: FORCE
	@mkdir -p $(FC_REPAIR)
	@echo $(FC_REPAIR_HASH) | cmp -s - $@ || echo $(FC_REPAIR_HASH) > $@

fc_repair_attempt = sh -c 'if [ -e $(FC_REPAIR)/eco_retry ]; then \
	    env FLOW_BUILD=$(FC_REPAIR) ECO_STEP=route ECO_ATTEMPT=$(1) $(OPENROAD) $(FC_DIR)/route.tcl && \
	    env FLOW_BUILD=$(FC_REPAIR) ECO_STEP=check ECO_ATTEMPT=$(1) $(OPENROAD) flow/eco.tcl; \
	    else echo "eco: attempt $(1) not needed"; fi'

FC_REPAIR_LOGS := $(FC_REPAIR)/logs
define fc_repair_run
	@mkdir -p $(FC_REPAIR_LOGS)
	@echo "$(2): $(1)"
	@/usr/bin/time -f "%e s elapsed, %M kB peak" -o $(FC_REPAIR_LOGS)/$(2).time $(1) > $(FC_REPAIR_LOGS)/$(2).log 2>&1 \
	    || (tail -n 30 $(FC_REPAIR_LOGS)/$(2).log; exit 1)
	@cat $(FC_REPAIR_LOGS)/$(2).time
endef

$(FC_REPAIR)/6_4_eco.odb: $(FC_BUILD)/6_4_eco.odb $(BUILD)/6_final.gds $(FC_REPAIR)/repair.stamp
	@find $(FC_REPAIR) -mindepth 1 -maxdepth 1 ! -name repair.stamp -exec rm -rf {} +
	$(call fc_repair_run,env FLOW_BUILD=$(FC_REPAIR) FC_INPUT=$(FC_BUILD) FC_BASE_NETLIST=$(BUILD)/6_final.v \
	    $(OPENROAD) $(FC_DIR)/repair.tcl,6_5_repair)
	$(call fc_repair_run,env FLOW_BUILD=$(FC_REPAIR) ECO_STEP=route ECO_ATTEMPT=1 $(OPENROAD) $(FC_DIR)/route.tcl,6_5_route1)
	$(call fc_repair_run,env FLOW_BUILD=$(FC_REPAIR) ECO_STEP=check ECO_ATTEMPT=1 $(OPENROAD) flow/eco.tcl,6_5_check1)
	$(call fc_repair_run,$(call fc_repair_attempt,2),6_5_attempt2)
	$(call fc_repair_run,$(call fc_repair_attempt,3),6_5_attempt3)
	$(call fc_repair_run,$(call fc_repair_attempt,4),6_5_attempt4)
	$(call fc_repair_run,$(call fc_repair_attempt,5),6_5_attempt5)
	$(call fc_repair_run,env FLOW_BUILD=$(FC_REPAIR) ECO_STEP=finish $(OPENROAD) flow/eco.tcl,6_5_finish)
	$(call fc_repair_run,env FLOW_BUILD=$(FC_REPAIR) $(OPENROAD) $(FC_DIR)/unblock.tcl,6_5_unblock)

$(FC_REPAIR)/6_final.stamp: FORCE
	@mkdir -p $(FC_REPAIR)
	@echo $(FC_FINAL_HASH) | cmp -s - $@ || echo $(FC_FINAL_HASH) > $@

# The v1.0 final step fills the free sites again and streams the GDS
$(FC_REPAIR)/6_final.gds: $(FC_REPAIR)/6_4_eco.odb $(FC_REPAIR)/6_final.stamp
	$(call fc_repair_run,env FLOW_BUILD=$(FC_REPAIR) $(OPENROAD) flow/final.tcl,6_final)
	$(call fc_repair_run,env FLOW_BUILD=$(FC_REPAIR) bash flow/gds.sh,6_final_gds)
	$(call fc_repair_run,env FLOW_BUILD=$(FC_REPAIR) IMAGE_STAGE=6_final $(OPENROAD) flow/image.tcl,6_final_image)

signoff: $(FC_REPAIR)/6_final.gds
