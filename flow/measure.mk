# MEASUREMENTS
MEASURE = $(BUILD_ROOT)/measure/$(LEVEL)
SUPPLY_VOLTS = 1.2
CHANNEL_LIMIT_UM = 30
IR_TOTAL_PCT = 3

.PHONY: utilisation channels ir-standin ir-split utilisation-selftest channels-selftest ir-split-selftest

$(MEASURE) $(MEASURE)/ir:
	mkdir -p $@

# A database is dumped afresh on every call, because the flow rewrites it in place. A missing one
# leaves no dump, which the measurement then fails on.
dump_layout = rm -f $(2); if [ -f $(1) ]; then \
  ODB=$(1) OUT=$(2) $(PNR_RUN) flow/measure_layout.tcl > $(2:.tsv=.log) 2>&1 || { tail -5 $(2:.tsv=.log); exit 1; }; fi

# UTILISATION
utilisation: flow/measure_layout.tcl flow/measure_layout.py | $(MEASURE)
	$(call dump_layout,$(BUILD)/3_scan.odb,$(MEASURE)/3_scan.tsv)
	$(call dump_layout,$(BUILD)/5_place.odb,$(MEASURE)/5_place.tsv)
	$(call dump_layout,$(FINAL).odb,$(MEASURE)/8_final.tsv)
	python3 flow/measure_layout.py utilisation --start $(MEASURE)/3_scan.tsv --placed $(MEASURE)/5_place.tsv \
	  --final $(MEASURE)/8_final.tsv | tee $(MEASURE)/utilisation.txt; test $${PIPESTATUS[0]} -eq 0

# CHANNELS
channels: flow/measure_layout.tcl flow/measure_layout.py | $(MEASURE)
	$(call dump_layout,$(BUILD)/5_place.odb,$(MEASURE)/5_place.tsv)
	$(call dump_layout,$(FINAL).odb,$(MEASURE)/8_final.tsv)
	python3 flow/measure_layout.py channels --block fw_slice --limit $(CHANNEL_LIMIT_UM) \
	  $(MEASURE)/5_place.tsv $(MEASURE)/8_final.tsv | tee $(MEASURE)/channels.txt; test $${PIPESTATUS[0]} -eq 0

# IR DROP
# The sign-off runs' drop per rail by default. IR_FROM=router reads instead the router's own analysis
# of each final database (make ir-standin at each level, slice first), which stands in until those
# runs exist.
IR_FROM ?= signoff
SIGNOFF_OUT ?= $(BUILD_ROOT)/signoff
IR_ODB ?= $(FINAL).odb
IR_SPEF ?= $(FINAL)_slow.spef
SLICE_IR = $(BUILD_ROOT)/measure/fw_slice/ir

