# CROSSTALK DELAY BOUND
# Both levels are timed flat as flat-timing loads them, with every net's coupling capacitance counted
# twice on late paths and not at all on early ones, and again with it counted once, each corner, mode
# and count in a session of its own. Setup at the slow corner and hold at the fast one must be at
# least 0 in func and capture.
.PHONY: crosstalk-timing crosstalk-timing-selftest coupling-report coupling-report-selftest \
  crosstalk-image clock-rule-tracks

ifndef flat_env
$(error flow/crosstalk.mk takes the flat session's settings from flow/checks.mk, which was not read)
endif

XTALK_DIR ?= $(BUILD_ROOT)/crosstalk
XTALK_OUT ?= $(XTALK_DIR)
XTALK_SESSIONS ?= slow_func slow_capture fast_func fast_capture
XTALK_WINDOW = 0.1
XTALK_TIMEOUT = 600
XTALK_BAR_slow = max
XTALK_BAR_fast = min
XTALK_LATE_once = 1
XTALK_EARLY_once = 1
XTALK_LATE_bound = 2
XTALK_EARLY_bound = 0

# Copies of the parasitics for the self-test; empty takes the files that flat-timing takes
XTALK_TOP_SPEF ?=
XTALK_SLICE_SPEF ?=

xtalk_variant = $(word 3,$(subst _, ,$(1)))
XTALK_FACTS = $(foreach s,$(XTALK_SESSIONS),$(foreach v,once bound,$(XTALK_OUT)/reports/crosstalk_$(s)_$(v).facts))
XTALK_BOUND_FACTS = $(filter %_bound.facts,$(XTALK_FACTS))

$(XTALK_OUT)/logs $(XTALK_OUT)/reports $(XTALK_OUT)/picture:
	mkdir -p $@

crosstalk-timing: $(XTALK_FACTS) flow/coupling.py
	python3 flow/coupling.py timing --dir $(XTALK_OUT)/reports --sessions $(XTALK_SESSIONS) \
	  --report $(XTALK_OUT)/reports/crosstalk_timing.rpt

$(XTALK_OUT)/reports/crosstalk_%.facts: flow/crosstalk_timing.tcl flow/flat_load.tcl FORCE | $(XTALK_OUT)/logs $(XTALK_OUT)/reports
	rm -f $@
	$(call flat_env,$*) $(if $(XTALK_TOP_SPEF),TOP_SPEF=$(XTALK_TOP_SPEF)) $(if $(XTALK_SLICE_SPEF),SLICE_SPEF=$(XTALK_SLICE_SPEF)) \
	LATE_FACTOR=$(XTALK_LATE_$(call xtalk_variant,$*)) EARLY_FACTOR=$(XTALK_EARLY_$(call xtalk_variant,$*)) \
	XTALK_SIDE=$(XTALK_BAR_$(call flat_corner,$*)) XTALK_WINDOW=$(XTALK_WINDOW) XTALK_PREFIX=$(@:.facts=) \
	timeout $(XTALK_TIMEOUT) $(PNR_RUN) flow/crosstalk_timing.tcl > $(XTALK_OUT)/logs/crosstalk_$*.log 2>&1 || \
	{ tail -n 20 $(XTALK_OUT)/logs/crosstalk_$*.log; echo "FAIL  crosstalk session $* did not finish"; exit 1; }

# SELF-TEST
# The first clk path outside the window at the slow corner in func gets the coupling of its data nets
# raised threefold in copies of both levels' parasitics. The bound must then fail with
# that path named. A session file cut short must fail the summary.
XTALK_SELFTEST = $(XTALK_DIR)/selftest
XTALK_RAISE = 3

crosstalk-timing-selftest: flow/coupling.py flow/crosstalk_timing.tcl
	rm -rf $(XTALK_SELFTEST)
	mkdir -p $(XTALK_SELFTEST)/short/reports
	$(MAKE) -s $(XTALK_SELFTEST)/base/reports/crosstalk_slow_func_bound.facts XTALK_OUT=$(XTALK_SELFTEST)/base
	python3 flow/coupling.py raise --facts $(XTALK_SELFTEST)/base/reports/crosstalk_slow_func_bound.facts \
	  --factor $(XTALK_RAISE) --top-out $(XTALK_SELFTEST)/fw_top_raised.spef \
	  --slice-out $(XTALK_SELFTEST)/fw_slice_raised.spef --endpoint-out $(XTALK_SELFTEST)/endpoint.txt
	if $(MAKE) -s crosstalk-timing XTALK_SESSIONS=slow_func XTALK_OUT=$(XTALK_SELFTEST)/raised \
	  XTALK_TOP_SPEF=$(XTALK_SELFTEST)/fw_top_raised.spef XTALK_SLICE_SPEF=$(XTALK_SELFTEST)/fw_slice_raised.spef \
	  > $(XTALK_SELFTEST)/raised.log 2>&1; then echo "the crosstalk bound passed raised coupling"; exit 1; fi
	grep "^FAIL  crosstalk bound: setup slow func" $(XTALK_SELFTEST)/raised.log
	grep -F -- "-> $$(cat $(XTALK_SELFTEST)/endpoint.txt)  FAIL" $(XTALK_SELFTEST)/raised/reports/crosstalk_timing.rpt
	cp $(XTALK_SELFTEST)/raised/reports/crosstalk_slow_func_once.facts $(XTALK_SELFTEST)/raised/reports/*.json \
	  $(XTALK_SELFTEST)/short/reports/
	head -n 10 $(XTALK_SELFTEST)/raised/reports/crosstalk_slow_func_bound.facts \
	  > $(XTALK_SELFTEST)/short/reports/crosstalk_slow_func_bound.facts
	if python3 flow/coupling.py timing --dir $(XTALK_SELFTEST)/short/reports --sessions slow_func \
	  --report $(XTALK_SELFTEST)/short/crosstalk_timing.rpt > $(XTALK_SELFTEST)/short.log; then \
	  echo "the crosstalk bound passed a session file cut short"; exit 1; fi
	grep "^FAIL  timing: .*crosstalk_slow_func_bound.facts could not be read" $(XTALK_SELFTEST)/short.log
	@echo "crosstalk timing self-test: 2 passed, 0 failed"

# COUPLING SHARE
# Coupling over total capacitance at the typical corner, for the clock nets above the leaves and at
# them, the reset, scan enable and test mode trees. An empty group fails.
COUPLING_FLAG_RATIO = 2
COUPLING_REPORT = $(BUILD)/reports/coupling_share.rpt

coupling-report: flow/coupling.py
	test -f $(FINAL).def && test -f $(FINAL)_typ.spef || { echo "FAIL  coupling report: no $(FINAL).def or typ SPEF"; exit 1; }
	mkdir -p $(BUILD)/reports
	python3 flow/coupling.py share --level $(LEVEL) --def $(FINAL).def --spef $(FINAL)_typ.spef \
	  --flag-ratio $(COUPLING_FLAG_RATIO) --report $(COUPLING_REPORT)

# The self-test takes USE CLOCK off every net of a copy of the DEF, and cuts the SPEF at half its lines
COUPLING_SELFTEST = $(BUILD)/coupling_selftest

coupling-report-selftest: flow/coupling.py tests/cases/crosstalk_no_clock.sed
	mkdir -p $(COUPLING_SELFTEST)
	sed -f tests/cases/crosstalk_no_clock.sed $(FINAL).def > $(COUPLING_SELFTEST)/no_clock.def
	if python3 flow/coupling.py share --level $(LEVEL) --def $(COUPLING_SELFTEST)/no_clock.def \
	  --spef $(FINAL)_typ.spef --report $(COUPLING_SELFTEST)/no_clock.rpt > $(COUPLING_SELFTEST)/no_clock.log; then \
	  echo "the coupling report passed a layout without clock nets"; exit 1; fi
	grep "^FAIL  coupling report $(LEVEL): no net found for clock, above the leaves, clock, leaves" \
	  $(COUPLING_SELFTEST)/no_clock.log
	head -n $$(( $$(wc -l < $(FINAL)_typ.spef) / 2 )) $(FINAL)_typ.spef > $(COUPLING_SELFTEST)/short.spef
	if python3 flow/coupling.py share --level $(LEVEL) --def $(FINAL).def --spef $(COUPLING_SELFTEST)/short.spef \
	  --report $(COUPLING_SELFTEST)/short.rpt > $(COUPLING_SELFTEST)/short.log; then \
	  echo "the coupling report passed a SPEF cut short"; exit 1; fi
	grep "^FAIL  share: .*short.spef ends inside net" $(COUPLING_SELFTEST)/short.log
	@echo "coupling report self-test: 2 passed, 0 failed"

# CROSSTALK PICTURE
# The final layout dimmed, the victim nets of the bound's worst setup path at the slow corner and
# worst hold path at the fast one in red, the largest aggressor of each in blue, macros outlined.
# In the slice they are the worst paths into a slice copy.
XTALK_IMAGE_RESOLUTION = 1.0
XTALK_PICTURE = $(XTALK_OUT)/picture/$(LEVEL)

crosstalk-image: $(XTALK_BOUND_FACTS) flow/crosstalk_image.tcl flow/coupling.py | $(XTALK_OUT)/picture
	test -f $(FINAL).def || { echo "no $(FINAL).def"; exit 1; }
	python3 flow/coupling.py picture-nets --level $(LEVEL) --aggressors 1 --out $(XTALK_PICTURE).nets $(XTALK_BOUND_FACTS)
	DEF=$(FINAL).def THREADS=$(FLAT_THREADS) RESOLUTION=$(XTALK_IMAGE_RESOLUTION) NET_LIST=$(XTALK_PICTURE).nets \
	  RENDER_PREFIX=$(XTALK_PICTURE) timeout $(XTALK_TIMEOUT) env $(IMAGE_RUN) flow/crosstalk_image.tcl \
	  > $(XTALK_OUT)/logs/crosstalk_image_$(LEVEL).log 2>&1 || { tail -n 20 $(XTALK_OUT)/logs/crosstalk_image_$(LEVEL).log; exit 1; }
	mkdir -p doc/images
	python3 flow/coupling.py picture --full $(XTALK_PICTURE)_full.ppm --both $(XTALK_PICTURE)_both.ppm \
	  --aggressors $(XTALK_PICTURE)_aggressors.ppm --macros $(XTALK_PICTURE)_macros.ppm \
	  --out doc/images/$(LEVEL)_crosstalk.png
	rm -f $(XTALK_PICTURE)_*.ppm

# TRACKS TAKEN BY THE CLOCK RULE
# Ruled clock wire in the top's spine, centre band and way channels, by layer, and the tracks beside
# it that default wires lose
clock-rule-tracks: flow/coupling.py
	test -f $(FINAL).def || { echo "no $(FINAL).def"; exit 1; }
	mkdir -p $(BUILD)/reports
	python3 flow/coupling.py tracks --def $(FINAL).def --lef $(TECH_LEF) $(MACRO_LEFS) \
	  --report $(BUILD)/reports/clock_rule_tracks.rpt
