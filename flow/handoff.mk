# HAND-OFF VIEWS
# This file is read before the Makefile sets FINAL, LIBS_* and macro_lib, so its rules name the final
# layout themselves and its recipes expand the libraries late.
HANDOFF = $(BUILD)/handoff
HANDOFF_FINAL = $(BUILD)/8_final
HANDOFF_SDC = sdc/$(LEVEL).sdc
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift capture
HANDOFF_THREADS ?= 4
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF) THREADS=$(HANDOFF_THREADS)
HANDOFF_SPEF = $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(LEVEL)_$(c).spef)
HANDOFF_FILES = $(addprefix $(HANDOFF)/$(LEVEL),.gds .v .lef $(foreach c,$(HANDOFF_CORNERS),_$(c).lib _$(c).spef) \
  $(foreach m,$(HANDOFF_MODES),_$(m).sdc))

.PHONY: handoff handoff-parasitics

ifeq ($(LEVEL),fw_top)
handoff: $(HANDOFF_FILES)
else
handoff:
	$(MAKE) handoff LEVEL=fw_top
endif

$(HANDOFF)/logs:
	mkdir -p $@

# LAYOUT AND NETLIST
$(HANDOFF)/$(LEVEL).gds: $(HANDOFF_FINAL).gds | $(HANDOFF)/logs
	cp $< $@

$(HANDOFF)/$(LEVEL).v: $(HANDOFF_FINAL).v | $(HANDOFF)/logs
	cp $< $@

# PARASITICS
# The final stage extracts each corner as sign-off does, with OpenROAD's engine on the kit's rules
handoff-parasitics: $(HANDOFF_SPEF)

$(HANDOFF)/$(LEVEL)_%.spef: $(HANDOFF_FINAL)_%.spef | $(HANDOFF)/logs
	cp $< $@

# TIMING MODELS AND ABSTRACT
define handoff_model
$(HANDOFF)/$(LEVEL)_$(1).lib: $(HANDOFF_FINAL).odb $(HANDOFF)/$(LEVEL)_$(1).spef flow/handoff.tcl flow/load.tcl \
  flow/check_annotation.tcl $(HANDOFF_SDC) $(BLOCK_LIBS_$(2)) | $(HANDOFF)/logs
	HANDOFF_STEP=model CORNER=$(1) LIBS="$$(LIBS_$(1))" TIMING_VIEWS=1 $(HANDOFF_ENV) \
	$(PNR_RUN) flow/handoff.tcl 2>&1 | tee $(HANDOFF)/logs/model_$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef
$(eval $(call handoff_model,slow,SLOW))
$(eval $(call handoff_model,typ,TYP))
$(eval $(call handoff_model,fast,FAST))

$(HANDOFF)/$(LEVEL).lef: $(HANDOFF)/$(LEVEL)_slow.lib ;

# PORT BUDGETS
$(HANDOFF)/$(LEVEL)_%.sdc: $(HANDOFF_FINAL).odb flow/handoff.tcl flow/load.tcl $(HANDOFF_SDC) | $(HANDOFF)/logs
	HANDOFF_STEP=constraints MODE=$* $(HANDOFF_ENV) \
	$(PNR_RUN) flow/handoff.tcl 2>&1 | tee $(HANDOFF)/logs/constraints_$*.log; test $${PIPESTATUS[0]} -eq 0

# VIEWS AGAINST AN EARLIER RELEASE
# The abstracts of the slice and of fw_top, and each corner's Liberty view of both, against the same
# views of an earlier release's final layouts: make release-arcs BASE_ROOT=FOLDER, where FOLDER is
# that release's build root (for release 1.2, the eco1 folder of a build of its commit). Every pin
# and obstruction must stand (antenna figures are noted), every arc must stand, and the arcs that
# moved by 1 ps or more are listed.
BASE_ROOT ?=
RELEASE_ABSTRACTS = fw_slice/views/fw_slice.lef fw_top/handoff/fw_top.lef
.PHONY: release-arcs
release-arcs:
	test -n "$(BASE_ROOT)" || { echo "FAIL  BASE_ROOT names no earlier release's build"; exit 1; }
	mkdir -p $(BUILD_ROOT)/arcs
	for lef in $(RELEASE_ABSTRACTS); do \
	  python3 flow/lef_compare.py $(BASE_ROOT)/$$lef $(BUILD_ROOT)/$$lef > $(BUILD_ROOT)/arcs/$$(basename $$lef).txt \
	    || { cat $(BUILD_ROOT)/arcs/$$(basename $$lef).txt; exit 1; }; \
	  grep -v "^NOTE" $(BUILD_ROOT)/arcs/$$(basename $$lef).txt; \
	done
	$(MAKE) eco-arcs BUILD_ROOT=$(BASE_ROOT) ECO_ROOT=$(BUILD_ROOT)

