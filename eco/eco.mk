# ECO STAGE
# A late functional fix is made in the metal layers of the released layouts: each level's edits
# (eco_connect calls in ECO_EDITS_LEVEL) move pins onto spare cells, and only the nets whose pins
# moved are routed again. Without a fix of its own, each level takes a function-neutral test edit
# that tests/cases/eco_test_edit.tcl writes for its released layout: one spare buffer put in front of
# a register's data pin, so that every check of the stage runs and the RTL stays the reference.
ECO_NAME ?= eco_test
ECO_ROOT = $(BUILD_ROOT)/$(ECO_NAME)
ECO_BUILD = $(ECO_ROOT)/$(LEVEL)
RELEASE_ROOT ?= $(BUILD_ROOT)
ECO_TEST_REGION_fw_slice = core_10
ECO_TEST_REGION_fw_top = band_10
ECO_EDITS_fw_slice ?= $(ECO_ROOT)/edits/fw_slice.tcl
ECO_EDITS_fw_top ?= $(ECO_ROOT)/edits/fw_top.tcl
ECO_EDITS ?= $(ECO_EDITS_$(LEVEL))

$(ECO_ROOT)/edits/%.tcl: $(RELEASE_ROOT)/%/8_final.odb tests/cases/eco_test_edit.tcl
	mkdir -p $(@D)
	ODB=$< REGION=$(ECO_TEST_REGION_$*) OUT=$@ $(PNR_RUN) tests/cases/eco_test_edit.tcl > $(@D)/$*.log 2>&1 \
	  || { cat $(@D)/$*.log; exit 1; }

# LOGICAL ECO
# The level's edits, made only of eco_connect calls, applied to its release 1.1 final netlist. The
# report lists each edit, the nets whose pins changed and the spares touched.
ECO_DIR = $(ECO_BUILD)
ECO_NETLIST_INPUTS = $(BUILD)/8_final.v $(ECO_EDITS) $(ECO_DIR)/edits.txt eco/netlist.tcl flow/read_lefs.tcl \
  $(BLOCK_LEFS) $(BLOCK_LIBS_SLOW)

# The equivalence jobs run in sub-makes that take the ECO folder for their build folder. The rules
# below would stand beside the flow's there, so they are left out, as they are in the make of the
# ECO'd layouts.
ECO_SOURCE_MAKE = $(MAKE) BUILD=$(ECO_DIR) ECO_INNER=1

ifeq ($(ECO_INNER)$(filter eco,$(FINAL_LAYOUT)),)

.PHONY: eco-netlist eco-force

eco-netlist: $(ECO_DIR)/eco_netlist.v

# The name of the edit file, rewritten only when it changes, so that another file remakes the netlist
$(ECO_DIR)/edits.txt: eco-force
	mkdir -p $(@D)
	echo "$(ECO_EDITS)" | cmp -s - $@ || echo "$(ECO_EDITS)" > $@

$(ECO_DIR)/eco_netlist.v $(ECO_DIR)/eco_netlist.odb $(ECO_DIR)/eco_netlist.rpt &: $(ECO_NETLIST_INPUTS)
	mkdir -p $(ECO_DIR)/logs
	NETLIST=$< ECO_EDITS=$(ECO_EDITS) ECO_OUT=$(ECO_DIR)/eco_netlist \
	$(PNR_RUN) eco/netlist.tcl 2>&1 | tee $(ECO_DIR)/logs/eco_netlist.log; test $${PIPESTATUS[0]} -eq 0

# The same edits with one input of the first used spare gate moved, for the equivalence self-test
$(ECO_DIR)/eco_moved.v $(ECO_DIR)/eco_moved.odb $(ECO_DIR)/eco_moved.rpt &: $(ECO_NETLIST_INPUTS)
	mkdir -p $(ECO_DIR)/logs
	NETLIST=$< ECO_EDITS=$(ECO_EDITS) ECO_OUT=$(ECO_DIR)/eco_moved MOVE_SPARE_INPUT=1 \
	$(PNR_RUN) eco/netlist.tcl 2>&1 | tee $(ECO_DIR)/logs/eco_moved.log; test $${PIPESTATUS[0]} -eq 0

