# FLAT TIMING AND CLOCK CHECKS
# fw_top is linked flat with each slice copy from the slice's own netlist and parasitics, one corner
# and one mode in each session of the router's timer. The file variables can point at any pair of
# layouts, such as the clock tree checkpoints written by flat-inputs.
.PHONY: flat-inputs flat-timing flat-timing-selftest clock-check clock-check-selftest

FLAT_DIR ?= $(BUILD_ROOT)/flat
FLAT_OUT ?= $(FLAT_DIR)
FLAT_TOP ?= $(BUILD_ROOT)/fw_top/8_final
FLAT_SLICE ?= $(BUILD_ROOT)/fw_slice/8_final
FLAT_TOP_NETLIST ?= $(FLAT_TOP).v
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE).v
FLAT_SDC ?= sdc/fw_top.sdc
FLAT_BUDGETS ?= signoff/fw_slice.common.toml
FLAT_CORNER_NAMES ?= signoff/fw_top.limits.toml
FLAT_PENDING ?= signoff/pending
FLAT_SLICES = u_slice0 u_slice1 u_slice2 u_slice3
FLAT_CORNERS = slow fast
FLAT_MODES = func shift capture
FLAT_THREADS ?= 4

# The specification's clock limits, at every flop and macro clock pin of both levels
CLOCK_MAX_INSERTION = 5.1
CLOCK_MAX_SKEW = 0.7

# LIBRARIES
# Standard cells and the SRAMs of both levels, and no view of the slice
FLAT_MACROS = $(sort $(shell sed -n 's/^MACROS *= *//p' flow/fw_slice.mk flow/fw_top.mk))
FLAT_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(FLAT_MACROS),$(call macro_lib,$(m),slow_1p08V_125C))
FLAT_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(FLAT_MACROS),$(call macro_lib,$(m),fast_1p32V_m55C))

FLAT_SESSIONS = $(foreach c,$(FLAT_CORNERS),$(foreach m,$(FLAT_MODES),$(c)_$(m)))
flat_corner = $(word 1,$(subst _, ,$(1)))
flat_mode = $(word 2,$(subst _, ,$(1)))

# PARASITICS
# The flow's own corner files, or with FLAT_SIGNOFF set to the sign-off runs' folder, the files that
# sign-off extracted for each level and corner. SIGNOFF_SUFFIX names the runs of another release's
# configurations (_eco1).
FLAT_SIGNOFF ?=
SIGNOFF_SUFFIX ?=
FLAT_CORNER_slow = slow_1p08V_125C
FLAT_CORNER_fast = fast_1p32V_m40C
ifeq ($(FLAT_SIGNOFF),)
flat_spef = $(if $(filter fw_top,$(1)),$(FLAT_TOP),$(FLAT_SLICE))_$(2).spef
else
flat_spef = $(FLAT_SIGNOFF)/$(1)$(SIGNOFF_SUFFIX)/parasitics/$(FLAT_CORNER_$(2)).spef
endif

# Environment of one session, for the session named by $* (flat_env names it in its argument)
flat_env = CORNER=$(call flat_corner,$(1)) MODE=$(call flat_mode,$(1)) THREADS=$(FLAT_THREADS) \
  LIBS="$(FLAT_LIBS_$(call flat_corner,$(1)))" SDC=$(FLAT_SDC) SLICES="$(FLAT_SLICES)" \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  TOP_SPEF=$(call flat_spef,fw_top,$(call flat_corner,$(1))) SLICE_SPEF=$(call flat_spef,fw_slice,$(call flat_corner,$(1)))
FLAT_ENV = $(call flat_env,$*)

$(FLAT_OUT)/logs $(FLAT_OUT)/reports:
	mkdir -p $@

# INPUTS FROM THE CLOCK TREE CHECKPOINTS
# Netlists and placement estimates of the parasitics, for work before the routed layouts exist
FLAT_TOP_ODB ?= $(BUILD_ROOT)/fw_top/6_cts.odb
FLAT_SLICE_ODB ?= $(BUILD_ROOT)/fw_slice/6_cts.odb
FLAT_INPUTS = $(FLAT_DIR)/inputs