# MODEL CHECK
# Each corner's Liberty model of fw_top and of the slice against flat timing of its layout, on the
# hand-off parasitics of both levels. Every session runs with one corner and the func mode.
MODEL_CHECK = $(BUILD_ROOT)/model_check
MODEL_LEVELS = fw_top fw_slice
MODEL_SLICES = u_slice0 u_slice1 u_slice2 u_slice3
MODEL_THREADS ?= 4
MODEL_FACTS = $(foreach l,$(MODEL_LEVELS),$(foreach c,$(HANDOFF_CORNERS),$(foreach s,layout model,$(MODEL_CHECK)/$(l)_$(c)_$(s).facts)))
MODEL_REPORT = $(MODEL_CHECK)/model_check.rpt
COMPARE_MODEL = python3 flow/compare_model.py

STDCELL_LIB_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_LIB_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_LIB_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_CORNER_slow = slow_1p08V_125C
MACRO_CORNER_typ = typ_1p20V_25C
MACRO_CORNER_fast = fast_1p32V_m55C
MODEL_MACROS_fw_slice = $(shell sed -n 's/^MACROS *= *//p' flow/fw_slice.mk)
MODEL_MACROS_fw_top = $(sort $(MODEL_MACROS_fw_slice) $(shell sed -n 's/^MACROS *= *//p' flow/fw_top.mk))
model_libs = $(STDCELL_LIB_$(2)) $(foreach m,$(MODEL_MACROS_$(1)),$(call macro_lib,$(m),$(MACRO_CORNER_$(2))))

# The layout links both levels' netlists at the top, and the slice's alone at the slice
MODEL_NETLISTS_fw_top = $(BUILD_ROOT)/fw_slice/8_final.v $(BUILD_ROOT)/fw_top/8_final.v
MODEL_NETLISTS_fw_slice = $(BUILD_ROOT)/fw_slice/8_final.v
MODEL_SLICES_fw_top = $(MODEL_SLICES)
MODEL_LIB_fw_top = $(BUILD_ROOT)/fw_top/handoff/fw_top_$(1).lib
MODEL_LIB_fw_slice = $(BUILD_ROOT)/fw_slice/views/fw_slice_$(1).lib
SLICE_HANDOFF = $(BUILD_ROOT)/fw_slice/handoff

MODEL_ENV = THREADS=$(MODEL_THREADS) MODE=func TIMING_VIEWS=1

define model_sessions
$(MODEL_CHECK)/$(1)_$(2)_layout.facts: flow/compare_model.tcl flow/check_annotation.tcl sdc/$(1).sdc \
  $(MODEL_NETLISTS_$(1)) $(BUILD_ROOT)/$(1)/handoff/$(1)_$(2).spef $(SLICE_HANDOFF)/fw_slice_$(2).spef | $(MODEL_CHECK)/logs
	$(MODEL_ENV) LEVEL=$(1) TOP=$(1) CORNER=$(2) SOURCE=layout LIBS="$$(call model_libs,$(1),$(2))" SDC=sdc/$(1).sdc \
	NETLISTS="$(MODEL_NETLISTS_$(1))" SLICES="$(MODEL_SLICES_$(1))" SPEF=$(BUILD_ROOT)/$(1)/handoff/$(1)_$(2).spef \
	SLICE_SPEF=$(SLICE_HANDOFF)/fw_slice_$(2).spef FACTS=$$@ \
	$(PNR_RUN) flow/compare_model.tcl > $(MODEL_CHECK)/logs/$(1)_$(2)_layout.log 2>&1 || \
	{ tail -n 20 $(MODEL_CHECK)/logs/$(1)_$(2)_layout.log; exit 1; }

$(MODEL_CHECK)/$(1)_$(2)_model.facts: flow/compare_model.tcl sdc/$(1).sdc $(call MODEL_LIB_$(1),$(2)) \
  $(MODEL_CHECK)/$(1)_model.v | $(MODEL_CHECK)/logs
	$(call model_session,$(1),$(2),$(call MODEL_LIB_$(1),$(2)),$(MODEL_CHECK)/$(1)_$(2)_model.facts)
endef

