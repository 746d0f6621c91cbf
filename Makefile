SHELL := bash
LEVEL ?= fw_slice
BUILD_ROOT ?= build
BUILD ?= $(BUILD_ROOT)/$(LEVEL)
FINAL_LAYOUT ?= flow
THREADS = 8

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

include tools/tools.mk
-include model/model.mk
include flow/$(LEVEL).mk
-include tools/equiv.mk
-include tools/sim_checks.mk
-include tools/sim_test.mk
-include tools/sim_reset_phase.mk
-include tools/sim_reset_write.mk
-include tools/sim_activity.mk
-include flow/checks.mk
-include flow/measure.mk
-include flow/crosstalk.mk
-include flow/test_drop.mk
include flow/proofs.mk
include flow/handoff.mk
include eco/eco.mk

# FINAL LAYOUT
# The routed, filled level: FINAL.odb, .def, .v (netlist with scan), .gds and FINAL_CORNER.spef (typ, slow, fast)
FINAL = $(BUILD)/8_final

# LIBRARIES
# A macro's views come from the platform where it has them, else from the kit
macro_lef = $(firstword $(wildcard $(PLATFORM_DIR)/lef/$(1).lef $(SRAM_DIR)/lef/$(1).lef))
macro_lib = $(firstword $(wildcard $(PLATFORM_DIR)/lib/$(1)_$(2).lib $(SRAM_DIR)/lib/$(1)_$(2).lib))

TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS = $(foreach m,$(MACROS),$(call macro_lef,$(m))) $(BLOCK_LEFS)
LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(MACROS),$(call macro_lib,$(m),slow_1p08V_125C)) $(BLOCK_LIBS_SLOW)
LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(MACROS),$(call macro_lib,$(m),typ_1p20V_25C)) $(BLOCK_LIBS_TYP)
LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(MACROS),$(call macro_lib,$(m),fast_1p32V_m55C)) $(BLOCK_LIBS_FAST)
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Layout stages time at the slow corner
export LEVEL THREADS PLATFORM_DIR TECH_LEF SC_LEF DONT_USE MACRO_LEFS
export LIBS = $(LIBS_slow)
export SDC = sdc/$(LEVEL).sdc
export BUILD_DIR = $(BUILD)

# Corner parasitics come from OpenROAD's extraction, as at sign-off
export EXTRACTION_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export EXTRACT_RUN = $(IMAGE_EXE) -no_init -exit

.PHONY: synth floorplan scan pdn place cts route eco final gds final-image repeater-image clock-image clock-rule-image spares-image views congestion images check-floorplan check-floorplan-selftest spare-access spare-access-selftest \
  check-grid-selftest check-slack check-slack-selftest check-route check-route-selftest early ci signoff
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb

$(BUILD)/logs:
	mkdir -p $@

# SYNTHESIS
# A hardened block enters as a black box without its timing views, so that a new layout of the block
# gives the level above the same netlist
$(BUILD)/1_synth.v: $(RTL_FILES) $(SDC) tools/synth.tcl $(BLOCK_LEFS) | $(BUILD)/logs
	TOP=$(LEVEL) OUT_DIR=$(BUILD) RTL_FILES="$(RTL_FILES)" BLACKBOXES="$(BLACKBOXES)" \
	LIBS="$(filter-out $(BLOCK_LIBS_SLOW),$(LIBS_slow))" \
	LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	$(SYNTH_RUN) 2>&1 | tee $(BUILD)/logs/1_synth.log; test $${PIPESTATUS[0]} -eq 0

# LAYOUT STAGES
# Each stage reads the previous checkpoint and writes its own, so a change restarts at the stage that it touches
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl flow/load.tcl flow/$(LEVEL).tcl flow/pins_$(LEVEL).tcl $(SDC)
$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb flow/scan.tcl
$(BUILD)/4_pdn.odb: $(BUILD)/3_scan.odb flow/pdn.tcl flow/check_grid.tcl
$(BUILD)/5_place.odb: $(BUILD)/4_pdn.odb flow/place.tcl flow/stitch.tcl flow/groups.tcl flow/spares.tcl

$(BUILD)/%.odb: flow/load.tcl flow/slice_budgets.tcl flow/read_lefs.tcl flow/geometry.tcl flow/rc.tcl tools/pnr_steps.tcl flow/$(LEVEL).tcl | $(BUILD)/logs
	$(PNR_RUN) flow/$(word 2,$(subst _, ,$*)).tcl 2>&1 | tee $(BUILD)/logs/$*.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/5_place.def: $(BUILD)/5_place.odb ;