flat-inputs: | $(FLAT_OUT)/logs
	mkdir -p $(FLAT_INPUTS)/fw_top $(FLAT_INPUTS)/fw_slice
	for corner in $(FLAT_CORNERS); do \
	  libs="$(FLAT_LIBS_slow)"; [ $$corner = fast ] && libs="$(FLAT_LIBS_fast)"; \
	  for level in fw_top fw_slice; do \
	    odb=$(FLAT_TOP_ODB); [ $$level = fw_slice ] && odb=$(FLAT_SLICE_ODB); \
	    THREADS=$(FLAT_THREADS) LIBS="$$libs" ODB=$$odb CORNER=$$corner OUT=$(FLAT_INPUTS)/$$level/6_cts \
	    $(PNR_RUN) flow/flat_inputs.tcl > $(FLAT_OUT)/logs/flat_inputs_$${level}_$$corner.log 2>&1 || \
	    { tail -n 20 $(FLAT_OUT)/logs/flat_inputs_$${level}_$$corner.log; exit 1; }; \
	  done; \
	done

# FLAT TIMING
FLAT_TIMING_FACTS = $(foreach s,$(FLAT_SESSIONS),$(FLAT_OUT)/reports/flat_timing_$(s).facts)

flat-timing: $(FLAT_TIMING_FACTS) flow/flat_summary.py
	python3 flow/flat_summary.py --budgets $(FLAT_BUDGETS) --corners $(FLAT_CORNER_NAMES) \
	  --pending $(FLAT_PENDING) --report $(FLAT_OUT)/reports/flat_timing.rpt $(FLAT_TIMING_FACTS)

$(FLAT_OUT)/reports/flat_timing_%.facts: flow/flat_timing.tcl flow/flat_load.tcl FORCE | $(FLAT_OUT)/logs $(FLAT_OUT)/reports
	$(FLAT_ENV) FLAT_FACTS=$@.part FLAT_ENDPOINTS=$(@:.facts=.endpoints) FLAT_PATHS=$(@:.facts=.paths) \
	$(PNR_RUN) flow/flat_timing.tcl > $(FLAT_OUT)/logs/flat_timing_$*.log 2>&1 || \
	{ tail -n 20 $(FLAT_OUT)/logs/flat_timing_$*.log; exit 1; }
	mv $@.part $@

# CLOCK INSERTION, SKEW AND SLEW
CLOCK_CHECK_FACTS = $(foreach s,$(FLAT_SESSIONS),$(FLAT_OUT)/reports/clock_check_$(s).facts)

clock-check: $(CLOCK_CHECK_FACTS) flow/clock_summary.py
	python3 flow/clock_summary.py --max-insertion $(CLOCK_MAX_INSERTION) --max-skew $(CLOCK_MAX_SKEW) \
	  --report $(FLAT_OUT)/reports/clock_check.rpt $(CLOCK_CHECK_FACTS)

$(FLAT_OUT)/reports/clock_check_%.facts: flow/clock_check.tcl flow/flat_load.tcl FORCE | $(FLAT_OUT)/logs $(FLAT_OUT)/reports
	$(FLAT_ENV) CLOCK_FACTS=$@.part $(PNR_RUN) flow/clock_check.tcl > $(FLAT_OUT)/logs/clock_check_$*.log 2>&1 || \
	{ tail -n 20 $(FLAT_OUT)/logs/clock_check_$*.log; exit 1; }
	mv $@.part $@