# Level, corner, Liberty model, facts file
model_session = $(MODEL_ENV) LEVEL=$(1) TOP=$(1)_model CORNER=$(2) SOURCE=model LIBS="$(3)" SDC=sdc/$(1).sdc \
  NETLISTS=$(MODEL_CHECK)/$(1)_model.v SLICES= SPEF= SLICE_SPEF= FACTS=$(4) \
  $(PNR_RUN) flow/compare_model.tcl > $(4:.facts=.log) 2>&1 || { tail -n 20 $(4:.facts=.log); exit 1; }

$(foreach l,$(MODEL_LEVELS),$(foreach c,$(HANDOFF_CORNERS),$(eval $(call model_sessions,$(l),$(c)))))

$(MODEL_CHECK)/%_model.v: $(BUILD_ROOT)/%/8_final.v flow/compare_model.py | $(MODEL_CHECK)/logs
	$(COMPARE_MODEL) wrapper --netlist $< --module $* --out $@

$(MODEL_CHECK)/logs $(MODEL_CHECK)/selftest:
	mkdir -p $@

# The views and parasitics of both levels come first, each made by its own level's rules
.PHONY: model-check model-check-report model-check-selftest
model-check:
	$(MAKE) handoff LEVEL=fw_top
	$(MAKE) views handoff-parasitics LEVEL=fw_slice
	$(MAKE) model-check-report

model-check-report: $(MODEL_FACTS) flow/compare_model.py
	$(COMPARE_MODEL) compare --report $(MODEL_REPORT) $(MODEL_FACTS)

# SELF-TEST
# The check must fail on a model of fw_top with one setup arc moved by 1 ns, and on facts files that
# are cut short, hold a line it can't read, or are missing
MODEL_SELFTEST = $(MODEL_CHECK)/selftest
MODEL_LAYOUT_SLOW = $(MODEL_CHECK)/fw_top_slow_layout.facts

model-check-selftest: tests/cases/model_arc.sed $(MODEL_LAYOUT_SLOW) $(MODEL_CHECK)/fw_top_slow_model.facts \
  $(MODEL_CHECK)/fw_top_model.v $(call MODEL_LIB_fw_top,slow) | $(MODEL_SELFTEST)
	rm -f $(MODEL_SELFTEST)/*
	sed -f tests/cases/model_arc.sed $(call MODEL_LIB_fw_top,slow) > $(MODEL_SELFTEST)/fw_top_slow.lib
	if cmp -s $(MODEL_SELFTEST)/fw_top_slow.lib $(call MODEL_LIB_fw_top,slow); then \
	  echo "the sed script changed nothing in the model"; exit 1; fi
	$(call model_session,fw_top,slow,$(MODEL_SELFTEST)/fw_top_slow.lib,$(MODEL_SELFTEST)/fw_top_slow_model.facts)
	if $(COMPARE_MODEL) compare --report $(MODEL_SELFTEST)/arc.rpt $(MODEL_LAYOUT_SLOW) \
	  $(MODEL_SELFTEST)/fw_top_slow_model.facts > /dev/null; then echo "the check passed a model with one arc moved"; exit 1; fi
	grep "^FAIL  fw_top slow hdr2_valid setup rise: model" $(MODEL_SELFTEST)/arc.rpt
	$(COMPARE_MODEL) compare --report $(MODEL_SELFTEST)/clean.rpt $(MODEL_LAYOUT_SLOW) \
	  $(MODEL_CHECK)/fw_top_slow_model.facts > /dev/null || true
	if grep "hdr2_valid setup rise" $(MODEL_SELFTEST)/clean.rpt; then \
	  echo "the arc that the self-test moves fails on the model as written"; exit 1; fi
	head -n 30 $(MODEL_LAYOUT_SLOW) > $(MODEL_SELFTEST)/cut.facts
	if $(COMPARE_MODEL) compare --report $(MODEL_SELFTEST)/cut.rpt $(MODEL_SELFTEST)/cut.facts \
	  $(MODEL_SELFTEST)/fw_top_slow_model.facts > /dev/null; then echo "the check passed a facts file cut short"; exit 1; fi
	grep "^FAIL  .*cut.facts: cut short" $(MODEL_SELFTEST)/cut.rpt
	sed '5s/.*/output hdr0_credit 2.1 two 1.9 1.8/' $(MODEL_LAYOUT_SLOW) > $(MODEL_SELFTEST)/unparsed.facts
	if $(COMPARE_MODEL) compare --report $(MODEL_SELFTEST)/unparsed.rpt $(MODEL_SELFTEST)/unparsed.facts \
	  $(MODEL_SELFTEST)/fw_top_slow_model.facts > /dev/null; then echo "the check passed an unparsed line"; exit 1; fi
	grep "^FAIL  .*unparsed.facts:5: unparsed line" $(MODEL_SELFTEST)/unparsed.rpt
	if $(COMPARE_MODEL) compare --report $(MODEL_SELFTEST)/missing.rpt $(MODEL_SELFTEST)/none.facts \
	  $(MODEL_SELFTEST)/fw_top_slow_model.facts > /dev/null; then echo "the check passed a missing file"; exit 1; fi
	grep "^FAIL  .*none.facts: No such file" $(MODEL_SELFTEST)/missing.rpt
	@echo "model check self-test: 4 passed, 0 failed"

