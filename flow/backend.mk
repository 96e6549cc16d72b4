ifndef BACKEND_STAGES

BACKEND_MAKE := $(MAKE) --no-print-directory -f $(abspath $(lastword $(MAKEFILE_LIST))) BACKEND_STAGES=1

.PHONY: cts route eco final routed-timing routed-image
cts route eco final routed-timing routed-image: place
	$(BACKEND_MAKE) $@

else

SHELL := /bin/bash
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
WORK_HOME := $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

include $(FLOW_DIR)/config.mk
include $(PLATFORM_DIR)/config.mk
include $(FLOW_DIR)/content.mk
export PLATFORM_DIR WORK_HOME FLOW_VARIANT

RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
LOGS := $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
export REPORTS RESULTS
export QT_QPA_PLATFORM = offscreen
SCRIPTS := $(FLOW_DIR)/scripts
COMMON := $(SCRIPTS)/load.tcl $(SCRIPTS)/rc.tcl $(SCRIPTS)/backend.tcl $(FLOW_DIR)/config.mk $(FLOW_SDC) \
          $(FLOW_ROOT)/constraints/queich_usbl.sdc
TEST_SDC := $(FLOW_ROOT)/constraints/shift.sdc $(FLOW_ROOT)/constraints/capture.sdc

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100

# repair after the tree
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 50
export HOLD_SLACK_MARGIN = 0.04
export HOLD_MAX_BUFFER_PERCENT = 10

# global route: any congested edge stops the flow before detailed routing
export GRT_ADJUST_METAL2 = 0.3
export GRT_ADJUST_METAL3 = 0.3
export GRT_ADJUST_UPPER = 0.15
export GRT_CONGESTION_ITERATIONS = 30
export MAX_OVERFLOW = 0
export DETAILED_ROUTE_END_ITERATION = 64
export ANTENNA_ROUNDS = 3
export DIODE_CELL = sg13g2_antennanp
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# a stage reads $(1), runs scripts/$(2).tcl with the settings $(3) and writes its target, and fails on an SDC
# object that matches nothing
stage_log = $(LOGS)/$(2)$(patsubst MODE=%,_%,$(filter MODE=%,$(3))).log
define run_stage
	@mkdir -p $(LOGS) $(REPORTS) $(RESULTS)
	@echo "stage $(2): $(notdir $(1)) -> $(notdir $@)"
	@cd $(FLOW_ROOT) && STAGE_IN=$(1) STAGE_OUT=$@ $(3) /usr/bin/time -f "FLOW-TIME $(2) %e s %M kB" \
	  openroad -exit -no_init -threads $(or $(STAGE_THREADS),$(NUM_CORES)) \
	  $(SCRIPTS)/$(2).tcl > $(stage_log) 2>&1 || { tail -25 $(stage_log); exit 1; }
	@! grep -E "^\[(WARNING|ERROR) STA-[0-9]+\].*not found" $(stage_log)
	@grep -E "^FLOW-" $(stage_log) || true
endef

.PHONY: cts route eco final routed-timing routed-image
cts: $(RESULTS)/4_2_repair.odb
route: $(RESULTS)/5_3_antenna.odb
eco: $(RESULTS)/5_4_eco.odb
final: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds

# the database and the GDS apart, so that a round's GDS can be written beside the next round's parasitics
.PHONY: final-db final-gds
final-db: $(RESULTS)/6_final.odb
final-gds: $(RESULTS)/6_final.gds

$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_place.odb $(call content,$(SCRIPTS)/cts.tcl $(COMMON))
	$(call run_stage,$<,cts)

$(RESULTS)/4_2_repair.odb: $(RESULTS)/4_1_cts.odb $(call content,$(SCRIPTS)/post_cts.tcl $(COMMON))
	$(call run_stage,$<,post_cts)

