# Release 1.1 sources: a copy of the frozen RTL and bench with the patches of eco/ applied, and a design file
# that names the copies. The frozen files themselves stay as release 1.0 built them.
ECO_SRC = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: design.json $(ECO_PATCHES) eco/eco.mk eco/design.py $(wildcard rtl/*.v tb/*.sv tb/*.svh)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) eco/design.py design.json $(ECO_SRC) > $@.new
	mv $@.new $@

# synthesis of the patched RTL with the released flow's settings
ECO_RESULTS = build/flow/results/ihp-sg13g2/queich_usbl
.PHONY: eco11-synth eco11-plan eco11-final
eco11-synth: eco-src
	$(MAKE) --no-print-directory -f flow/stages.mk synth FLOW_VARIANT=eco_1p1 \
	  VERILOG_FILES="$(sort $(abspath $(wildcard $(ECO_SRC)/rtl/*.v)))"

# flat netlists of both syntheses, and the plan against the released layout's netlist
build/eco/%_flat.v: $(ECO_RESULTS)/%/1_synth.odb eco/flatten.tcl
	mkdir -p build/eco
	DB=$< OUT=$@ openroad -exit -no_init -threads 2 eco/flatten.tcl > build/eco/flatten_$*.log 2>&1

eco11-plan: eco11-synth
	$(MAKE) --no-print-directory build/eco/plan.json

build/eco/plan.json: build/eco/base_flat.v build/eco/eco_1p1_flat.v $(ECO_RESULTS)/eco3/6_final.v eco/cone_patch.py
	$(PYTHON) eco/cone_patch.py --changed-unit u_core/u_host/ --old build/eco/base_flat.v --new build/eco/eco_1p1_flat.v \
	  --final $(ECO_RESULTS)/eco3/6_final.v --out $@.new | tee build/eco/plan.log
	mv $@.new $@

# the stage reports slack on the sign-off command's parasitics of release 1.0's layout, extracted alone
eco11-final: eco11-plan
	$(MAKE) --no-print-directory build/signoff/eco3/report.json
	$(MAKE) --no-print-directory -f flow/backend.mk BACKEND_STAGES=1 final FLOW_VARIANT=eco_1p1

# sign-off of the ECO layout, then the own checks and hand-off views of it, apart from release 1.0's
ECO_CONFIG = signoff/queich_usbl_eco.toml
ECO_SIGNOFF = build/signoff/queich_usbl_eco
.PHONY: eco11-signoff eco11-own-checks eco11-scan-hops eco11-handoff
eco11-signoff: eco11-final
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES)

ECO_CHECK_SETTINGS = CHECK_VARIANT=eco_1p1 CHECKS_OUT=build/checks/eco_1p1 SIGNOFF_CONFIG=$(ECO_CONFIG) \
                     HANDOFF_DIR=$(CURDIR)/build/handoff_eco_1p1 \
                     LEAD_SPEF=$(CURDIR)/$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef

eco11-own-checks:
	$(MAKE) --no-print-directory -j 1 own-checks $(ECO_CHECK_SETTINGS)

eco11-scan-hops:
	$(MAKE) --no-print-directory -f flow/backend.mk BACKEND_STAGES=1 scan-hops FLOW_VARIANT=eco_1p1

eco11-handoff:
	$(MAKE) --no-print-directory -j 1 handoff $(ECO_CHECK_SETTINGS)

# nets rerouted against release 1.0, split into the change's own, other signal, clock and supply nets
.PHONY: eco11-rerouted
eco11-rerouted: eco11-final
	$(MAKE) --no-print-directory -f flow/backend.mk BACKEND_STAGES=1 rerouted-nets FLOW_VARIANT=eco_1p1

# Release 1.2: jtag_tdo and its enable change on the falling edge of jtag_tck. The patches of eco/1p2 go on top
# of release 1.1's in a copy of their own, and the change is a functional ECO on release 1.1's layout.
ECO12_SRC = build/eco12/src
ECO12_PATCHES = $(ECO_PATCHES) $(sort $(wildcard eco/1p2/*.patch))
ECO12_RUNS = tdo_edges

.PHONY: eco12-src eco12-synth eco11-layout eco12-final
eco12-src: $(ECO12_SRC)/design.json

$(ECO12_SRC)/design.json: design.json $(ECO12_PATCHES) eco/eco.mk eco/design.py $(wildcard rtl/*.v tb/*.sv tb/*.svh)
	rm -rf $(ECO12_SRC)
	mkdir -p $(ECO12_SRC)
	cp -r rtl tb $(ECO12_SRC)/
	for patch in $(ECO12_PATCHES); do patch -s -d $(ECO12_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) eco/design.py design.json $(ECO12_SRC) $(ECO12_RUNS) > $@.new
	mv $@.new $@

eco12-synth: eco12-src
	$(MAKE) --no-print-directory -f flow/stages.mk synth FLOW_VARIANT=eco_1p2 \
	  VERILOG_FILES="$(sort $(abspath $(wildcard $(ECO12_SRC)/rtl/*.v)))"

# release 1.1's database, without its GDS
eco11-layout: eco11-plan
	$(MAKE) --no-print-directory build/signoff/eco3/report.json
	$(MAKE) --no-print-directory -f flow/backend.mk BACKEND_STAGES=1 final-db FLOW_VARIANT=eco_1p1

eco12-final: eco12-synth eco11-layout
	$(MAKE) --no-print-directory -f flow/backend.mk BACKEND_STAGES=1 final FLOW_VARIANT=eco_1p2

# sign-off of release 1.2, then its own checks and hand-off views
ECO12_CONFIG = signoff/queich_usbl_1p2.toml
ECO12_SIGNOFF = build/signoff/queich_usbl_1p2
ECO12_CHECK_SETTINGS = CHECK_VARIANT=eco_1p2 CHECKS_OUT=build/checks/eco_1p2 SIGNOFF_CONFIG=$(ECO12_CONFIG) \
                       HANDOFF_DIR=$(CURDIR)/build/handoff_eco_1p2 \
                       LEAD_SPEF=$(CURDIR)/$(ECO12_SIGNOFF)/parasitics/slow_1p08V_125C.spef
.PHONY: eco12-signoff eco12-own-checks eco12-own-checks-fails eco12-handoff eco12-rerouted
eco12-signoff: eco12-final
	signoff run $(ECO12_CONFIG) -j $(SIGNOFF_CORES) $(ECO12_SIGNOFF_FLAGS)

eco12-own-checks:
	$(MAKE) --no-print-directory -j 1 own-checks $(ECO12_CHECK_SETTINGS)

eco12-own-checks-fails:
	$(MAKE) --no-print-directory -j 1 own-checks-fails $(ECO12_CHECK_SETTINGS)

eco12-handoff:
	$(MAKE) --no-print-directory -j 1 handoff $(ECO12_CHECK_SETTINGS)

eco12-rerouted: eco12-final
	$(MAKE) --no-print-directory -f flow/backend.mk BACKEND_STAGES=1 rerouted-nets FLOW_VARIANT=eco_1p2

# Release 1.3: an antenna diode beside every signal input of each SRAM macro and beside every cell input that an
# SRAM output drives, placed and routed on release 1.2's layout (eco/sram_diodes.tcl). The RTL, the bench and the
# synthesized netlist are release 1.2's.
ECO13_CONFIG = signoff/queich_usbl_1p3.toml
ECO13_SIGNOFF = build/signoff/queich_usbl_1p3
ECO13_CHECK_SETTINGS = CHECK_VARIANT=eco_1p3 CHECKS_OUT=build/checks/eco_1p3 SIGNOFF_CONFIG=$(ECO13_CONFIG) \
                       HANDOFF_DIR=$(CURDIR)/build/handoff_eco_1p3 \
                       LEAD_SPEF=$(CURDIR)/$(ECO13_SIGNOFF)/parasitics/slow_1p08V_125C.spef
.PHONY: eco13-final eco13-signoff eco13-own-checks eco13-own-checks-fails eco13-handoff eco13-rerouted
eco13-final: eco12-final
	$(MAKE) --no-print-directory -f flow/backend.mk BACKEND_STAGES=1 final FLOW_VARIANT=eco_1p3

eco13-signoff: eco13-final
	signoff run $(ECO13_CONFIG) -j $(SIGNOFF_CORES) $(ECO13_SIGNOFF_FLAGS)

eco13-own-checks:
	$(MAKE) --no-print-directory -j 1 own-checks $(ECO13_CHECK_SETTINGS)

eco13-own-checks-fails:
	$(MAKE) --no-print-directory -j 1 own-checks-fails $(ECO13_CHECK_SETTINGS)

eco13-handoff:
	$(MAKE) --no-print-directory -j 1 handoff $(ECO13_CHECK_SETTINGS)

eco13-rerouted: eco13-final
	$(MAKE) --no-print-directory -f flow/backend.mk BACKEND_STAGES=1 rerouted-nets FLOW_VARIANT=eco_1p3
