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

# METAL-ONLY CHANGE OF THE RELEASED LAYOUTS
# Each level's edits (eco_connect calls, eco/LEVEL.tcl) are made on the released final layout. The make
# below takes the ECO folder as its build root, so that the final layout rule and every check read the
# ECO layouts, and the top reads the ECO slice's views. The edit files are named for each level, since
# the top's make remakes the slice's views with the same variables.
ECO_EDITS_fw_slice ?= eco/fw_slice.tcl
ECO_EDITS_fw_top ?= eco/fw_top.tcl
ECO_THREADS = 4
RELEASE_ROOT ?= $(BUILD_ROOT)
ECO_MAKE = $(MAKE) FINAL_LAYOUT=eco BUILD_ROOT=$(ECO_ROOT) RELEASE_ROOT=$(BUILD_ROOT) ECO_ROOT=$(ECO_ROOT) \
  THREADS=$(ECO_THREADS)

.PHONY: eco-layout

ifeq ($(FINAL_LAYOUT),eco)
RELEASE_BUILD = $(RELEASE_ROOT)/$(LEVEL)
ROUTE_LOGS = $(BUILD)/logs/8_final.log

# A copy of the edit file, replaced only when the file given differs, so that a change of file
# remakes the layout too
$(BUILD)/eco_edits.tcl: $(ECO_EDITS_$(LEVEL)) FORCE | $(BUILD)/logs
	cmp -s $< $@ || cp $< $@

$(BUILD)/release.odb: $(RELEASE_BUILD)/8_final.odb | $(BUILD)/logs
	cp $< $@

$(BUILD)/8_final.odb: $(BUILD)/release.odb $(BUILD)/eco_edits.tcl flow/eco_layout.tcl flow/corners.tcl \
  flow/corner_repair.tcl flow/extract.tcl flow/read_lefs.tcl flow/rc.tcl tools/pnr_steps.tcl flow/groups.tcl \
  flow/$(LEVEL).tcl sdc/$(LEVEL).sdc $(BLOCK_LIBS_SLOW) $(BLOCK_LIBS_FAST) | $(BUILD)/logs
	LIBS="$(CTS_LIBS_slow)" FAST_LIBS="$(CTS_LIBS_fast)" ECO_EDITS=$(BUILD)/eco_edits.tcl \
	$(PNR_RUN) flow/eco_layout.tcl 2>&1 | tee $(BUILD)/logs/8_final.log; test $${PIPESTATUS[0]} -eq 0
else

# Targets of the ECO folder's make. Any other target runs there as eco-TARGET, such as
# make eco-check-slack or make eco-flat-timing LEVEL=fw_top.
eco-layout:
	+$(ECO_MAKE) final gds check-route

eco-%:
	+$(ECO_MAKE) $*
endif

FORCE:
