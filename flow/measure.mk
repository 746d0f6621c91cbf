# MEASUREMENTS
MEASURE = $(BUILD_ROOT)/measure/$(LEVEL)
CHANNEL_LIMIT_UM = 30

.PHONY: utilisation channels utilisation-selftest channels-selftest

$(MEASURE):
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

# SELF-TESTS
# A self-test passes only if its check fails on every broken copy or case file, each for its reason
CASES = $(MEASURE)/$@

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
