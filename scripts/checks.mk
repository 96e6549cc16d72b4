PYTHON ?= python3
CHECKS_OUT = build/checks
CHECK_OPENROAD = timeout 600 openroad -exit -no_init -threads 2

.PHONY: own-checks own-checks-fails scan-shift scan-shift-fails reset-xcheck reset-xcheck-fails \
        hold-share hold-share-fails accumulator-loop accumulator-loop-synth accumulator-loop-fails \
        wire-layers wire-layers-fails floorplan-final floorplan-final-fails macro-clock-lead macro-clock-lead-fails \
        antenna-strict antenna-strict-fails

own-checks: scan-shift reset-xcheck hold-share accumulator-loop wire-layers floorplan-final macro-clock-lead \
            handoff-readback antenna-strict

own-checks-fails: scan-shift-fails reset-xcheck-fails hold-share-fails accumulator-loop-fails wire-layers-fails \
                  floorplan-final-fails macro-clock-lead-fails handoff-readback-fails antenna-strict-fails

# a fails target passes only when its check fails on a broken copy of the current input
define expect_failure
	@if $(1) > $(2) 2>&1; then tail -5 $(2); echo "$@: the check passed on a bad input"; exit 1; \
	elif ! grep -q ": FAIL " $(2); then tail -5 $(2); echo "$@: the check stopped without a verdict"; exit 1; \
	else grep -h ": FAIL " $(2); echo "$@: the check failed as it must"; fi
endef

scan-shift:
	$(PYTHON) scripts/scan_shift.py --out $(CHECKS_OUT)/scan_shift

# one scan flop loses its scan enable
scan-shift-fails:
	$(PYTHON) scripts/scan_shift.py --write-netlist $(CHECKS_OUT)/scan_shift_bad/good.v
	sed "0,/\.SCE([^)]*)/s//.SCE(1'b0)/" $(CHECKS_OUT)/scan_shift_bad/good.v > $(CHECKS_OUT)/scan_shift_bad/bad.v
	! cmp -s $(CHECKS_OUT)/scan_shift_bad/good.v $(CHECKS_OUT)/scan_shift_bad/bad.v
	$(call expect_failure,$(PYTHON) scripts/scan_shift.py --netlist $(CHECKS_OUT)/scan_shift_bad/bad.v \
	  --out $(CHECKS_OUT)/scan_shift_bad,$(CHECKS_OUT)/scan_shift_bad/check.log)

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --out $(CHECKS_OUT)/reset_xcheck

# the host's CONTROL.IRQ_ENABLE register loses its reset
reset-xcheck-fails:
	mkdir -p $(CHECKS_OUT)/reset_xcheck_bad
	sed "/control_q\[3\][^ ]*_DFF/,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/" \
	  $$($(PYTHON) scripts/reset_xcheck.py --which) > $(CHECKS_OUT)/reset_xcheck_bad/bad.v
	grep -q "RESET_B(1'b1)" $(CHECKS_OUT)/reset_xcheck_bad/bad.v
	$(call expect_failure,$(PYTHON) scripts/reset_xcheck.py --netlist $(CHECKS_OUT)/reset_xcheck_bad/bad.v \
	  --out $(CHECKS_OUT)/reset_xcheck_bad,$(CHECKS_OUT)/reset_xcheck_bad/check.log)

hold-share:
	$(CHECK_OPENROAD) scripts/hold_share.tcl || { echo "hold_share: FAIL openroad stopped or timed out"; exit 1; }

# delay cells named as the test-mode hold stage names them, a tenth of the cell area, added to the latest database
define hold_share_bad
source scripts/stage_database.tcl
read_db [latest_database]
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set dbu [$$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$$block getInsts] {
  set type [[$$inst getMaster] getType]
  if {[string match CORE* $$type] && $$type ne "CORE_SPACER"} {
    set area [expr {$$area + double([[$$inst getMaster] getWidth]) * [[$$inst getMaster] getHeight] / $$dbu / $$dbu}]
  }
}
set each [expr {double([$$master getWidth]) * [$$master getHeight] / $$dbu / $$dbu}]
for {set i 0} {$$i < int(0.1 * $$area / $$each)} {incr i} {
  odb::dbInst_create $$block $$master [lindex {test_hold_shift_ test_hold_capture_eco2_} [expr {$$i % 2}]][expr {900000 + $$i}]
}
write_db $(CHECKS_OUT)/hold_share_bad/bad.odb
endef

# one delay cell under a name that no hold stage gives
define hold_share_unnamed
source scripts/stage_database.tcl
read_db [latest_database]
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] delay_cell_900000
write_db $(CHECKS_OUT)/hold_share_bad/unnamed.odb
endef

