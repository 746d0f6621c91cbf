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

# BUFFERS, POWER AND SRAM CLOCK WIRE
# Outputs go to MEASURE_OUT, so that a released build can be measured from its read-only folder
MEASURE_OUT ?= $(MEASURE)
SIGNOFF_RUN ?= $(SIGNOFF_OUT)/$(LEVEL)$(SIGNOFF_SUFFIX)
SLICE_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/fw_slice$(SIGNOFF_SUFFIX)

.PHONY: buffer-count buffer-count-selftest power-breakdown power-breakdown-selftest clock-wire clock-wire-selftest

# BUFFER COUNT
# Release 1.3 keeps at most half of release 1.2's buffers at the top outside the clock tree, the spares
# and the port buffers: 7,696 on release 1.2's final top by this count (run power-1-2)
BUFFER_BAR_fw_top = 3848
BUFFER_BAR ?= $(BUFFER_BAR_$(LEVEL))
BUFFER_NETLIST ?= $(FINAL).v
count_buffers = python3 flow/buffer_count.py --netlist $(1) --liberty $(LIBS_typ) $(if $(2),--bar $(2))

buffer-count: flow/buffer_count.py
	mkdir -p $(MEASURE_OUT)
	$(call count_buffers,$(BUFFER_NETLIST),$(BUFFER_BAR)) --list $(MEASURE_OUT)/buffers.tsv \
	  | tee $(MEASURE_OUT)/buffer_count.txt; test $${PIPESTATUS[0]} -eq 0

# The level's own figure as the bar must pass, and the copies must fail: one with an inverter pair and
# a buffer added, one with a cell that the Liberty lacks, and a missing netlist
BUFFER_CASES = $(MEASURE_OUT)/buffer-count-selftest
buffer-count-selftest: CASES = $(BUFFER_CASES)

buffer-count-selftest: flow/buffer_count.py tests/cases/buffer_count_cases.py
	rm -rf $(BUFFER_CASES)
	mkdir -p $(BUFFER_CASES)
	test -f $(BUFFER_NETLIST) || { echo "FAIL  $(BUFFER_NETLIST) is missing"; exit 1; }
	python3 tests/cases/buffer_count_cases.py $(BUFFER_NETLIST) $(BUFFER_CASES)
	$(call count_buffers,$(BUFFER_NETLIST)) > $(BUFFER_CASES)/own.txt
	figure=$$(sed -n 's/^INFO  buffers outside .*port buffers: \([0-9]*\), no bar given$$/\1/p' $(BUFFER_CASES)/own.txt); \
	test -n "$$figure" || { cat $(BUFFER_CASES)/own.txt; exit 1; }; \
	$(call count_buffers,$(BUFFER_NETLIST),$$figure) > $(BUFFER_CASES)/at_bar.txt || { cat $(BUFFER_CASES)/at_bar.txt; exit 1; }; \
	echo "case at_bar: $$(grep '^PASS' $(BUFFER_CASES)/at_bar.txt)"; \
	$(call expect_failure,$(call count_buffers,$(BUFFER_CASES)/added.v,$$figure),added,^FAIL  .*: $$((figure + 2)) (at most $$figure))
	$(call expect_failure,$(call count_buffers,$(BUFFER_CASES)/unknown_cell.v),unknown_cell,^FAIL  the Liberty lacks 1 cells)
	$(call expect_failure,$(call count_buffers,$(BUFFER_CASES)/missing.v),missing,^FAIL  no netlist at)

# POWER BREAKDOWN
# From the level's sign-off run, with the flops' clock pins measured in a run of our own on the same
# layout, parasitics, annotation and libraries. Sign-off's power run reads its own copies of the macro
# views, whose clock-to-output arcs are combinational, so the flops behind the SRAMs and slices see
# other slews than with the kit's views; the clock-pin run reads those copies too.
POWER_CORNER = typ_1p20V_25C
POWER_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(POWER_CORNER).lib $(sort $(wildcard $(SIGNOFF_RUN)/power/macro*.lib))
POWER_RUN = $(IMAGE_EXE) -no_init -exit -threads 1
POWER_INPUTS = report.json power/instances.tsv power/ports.sdc layout/final.def layout/final.v \
  parasitics/$(POWER_CORNER).spef activity/activity.tcl
POWER_SLICE = $(if $(filter fw_top,$(LEVEL)),--blocks fw_slice --slice-run $(SLICE_SIGNOFF_RUN))