# FROZEN PINS
# The level's pin file, written from a released layout's DEF: make pins LEVEL=... PIN_SOURCE_DEF=...
# PIN_SOURCE="release N's layout (commit C)"
.PHONY: pins
pins:
	test -f "$(PIN_SOURCE_DEF)" || { echo "PIN_SOURCE_DEF names no DEF"; exit 1; }
	python3 flow/pin_freeze.py $(PIN_SOURCE_DEF) --source "$(PIN_SOURCE)" > flow/pins_$(LEVEL).tcl.part
	mv flow/pins_$(LEVEL).tcl.part flow/pins_$(LEVEL).tcl

# GDS
# The cells' own layouts are merged in; a block's comes from its own final layout
PYTHON_EXE ?= /opt/eda/bin/python3
GDS_RUN = $(PYTHON_EXE)
STDCELL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds) $(BLOCK_GDS)
gds: $(FINAL).gds

$(FINAL).gds: $(FINAL).def flow/gds.py $(BLOCK_GDS)
	$(GDS_RUN) flow/gds.py --def $< --tech $(PLATFORM_DIR)/sg13g2.lyt --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  --gds $(STDCELL_GDS) $(MACRO_GDS) --out $@ 2>&1 | tee $(BUILD)/logs/8_gds.log; test $${PIPESTATUS[0]} -eq 0

# CLOCK TREE
# The tree stage on repairs and reports hold at the fast corner too
CTS_LIBS_slow = $(LIBS_slow)
CTS_LIBS_fast = $(LIBS_fast)

$(BUILD)/6_cts.odb: $(BUILD)/5_place.odb flow/cts.tcl flow/slice_budgets.tcl flow/geometry.tcl flow/corners.tcl flow/corner_repair.tcl flow/rc.tcl tools/pnr_steps.tcl flow/groups.tcl flow/$(LEVEL).tcl $(SDC) \
  $(BLOCK_LIBS_FAST) | $(BUILD)/logs
	LIBS="$(CTS_LIBS_slow)" FAST_LIBS="$(CTS_LIBS_fast)" \
	$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/6_cts.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/6_cts.def: $(BUILD)/6_cts.odb ;

# ROUTING AND FILL
route: $(BUILD)/7_route.odb
eco: $(BUILD)/7_eco.odb
final: $(FINAL).odb

# The ECO stage restarts from the routed database and repairs what misses on each corner's own wires.
# With FINAL_LAYOUT = eco the final layout is a metal-only change of the released one instead, made
# by the rules of eco/eco.mk.
FINAL_STAGE = $(if $(filter flow,$(FINAL_LAYOUT)),$(FINAL).odb)
$(BUILD)/7_route.odb: $(BUILD)/6_cts.odb flow/route.tcl flow/geometry.tcl flow/spare_pins.tcl
$(BUILD)/7_eco.odb: $(BUILD)/7_route.odb flow/eco.tcl
ifeq ($(FINAL_LAYOUT),flow)
$(FINAL).odb: $(BUILD)/7_eco.odb flow/final.tcl flow/spare_pins.tcl
endif
$(BUILD)/7_route.odb $(BUILD)/7_eco.odb $(FINAL_STAGE): flow/corner_repair.tcl flow/slice_budgets.tcl flow/extract.tcl flow/read_lefs.tcl
$(BUILD)/7_route.odb $(BUILD)/7_eco.odb $(FINAL_STAGE): flow/corners.tcl flow/rc.tcl tools/pnr_steps.tcl flow/groups.tcl flow/$(LEVEL).tcl $(SDC) | $(BUILD)/logs
	LIBS="$(CTS_LIBS_slow)" FAST_LIBS="$(CTS_LIBS_fast)" \
	$(PNR_RUN) flow/$(word 2,$(subst _, ,$(notdir $(basename $@)))).tcl 2>&1 | tee $(BUILD)/logs/$(notdir $(basename $@)).log; \
	test $${PIPESTATUS[0]} -eq 0

# An empty recipe, so that make reads the files' dates again once the stage has written them
$(FINAL).def $(FINAL).v $(FINAL)_typ.spef $(FINAL)_slow.spef $(FINAL)_fast.spef: $(FINAL).odb ;

# ABSTRACT AND TIMING VIEWS
# From the final layout and the corner's parasitics as sign-off extracts them (the hand-off files),
# one session per corner, since a session with several corners gives every view the slow
# clock-to-output.
VIEWS = $(BUILD)/views
views: $(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL)_slow.lib $(VIEWS)/$(LEVEL)_typ.lib $(VIEWS)/$(LEVEL)_fast.lib

$(VIEWS)/$(LEVEL).lef: $(VIEWS)/$(LEVEL)_slow.lib
$(VIEWS)/$(LEVEL)_%.lib: $(FINAL).odb $(HANDOFF)/$(LEVEL)_%.spef flow/views.tcl
	mkdir -p $(VIEWS)
	LIBS="$(LIBS_$*)" CORNER=$* SPEF=$(HANDOFF)/$(LEVEL)_$*.spef TIMING_VIEWS=1 $(PNR_RUN) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_$*.log; test $${PIPESTATUS[0]} -eq 0