# hold in the test modes, each in a session of its own constraints, after the functional repair
$(RESULTS)/4_3_shift.odb: $(RESULTS)/4_2_repair.odb $(call content,$(SCRIPTS)/test_hold.tcl $(TEST_SDC) $(COMMON))
	$(call run_stage,$<,test_hold,MODE=shift MODE_SDC=$(FLOW_ROOT)/constraints/shift.sdc)

$(RESULTS)/4_4_capture.odb: $(RESULTS)/4_3_shift.odb $(call content,$(SCRIPTS)/test_hold.tcl $(TEST_SDC) $(COMMON))
	$(call run_stage,$<,test_hold,MODE=capture MODE_SDC=$(FLOW_ROOT)/constraints/capture.sdc)

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_4_capture.odb $(call content,$(SCRIPTS)/route_global.tcl $(COMMON))
	$(call run_stage,$<,route_global)

# Detailed routing of base at 14 threads gave wires identical to those at 8 (run r10b), so it takes the cores
# that nothing else uses while it runs.
$(RESULTS)/5_2_route.odb: STAGE_THREADS = 14
$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb $(call content,$(SCRIPTS)/route.tcl $(COMMON))
	$(call run_stage,$<,route)

$(RESULTS)/5_3_antenna.odb: $(RESULTS)/5_2_route.odb $(call content,$(SCRIPTS)/antenna.tcl $(COMMON))
	$(call run_stage,$<,antenna)

# Setup and hold repaired on the extracted wires, touched nets routed again. The variant eco starts instead from
# the base variant's final database and the sign-off run's parasitics of it (make signoff runs them all): hold in
# shift and capture first, then the functional repair. A second round, the variant eco2, starts from eco and its
# own sign-off run.
ifneq ($(filter eco eco2,$(FLOW_VARIANT)),)
ECO_FROM := $(if $(filter eco,$(FLOW_VARIANT)),base,eco)
export ECO_ROUND := $(if $(filter eco,$(FLOW_VARIANT)),1,2)
BASE_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_FROM)
SIGNOFF_PARASITICS := $(FLOW_ROOT)/build/signoff/$(ECO_FROM)/parasitics
export SIGNOFF_PARASITICS
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.1

$(RESULTS)/5_4_shift.odb: $(BASE_RESULTS)/6_final.odb $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef \
                          $(call content,$(SCRIPTS)/test_hold.tcl $(TEST_SDC) $(COMMON))
	$(call run_stage,$<,test_hold,MODE=shift MODE_SDC=$(FLOW_ROOT)/constraints/shift.sdc)

$(RESULTS)/5_4_capture.odb: $(RESULTS)/5_4_shift.odb $(call content,$(SCRIPTS)/test_hold.tcl $(TEST_SDC) $(COMMON))
	$(call run_stage,$<,test_hold,MODE=capture MODE_SDC=$(FLOW_ROOT)/constraints/capture.sdc)

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_4_capture.odb $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef \
                        $(call content,$(SCRIPTS)/eco_signoff.tcl $(COMMON))
	$(call run_stage,$<,eco_signoff)
else ifeq ($(FLOW_VARIANT),eco3)
# The third round, eco3, starts from eco2 and its sign-off run, and repairs slew and capacitance with margins.
BASE_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco2
SIGNOFF_PARASITICS := $(FLOW_ROOT)/build/signoff/eco2/parasitics
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.1
export ECO_SLEW_MARGIN = 25
export ECO_CAP_MARGIN = 25

$(RESULTS)/5_4_eco.odb: export SIGNOFF_PARASITICS := $(SIGNOFF_PARASITICS)
$(RESULTS)/5_4_eco.odb: $(BASE_RESULTS)/6_final.odb $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef \
                        $(call content,$(SCRIPTS)/eco_electrical.tcl $(COMMON))
	$(call run_stage,$<,eco_electrical)