# EQUIVALENCE
# The level's jobs on an ECO netlist against the RTL, with the reference, stages and hints made in
# the ECO folder's equiv folder. The sub-make is told never to remake the database that it checks,
# since the flow's rules there would lay out the RTL afresh. At the top the paired job runs on the
# polarity copy without the control rule, which takes the scan chains' readers for hazards, as the
# slice's paired job does.
ECO_EQUIV_JOBS_fw_slice = replace paired
ECO_EQUIV_JOBS_fw_top = replace copy copy_back paired_polarity
ECO_CHECK_JOBS_fw_slice = replace paired
ECO_CHECK_JOBS_fw_top = replace paired_polarity

.PHONY: eco-equiv eco-equiv-final eco-equiv-selftest

eco-equiv: $(ECO_DIR)/eco_netlist.odb
	$(ECO_SOURCE_MAKE) -o $< equiv EQUIV_STAGE=eco_netlist EQUIV_NAME=eco_netlist_ EQUIV_JOBS="$(ECO_EQUIV_JOBS_$(LEVEL))"

# The ECO'd layout, which the physical ECO writes
eco-equiv-final:
	test -f $(ECO_DIR)/8_final.odb || { echo "no ECO'd layout in $(ECO_DIR)"; exit 1; }
	$(ECO_SOURCE_MAKE) -o $(ECO_DIR)/8_final.odb equiv EQUIV_STAGE=8_final EQUIV_JOBS="$(ECO_EQUIV_JOBS_$(LEVEL))"

# One input of the first used spare gate moved to the other tie, which each checking job must find
eco-equiv-selftest: $(ECO_DIR)/eco_moved.odb
	spare=$$(sed -n 's|^moved for the self-test: \([^/]*\)/.*|\1|p' $(ECO_DIR)/logs/eco_moved.log); \
	test -n "$$spare" || { echo "no moved spare in $(ECO_DIR)/logs/eco_moved.log"; exit 1; }; \
	$(ECO_SOURCE_MAKE) -o $< equiv EQUIV_STAGE=eco_moved EQUIV_NAME=eco_moved_ EQUIV_JOBS="$(ECO_CHECK_JOBS_$(LEVEL))" \
	  EQUIV_EXPECT=fault EQUIV_SUSPECT=$$spare

endif

# METAL-ONLY CHANGE OF THE RELEASED LAYOUTS
# Each level's edits (eco_connect calls, eco/LEVEL.tcl) are made on the released final layout. The make
# below takes the ECO folder as its build root, so that the final layout rule and every check read the
# ECO layouts, and the top reads the ECO slice's views. The edit files are named for each level, since
# the top's make remakes the slice's views with the same variables.
ECO_THREADS = 4
ECO_IMAGE ?= doc/images/$(LEVEL)_$(ECO_NAME).png
ECO_MAKE = $(MAKE) FINAL_LAYOUT=eco BUILD_ROOT=$(ECO_ROOT) RELEASE_ROOT=$(BUILD_ROOT) ECO_ROOT=$(ECO_ROOT) \
  THREADS=$(ECO_THREADS)

.PHONY: eco-all eco-layout eco-views eco-image check-wiring-change check-abstract changes-image check-spares \
  check-wiring-change-selftest check-abstract-selftest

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

# Cells and wiring against the release: no cell may change, and exactly the nets with other pins may
# have other wires
WIRING_CHANGE = $(BUILD)/reports/eco_wiring_change.rpt
check-wiring-change: $(WIRING_CHANGE)

$(WIRING_CHANGE): $(BUILD)/8_final.def $(RELEASE_BUILD)/8_final.def flow/eco_compare.py
	python3 flow/eco_compare.py --before $(RELEASE_BUILD)/8_final.def --after $(BUILD)/8_final.def \
	  --edited $(BUILD)/reports/eco_nets.txt --report $@.part
	mv $@.part $@

# The ECO slice's abstract must keep the release's pins and obstructions
check-abstract: $(BUILD)/views/$(LEVEL).lef $(RELEASE_BUILD)/views/$(LEVEL).lef flow/lef_compare.py
	python3 flow/lef_compare.py $(RELEASE_BUILD)/views/$(LEVEL).lef $(BUILD)/views/$(LEVEL).lef

# The used spares, the other cells on the edited nets and those nets' wires, with the macros
changes-image: $(BUILD)/8_final.def $(WIRING_CHANGE) flow/eco_image.tcl
	mkdir -p $(dir $(ECO_IMAGE))
	DEF=$< NETS=$(BUILD)/reports/eco_nets.txt RESOLUTION=$(IMAGE_RESOLUTION) IMAGE=$(ECO_IMAGE) \
	$(IMAGE_RUN) flow/eco_image.tcl 2>&1 | tee $(BUILD)/logs/eco_image.log; test $${PIPESTATUS[0]} -eq 0