# CONGESTION AND PICTURES
# The router's global route gives the congestion figures and the map, and the picture session
# routes nothing.
CONGESTION_REPORT = $(BUILD)/reports/5_place_congestion.rpt
congestion: $(CONGESTION_REPORT)

$(CONGESTION_REPORT): $(BUILD)/5_place.odb flow/congestion.tcl
	$(PNR_RUN) flow/congestion.tcl 2>&1 | tee $(BUILD)/logs/congestion.log; test $${PIPESTATUS[0]} -eq 0

images: $(BUILD)/5_place.def $(CONGESTION_REPORT) flow/image.tcl flow/congestion_map.py
	mkdir -p doc/images
	DEF=$< RESOLUTION=$(IMAGE_RESOLUTION) IMAGE=doc/images/$(LEVEL)_placed.png \
	$(IMAGE_RUN) flow/image.tcl 2>&1 | tee $(BUILD)/logs/images.log; test $${PIPESTATUS[0]} -eq 0
	python3 flow/congestion_map.py $(CONGESTION_REPORT) $< doc/images/$(LEVEL)_congestion.png $(MACRO_LEFS)

final-image: $(FINAL).def flow/image.tcl
	mkdir -p doc/images
	DEF=$< RESOLUTION=$(IMAGE_RESOLUTION) IMAGE=doc/images/$(LEVEL)_final.png \
	$(IMAGE_RUN) flow/image.tcl 2>&1 | tee $(BUILD)/logs/final_image.log; test $${PIPESTATUS[0]} -eq 0

# The longest routed nets and their repeaters, highlighted on the final layout
repeater-image: $(FINAL).def flow/repeater_image.tcl
	mkdir -p doc/images
	DEF=$< RESOLUTION=$(IMAGE_RESOLUTION) NET_COUNT=40 IMAGE=doc/images/$(LEVEL)_repeaters.png \
	REPORT=$(BUILD)/reports/8_final_repeaters.rpt \
	$(IMAGE_RUN) flow/repeater_image.tcl 2>&1 | tee $(BUILD)/logs/repeater_image.log; test $${PIPESTATUS[0]} -eq 0

# The clock network alone, with the macros: the tree's wires and buffers, the clock gates and the SRAM
# taps, on the final layout
clock-image: $(FINAL).def flow/clock_image.tcl
	mkdir -p doc/images
	DEF=$< RESOLUTION=$(IMAGE_RESOLUTION) IMAGE=doc/images/$(LEVEL)_clock.png \
	$(IMAGE_RUN) flow/clock_image.tcl 2>&1 | tee $(BUILD)/logs/clock_image.log; test $${PIPESTATUS[0]} -eq 0

# The clock nets on the double-spacing rule alone, the tree above the leaves
clock-rule-image: $(FINAL).def flow/clock_image.tcl
	mkdir -p doc/images
	DEF=$< RESOLUTION=$(IMAGE_RESOLUTION) RULED_ONLY=1 IMAGE=doc/images/$(LEVEL)_clock_rule.png \
	$(IMAGE_RUN) flow/clock_image.tcl 2>&1 | tee $(BUILD)/logs/clock_rule_image.log; test $${PIPESTATUS[0]} -eq 0

# The spare cells alone, with the macros, on the final layout
spares-image: $(FINAL).def flow/spares_image.tcl
	mkdir -p doc/images
	DEF=$< RESOLUTION=$(IMAGE_RESOLUTION) IMAGE=doc/images/$(LEVEL)_spares.png \
	$(IMAGE_RUN) flow/spares_image.tcl 2>&1 | tee $(BUILD)/logs/spares_image.log; test $${PIPESTATUS[0]} -eq 0

# CHECKS
check-floorplan: $(BUILD)/5_place.odb flow/check_floorplan.tcl flow/geometry.tcl
	ODB=$< $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

early: $(BUILD)/5_place.def
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_VARS) --early $< --out $(BUILD)/signoff_early

# Negative slack on the final layout, and router violations or open wires, fail unless
# signoff/pending lists them
FINAL_REPORTS = $(addprefix $(BUILD)/reports/8_final_,setup.rpt hold.rpt hold_slow.rpt)
check-slack: $(FINAL).odb flow/check_slack.py
	python3 flow/check_slack.py $(LEVEL) signoff/pending $(FINAL_REPORTS)

ROUTE_LOGS ?= $(BUILD)/logs/7_route.log $(BUILD)/logs/7_eco.log
check-route: $(FINAL).odb tools/check_route.py
	python3 tools/check_route.py $(LEVEL) signoff/pending <(cat $(ROUTE_LOGS)) \
	  $(BUILD)/logs/8_final.log

