# TEST DROP
# Power and static drop of shift, capture and reset on the final layouts of both levels, from the
# simulator's activity of each case (make test-activity). Each slice copy draws its own power at the
# top, and the drop is assembled as in the IR split.
.PHONY: test-drop test-drop-selftest

TEST_DROP = $(BUILD_ROOT)/test_drop
TEST_DROP_CASES = shift capture reset
TEST_DROP_COPIES = u_slice0 u_slice1 u_slice2 u_slice3
TEST_DROP_THREADS = 4
TEST_DROP_SECONDS = 300

# The workload's power, from the sign-off runs or from make ir-standin, as IR_FROM says
TEST_DROP_WORKLOAD ?= $(IR_FROM)

# LAYOUTS AND LIBRARIES
# Typical corner, as the workload's power. The top reads the slice's timing view, which has no power.
TEST_DROP_LAYOUT_fw_slice = $(BUILD_ROOT)/fw_slice/8_final
TEST_DROP_LAYOUT_fw_top = $(BUILD_ROOT)/fw_top/8_final
test_drop_macros = $(shell sed -n 's/^MACROS *= *//p' flow/$(1).mk)
TEST_DROP_LIBS_fw_slice = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(call test_drop_macros,fw_slice),$(call macro_lib,$(m),typ_1p20V_25C))
TEST_DROP_LIBS_fw_top = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(call test_drop_macros,fw_top),$(call macro_lib,$(m),typ_1p20V_25C)) \
  $(BUILD_ROOT)/fw_slice/views/fw_slice_typ.lib
TEST_DROP_INPUTS = $(foreach level,fw_slice fw_top,$(addprefix $(TEST_DROP_LAYOUT_$(level)),.v .odb _typ.spef)) \
  $(TEST_DROP_LIBS_fw_slice) $(TEST_DROP_LIBS_fw_top)

# Level, mode, activity file, block powers, output folder. Each case is timed in its own mode, so that
# the ungated clock pins toggle at its period.
test_drop_level = mkdir -p $(5); \
  THREADS=$(TEST_DROP_THREADS) LIBS="$(TEST_DROP_LIBS_$(1))" ODB=$(TEST_DROP_LAYOUT_$(1)).odb SDC=sdc/$(1).sdc \
  MODE=$(2) SPEF=$(TEST_DROP_LAYOUT_$(1))_typ.spef SAIF=$(3) SCOPE=$(1) BLOCK_POWER="$(4)" \
  OUT=$(5) SUPPLY_VOLTS=$(SUPPLY_VOLTS) timeout $(TEST_DROP_SECONDS) $(PNR_RUN) flow/test_drop.tcl > $(5)/drop.log 2>&1 || \
  { tail -n 5 $(5)/drop.log; echo "FAIL  $(1) in $(2) mode: the power and drop run failed, see $(5)/drop.log"; false; }

# Mode and the case's folder: the slice's copies first, then the top with their powers
define test_drop_case
for copy in $(TEST_DROP_COPIES); do \
  $(call test_drop_level,fw_slice,$(1),$(2)/$$copy.saif,,$(2)/fw_slice/$$copy) || exit 1; \
done; \
powers=""; \
for copy in $(TEST_DROP_COPIES); do \
  watts=$$(awk '$$1 == "power" {print $$2}' $(2)/fw_slice/$$copy/summary.txt); \
  test -n "$$watts" || { echo "FAIL  $(1): no power in $(2)/fw_slice/$$copy/summary.txt"; exit 1; }; \
  powers="$$powers $$copy $$watts"; \
done; \
$(call test_drop_level,fw_top,$(1),$(2)/fw_top.saif,$$powers,$(2)/fw_top) || exit 1
endef

test_drop_judge = python3 flow/test_drop.py judge --root $(1) --cases $(2) --design fw_top --block fw_slice \
  --copies $(TEST_DROP_COPIES) --slices 'u_slice[0-9]+' --workload $(TEST_DROP_WORKLOAD) \
  --slice-workload $(word 1,$(IR_FOLDERS_$(TEST_DROP_WORKLOAD))) --top-workload $(word 2,$(IR_FOLDERS_$(TEST_DROP_WORKLOAD))) \
  --slice-limits signoff/fw_slice.limits.toml --top-limits signoff/fw_top.limits.toml \
  --supply $(SUPPLY_VOLTS) --total-pct $(IR_TOTAL_PCT)

