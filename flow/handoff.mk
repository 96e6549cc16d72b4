ifndef HANDOFF_STAGES

# The views come from the layout that the sign-off configuration judges, its [vars] variant and stage, and from
# that sign-off run's own parasitics. No layout is built here: make signoff builds and judges it first.
HANDOFF_CONFIG := $(or $(SIGNOFF_CONFIG),signoff/queich_usbl.toml)
HANDOFF_MAKE := $(MAKE) --no-print-directory -f $(abspath $(lastword $(MAKEFILE_LIST))) HANDOFF_STAGES=1 \
                HANDOFF_CONFIG=$(HANDOFF_CONFIG)

.PHONY: handoff handoff-readback-timing handoff-readback-gds pinout scan-chains
handoff handoff-readback-timing handoff-readback-gds:
	$(HANDOFF_MAKE) $@

# the pinout document, from the same database, and the scan chains' segments for the test document
pinout:
	timeout 300 openroad -python -exit scripts/pinout.py

scan-chains:
	timeout 600 $(or $(PYTHON),python3) scripts/scan_chains.py

else

SHELL := /bin/bash
HANDOFF_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(HANDOFF_FLOW_DIR)/..)
WORK_HOME := $(FLOW_ROOT)/build/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

include $(HANDOFF_FLOW_DIR)/config.mk
include $(PLATFORM_DIR)/config.mk
include $(HANDOFF_FLOW_DIR)/content.mk
export PLATFORM_DIR WORK_HOME
export QT_QPA_PLATFORM = offscreen

# content stamps reached through the pattern rules below are shared with the flow and must never be deleted
.SECONDARY:

# variant, stage, corners and modes as the sign-off configuration names them
HANDOFF_TOML := $(FLOW_ROOT)/$(HANDOFF_CONFIG)
toml_var = $(shell sed -n '/^\[vars\]/,/^\[/s/^$(1) *= *"\([^"]*\)".*/\1/p' $(HANDOFF_TOML))
toml_names = $(shell awk '/^\[/{table = $$0} table == "[[$(1)]]" && /^name *=/{gsub(/"/, "", $$3); print $$3}' \
               $(HANDOFF_TOML))
HANDOFF_VARIANT := $(call toml_var,variant)
HANDOFF_STAGE := $(call toml_var,final)
CORNER_NAMES := $(call toml_names,corner)
MODES := $(call toml_names,mode)
ifeq ($(and $(HANDOFF_VARIANT),$(HANDOFF_STAGE),$(CORNER_NAMES),$(MODES)),)
$(error $(HANDOFF_CONFIG) names no variant, stage, corner or mode)
endif

# the sign-off run of that configuration, by default in the folder that signoff run gives it
HANDOFF_SIGNOFF ?= $(FLOW_ROOT)/build/signoff/$(basename $(notdir $(HANDOFF_CONFIG)))
SIGNOFF_REPORT = $(HANDOFF_SIGNOFF)/report.json
SIGNOFF_PARASITICS = $(HANDOFF_SIGNOFF)/parasitics

RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(HANDOFF_VARIANT)
LOGS := $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(HANDOFF_VARIANT)
SCRIPTS := $(HANDOFF_FLOW_DIR)/scripts
FINAL_DB = $(RESULTS)/$(HANDOFF_STAGE).odb
FINAL_GDS = $(RESULTS)/$(HANDOFF_STAGE).gds
CONSTRAINTS = $(FLOW_ROOT)/constraints

HANDOFF_DIR ?= $(FLOW_ROOT)/build/handoff
HANDOFF_THREADS ?= 4
READBACK_DIR ?= $(FLOW_ROOT)/build/checks/handoff_readback

# views
GDS_VIEW = $(HANDOFF_DIR)/$(DESIGN_NAME).gds
ABSTRACT_VIEWS = $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/$(DESIGN_NAME).pg.v
LIBERTY_VIEWS = $(foreach corner,$(CORNER_NAMES),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib)
SPEF_VIEWS = $(foreach corner,$(CORNER_NAMES),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef)
SDC_VIEWS = $(foreach mode,$(MODES),$(HANDOFF_DIR)/sdc/$(mode).sdc) $(HANDOFF_DIR)/sdc/$(DESIGN_NAME).sdc
SOURCE_RECORD = $(HANDOFF_DIR)/SOURCE

.PHONY: handoff
handoff: $(SOURCE_RECORD) $(GDS_VIEW) $(ABSTRACT_VIEWS) $(LIBERTY_VIEWS) $(SPEF_VIEWS) $(SDC_VIEWS)
	@ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/sdc | grep -v "^total"