check-slack-selftest: flow/check_slack.py tests/cases/negative_slack.rpt tests/cases/pending_slack.txt
	if python3 flow/check_slack.py fw_top /dev/null tests/cases/negative_slack.rpt; then \
	  echo "the slack check passed a negative slack that nothing lists"; exit 1; fi
	python3 flow/check_slack.py fw_top tests/cases/pending_slack.txt tests/cases/negative_slack.rpt

check-route-selftest: tools/check_route.py tests/cases/route_violations.log
	if python3 tools/check_route.py fw_top /dev/null tests/cases/route_violations.log tests/cases/route_violations.log; then \
	  echo "the route check passed violations that nothing lists"; exit 1; fi

check-grid-selftest: $(BUILD)/4_pdn.odb flow/check_grid.tcl tests/cases/break_grid.tcl
	if ODB=$< $(PNR_RUN) tests/cases/break_grid.tcl > $(BUILD)/logs/break_grid.log 2>&1; then \
	  echo "the grid check passed a grid with free supply pins"; exit 1; fi
	grep "PSM-0069" $(BUILD)/logs/break_grid.log

check-floorplan-selftest: $(BUILD)/5_place.odb flow/check_floorplan.tcl tests/cases/break_floorplan.tcl tests/cases/remove_spares.tcl
	ODB=$< BROKEN_ODB=$(BUILD)/broken_place.odb $(PNR_RUN) tests/cases/break_floorplan.tcl > $(BUILD)/logs/break_floorplan.log 2>&1
	if ODB=$(BUILD)/broken_place.odb $(PNR_RUN) flow/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_broken.log 2>&1; then \
	  echo "the floorplan check passed a broken floorplan"; exit 1; fi
	grep -E "^FAIL" $(BUILD)/logs/check_floorplan_broken.log
	grep -q "orientation\|in R0, expected MX\|in MX, expected R0" $(BUILD)/logs/check_floorplan_broken.log
	grep -q "^FAIL  no cell within" $(BUILD)/logs/check_floorplan_broken.log
	grep -q "^FAIL  .* scan chains" $(BUILD)/logs/check_floorplan_broken.log
	ODB=$< BROKEN_ODB=$(BUILD)/spareless_place.odb $(PNR_RUN) tests/cases/remove_spares.tcl > $(BUILD)/logs/remove_spares.log 2>&1
	if ODB=$(BUILD)/spareless_place.odb $(PNR_RUN) flow/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_spareless.log 2>&1; then \
	  echo "the floorplan check passed a region without spares"; exit 1; fi
	grep "^FAIL  .* spare cells" $(BUILD)/logs/check_floorplan_spareless.log

# Every spare output free of other nets' wires on Metal1 and Metal2, so that a metal-only ECO that
# holds the other nets can reach it; the self-test draws a wire over one and must fail
spare-access: $(FINAL).odb flow/spare_access.tcl flow/spare_pins.tcl
	ODB=$< $(PNR_RUN) flow/spare_access.tcl > $(BUILD)/logs/spare_access.log 2>&1; status=$$?; \
	  grep -v "^NOTE" $(BUILD)/logs/spare_access.log; exit $$status

spare-access-selftest: $(FINAL).odb flow/spare_access.tcl flow/spare_pins.tcl
	if ODB=$< SPARE_ACCESS_BREAK=1 $(PNR_RUN) flow/spare_access.tcl > $(BUILD)/logs/spare_access_broken.log 2>&1; then \
	  echo "the spare access check passed a spare output under another net's wire"; exit 1; fi
	grep "^FAIL  output .* lies under spare_access_cover on Metal2" $(BUILD)/logs/spare_access_broken.log

# Tests written for the locked testbench while it is locked wait under tests/cases as patches to tb/
# (tb_*.patch). This fails while any of them still applies forward, that is, until the locked
# testbench is renewed from it, and on a patch that neither applies nor is in tb/.
TB_PATCHES = $(sort $(wildcard tests/cases/tb_*.patch))
.PHONY: tb-patches
tb-patches:
	status=0; \
	for p in $(TB_PATCHES); do \
	  if patch -p1 -R --dry-run -s -f < $$p > /dev/null 2>&1; then echo "PASS  $$p is in tb/"; \
	  elif patch -p1 --dry-run -s -f < $$p > /dev/null 2>&1; then echo "FAIL  $$p waits for the testbench's renewal"; status=1; \
	  else echo "FAIL  $$p neither applies to tb/ nor is in it"; status=1; fi; \
	done; exit $$status

# CONTINUOUS INTEGRATION
ci:
	flow/ci.sh

# SIGN-OFF
# Every level to GDS, the sign-off command on each and the project's own checks. The results are the
# next work, so this runs outside CI.
signoff:
	flow/signoff.sh