# Each region's spares used and left, and the used spares against those that the edits name
check-spares: $(BUILD)/8_final.odb flow/eco_spares.tcl $(BUILD)/eco_edits.tcl | $(BUILD)/logs
	ODB=$< ECO_EDITS=$(BUILD)/eco_edits.tcl $(PNR_RUN) flow/eco_spares.tcl 2>&1 | tee $(BUILD)/logs/check_spares.log; \
	test $${PIPESTATUS[0]} -eq 0
else
# Targets of the ECO folder's make. Any other target runs there as eco-TARGET, such as
# make eco-check-slack or make eco-flat-timing LEVEL=fw_top.
eco-layout:
	+$(ECO_MAKE) final gds check-wiring-change check-route

eco-views:
	+$(ECO_MAKE) views check-abstract LEVEL=fw_slice

eco-image:
	+$(ECO_MAKE) changes-image

# Both levels in order: the slice, its views, then the top on them
eco-all:
	+$(ECO_MAKE) final gds check-wiring-change check-route views check-abstract LEVEL=fw_slice
	+$(ECO_MAKE) final gds check-wiring-change check-route LEVEL=fw_top

eco-%:
	+$(ECO_MAKE) $*
endif

# SELF-TESTS
# On the release's own files. The wiring check must pass the layout against itself, and fail on a copy
# with one cell moved, one resized and one net's wire shifted, on an edit list that names a net whose
# pins stayed, and without a layout. The abstract check must pass the slice's abstract against itself,
# and fail on a copy with one pin moved, on one with an obstruction layer dropped, and without a file.
ECO_SELFTEST = $(BUILD_ROOT)/eco_selftest
SELFTEST_DEF = $(BUILD_ROOT)/$(LEVEL)/8_final.def
SELFTEST_LEF = $(BUILD_ROOT)/fw_slice/views/fw_slice.lef

eco_case = if $(1) > $(ECO_SELFTEST)/$(2).txt 2>&1; then cat $(ECO_SELFTEST)/$(2).txt; \
  echo "the check passed case $(2)"; exit 1; fi

check-wiring-change-selftest: flow/eco_compare.py tests/cases/eco_compare_break.sed $(SELFTEST_DEF)
	rm -rf $(ECO_SELFTEST)/wiring_*
	mkdir -p $(ECO_SELFTEST)
	python3 flow/eco_compare.py --before $(SELFTEST_DEF) --after $(SELFTEST_DEF) --report $(ECO_SELFTEST)/wiring_same.rpt
	sed -f tests/cases/eco_compare_break.sed $(SELFTEST_DEF) > $(ECO_SELFTEST)/wiring_broken.def
	$(call eco_case,python3 flow/eco_compare.py --before $(SELFTEST_DEF) --after $(ECO_SELFTEST)/wiring_broken.def \
	  --report $(ECO_SELFTEST)/wiring_broken.rpt,wiring_broken)
	grep "^FAIL  cells moved: 1$$" $(ECO_SELFTEST)/wiring_broken.rpt
	grep "^FAIL  cells resized: 1$$" $(ECO_SELFTEST)/wiring_broken.rpt
	grep "^FAIL  nets rerouted: 1, of which 1 with the same pins" $(ECO_SELFTEST)/wiring_broken.rpt
	sed -n 's/^    - \([^ ]*\) .*+ USE SIGNAL$$/\1/p' $(SELFTEST_DEF) | head -n 1 > $(ECO_SELFTEST)/wiring_nets.txt
	test -s $(ECO_SELFTEST)/wiring_nets.txt
	$(call eco_case,python3 flow/eco_compare.py --before $(SELFTEST_DEF) --after $(SELFTEST_DEF) \
	  --edited $(ECO_SELFTEST)/wiring_nets.txt --report $(ECO_SELFTEST)/wiring_edited.rpt,wiring_edited)
	grep "^FAIL  nets that the ECO script changed: 1, 1 unlike the DEF's" $(ECO_SELFTEST)/wiring_edited.rpt
	$(call eco_case,python3 flow/eco_compare.py --before $(SELFTEST_DEF) --after $(ECO_SELFTEST)/none.def \
	  --report $(ECO_SELFTEST)/wiring_missing.rpt,wiring_missing)
	grep "^FAIL  .*none.def: No such file" $(ECO_SELFTEST)/wiring_missing.txt
	@echo "wiring change self-test: 4 passed, 0 failed"

