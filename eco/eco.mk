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