# the recipe's lines are all expanded before the first runs, so the folder is made during expansion
hold-share-fails:
	$(shell mkdir -p $(CHECKS_OUT)/hold_share_bad)$(file >$(CHECKS_OUT)/hold_share_bad/make_bad.tcl,$(hold_share_bad))
	$(CHECK_OPENROAD) $(CHECKS_OUT)/hold_share_bad/make_bad.tcl > $(CHECKS_OUT)/hold_share_bad/make_bad.log 2>&1
	$(call expect_failure,HOLD_DB=$(CHECKS_OUT)/hold_share_bad/bad.odb $(CHECK_OPENROAD) \
	  scripts/hold_share.tcl,$(CHECKS_OUT)/hold_share_bad/check.log)
	$(file >$(CHECKS_OUT)/hold_share_bad/make_unnamed.tcl,$(hold_share_unnamed))
	$(CHECK_OPENROAD) $(CHECKS_OUT)/hold_share_bad/make_unnamed.tcl > $(CHECKS_OUT)/hold_share_bad/make_unnamed.log 2>&1
	$(call expect_failure,HOLD_DB=$(CHECKS_OUT)/hold_share_bad/unnamed.odb $(CHECK_OPENROAD) \
	  scripts/hold_share.tcl,$(CHECKS_OUT)/hold_share_bad/check_unnamed.log)

accumulator-loop:
	$(CHECK_OPENROAD) scripts/accumulator_loop.tcl || { echo "accumulator_loop: FAIL openroad stopped or timed out"; exit 1; }

SYNTH_NETLIST = $(firstword $(wildcard build/flow/results/ihp-sg13g2/queich_usbl/base/1_synth.v \
                                       build/flow/results/ihp-sg13g2/queich_usbl/base/1_2_yosys.v))

accumulator-loop-synth:
	ACC_NETLIST="$(SYNTH_NETLIST)" $(CHECK_OPENROAD) scripts/accumulator_loop.tcl \
	  || { echo "accumulator_loop: FAIL openroad stopped or timed out"; exit 1; }

# a two-cycle path on every register, which the required times must show
accumulator-loop-fails:
	mkdir -p $(CHECKS_OUT)/accumulator_loop_bad
	printf 'source %s\nset_multicycle_path 2 -setup -to [all_registers]\n' $(CURDIR)/constraints/func.sdc \
	  > $(CHECKS_OUT)/accumulator_loop_bad/multicycle.sdc
	$(call expect_failure,ACC_SDC=$(CHECKS_OUT)/accumulator_loop_bad/multicycle.sdc $(CHECK_OPENROAD) \
	  scripts/accumulator_loop.tcl,$(CHECKS_OUT)/accumulator_loop_bad/check.log)

# signal wires on Metal1 to Metal5 only, read from the final DEF
wire-layers:
	$(PYTHON) scripts/wire_layers.py

# one signal wire segment moved to TopMetal1
WIRE_DEF = build/flow/results/ihp-sg13g2/queich_usbl/$(or $(CHECK_VARIANT),eco3)/6_final.def
wire-layers-fails:
	mkdir -p $(CHECKS_OUT)/wire_layers_bad
	awk '/^NETS /{nets=1} nets && !done && sub(/ NEW Metal3 / , " NEW TopMetal1 "){done=1} {print}' $(WIRE_DEF) \
	  > $(CHECKS_OUT)/wire_layers_bad/bad.def
	! cmp -s $(WIRE_DEF) $(CHECKS_OUT)/wire_layers_bad/bad.def
	$(call expect_failure,$(PYTHON) scripts/wire_layers.py --def $(CHECKS_OUT)/wire_layers_bad/bad.def,\
	  $(CHECKS_OUT)/wire_layers_bad/check.log)


# the floorplan check on the final database
FLOORPLAN_FINAL = $(MAKE) --no-print-directory -f flow/backend.mk BACKEND_STAGES=1 check-floorplan-final \
                  FLOW_VARIANT=$(or $(CHECK_VARIANT),eco3)
FINAL_GDS = build/flow/results/ihp-sg13g2/queich_usbl/$(or $(CHECK_VARIANT),eco3)/6_final.gds
KEEPOUT_GDS = $(PYTHON) scripts/keepout_gds.py --top queich_usbl \
              --box "$$($(MAKE) -s --no-print-directory -f flow/backend.mk BACKEND_STAGES=1 keepout-box)"

# the database, then the final GDS's keep-out corner on every layer
floorplan-final:
	$(FLOORPLAN_FINAL)
	$(KEEPOUT_GDS) --gds $(FINAL_GDS)

# A keep-out of 400 um where 350 um is drawn: the cells and wires at its edge must be found. Then a copy of the
# final GDS with one fill bar in the corner.
floorplan-final-fails:
	mkdir -p $(CHECKS_OUT)/floorplan_final_bad
	@if $(FLOORPLAN_FINAL) KEEPOUT_SIDE=400 > $(CHECKS_OUT)/floorplan_final_bad/check.log 2>&1; then \
	  echo "$@: the check passed on a bad input"; exit 1; \
	elif ! grep -q "^FAIL .* in the keep-out" $(CHECKS_OUT)/floorplan_final_bad/check.log; then \
	  tail -5 $(CHECKS_OUT)/floorplan_final_bad/check.log; echo "$@: the check stopped without a verdict"; exit 1; \
	else grep -h "^FAIL " $(CHECKS_OUT)/floorplan_final_bad/check.log; echo "$@: the check failed as it must"; fi
	$(KEEPOUT_GDS) --gds $(FINAL_GDS) --add-shape $(CHECKS_OUT)/floorplan_final_bad/filled_corner.gds
	$(call expect_failure,$(KEEPOUT_GDS) --gds $(CHECKS_OUT)/floorplan_final_bad/filled_corner.gds,\
	  $(CHECKS_OUT)/floorplan_final_bad/keepout_gds.log)