test_drop_activity = python3 flow/test_drop.py activity --case $(1) --design fw_top --netlist $(TEST_DROP_LAYOUT_fw_top).v \
  --block fw_slice --block-netlist $(TEST_DROP_LAYOUT_fw_slice).v --scope $(subst .,/,$(ACTIVITY_SCOPE)) \
  --copies $(TEST_DROP_COPIES) --out $(2) $(3)

test-drop: test-activity flow/test_drop.py flow/test_drop.tcl
	for file in $(TEST_DROP_INPUTS); do test -f $$file || { echo "FAIL  test drop: $$file is missing"; exit 1; }; done
	for case in $(TEST_DROP_CASES); do \
	  rm -rf $(TEST_DROP)/$$case; \
	  case $$case in \
	    shift) runs="$(ACTIVITY_RUNS_shift)"; mode=shift ;; \
	    capture) runs="$(ACTIVITY_RUNS_capture)"; mode=capture ;; \
	    reset) runs="$(ACTIVITY_RUNS_reset)"; mode=func ;; \
	  esac; \
	  $(call test_drop_activity,$$case,$(TEST_DROP)/$$case,$$runs) | tee $(TEST_DROP)/activity_$$case.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  $(call test_drop_case,$$mode,$(TEST_DROP)/$$case); \
	done
	$(call test_drop_judge,$(TEST_DROP),$(TEST_DROP_CASES)) | tee $(TEST_DROP)/test_drop.txt; test $${PIPESTATUS[0]} -eq 0

# SELF-TEST
# On the capture case of make test-drop: its activity a hundred times higher must miss the bars, a
# top with a third of its cells left out of the activity must fail on the annotation, and a missing
# run, an empty one and one whose window differs from its testbench's must fail
TEST_DROP_CASES_DIR = $(TEST_DROP)/selftest

# Command, case, the message that it must fail with
test_drop_fails = if $(1) > $(TEST_DROP_CASES_DIR)/$(2).txt 2>&1; then cat $(TEST_DROP_CASES_DIR)/$(2).txt; \
  echo "the check passed case $(2)"; exit 1; fi; \
  grep -q -- "$(3)" $(TEST_DROP_CASES_DIR)/$(2).txt || { cat $(TEST_DROP_CASES_DIR)/$(2).txt; \
  echo "case $(2) failed, but not with '$(3)'"; exit 1; }; \
  echo "case $(2): $$(grep -m 1 -- "$(3)" $(TEST_DROP_CASES_DIR)/$(2).txt)"

test-drop-selftest: flow/test_drop.py flow/test_drop.tcl tests/cases/test_drop_cases.py
	test -f $(TEST_DROP)/capture/fw_top/summary.txt || { echo "FAIL  no capture case in $(TEST_DROP): run make test-drop"; exit 1; }
	rm -rf $(TEST_DROP_CASES_DIR)
	mkdir -p $(TEST_DROP_CASES_DIR)
	python3 tests/cases/test_drop_cases.py --capture $(TEST_DROP)/capture --activity $(ACTIVITY_DIR) \
	  --copies $(TEST_DROP_COPIES) --out $(TEST_DROP_CASES_DIR)
	$(call test_drop_case,capture,$(TEST_DROP_CASES_DIR)/hot)
	$(call test_drop_fails,$(call test_drop_judge,$(TEST_DROP_CASES_DIR),hot),hot,^FAIL  hot: VDD top drop)
	grep "^FAIL  hot: VSS assembled drop" $(TEST_DROP_CASES_DIR)/hot.txt
	$(call test_drop_level,fw_top,capture,$(TEST_DROP_CASES_DIR)/cut/fw_top.saif,$$(cat $(TEST_DROP_CASES_DIR)/cut/powers),$(TEST_DROP_CASES_DIR)/cut/fw_top)
	$(call test_drop_fails,$(call test_drop_judge,$(TEST_DROP_CASES_DIR),cut),cut,^FAIL  cut fw_top: .* pins take the simulation's activity)
	$(call test_drop_fails,$(call test_drop_activity,capture,$(TEST_DROP_CASES_DIR)/missing,$(TEST_DROP_CASES_DIR)/missing.saif),missing,^FAIL  no activity at)
	$(call test_drop_fails,$(call test_drop_activity,capture,$(TEST_DROP_CASES_DIR)/empty,$(TEST_DROP_CASES_DIR)/empty.saif),empty,^FAIL  .*empty.saif is empty)
	$(call test_drop_fails,$(call test_drop_activity,shift,$(TEST_DROP_CASES_DIR)/window,$(TEST_DROP_CASES_DIR)/window.saif),window,^FAIL  .*but the testbench measured)
	@echo "test-drop-selftest: every broken input failed"