# SCAN ENABLE AS DATA
# scan_en timed from its port, with the shift mode's period and budgets but no case analysis on it,
# to every scan flop, clock gate and SRAM enable: setup at the slow corner, hold at the fast one. All 21
# SRAMs' enables must be among the ends. The self-test lets the port arrive 19.5 ns after the mean
# clock, which setup must fail.
SCAN_EN_SESSIONS = slow_shift fast_shift
SCAN_EN_MACROS = 21
.PHONY: scan-enable-timing scan-enable-timing-selftest
scan-enable-timing: $(foreach s,$(SCAN_EN_SESSIONS),$(FLAT_OUT)/logs/scan_enable_$(s).done)
	cat $(foreach s,$(SCAN_EN_SESSIONS),$(FLAT_OUT)/logs/scan_enable_$(s).log) | grep -E "^(PASS|FAIL|NOTE)  scan_en"

$(FLAT_OUT)/logs/scan_enable_%.done: flow/scan_enable_timing.tcl flow/flat_load.tcl FORCE | $(FLAT_OUT)/logs $(FLAT_OUT)/reports
	$(FLAT_ENV) SCAN_EN_MACROS=$(SCAN_EN_MACROS) SCAN_EN_REPORT=$(FLAT_OUT)/reports/scan_enable_$* $(PNR_RUN) flow/scan_enable_timing.tcl \
	  > $(FLAT_OUT)/logs/scan_enable_$*.log 2>&1 || { grep -E "^(PASS|FAIL|NOTE)|rror" $(FLAT_OUT)/logs/scan_enable_$*.log; exit 1; }
	touch $@

scan-enable-timing-selftest: flow/scan_enable_timing.tcl flow/flat_load.tcl | $(FLAT_OUT)/logs $(FLAT_OUT)/reports
	if $(call flat_env,slow_shift) SCAN_EN_MACROS=$(SCAN_EN_MACROS) SCAN_EN_DELAY=19.5 SCAN_EN_REPORT=$(FLAT_OUT)/reports/scan_enable_late \
	  $(PNR_RUN) flow/scan_enable_timing.tcl > $(FLAT_OUT)/logs/scan_enable_late.log 2>&1; then \
	  echo "the scan enable check passed a port that arrives 19.5 ns late"; exit 1; fi
	grep "^FAIL  scan_en setup at slow" $(FLAT_OUT)/logs/scan_enable_late.log

FORCE:

# SELF-TESTS
# Flat timing must fail on a clock tightened by 3 ns and on a slice input behind ten delay cells, the
# latter at that slice only, and on a session file cut short. Pending rows must turn the listed
# misses open. The clock check must fail on a slice clock pin behind eight delay cells, on one left
# undriven, and on a clock slew limit that the tree cannot meet, and say when the SDC sets no limit.
FLAT_SELFTEST = $(FLAT_DIR)/selftest
FLAT_SUMMARY = python3 flow/flat_summary.py --budgets $(FLAT_BUDGETS) --corners $(FLAT_CORNER_NAMES)