power-breakdown: flow/power_breakdown.py flow/power_clock_pins.tcl flow/buffer_count.py
	for name in $(POWER_INPUTS); do \
	  test -f $(SIGNOFF_RUN)/$$name || { echo "FAIL  $(SIGNOFF_RUN)/$$name is missing"; exit 1; }; \
	done
	mkdir -p $(MEASURE_OUT)/power
	rm -f $(MEASURE_OUT)/power/flops_*.tsv
	LIBS="$(POWER_LIBS)" DEF=$(SIGNOFF_RUN)/layout/final.def SPEF=$(SIGNOFF_RUN)/parasitics/$(POWER_CORNER).spef \
	PORTS_SDC=$(SIGNOFF_RUN)/power/ports.sdc ACTIVITY=$(SIGNOFF_RUN)/activity/activity.tcl OUT=$(MEASURE_OUT)/power \
	$(POWER_RUN) flow/power_clock_pins.tcl > $(MEASURE_OUT)/power/clock_pins.log 2>&1 || \
	  { tail -5 $(MEASURE_OUT)/power/clock_pins.log; exit 1; }
	python3 flow/power_breakdown.py --level $(LEVEL) --run $(SIGNOFF_RUN) --netlist $(SIGNOFF_RUN)/layout/final.v \
	  --liberty $(LIBS_typ) --flops $(MEASURE_OUT)/power --registers $(MEASURE_OUT)/power/registers.tsv $(POWER_SLICE) \
	  | tee $(MEASURE_OUT)/power_breakdown.txt; test $${PIPESTATUS[0]} -eq 0

# SRAM CLOCK WIRE
# The routed length from each SRAM clock pin's tree driver along the net's wires, at most 100 um
CLOCK_WIRE_LIMIT_UM = 100
SRAM_CLOCK_PINS_fw_slice = 3
SRAM_CLOCK_PINS_fw_top = 9
CLOCK_WIRE_DEF ?= $(FINAL).def
clock_wire = python3 flow/clock_wire.py --def $(1) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --liberty $(LIBS_typ) \
  --limit $(2) --expect $(SRAM_CLOCK_PINS_$(LEVEL))

clock-wire: flow/clock_wire.py flow/buffer_count.py
	mkdir -p $(MEASURE_OUT)
	$(call clock_wire,$(CLOCK_WIRE_DEF),$(CLOCK_WIRE_LIMIT_UM)) | tee $(MEASURE_OUT)/clock_wire.txt; test $${PIPESTATUS[0]} -eq 0

# The layout passes at 1,000 um, and fails there once the first SRAM clock net takes a 1,200 um
# detour, once that net is left unrouted, and on a missing DEF
CLOCK_WIRE_CASES = $(MEASURE_OUT)/clock-wire-selftest
CLOCK_WIRE_CASE_LIMIT = 1000
clock-wire-selftest: CASES = $(CLOCK_WIRE_CASES)

clock-wire-selftest: flow/clock_wire.py flow/buffer_count.py tests/cases/clock_wire_cases.py
	rm -rf $(CLOCK_WIRE_CASES)
	mkdir -p $(CLOCK_WIRE_CASES)
	test -f $(CLOCK_WIRE_DEF) || { echo "FAIL  $(CLOCK_WIRE_DEF) is missing"; exit 1; }
	python3 tests/cases/clock_wire_cases.py --def $(CLOCK_WIRE_DEF) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  --liberty $(LIBS_typ) --detour 1200 --out $(CLOCK_WIRE_CASES)
	$(call clock_wire,$(CLOCK_WIRE_DEF),$(CLOCK_WIRE_CASE_LIMIT)) > $(CLOCK_WIRE_CASES)/own.txt || \
	  { cat $(CLOCK_WIRE_CASES)/own.txt; exit 1; }
	echo "case own: $$(grep '^PASS' $(CLOCK_WIRE_CASES)/own.txt)"
	pin=$$(cat $(CLOCK_WIRE_CASES)/pin.txt); \
	$(call expect_failure,$(call clock_wire,$(CLOCK_WIRE_CASES)/detour.def,$(CLOCK_WIRE_CASE_LIMIT)),detour,^FAIL  $$pin: [0-9.]* um from); \
	$(call expect_failure,$(call clock_wire,$(CLOCK_WIRE_CASES)/unrouted.def,$(CLOCK_WIRE_CASE_LIMIT)),unrouted,^FAIL  $$pin: no routed path)
	$(call expect_failure,$(call clock_wire,$(CLOCK_WIRE_CASES)/missing.def,$(CLOCK_WIRE_CASE_LIMIT)),missing,^FAIL  no DEF at)