# At the top each slice draws the power that the slice's own stand-in run found. An empty IR_SPEF
# estimates the parasitics from placement, for a database before extraction.
ir-standin: flow/measure_ir.tcl | $(MEASURE)/ir
	test -f $(IR_ODB) || { echo "FAIL  $(IR_ODB) is missing"; exit 1; }
	test -z "$(IR_SPEF)" -o -f "$(IR_SPEF)" || { echo "FAIL  $(IR_SPEF) is missing"; exit 1; }
	rm -f $(MEASURE)/ir/*
	if [ $(LEVEL) = fw_top ]; then \
	  power=$$(awk '$$1 == "power" {print $$2}' $(SLICE_IR)/summary.txt) || exit 1; \
	  test -n "$$power" || { echo "FAIL  no slice power in $(SLICE_IR)/summary.txt"; exit 1; }; \
	  block_power="fw_slice $$power"; \
	fi; \
	LIBS="$(LIBS_typ)" ODB=$(IR_ODB) SPEF=$(IR_SPEF) BLOCK_POWER="$$block_power" OUT=$(MEASURE)/ir \
	SUPPLY_VOLTS=$(SUPPLY_VOLTS) $(PNR_RUN) flow/measure_ir.tcl 2>&1 | tee $(MEASURE)/ir/standin.log; \
	test $${PIPESTATUS[0]} -eq 0

IR_FOLDERS_signoff = $(SIGNOFF_OUT)/fw_slice$(SIGNOFF_SUFFIX) $(SIGNOFF_OUT)/fw_top$(SIGNOFF_SUFFIX)
IR_FOLDERS_router = $(BUILD_ROOT)/measure/fw_slice/ir $(BUILD_ROOT)/measure/fw_top/ir
ir_split = python3 flow/measure_ir_split.py --source $(1) --slice $(word 1,$(2)) --top $(word 2,$(2)) \
  --slice-limits signoff/fw_slice.limits.toml --top-limits signoff/fw_top.limits.toml \
  --supply $(SUPPLY_VOLTS) --total-pct $(IR_TOTAL_PCT) --slices 'u_slice[0-9]+' --run-suffix '$(SIGNOFF_SUFFIX)'

ir-split: flow/measure_ir_split.py | $(BUILD_ROOT)/measure
	$(call ir_split,$(IR_FROM),$(IR_FOLDERS_$(IR_FROM))) | tee $(BUILD_ROOT)/measure/ir_split_$(IR_FROM).txt; \
	test $${PIPESTATUS[0]} -eq 0

$(BUILD_ROOT)/measure:
	mkdir -p $@

# SELF-TESTS
# A self-test passes only if its check fails on every broken copy or case file, each for its reason
CASES = $(MEASURE)/$@
IR_CASES = tests/cases/measure_ir

expect_failure = if $(1) > $(CASES)/$(2).txt 2>&1; then cat $(CASES)/$(2).txt; echo "the check passed case $(2)"; exit 1; fi; \
  grep -q -- "$(3)" $(CASES)/$(2).txt || { cat $(CASES)/$(2).txt; echo "case $(2) failed, but not with '$(3)'"; exit 1; }; \
  echo "case $(2): $$(grep -m 1 -- "$(3)" $(CASES)/$(2).txt)"
break_layout = test -f $(1) || { echo "FAIL  $(1) is missing"; exit 1; }; \
  ODB=$(1) BROKEN_ODB=$(2) $(PNR_RUN) $(3) > $(2:.odb=.log) 2>&1 || { tail -5 $(2:.odb=.log); exit 1; }
measure_utilisation = python3 flow/measure_layout.py utilisation --start $(CASES)/$(1).tsv --placed $(CASES)/$(2).tsv \
  --final $(CASES)/$(3).tsv

utilisation-selftest: flow/measure_layout.tcl flow/measure_layout.py tests/cases/measure_crowd.tcl tests/cases/measure_thin.tcl
	rm -rf $(CASES)
	mkdir -p $(CASES)
	$(call break_layout,$(BUILD)/3_scan.odb,$(CASES)/3_scan_crowd.odb,tests/cases/measure_crowd.tcl)
	$(call break_layout,$(BUILD)/5_place.odb,$(CASES)/5_place_crowd.odb,tests/cases/measure_crowd.tcl)
	$(call break_layout,$(BUILD)/3_scan.odb,$(CASES)/3_scan_thin.odb,tests/cases/measure_thin.tcl)
	$(call break_layout,$(BUILD)/5_place.odb,$(CASES)/5_place_thin.odb,tests/cases/measure_thin.tcl)
	$(call dump_layout,$(BUILD)/3_scan.odb,$(CASES)/3_scan.tsv)
	$(call dump_layout,$(BUILD)/5_place.odb,$(CASES)/5_place.tsv)
	$(foreach name,3_scan_crowd 5_place_crowd 3_scan_thin 5_place_thin,$(call dump_layout,$(CASES)/$(name).odb,$(CASES)/$(name).tsv);)
	head -n 20 $(CASES)/5_place.tsv > $(CASES)/5_place_cut.tsv
	$(call expect_failure,$(call measure_utilisation,3_scan_crowd,5_place_crowd,5_place_crowd),crowded,^FAIL  starting utilisation)
	$(call expect_failure,$(call measure_utilisation,3_scan_thin,5_place_thin,5_place_thin),thinned,^FAIL  starting utilisation)
	$(call expect_failure,$(call measure_utilisation,3_scan,5_place_crowd,5_place_crowd),changed_floorplan,^FAIL  the scan stage's outline)
	$(call expect_failure,$(call measure_utilisation,3_scan,5_place_cut,5_place),cut_dump,^FAIL  placed: .* cut short)
	$(call expect_failure,$(call measure_utilisation,3_scan,5_place,8_final),missing_final,^FAIL  final: no dump)

measure_channels = python3 flow/measure_layout.py channels --block fw_slice --limit $(CHANNEL_LIMIT_UM) $(addprefix $(CASES)/,$(1))

channels-selftest: flow/measure_layout.tcl flow/measure_layout.py tests/cases/measure_spread.tcl
	rm -rf $(CASES)
	mkdir -p $(CASES)
	$(call break_layout,$(BUILD)/5_place.odb,$(CASES)/5_place_spread.odb,tests/cases/measure_spread.tcl)
	$(call dump_layout,$(BUILD)/5_place.odb,$(CASES)/5_place.tsv)
	$(call dump_layout,$(CASES)/5_place_spread.odb,$(CASES)/5_place_spread.tsv)
	$(call expect_failure,$(call measure_channels,5_place_spread.tsv),spread,^FAIL  channel u_slice0 to u_slice1 35.00 um)
	grep "^FAIL  channel u_slice2 to u_slice3 30.00 um (at most 30), 1 cells" $(CASES)/spread.txt
	grep "^PASS  channel u_slice1 to u_slice2 25.00 um" $(CASES)/spread.txt
	$(call expect_failure,$(call measure_channels,5_place.tsv 8_final.tsv),missing_final,^FAIL  no dump at)

measure_ir_case = $(call ir_split,$(1),$(IR_CASES)/$(2)/fw_slice $(IR_CASES)/$(3)/fw_top)

ir-split-selftest: flow/measure_ir_split.py
	rm -rf $(CASES)
	mkdir -p $(CASES)
	$(call measure_ir_case,signoff,signoff_good,signoff_good) > $(CASES)/good.txt
	grep "^PASS  VDD assembled drop 14.40 mV, the larger of the slice's worst plus the top's drop at u_slice2" $(CASES)/good.txt
	$(call measure_ir_case,signoff,signoff_good,no_positions) > $(CASES)/no_positions.txt
	grep "^PASS  VDD assembled drop 21.72 mV, the larger of the slice's worst plus the top's worst drop anywhere" $(CASES)/no_positions.txt
	$(call expect_failure,$(call measure_ir_case,signoff,slice_over,signoff_good),slice_over,^FAIL  VDD slice drop 20.64 mV)
	$(call expect_failure,$(call measure_ir_case,signoff,sum_over,sum_over),sum_over,^FAIL  VDD assembled drop 36.60 mV)
	$(call expect_failure,$(call measure_ir_case,signoff,signoff_good,unread),unread,^FAIL  fw_top: drop/VSS reads)
	$(call expect_failure,$(call measure_ir_case,signoff,not_run,signoff_good),not_run,^FAIL  fw_slice: the sign-off run's ir check has no result)
	$(call expect_failure,$(call measure_ir_case,router,router_bad,signoff_good),bad_voltage,^FAIL  fw_slice: .*VSS.voltage.csv:3 has no voltage)
	$(call expect_failure,$(call measure_ir_case,signoff,missing,signoff_good),missing,^FAIL  fw_slice: no sign-off report)