else ifneq ($(filter eco_1p1 eco_1p2 eco_1p3,$(FLOW_VARIANT)),)
# Release 1.1 is a functional ECO on release 1.0's signed-off layout, planned by eco/cone_patch.py; its stage
# scripts live with the patches in eco/. The ECO stage leaves the nets whose pins changed unrouted and lists
# them, a scratch session routes them around every other net's wires, and only their wires and any new
# diodes are copied back. Release 1.2 is a functional ECO on release 1.1's layout in the same three stages,
# whose first stage puts latches between the TAP's tdo registers and the pad (eco/tdo_latch.tcl). Release 1.3
# adds antenna diodes at the SRAM macros' pins to release 1.2's layout in the same way (eco/sram_diodes.tcl).
ifeq ($(FLOW_VARIANT),eco_1p1)
BASE_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco3
export ECO_PLAN := $(FLOW_ROOT)/build/eco/plan.json
export ECO_PREFIX := eco11_
export SIGNOFF_PARASITICS := $(FLOW_ROOT)/build/signoff/eco3/parasitics
ECO_STAGE := eco_functional
ECO_INPUTS := $(ECO_PLAN)
HOP_FLOPS := u_core/u_host/drop_irq_enable_q* u_core/u_host/record_dropped_q*
HOP_PARASITICS := $(FLOW_ROOT)/build/signoff/queich_usbl_eco/parasitics
else ifeq ($(FLOW_VARIANT),eco_1p2)
BASE_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco_1p1
export ECO_PREFIX := eco12_
ECO_STAGE := tdo_latch
ECO_INPUTS :=
else
BASE_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco_1p2
ECO_STAGE := sram_diodes
ECO_INPUTS :=
ECO_SCRIPTS := $(FLOW_ROOT)/eco/held_list.tcl
endif
ROUTE_NETS := $(RESULTS)/5_4_placed_nets.txt
ROUTE_CELLS := $(RESULTS)/5_4_placed_cells.txt

$(RESULTS)/5_4_placed.odb: SCRIPTS := $(FLOW_ROOT)/eco
$(RESULTS)/5_4_placed.odb: $(BASE_RESULTS)/6_final.odb $(ECO_INPUTS) \
                           $(call content,$(FLOW_ROOT)/eco/$(ECO_STAGE).tcl $(ECO_SCRIPTS) $(COMMON))
	$(call run_stage,$<,$(ECO_STAGE))

$(RESULTS)/5_4_held.odb: SCRIPTS := $(FLOW_ROOT)/eco
$(RESULTS)/5_4_held.odb: $(RESULTS)/5_4_placed.odb \
                         $(call content,$(FLOW_ROOT)/eco/held_route.tcl $(FLOW_DIR)/scripts/load.tcl $(FLOW_DIR)/config.mk)
	$(call run_stage,$(RESULTS)/5_4_placed.def,held_route,ROUTE_NETS=$(ROUTE_NETS) ROUTE_CELLS=$(ROUTE_CELLS))

$(RESULTS)/5_4_eco.odb: SCRIPTS := $(FLOW_ROOT)/eco
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_4_held.odb $(call content,$(FLOW_ROOT)/eco/splice_routes.tcl $(COMMON))
	$(call run_stage,$(RESULTS)/5_4_placed.odb,splice_routes,ROUTE_NETS=$(ROUTE_NETS) ROUTE_CELLS=$(ROUTE_CELLS) ROUTED_DB=$<)

# nets whose wires differ from the layout the ECO starts from, for the run record; fails on any net outside the
# listed ones
.PHONY: rerouted-nets
rerouted-nets: $(RESULTS)/6_final.odb
	@mkdir -p $(REPORTS)
	set -o pipefail; cd $(FLOW_ROOT) && BEFORE_DB=$(BASE_RESULTS)/6_final.odb AFTER_DB=$< ROUTE_NETS=$(ROUTE_NETS) \
	  openroad -exit -no_init $(FLOW_ROOT)/eco/rerouted_nets.tcl | grep "^rerouted_nets:" | tee $(REPORTS)/rerouted_nets.txt