flat-timing-selftest: flow/flat_summary.py tests/cases/flat_tight_clock.sdc tests/cases/flat_detour.py \
  tests/cases/flat_pending.txt
	mkdir -p $(FLAT_SELFTEST)/short/reports
	if $(MAKE) -s flat-timing FLAT_SDC=tests/cases/flat_tight_clock.sdc FLAT_PENDING=/dev/null FLAT_OUT=$(FLAT_SELFTEST)/tight \
	  > $(FLAT_SELFTEST)/tight.log 2>&1; then echo "flat timing passed a clock tightened by 3 ns"; exit 1; fi
	grep "^FAIL  fw_top setup/func/slow_1p08V_125C" $(FLAT_SELFTEST)/tight/reports/flat_timing.rpt
	$(FLAT_SUMMARY) --pending tests/cases/flat_pending.txt --report $(FLAT_SELFTEST)/pending.rpt \
	  $(FLAT_SELFTEST)/tight/reports/flat_timing_*.facts > /dev/null || true
	grep "^OPEN  fw_top setup/func/slow_1p08V_125C" $(FLAT_SELFTEST)/pending.rpt
	if grep "^FAIL  fw_top \(setup\|recovery\)" $(FLAT_SELFTEST)/pending.rpt; then \
	  echo "a pending row left its miss failing"; exit 1; fi
	python3 tests/cases/flat_detour.py $(FLAT_TOP_NETLIST) $(FLAT_SELFTEST)/credit_detour.v u_slice2 req_credit 10
	if $(MAKE) -s flat-timing FLAT_TOP_NETLIST=$(FLAT_SELFTEST)/credit_detour.v FLAT_OUT=$(FLAT_SELFTEST)/credit \
	  > $(FLAT_SELFTEST)/credit.log 2>&1; then echo "flat timing passed a slice input behind a detour"; exit 1; fi
	grep -E "^slow_1p08V_125C +func +u_slice2 +east in .* OVER" $(FLAT_SELFTEST)/credit/reports/flat_timing.rpt
	grep -E "^slow_1p08V_125C +func +u_slice0 +east in .* ok " $(FLAT_SELFTEST)/credit/reports/flat_timing.rpt
	head -n 6 $(FLAT_SELFTEST)/tight/reports/flat_timing_slow_func.facts > $(FLAT_SELFTEST)/short/reports/flat_timing_slow_func.facts
	cp $(FLAT_SELFTEST)/tight/reports/flat_timing_slow_func.{endpoints,paths} $(FLAT_SELFTEST)/short/reports/
	if $(FLAT_SUMMARY) --pending $(FLAT_PENDING) --report $(FLAT_SELFTEST)/short/reports/flat_timing.rpt \
	  $(FLAT_SELFTEST)/short/reports/flat_timing_slow_func.facts > /dev/null; then \
	  echo "flat timing passed a session file cut short"; exit 1; fi
	grep "could not be read" $(FLAT_SELFTEST)/short/reports/flat_timing.rpt
	@echo "flat timing self-test: 5 passed, 0 failed"

clock-check-selftest: flow/clock_summary.py tests/cases/clock_slew_limit.sdc tests/cases/flat_detour.py
	mkdir -p $(FLAT_SELFTEST)
	python3 tests/cases/flat_detour.py $(FLAT_TOP_NETLIST) $(FLAT_SELFTEST)/clock_detour.v u_slice1 clk 8
	if $(MAKE) -s clock-check FLAT_TOP_NETLIST=$(FLAT_SELFTEST)/clock_detour.v FLAT_OUT=$(FLAT_SELFTEST)/clock_detour \
	  > $(FLAT_SELFTEST)/clock_detour.log 2>&1; then echo "the clock check passed a clock pin behind a detour"; exit 1; fi
	grep -E "^slow +func .* INSERTION SKEW$$" $(FLAT_SELFTEST)/clock_detour/reports/clock_check.rpt
	grep -E "^fast +func .* SKEW$$" $(FLAT_SELFTEST)/clock_detour/reports/clock_check.rpt
	grep "no limit was read" $(FLAT_SELFTEST)/clock_detour/reports/clock_check.rpt
	python3 tests/cases/flat_detour.py $(FLAT_TOP_NETLIST) $(FLAT_SELFTEST)/clock_open.v u_slice1 clk 0
	if $(MAKE) -s clock-check FLAT_TOP_NETLIST=$(FLAT_SELFTEST)/clock_open.v FLAT_OUT=$(FLAT_SELFTEST)/clock_open \
	  > $(FLAT_SELFTEST)/clock_open.log 2>&1; then echo "the clock check passed a slice without a clock"; exit 1; fi
	grep -E "^slow +func .* UNCLOCKED$$" $(FLAT_SELFTEST)/clock_open/reports/clock_check.rpt
	if $(MAKE) -s clock-check FLAT_SDC=tests/cases/clock_slew_limit.sdc FLAT_OUT=$(FLAT_SELFTEST)/clock_slew \
	  > $(FLAT_SELFTEST)/clock_slew.log 2>&1; then echo "the clock check passed a clock slew over its limit"; exit 1; fi
	grep "clock slew over 0.050 ns" $(FLAT_SELFTEST)/clock_slew/reports/clock_check.rpt
	@echo "clock check self-test: 4 passed, 0 failed"
