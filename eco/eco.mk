# RELEASE 1.2
# The functional change is made in the metal layers of the release 1.1 layouts. Its RTL, model and
# testbench changes are patches, applied in order to a copy of the frozen sources.
ECO_NAME = eco1
ECO_ROOT = $(BUILD_ROOT)/$(ECO_NAME)
ECO_SRC = $(ECO_ROOT)/src
ECO_PATCHES = eco/timeout.patch eco/config.patch
ECO_SOURCES = $(wildcard rtl/*.sv tb/*.sv model/*.m model/*.rst)

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	ls $(ECO_PATCHES) > $@

# LOGICAL EDITS
# The edit files are written by eco/find_edits.py from the release 1.1 final netlists, and this check
# writes them again and compares, so that an edit file never drifts from the netlist that it edits.
ECO_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_EDITS = eco/$(LEVEL).tcl
ECO_BUILD = $(ECO_ROOT)/$(LEVEL)

.PHONY: eco-edits-check

eco-edits-check: $(BUILD)/8_final.v $(BUILD)/8_final.def eco/find_edits.py $(ECO_EDITS)
	mkdir -p $(ECO_BUILD)
	python3 eco/find_edits.py --level $(LEVEL) --netlist $(BUILD)/8_final.v --def $(BUILD)/8_final.def \
	  --liberty $(ECO_LIBERTY) --out $(ECO_BUILD)/edits.tcl --table $(ECO_BUILD)/edits.csv
	diff $(ECO_EDITS) $(ECO_BUILD)/edits.tcl

# SPARES USED AND LEFT
# On the ECO'd layout each region's unused spares are counted against the floorplan's 1% bar, and the
# used spares must be exactly those that the edits name. The self-test runs the check on the release
# 1.1 layout, where every named spare is still unused, and must see it fail.
.PHONY: eco-spares eco-spares-selftest

eco-spares: $(ECO_BUILD)/8_final.odb flow/eco_spares.tcl $(ECO_EDITS) | $(ECO_BUILD)/logs
	ODB=$< ECO_EDITS=$(ECO_EDITS) $(PNR_RUN) flow/eco_spares.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_spares.log; \
	test $${PIPESTATUS[0]} -eq 0

eco-spares-selftest: $(BUILD)/8_final.odb flow/eco_spares.tcl $(ECO_EDITS) | $(ECO_BUILD)/logs
	if ODB=$< ECO_EDITS=$(ECO_EDITS) $(PNR_RUN) flow/eco_spares.tcl > $(ECO_BUILD)/logs/eco_spares_selftest.log 2>&1; then \
	  echo "the spare check passed a layout without the edits"; exit 1; fi
	grep "^FAIL  every spare that the edits name is used" $(ECO_BUILD)/logs/eco_spares_selftest.log

$(ECO_BUILD)/logs:
	mkdir -p $@