# shift-mode slack of the hops into and out of release 1.1's new scan flops, on the ECO sign-off run's parasitics
.PHONY: scan-hops
scan-hops: $(RESULTS)/6_final.odb
	cd $(FLOW_ROOT) && STAGE_IN=$< MODE_SDC=$(FLOW_ROOT)/constraints/shift.sdc \
	  SIGNOFF_PARASITICS=$(HOP_PARASITICS) HOP_REPORT=$(REPORTS)/scan_hops.txt HOP_FLOPS="$(HOP_FLOPS)" \
	  openroad -exit -no_init -threads 4 $(FLOW_ROOT)/eco/scan_hops.tcl
else
$(RESULTS)/5_3_antenna.spef: $(RESULTS)/5_3_antenna.odb $(call content,$(SCRIPTS)/extract.tcl)
	$(call run_stage,$<,extract)

$(RESULTS)/5_4_eco.odb: export ECO_SPEF = $(RESULTS)/5_3_antenna.spef
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_antenna.odb $(RESULTS)/5_3_antenna.spef $(call content,$(SCRIPTS)/eco.tcl $(COMMON))
	$(call run_stage,$<,eco)

endif

$(RESULTS)/5_5_antenna.odb: $(RESULTS)/5_4_eco.odb $(call content,$(SCRIPTS)/antenna_after_eco.tcl $(SCRIPTS)/antenna.tcl $(COMMON))
	$(call run_stage,$<,antenna_after_eco)

$(RESULTS)/6_final.odb: $(RESULTS)/5_5_antenna.odb $(call content,$(SCRIPTS)/finish.tcl $(COMMON))
	$(call run_stage,$<,finish)

# GDS from the final DEF and the kit's cell, pad and macro layouts, with seal ring, Activ, GatPoly and Metal1 fill
# tiles, the kit's metal fill, and Metal2 to Metal5 fill bars between the wires
KIT_ENV = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_KLAYOUT = klayout -n sg13g2 -zz
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
DIE_WIDTH = $(word 3,$(DIE_AREA))
DIE_HEIGHT = $(word 4,$(DIE_AREA))
KEEPOUT_BOX = $(shell echo $(CORE_AREA) $(KEEPOUT_SIDE) | awk '{print $$3 - $$5, $$4 - $$5, $$3, $$4}')

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(call content,$(SCRIPTS)/gds.py $(SCRIPTS)/fill.py $(SCRIPTS)/fill_metal.py)
	@mkdir -p $(LOGS)
	@echo "stage gds: 6_final.def -> 6_final.gds"
	@$(KIT_ENV) /usr/bin/time -f "FLOW-TIME gds %e s %M kB" $(KIT_KLAYOUT) -r $(SCRIPTS)/gds.py \
	  -rd def_file=$(RESULTS)/6_final.def -rd top=$(DESIGN_NAME) -rd tech_file=$(KLAYOUT_TECH_FILE) \
	  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd die_width=$(DIE_WIDTH) -rd die_height=$(DIE_HEIGHT) -rd keepout="$(KEEPOUT_BOX)" \
	  -rd out_file=$(RESULTS)/6_1_sealed.gds \
	  > $(LOGS)/gds.log 2>&1 || { tail -25 $(LOGS)/gds.log; exit 1; }
	@grep -E "^gds:|FLOW-TIME" $(LOGS)/gds.log
	@echo "stage fill_tiles: 6_1_sealed.gds -> 6_2_tiles.gds"
	@/usr/bin/time -f "FLOW-TIME fill_tiles %e s %M kB" klayout -zz -r $(SCRIPTS)/fill.py \
	  -rd in_file=$(RESULTS)/6_1_sealed.gds -rd out_file=$(RESULTS)/6_2_tiles.gds -rd top=$(DESIGN_NAME) \
	  > $(LOGS)/fill_tiles.log 2>&1 || { tail -25 $(LOGS)/fill_tiles.log; exit 1; }
	@grep -E "^fill:|FLOW-TIME" $(LOGS)/fill_tiles.log
	@echo "stage fill: 6_2_tiles.gds -> 6_3_filled.gds"
	@$(KIT_ENV) /usr/bin/time -f "FLOW-TIME fill %e s %M kB" $(KIT_KLAYOUT) \
	  -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py \
	  -rd output_file=$(RESULTS)/6_3_filled.gds -rd no_activ $(RESULTS)/6_2_tiles.gds > $(LOGS)/fill.log 2>&1 \
	  || { rm -f $(RESULTS)/6_3_filled.gds; tail -25 $(LOGS)/fill.log; exit 1; }
	@grep -E "FLOW-TIME" $(LOGS)/fill.log
	@test -s $(RESULTS)/6_3_filled.gds
	@echo "stage fill_metal: 6_3_filled.gds -> 6_final.gds"
	@/usr/bin/time -f "FLOW-TIME fill_metal %e s %M kB" klayout -zz -r $(SCRIPTS)/fill_metal.py \
	  -rd in_file=$(RESULTS)/6_3_filled.gds -rd out_file=$@ -rd top=$(DESIGN_NAME) \
	  > $(LOGS)/fill_metal.log 2>&1 || { rm -f $@; tail -25 $(LOGS)/fill_metal.log; exit 1; }
	@grep -E "^fill_metal:|FLOW-TIME" $(LOGS)/fill_metal.log
	@test -s $@

