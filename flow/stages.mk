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
export REPORTS
export QT_QPA_PLATFORM = offscreen
SCRIPTS := $(FLOW_DIR)/scripts
COMMON := $(SCRIPTS)/load.tcl $(SCRIPTS)/rc.tcl $(FLOW_DIR)/config.mk $(FLOW_SDC)

# a stage reads $(1), runs scripts/$(2).tcl and writes its target, and fails on an SDC object that matches nothing
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "stage $(2): $(notdir $(1)) -> $(notdir $@)"
	@cd $(FLOW_ROOT) && STAGE_IN=$(1) STAGE_OUT=$@ openroad -exit -no_init -threads $(NUM_CORES) \
	  $(SCRIPTS)/$(2).tcl > $(LOGS)/$(2).log 2>&1 || { tail -25 $(LOGS)/$(2).log; exit 1; }
	@! grep -E "^\[(WARNING|ERROR) STA-[0-9]+\].*not found" $(LOGS)/$(2).log
	@grep -E "^FLOW-" $(LOGS)/$(2).log || true
endef

# synthesis through the stock flow
.PHONY: synth
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(call content,$(VERILOG_FILES) $(FLOW_DIR)/config.mk $(wildcard $(FLOW_ROOT)/constraints/*.sdc))
	mkdir -p $(WORK_HOME)
	echo "source $(FLOW_SDC)" > $(SDC_FILE)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) VERILOG_FILES="$(VERILOG_FILES)" synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	touch $@

# floorplan with pads, macros, scan flops and power grid
.PHONY: floorplan
floorplan: $(RESULTS)/2_4_pdn.odb

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(call content,$(SCRIPTS)/floorplan.tcl $(SCRIPTS)/pads.tcl $(COMMON))
	$(call run_stage,$<,floorplan)

$(RESULTS)/2_2_macros.odb: $(RESULTS)/2_1_floorplan.odb $(call content,$(SCRIPTS)/macros.tcl $(COMMON))
	$(call run_stage,$<,macros)

$(RESULTS)/2_3_scan.odb: $(RESULTS)/2_2_macros.odb $(call content,$(SCRIPTS)/scan_replace.tcl $(COMMON))
	$(call run_stage,$<,scan_replace)

$(RESULTS)/2_4_pdn.odb: $(RESULTS)/2_3_scan.odb $(call content,$(SCRIPTS)/pdn.tcl $(COMMON))
	$(call run_stage,$<,pdn)

# placement, scan stitching, repair and legalization
.PHONY: place
place: $(RESULTS)/3_place.odb place-timing

$(RESULTS)/3_1_gpl.odb: $(RESULTS)/2_4_pdn.odb $(call content,$(SCRIPTS)/global_place.tcl $(COMMON))
	$(call run_stage,$<,global_place)

$(RESULTS)/3_2_stitch.odb: $(RESULTS)/3_1_gpl.odb $(call content,$(SCRIPTS)/scan_stitch.tcl $(COMMON))
	$(call run_stage,$<,scan_stitch)

$(RESULTS)/3_3_resize.odb: $(RESULTS)/3_2_stitch.odb $(call content,$(SCRIPTS)/resize.tcl $(SCRIPTS)/channel_buffers.tcl $(COMMON))
	$(call run_stage,$<,resize)

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_resize.odb $(call content,$(SCRIPTS)/detail_place.tcl $(COMMON))
	$(call run_stage,$<,detail_place)

.PHONY: place-timing
place-timing: $(REPORTS)/place_timing.txt

# placed timing at the slow corner in every mode, each in a session of its own
MODES = func bist shift capture
$(REPORTS)/place_timing.txt: $(RESULTS)/3_place.odb $(call content,$(SCRIPTS)/report_modes.tcl $(wildcard $(FLOW_ROOT)/constraints/*.sdc))
	@mkdir -p $(LOGS) $(REPORTS)
	@for mode in $(MODES); do \
	  echo "stage report_modes: $$mode"; \
	  ( cd $(FLOW_ROOT) && CORNERS=slow STAGE_IN=$< MODE=$$mode MODE_SDC=$(FLOW_ROOT)/constraints/$$mode.sdc \
	    openroad -exit -no_init -threads $(NUM_CORES) $(SCRIPTS)/report_modes.tcl ) > $(LOGS)/report_$$mode.log 2>&1 \
	    || { tail -25 $(LOGS)/report_$$mode.log; exit 1; }; \
	  ! grep -E "^\[(WARNING|ERROR) STA-[0-9]+\].*not found" $(LOGS)/report_$$mode.log || exit 1; \
	done
	@grep -h "^mode " $(foreach mode,$(MODES),$(REPORTS)/place_timing_$(mode).txt) | tee $@

# global route and channel congestion
.PHONY: groute
groute: $(RESULTS)/5_1_groute.odb

$(RESULTS)/5_1_groute.odb: $(RESULTS)/3_place.odb $(call content,$(SCRIPTS)/global_route.tcl $(COMMON))
	$(call run_stage,$<,global_route)

# floorplan and scan targets held on the placed database
.PHONY: check-floorplan
check-floorplan: $(RESULTS)/3_place.odb
	cd $(FLOW_ROOT) && STAGE_IN=$< openroad -exit -no_init $(FLOW_ROOT)/scripts/check_floorplan.tcl

# the check must fail on a copy with bank 3 flipped to R0, pins away from channel B, and on one whose north
# VDD pad has lost its strap to the ring
.PHONY: check-floorplan-fails
check-floorplan-fails: $(RESULTS)/3_place.odb
	cd $(FLOW_ROOT) && STAGE_IN=$< STAGE_OUT=$(RESULTS)/3_place_flipped.odb \
	  openroad -exit -no_init $(SCRIPTS)/flip_macro.tcl > $(LOGS)/flip_macro.log 2>&1
	cd $(FLOW_ROOT) && ! STAGE_IN=$(RESULTS)/3_place_flipped.odb \
	  openroad -exit -no_init $(FLOW_ROOT)/scripts/check_floorplan.tcl
	cd $(FLOW_ROOT) && STAGE_IN=$< STAGE_OUT=$(RESULTS)/3_place_unstrapped.odb \
	  openroad -exit -no_init $(SCRIPTS)/drop_pad_strap.tcl > $(LOGS)/drop_pad_strap.log 2>&1
	cd $(FLOW_ROOT) && STAGE_IN=$(RESULTS)/3_place_unstrapped.odb \
	  openroad -exit -no_init $(FLOW_ROOT)/scripts/check_floorplan.tcl > $(LOGS)/check_unstrapped.log 2>&1; \
	  status=$$?; grep "^FAIL core supply pads" $(LOGS)/check_unstrapped.log; \
	  test $$status -ne 0 && grep -q "^FAIL core supply pads with no strap to their ring: u_pad_vdd_n$$" $(LOGS)/check_unstrapped.log

# layout pictures for runs/images, made by scripts/images.tcl in an offscreen GUI session
.PHONY: flow-images
flow-images: $(RESULTS)/3_place.odb $(RESULTS)/5_1_groute.odb
	mkdir -p $(FLOW_ROOT)/runs/images
	cd $(FLOW_ROOT) && STAGE_IN=$(RESULTS)/3_place.odb IMAGE_KIND=placed IMAGE=runs/images/placed.png \
	  openroad -gui -no_init $(SCRIPTS)/images.tcl < /dev/null > $(LOGS)/images.log 2>&1
	cd $(FLOW_ROOT) && STAGE_IN=$(RESULTS)/5_1_groute.odb IMAGE_KIND=congestion IMAGE=runs/images/congestion.png \
	  openroad -gui -no_init $(SCRIPTS)/images.tcl < /dev/null >> $(LOGS)/images.log 2>&1