check-abstract-selftest: flow/lef_compare.py tests/cases/abstract_pin_move.sed tests/cases/abstract_obstruction_drop.sed \
  $(SELFTEST_LEF)
	rm -rf $(ECO_SELFTEST)/abstract_*
	mkdir -p $(ECO_SELFTEST)
	python3 flow/lef_compare.py $(SELFTEST_LEF) $(SELFTEST_LEF)
	sed -f tests/cases/abstract_pin_move.sed $(SELFTEST_LEF) > $(ECO_SELFTEST)/abstract_pin.lef
	$(call eco_case,python3 flow/lef_compare.py $(SELFTEST_LEF) $(ECO_SELFTEST)/abstract_pin.lef,abstract_pin)
	grep "^FAIL  pin .*: other port shapes" $(ECO_SELFTEST)/abstract_pin.txt
	test $$(grep -c "^FAIL  pin" $(ECO_SELFTEST)/abstract_pin.txt) -eq 1
	sed -f tests/cases/abstract_obstruction_drop.sed $(SELFTEST_LEF) > $(ECO_SELFTEST)/abstract_obstruction.lef
	$(call eco_case,python3 flow/lef_compare.py $(SELFTEST_LEF) $(ECO_SELFTEST)/abstract_obstruction.lef,abstract_obstruction)
	grep "^FAIL  obstructions: 5 shapes, 1 unlike the release's" $(ECO_SELFTEST)/abstract_obstruction.txt
	$(call eco_case,python3 flow/lef_compare.py $(SELFTEST_LEF) $(ECO_SELFTEST)/none.lef,abstract_missing)
	grep "^FAIL  .*none.lef: No such file" $(ECO_SELFTEST)/abstract_missing.txt
	@echo "abstract check self-test: 4 passed, 0 failed"

FORCE:

# The spare check on the release's own layout, where every spare that the edits name is unused, must fail
.PHONY: check-spares-selftest
check-spares-selftest: $(BUILD)/8_final.odb flow/eco_spares.tcl $(ECO_EDITS) | $(ECO_SELFTEST)
	if ODB=$< ECO_EDITS=$(ECO_EDITS) $(PNR_RUN) flow/eco_spares.tcl > $(ECO_SELFTEST)/spares_$(LEVEL).txt 2>&1; then \
	  echo "the spare check passed a layout without the edits"; exit 1; fi
	grep "^FAIL  every spare that the edits name is used" $(ECO_SELFTEST)/spares_$(LEVEL).txt

$(ECO_SELFTEST):
	mkdir -p $@

# TIMING ARCS
# Each corner's Liberty view of the ECO'd slice and of the ECO'd top against the release's: the same
# arcs must stand, and those that moved by 1 ps or more are listed for the integration notes. The
# self-test renames one arc's related pin in a copy, which must fail.
ARC_CORNERS = slow typ fast
ARC_VIEWS ?= fw_slice/views/fw_slice fw_top/handoff/fw_top
.PHONY: eco-arcs eco-arcs-selftest

eco-arcs: flow/liberty_arcs.py
	mkdir -p $(ECO_ROOT)/arcs
	status=0; \
	for view in $(ARC_VIEWS); do for corner in $(ARC_CORNERS); do \
	  report=$(ECO_ROOT)/arcs/$$(basename $$view)_$$corner.txt; \
	  python3 flow/liberty_arcs.py $(BUILD_ROOT)/$${view}_$$corner.lib $(ECO_ROOT)/$${view}_$$corner.lib > $$report || status=1; \
	  echo "$$(basename $$view) $$corner: $$(head -n 1 $$report)"; \
	done; done; exit $$status

eco-arcs-selftest: flow/liberty_arcs.py | $(ECO_SELFTEST)
	sed '0,/related_pin : "clk"/s//related_pin : "clk_renamed"/' $(BUILD_ROOT)/fw_slice/views/fw_slice_slow.lib \
	  > $(ECO_SELFTEST)/arcs_renamed.lib
	if python3 flow/liberty_arcs.py $(BUILD_ROOT)/fw_slice/views/fw_slice_slow.lib $(ECO_SELFTEST)/arcs_renamed.lib \
	  > $(ECO_SELFTEST)/arcs_renamed.txt; then echo "the arc comparison passed a renamed arc"; exit 1; fi
	grep "^removed .* clk " $(ECO_SELFTEST)/arcs_renamed.txt | head -n 1