# each SRAM clocked no later than its read registers, on the final database with the sign-off run's parasitics
macro-clock-lead:
	$(CHECK_OPENROAD) scripts/macro_clock_lead.tcl || { echo "macro_clock_lead: FAIL openroad stopped or timed out"; exit 1; }

# the macros' own clock buffers four times slower on the launch side
macro-clock-lead-fails:
	mkdir -p $(CHECKS_OUT)/macro_clock_lead_bad
	printf 'source %s\nset_timing_derate -late -cell_delay 4.0 [get_cells clkbuf_macro_*]\n' $(CURDIR)/constraints/func.sdc \
	  > $(CHECKS_OUT)/macro_clock_lead_bad/late_macro_clock.sdc
	$(call expect_failure,LEAD_SDC=$(CHECKS_OUT)/macro_clock_lead_bad/late_macro_clock.sdc $(CHECK_OPENROAD) \
	  scripts/macro_clock_lead.tcl,$(CHECKS_OUT)/macro_clock_lead_bad/check.log)

# the hand-off views read back: timing in every mode and corner against the sign-off run, and the GDS's top and size
.PHONY: handoff-readback handoff-readback-fails
HANDOFF_CHECK = $(HANDOFF_MAKE) READBACK_DIR=$(CURDIR)/$(CHECKS_OUT)/$(1)

handoff-readback: handoff
	@status=0; \
	$(call HANDOFF_CHECK,handoff_readback) handoff-readback-timing || status=1; \
	$(call HANDOFF_CHECK,handoff_readback) handoff-readback-gds || status=1; \
	exit $$status

# the fast corner's SPEF in place of the slow one's, and the kit's replica SRAM in place of the chip's GDS, in a
# copy of the views that the settings name (build/handoff, or an ECO's HANDOFF_DIR)
READBACK_BAD = $(CHECKS_OUT)/handoff_readback_bad
READBACK_VIEWS_GOOD = $(or $(HANDOFF_DIR),$(CURDIR)/build/handoff)
handoff-readback-fails: handoff
	rm -rf $(READBACK_BAD)/views
	mkdir -p $(READBACK_BAD)/views
	ln -s $(READBACK_VIEWS_GOOD)/queich_usbl.* $(READBACK_VIEWS_GOOD)/queich_usbl_*.lib $(READBACK_VIEWS_GOOD)/sdc \
	  $(READBACK_BAD)/views
	ln -sf $(READBACK_VIEWS_GOOD)/queich_usbl_fast_1p32V_m40C.spef $(READBACK_BAD)/views/queich_usbl_slow_1p08V_125C.spef
	ln -sf $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x16_c2_bm_bist.gds \
	  $(READBACK_BAD)/views/queich_usbl.gds
	$(call expect_failure,$(call HANDOFF_CHECK,handoff_readback_bad) handoff-readback-timing \
	  READBACK_VIEWS=$(CURDIR)/$(READBACK_BAD)/views READBACK_MODES=func READBACK_CORNERS=slow_1p08V_125C,\
	  $(READBACK_BAD)/check_timing.log)
	$(call expect_failure,$(call HANDOFF_CHECK,handoff_readback_bad) handoff-readback-gds \
	  READBACK_VIEWS=$(CURDIR)/$(READBACK_BAD)/views,$(READBACK_BAD)/check_gds.log)

# The antenna rules on the final GDS with a diode or driver counted only from the layer that joins it, the SRAMs'
# own metal and gates included (scripts/antenna_strict.py); the deck takes about half an hour or more.
ANTENNA_THREADS ?= 4
antenna-strict:
	$(PYTHON) scripts/antenna_strict.py --gds $(FINAL_GDS) --out $(CHECKS_OUT)/antenna_strict --threads $(ANTENNA_THREADS)

# every antenna diode taken out of a copy of the final GDS
antenna-strict-fails:
	$(PYTHON) scripts/antenna_strict.py --gds $(FINAL_GDS) --strip-cell sg13g2_antennanp \
	  --write $(CHECKS_OUT)/antenna_strict_bad/bad.gds
	$(call expect_failure,$(PYTHON) scripts/antenna_strict.py --gds $(CHECKS_OUT)/antenna_strict_bad/bad.gds \
	  --out $(CHECKS_OUT)/antenna_strict_bad --threads $(ANTENNA_THREADS),$(CHECKS_OUT)/antenna_strict_bad/check.log)