# The sign-off run must have judged exactly this database and GDS, or the views would describe another layout.
# The record is written again on every call, and the views follow it only when its content changes.
.PHONY: .handoff-source
$(SOURCE_RECORD): .handoff-source
	@mkdir -p $(@D)
	@test -s $(SIGNOFF_REPORT) || { echo "handoff: no sign-off report $(SIGNOFF_REPORT)"; exit 1; }
	@{ echo "variant $(HANDOFF_VARIANT)"; echo "signoff $(SIGNOFF_REPORT:$(FLOW_ROOT)/%=%)"; \
	   for file in $(FINAL_DB) $(FINAL_GDS); do \
	     sum=$$(sha256sum $$file | cut -d' ' -f1) || exit 1; \
	     grep -q "\"$${file#$(FLOW_ROOT)/}\": \"$$sum\"" $(SIGNOFF_REPORT) \
	       || { echo "handoff: $$file is not the file that $(SIGNOFF_REPORT) judged" >&2; exit 1; }; \
	     echo "$${file#$(FLOW_ROOT)/} $$sum"; \
	   done; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@cat $@

# an openroad session of scripts/handoff.tcl for view $(1) at corner $(2), with more settings in $(3)
define run_handoff
	@mkdir -p $(HANDOFF_DIR) $(LOGS)
	@echo "handoff $(1)$(2:%= %): $(notdir $(FINAL_DB)) -> $(notdir $@)"
	@cd $(FLOW_ROOT) && STAGE_IN=$(FINAL_DB) HANDOFF_DIR=$(HANDOFF_DIR) VIEW=$(1) CORNER=$(2) $(3) \
	  /usr/bin/time -f "FLOW-TIME handoff_$(1)$(2:%=_%) %e s %M kB" \
	  openroad -exit -no_init -threads $(HANDOFF_THREADS) $(SCRIPTS)/handoff.tcl > $(LOGS)/handoff_$(1)$(2:%=_%).log 2>&1 \
	  || { tail -25 $(LOGS)/handoff_$(1)$(2:%=_%).log; exit 1; }
	@! grep -E "^\[(WARNING|ERROR) STA-[0-9]+\].*not found" $(LOGS)/handoff_$(1)$(2:%=_%).log
	@grep -E "^FLOW-" $(LOGS)/handoff_$(1)$(2:%=_%).log || true
endef

$(GDS_VIEW): $(SOURCE_RECORD)
	cp $(FINAL_GDS) $@

$(ABSTRACT_VIEWS) &: $(SOURCE_RECORD) $(call content,$(SCRIPTS)/handoff.tcl)
	$(call run_handoff,abstract)

# functional mode, one corner a session, on the sign-off run's parasitics of that corner
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(SOURCE_RECORD) $(SIGNOFF_PARASITICS)/%.spef \
                                     $(call content,$(SCRIPTS)/handoff.tcl $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/$(DESIGN_NAME).sdc)
	$(call run_handoff,liberty,$*,LIBERTY=$@ SPEF=$(SIGNOFF_PARASITICS)/$*.spef MODE_SDC=$(CONSTRAINTS)/func.sdc)

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: $(SOURCE_RECORD) $(SIGNOFF_PARASITICS)/%.spef
	cp $(SIGNOFF_PARASITICS)/$*.spef $@

# each mode's file sources the shared one beside it
$(HANDOFF_DIR)/sdc/%.sdc: $(STAMPS)/constraints/%.sdc.md5
	@mkdir -p $(@D)
	cp $(CONSTRAINTS)/$*.sdc $@

# Read-back of the views, one openroad session for each mode and corner. READBACK_VIEWS, READBACK_MODES and
# READBACK_CORNERS let a check read a broken copy of the views, or part of them.
READBACK_VIEWS ?= $(HANDOFF_DIR)
READBACK_MODES ?= $(MODES)
READBACK_CORNERS ?= $(CORNER_NAMES)
READBACK_TOLERANCE_NS ?= 0.010
READBACK_THREADS ?= $(HANDOFF_THREADS)
READBACK_TIMEOUT = timeout 1200
export READBACK_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

.PHONY: handoff-readback-timing handoff-readback-gds
handoff-readback-timing:
	@mkdir -p $(READBACK_DIR)
	@rm -f $(READBACK_DIR)/timing_*.log
	@status=0; \
	for corner in $(READBACK_CORNERS); do \
	  for mode in $(READBACK_MODES); do \
	    log=$(READBACK_DIR)/timing_$${mode}_$${corner}.log; \
	    ( cd $(FLOW_ROOT) && VIEWS=$(READBACK_VIEWS) MODE=$$mode CORNER=$$corner SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	      TOLERANCE_NS=$(READBACK_TOLERANCE_NS) $(READBACK_TIMEOUT) openroad -exit -no_init -threads $(READBACK_THREADS) \
	      $(FLOW_ROOT)/scripts/handoff_readback.tcl ) > $$log 2>&1 \
	      || { grep -q "^handoff_readback: FAIL" $$log \
	           || echo "handoff_readback: FAIL $$mode $$corner: openroad stopped or timed out" >> $$log; status=1; }; \
	    grep -E "^handoff_readback: (PASS|FAIL)" $$log \
	      || { echo "handoff_readback: FAIL $$mode $$corner: no verdict in $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

handoff-readback-gds:
	@mkdir -p $(READBACK_DIR)
	@$(READBACK_TIMEOUT) klayout -b -r $(FLOW_ROOT)/scripts/handoff_gds.py -rd gds=$(READBACK_VIEWS)/$(DESIGN_NAME).gds \
	  -rd top=$(DESIGN_NAME) -rd width=$(word 3,$(DIE_AREA)) -rd height=$(word 4,$(DIE_AREA)) \
	  > $(READBACK_DIR)/gds.log 2>&1; status=$$?; cat $(READBACK_DIR)/gds.log; \
	  if [ $$status -ne 0 ] && ! grep -q "^handoff_gds: FAIL" $(READBACK_DIR)/gds.log; then \
	    echo "handoff_gds: FAIL klayout stopped or timed out"; fi; \
	  exit $$status

endif