# CLOCK ROUTING RULE
# Every routed clock net that feeds a tree buffer, a tap or a clock gate names a rule of at least twice
# each layer's spacing
CLOCK_RULE_DEF ?= $(FINAL).def
clock_rule = python3 flow/clock_rule.py --def $(1) --lef $(TECH_LEF) --report $(2)

.PHONY: clock-rule clock-rule-selftest
clock-rule: flow/clock_rule.py
	mkdir -p $(MEASURE_OUT)
	$(call clock_rule,$(CLOCK_RULE_DEF),$(MEASURE_OUT)/clock_rule.txt) | tail -n 12; test $${PIPESTATUS[0]} -eq 0

# A copy of the final DEF with the rule taken off one net, and one with the rule's spacing halved on
# Metal3, must fail
CLOCK_RULE_CASES = $(MEASURE_OUT)/clock-rule-selftest
clock-rule-selftest: CASES = $(CLOCK_RULE_CASES)

clock-rule-selftest: flow/clock_rule.py
	rm -rf $(CLOCK_RULE_CASES)
	mkdir -p $(CLOCK_RULE_CASES)
	test -f $(CLOCK_RULE_DEF) || { echo "FAIL  $(CLOCK_RULE_DEF) is missing"; exit 1; }
	sed '0,/ + NONDEFAULTRULE clock_double_space/s///' $(CLOCK_RULE_DEF) > $(CLOCK_RULE_CASES)/dropped.def
	sed '/^NONDEFAULTRULES/,/^END NONDEFAULTRULES/s/LAYER Metal3 WIDTH 200 SPACING 420/LAYER Metal3 WIDTH 200 SPACING 210/' \
	  $(CLOCK_RULE_DEF) > $(CLOCK_RULE_CASES)/narrow.def
	! cmp -s $(CLOCK_RULE_DEF) $(CLOCK_RULE_CASES)/dropped.def
	! cmp -s $(CLOCK_RULE_DEF) $(CLOCK_RULE_CASES)/narrow.def
	$(call expect_failure,$(call clock_rule,$(CLOCK_RULE_CASES)/dropped.def,$(CLOCK_RULE_CASES)/dropped.txt),dropped,on the default rule)
	$(call expect_failure,$(call clock_rule,$(CLOCK_RULE_CASES)/narrow.def,$(CLOCK_RULE_CASES)/narrow.txt),narrow,spacing on Metal3)

# The breakdown of a copy of the run must fail once one flop's line is gone from sign-off's table, once
# a line can't be read, and once sign-off's total is 1% higher than its table. It reads the clock-pin run
# of make power-breakdown.
POWER_CASES = $(MEASURE_OUT)/power-breakdown-selftest
power_breakdown_case = python3 flow/power_breakdown.py --level $(LEVEL) --run $(POWER_CASES)/$(1) \
  --netlist $(SIGNOFF_RUN)/layout/final.v --liberty $(LIBS_typ) --flops $(MEASURE_OUT)/power \
  --registers $(POWER_CASES)/$(1)/registers.tsv $(POWER_SLICE)
power-breakdown-selftest: CASES = $(POWER_CASES)

power-breakdown-selftest: flow/power_breakdown.py
	test -f $(MEASURE_OUT)/power_breakdown.txt || { echo "FAIL  no breakdown in $(MEASURE_OUT): run make power-breakdown"; exit 1; }
	rm -rf $(POWER_CASES)
	for case in dropped garbled other_total; do \
	  mkdir -p $(POWER_CASES)/$$case/power; \
	  cp $(SIGNOFF_RUN)/report.json $(POWER_CASES)/$$case/; \
	  cp $(SIGNOFF_RUN)/power/instances.tsv $(POWER_CASES)/$$case/power/; \
	done
	awk 'NR == 1 || !done && $$2 ~ /^sg13g2_sdfr/ {if (NR > 1) {done = 1; next}} {print}' \
	  $(SIGNOFF_RUN)/power/instances.tsv > $(POWER_CASES)/dropped/power/instances.tsv
	awk 'NR == 2 {print $$1; next} {print}' $(SIGNOFF_RUN)/power/instances.tsv > $(POWER_CASES)/garbled/power/instances.tsv
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["figures"]["power_mw"] *= 1.01; json.dump(r, open(sys.argv[1], "w"))' \
	  $(POWER_CASES)/other_total/report.json
	$(call expect_failure,$(call power_breakdown_case,dropped),dropped,^FAIL  1 cells of the netlist have no power)
	$(call expect_failure,$(call power_breakdown_case,garbled),garbled,^FAIL)
	$(call expect_failure,$(call power_breakdown_case,other_total),other_total,^FAIL  assembled)