.PHONY: keepout-box
keepout-box:
	@echo $(KEEPOUT_BOX)

# the floorplan check (scripts/check_floorplan.tcl) on the final database: keep-out, pads, macros, read registers,
# chains and routing layers after every ECO round
.PHONY: check-floorplan-final
check-floorplan-final: $(RESULTS)/6_final.odb
	cd $(FLOW_ROOT) && STAGE_IN=$< openroad -exit -no_init $(FLOW_ROOT)/scripts/check_floorplan.tcl

# routed timing at the slow and fast corners in every mode, from parasitics extracted once
MODES = func bist shift capture
$(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb $(call content,$(SCRIPTS)/extract.tcl)
	$(call run_stage,$<,extract)

routed-timing: $(REPORTS)/routed_timing.txt

$(REPORTS)/routed_timing.txt: $(RESULTS)/6_final.spef $(call content,$(SCRIPTS)/routed_timing.tcl $(wildcard $(FLOW_ROOT)/constraints/*.sdc))
	@for mode in $(MODES); do \
	  echo "stage routed_timing: $$mode"; \
	  ( cd $(FLOW_ROOT) && STAGE_IN=$(RESULTS)/6_final.odb SPEF=$< MODE=$$mode MODE_SDC=$(FLOW_ROOT)/constraints/$$mode.sdc \
	    openroad -exit -no_init -threads $(NUM_CORES) $(SCRIPTS)/routed_timing.tcl ) > $(LOGS)/routed_$$mode.log 2>&1 \
	    || { tail -25 $(LOGS)/routed_$$mode.log; exit 1; }; \
	  ! grep -E "^\[(WARNING|ERROR) STA-[0-9]+\].*not found" $(LOGS)/routed_$$mode.log || exit 1; \
	done
	@cat $(foreach mode,$(MODES),$(REPORTS)/routed_timing_$(mode).txt) | tee $@

# a picture of the routed chip for the run records, or of IMAGE_AREA (um) into IMAGE
IMAGE ?= runs/images/routed.png
routed-image: $(RESULTS)/6_final.odb
	mkdir -p $(FLOW_ROOT)/runs/images
	cd $(FLOW_ROOT) && STAGE_IN=$< IMAGE=$(IMAGE) IMAGE_AREA="$(IMAGE_AREA)" \
	  openroad -gui -no_init $(SCRIPTS)/routed_image.tcl < /dev/null > $(LOGS)/routed_image.log 2>&1

endif