# PIN PLAN
# The committed plan is generated from the top's final layout, and the check holds the layout to it
PIN_PLAN = doc/pin_plan.rst
PIN_PLAN_DEF = $(BUILD_ROOT)/fw_top/8_final.def
PIN_PLAN_RUN = python3 flow/pin_plan.py
PIN_PLAN_SELFTEST = $(BUILD_ROOT)/pin_plan_selftest

.PHONY: pin-plan pin-plan-check pin-plan-selftest
pin-plan: flow/pin_plan.py
	$(PIN_PLAN_RUN) write --def $(PIN_PLAN_DEF) --plan $(PIN_PLAN) --source BUILD_ROOT/fw_top/8_final.def

pin-plan-check: flow/pin_plan.py
	$(PIN_PLAN_RUN) check --def $(PIN_PLAN_DEF) --plan $(PIN_PLAN)

# SELF-TEST
# The layout's pins alone pass against the plan. The check must fail on them with one pin moved and
# one on another layer, on a plan with an unreadable row or a row left out, and without a layout.
pin_plan_case = if $(PIN_PLAN_RUN) check --def $(1) --plan $(2) > $(PIN_PLAN_SELFTEST)/$(3).txt 2>&1; then \
  cat $(PIN_PLAN_SELFTEST)/$(3).txt; echo "the pin plan check passed case $(3)"; exit 1; fi

pin-plan-selftest: flow/pin_plan.py tests/cases/pin_plan_move.sed tests/cases/pin_plan_row.sed tests/cases/pin_plan_drop.sed
	rm -rf $(PIN_PLAN_SELFTEST)
	mkdir -p $(PIN_PLAN_SELFTEST)
	test -f $(PIN_PLAN_DEF) || { echo "FAIL  $(PIN_PLAN_DEF) is missing"; exit 1; }
	sed -n -e '/^UNITS /p' -e '/^DIEAREA /p' -e '/^PINS /,/^END PINS/p' $(PIN_PLAN_DEF) > $(PIN_PLAN_SELFTEST)/pins.def
	$(PIN_PLAN_RUN) check --def $(PIN_PLAN_SELFTEST)/pins.def --plan $(PIN_PLAN)
	sed -f tests/cases/pin_plan_move.sed $(PIN_PLAN_SELFTEST)/pins.def > $(PIN_PLAN_SELFTEST)/moved.def
	$(call pin_plan_case,$(PIN_PLAN_SELFTEST)/moved.def,$(PIN_PLAN),moved)
	grep "^FAIL  vrd2_valid: output east Metal3 at 1000.000 um in the layout" $(PIN_PLAN_SELFTEST)/moved.txt
	grep "^FAIL  clk: input east Metal4 at" $(PIN_PLAN_SELFTEST)/moved.txt
	test $$(grep -c "^FAIL" $(PIN_PLAN_SELFTEST)/moved.txt) -eq 2
	sed -f tests/cases/pin_plan_row.sed $(PIN_PLAN) > $(PIN_PLAN_SELFTEST)/row.rst
	$(call pin_plan_case,$(PIN_PLAN_SELFTEST)/pins.def,$(PIN_PLAN_SELFTEST)/row.rst,row)
	grep "^FAIL  .*row.rst:[0-9]*: unparsed row" $(PIN_PLAN_SELFTEST)/row.txt
	sed -f tests/cases/pin_plan_drop.sed $(PIN_PLAN) > $(PIN_PLAN_SELFTEST)/drop.rst
	$(call pin_plan_case,$(PIN_PLAN_SELFTEST)/pins.def,$(PIN_PLAN_SELFTEST)/drop.rst,drop)
	grep "^FAIL  rst_n: in the layout, not in the plan" $(PIN_PLAN_SELFTEST)/drop.txt
	$(call pin_plan_case,$(PIN_PLAN_SELFTEST)/none.def,$(PIN_PLAN),missing)
	grep "^FAIL  .*none.def: No such file" $(PIN_PLAN_SELFTEST)/missing.txt
	@echo "pin plan self-test: 4 passed, 0 failed"
