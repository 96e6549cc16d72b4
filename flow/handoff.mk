ifndef HANDOFF_STAGES

HANDOFF_MAKE := $(MAKE) --no-print-directory -f $(abspath $(lastword $(MAKEFILE_LIST))) HANDOFF_STAGES=1

.PHONY: handoff
handoff: place
	$(HANDOFF_MAKE) $@

else

# the back end's rules build the final database, its GDS and its SPEF
HANDOFF_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BACKEND_STAGES = 1
include $(HANDOFF_FLOW_DIR)/backend.mk

HANDOFF_DIR = $(FLOW_ROOT)/build/handoff
FINAL_DB = $(RESULTS)/6_final.odb
FINAL_GDS = $(RESULTS)/6_final.gds
FINAL_SPEF = $(RESULTS)/6_final.spef
CONSTRAINTS = $(FLOW_ROOT)/constraints

# views
GDS_VIEW = $(HANDOFF_DIR)/$(DESIGN_NAME).gds
SPEF_VIEW = $(HANDOFF_DIR)/$(DESIGN_NAME).spef
ABSTRACT_VIEWS = $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/$(DESIGN_NAME).pg.v
LIBERTY_VIEWS = $(HANDOFF_DIR)/$(DESIGN_NAME)_slow_1p08V_125C.lib \
                $(HANDOFF_DIR)/$(DESIGN_NAME)_typ_1p20V_25C.lib \
                $(HANDOFF_DIR)/$(DESIGN_NAME)_fast_1p32V_m40C.lib
SDC_VIEWS = $(foreach mode,$(MODES),$(HANDOFF_DIR)/sdc/$(mode).sdc) $(HANDOFF_DIR)/sdc/$(DESIGN_NAME).sdc

.PHONY: handoff
handoff: $(GDS_VIEW) $(SPEF_VIEW) $(ABSTRACT_VIEWS) $(LIBERTY_VIEWS) $(SDC_VIEWS)

# an openroad session of scripts/handoff.tcl for view $(1) at corner $(2), with more settings in $(3)
define run_handoff
	@mkdir -p $(HANDOFF_DIR) $(LOGS)
	@echo "handoff $(1)$(2:%= %): $(notdir $(FINAL_DB)) -> $(notdir $@)"
	@cd $(FLOW_ROOT) && STAGE_IN=$(FINAL_DB) HANDOFF_DIR=$(HANDOFF_DIR) VIEW=$(1) CORNER=$(2) $(3) \
	  /usr/bin/time -f "FLOW-TIME handoff_$(1)$(2:%=_%) %e s %M kB" \
	  openroad -exit -no_init -threads $(NUM_CORES) $(SCRIPTS)/handoff.tcl > $(LOGS)/handoff_$(1)$(2:%=_%).log 2>&1 \
	  || { tail -25 $(LOGS)/handoff_$(1)$(2:%=_%).log; exit 1; }
	@! grep -E "^\[(WARNING|ERROR) STA-[0-9]+\].*not found" $(LOGS)/handoff_$(1)$(2:%=_%).log
	@grep -E "^FLOW-" $(LOGS)/handoff_$(1)$(2:%=_%).log || true
endef

$(GDS_VIEW): $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# the SPEF that routed timing reads, extracted once
$(SPEF_VIEW): $(FINAL_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(ABSTRACT_VIEWS) &: $(FINAL_DB) $(call content,$(SCRIPTS)/handoff.tcl)
	$(call run_handoff,abstract)

# functional mode, one corner a session
$(HANDOFF_DIR)/$(DESIGN_NAME)_slow_1p08V_125C.lib: CORNER = slow
$(HANDOFF_DIR)/$(DESIGN_NAME)_typ_1p20V_25C.lib: CORNER = typ
$(HANDOFF_DIR)/$(DESIGN_NAME)_fast_1p32V_m40C.lib: CORNER = fast
$(LIBERTY_VIEWS): $(FINAL_DB) $(FINAL_SPEF) $(call content,$(SCRIPTS)/handoff.tcl $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/$(DESIGN_NAME).sdc)
	$(call run_handoff,liberty,$(CORNER),LIBERTY=$@ SPEF=$(FINAL_SPEF) MODE_SDC=$(CONSTRAINTS)/func.sdc)

# each mode's file sources the shared one beside it
$(HANDOFF_DIR)/sdc/%.sdc: $(STAMPS)/constraints/%.sdc.md5
	@mkdir -p $(@D)
	cp $(CONSTRAINTS)/$*.sdc $@

endif
