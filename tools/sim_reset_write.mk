# RESETS DURING SLICE WRITES
# The top's and the slices' final netlists with the layout's delays: rst_n falls at random points of
# the two cycles in which the top's slice write registers can sample a partly cleared write, for
# writes to every slice and target, and every boundary and rule row must keep its value or take the
# whole write. Run with LEVEL=fw_top.
.PHONY: reset-write reset-write-slow reset-write-fast reset-write-selftest

RESET_WRITE_DIR = $(BUILD_ROOT)/reset_write
RESET_WRITE_TOP = $(BUILD_ROOT)/fw_top/8_final
RESET_WRITE_SLICE = $(BUILD_ROOT)/fw_slice/8_final
RESET_WRITE_CORNERS = slow fast
RESET_WRITE_TRIALS ?= 40
RESET_WRITE_SEEDS ?= 1 2 3 4 5 6 7 8
RESET_WRITE_JOBS ?= 8
RESET_WRITE_SECONDS ?= 3600
RESET_WRITE_SLICE_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
RESET_WRITE_MACRO_CORNER_slow = slow_1p08V_125C
RESET_WRITE_MACRO_CORNER_fast = fast_1p32V_m55C
reset_write_slice_libs = $(firstword $(LIBS_$(1))) \
  $(foreach m,$(RESET_WRITE_SLICE_MACROS),$(call macro_lib,$(m),$(RESET_WRITE_MACRO_CORNER_$(1))))

# Read only here, so that make never lays a level out again for this check
reset_write_inputs = $(RESET_WRITE_TOP).v $(RESET_WRITE_TOP).odb $(RESET_WRITE_SLICE).v $(RESET_WRITE_SLICE).odb \
  $(foreach c,$(1),$(RESET_WRITE_TOP)_$(c).spef $(RESET_WRITE_SLICE)_$(c).spef) $(SIM_MODELS)

# SDF
# Level, libraries, layout, corner. The top's clock arrival at its registers sets when the bench's
# reset falls.
define reset_write_sdf
LEVEL=$(1) THREADS=$(SIM_THREADS) LIBS="$(2)" LAYOUT=$(3).odb SPEF=$(3)_$(4).spef SDC=sdc/$(1).sdc \
  SDF=$(RESET_WRITE_DIR)/$(1)_$(4).sdf LATENCY=$(RESET_WRITE_DIR)/$(1)_$(4).latency \
  $(PNR_RUN) flow/write_sdf.tcl > $(RESET_WRITE_DIR)/sdf_$(1)_$(4).log 2>&1 || { tail -5 $(RESET_WRITE_DIR)/sdf_$(1)_$(4).log; exit 1; }

endef

define reset_write_prepare
@$(call sim_need,$(call reset_write_inputs,$(1)))
test "$(LEVEL)" = fw_top || { echo "reset-write needs LEVEL=fw_top for the top's libraries"; exit 1; }
mkdir -p $(RESET_WRITE_DIR)
rm -f $(RESET_WRITE_DIR)/*.sdf $(RESET_WRITE_DIR)/*.latency $(RESET_WRITE_DIR)/reset_write_state.svh
$(foreach c,$(1),$(call reset_write_sdf,fw_top,$(LIBS_$(c)),$(RESET_WRITE_TOP),$(c)))
$(foreach c,$(1),$(call reset_write_sdf,fw_slice,$(call reset_write_slice_libs,$(c)),$(RESET_WRITE_SLICE),$(c)))
python3 tests/gate/reset_write_state.py $(RESET_WRITE_SLICE).v $(RESET_WRITE_TOP).v --bounds 28 \
  $(RESET_WRITE_DIR)/reset_write_state.svh
endef

# RUNS
# Every cell and SRAM model keeps its timing paths and checks. A violation is reported and makes
# nothing unknown, so a register that samples a changing input takes the value at its edge, as a
# flop that resolves within the cycle would. The SRAM models are timed by their own specify blocks
# (-sdf_macro none), as are the slices, by their own SDF, rather than at their pins.
# Output folder, extra arguments, pairs of corner and seed. Each seed's log, exit code and violation
# report go to the corner's folder, RESET_WRITE_JOBS runs at a time.
define reset_write_runs
rm -rf $(foreach c,$(sort $(filter $(RESET_WRITE_CORNERS),$(3))),$(1)/$(c)) && \
mkdir -p $(foreach c,$(sort $(filter $(RESET_WRITE_CORNERS),$(3))),$(1)/$(c)) && \
printf '%s %s\n' $(3) | xargs -P $(RESET_WRITE_JOBS) -n 2 sh -c 'corner=$$0 seed=$$1 mtm=max; \
  if [ $$corner = fast ]; then mtm=min; fi; out=$(1)/$$corner/seed_$$seed; \
  timeout $(RESET_WRITE_SECONDS) $(SIM_EXE) sim --threads 1 --build-threads 1 --timescale 1ns/1ps +neg_tchk \
  -sdf_macro none -sdf_port_wires -initreg random:$$seed \
  $(SIM_MODELS) $(RESET_WRITE_TOP).v $(RESET_WRITE_SLICE).v rtl/fw_pkg.sv $(SIM_TB)/fw_model.sv $(SIM_TB)/fw_stimulus.sv \
  tests/gate/reset_write_tb.sv -I $(RESET_WRITE_DIR) --top reset_write_tb --seed $$seed \
  -sdf $$mtm:reset_write_tb.dut=$(RESET_WRITE_DIR)/fw_top_$$corner.sdf \
  $(foreach s,0 1 2 3,-sdf $$mtm:reset_write_tb.dut.u_slice$(s)=$(RESET_WRITE_DIR)/fw_slice_$$corner.sdf) \
  -tchk_report $$out.violations $(2) +trials=$(RESET_WRITE_TRIALS) \
  +latency=$$(cat $(RESET_WRITE_DIR)/fw_top_$$corner.latency) > $$out.log 2>&1; echo $$? > $$out.exit'
endef

reset_write_pairs = $(foreach c,$(1),$(foreach s,$(2),$(c) $(s)))

# Corner, output folder, seeds. Every seed must end on exit 0 with the bench's PASS line and no
# failure in its log.
define reset_write_verdict
corner_status=0; trials=0; taken=0; kept=0; \
for seed in $(3); do \
  log=$(2)/$(1)/seed_$$seed.log; code=$$(cat $(2)/$(1)/seed_$$seed.exit 2>/dev/null || echo missing); \
  result=$$(grep -E '^reset write check: (PASS|FAIL), ' $$log 2>/dev/null | tail -1); \
  if [ "$$code" = 124 ]; then echo "$(1) seed $$seed: FAIL, no end within $(RESET_WRITE_SECONDS) s ($$log)"; corner_status=1; \
  elif [ -z "$$result" ]; then echo "$(1) seed $$seed: FAIL, no result line, exit $$code ($$log)"; corner_status=1; \
  elif [ "$$code" != 0 ]; then echo "$(1) seed $$seed: $$result, exit $$code"; corner_status=1; \
  elif [ "$${result#reset write check: PASS}" = "$$result" ] || grep -q -E 'FAIL|[Ee]rror:|[Ff]atal' $$log; then \
    echo "$(1) seed $$seed: $$result"; grep -m 3 'FAIL' $$log; corner_status=1; \
  else set -- $$(echo "$$result" | sed -E 's/.*PASS, ([0-9]+) trials, ([0-9]+) writes applied whole and ([0-9]+) not applied.*/\1 \2 \3/'); \
    trials=$$((trials + $$1)); taken=$$((taken + $$2)); kept=$$((kept + $$3)); fi; \
done; \
if [ $$corner_status = 0 ]; then echo "$(1): PASS, $$trials trials over seeds $(3): $$taken writes applied whole, $$kept not applied, $$(cat $(2)/$(1)/*.violations 2>/dev/null | grep -c .) timing check rows"; fi; \
[ $$corner_status = 0 ]
endef

# Corners, output folder, seeds: fails when any corner fails
define reset_write_verdicts
status=0; $(foreach c,$(1),{ $(call reset_write_verdict,$(c),$(2),$(3)); } || status=1;) [ $$status = 0 ]
endef

reset-write:
	$(call reset_write_prepare,$(RESET_WRITE_CORNERS))
	$(call reset_write_runs,$(RESET_WRITE_DIR),,$(call reset_write_pairs,$(RESET_WRITE_CORNERS),$(RESET_WRITE_SEEDS)))
	$(call reset_write_verdicts,$(RESET_WRITE_CORNERS),$(RESET_WRITE_DIR),$(RESET_WRITE_SEEDS))

reset-write-slow reset-write-fast: reset-write-%:
	$(call reset_write_prepare,$*)
	$(call reset_write_runs,$(RESET_WRITE_DIR),,$(call reset_write_pairs,$*,$(RESET_WRITE_SEEDS)))
	$(call reset_write_verdict,$*,$(RESET_WRITE_DIR),$(RESET_WRITE_SEEDS))

# SELF-TEST
# At the slow corner with four trials: a boundary bit of slice 2 that the bench holds inverted after
# the second trial's release must fail the compare, a log cut before its result line must fail, and a
# failing corner must fail the whole verdict when a passing corner follows it.
RESET_WRITE_SELFTEST = $(RESET_WRITE_DIR)/selftest

reset-write-selftest:
	$(call reset_write_prepare,slow)
	rm -rf $(RESET_WRITE_SELFTEST)
	mkdir -p $(RESET_WRITE_SELFTEST)/cut/slow
	$(call reset_write_runs,$(RESET_WRITE_SELFTEST),+trials=4 +corrupt_trial=1,slow 1)
	if { $(call reset_write_verdict,slow,$(RESET_WRITE_SELFTEST),1); } > $(RESET_WRITE_SELFTEST)/corrupt.txt; then \
	  cat $(RESET_WRITE_SELFTEST)/corrupt.txt; echo "the check passed a boundary changed after reset"; exit 1; fi
	grep -m 1 'reset write check: FAIL .*trial 1: .*neither as before nor as the whole write' $(RESET_WRITE_SELFTEST)/slow/seed_1.log
	cp $(RESET_WRITE_SELFTEST)/slow/seed_1.* $(RESET_WRITE_SELFTEST)/cut/slow/
	sed -i '/^reset write check: \(PASS\|FAIL\),/d' $(RESET_WRITE_SELFTEST)/cut/slow/seed_1.log
	echo 0 > $(RESET_WRITE_SELFTEST)/cut/slow/seed_1.exit
	if { $(call reset_write_verdict,slow,$(RESET_WRITE_SELFTEST)/cut,1); } > $(RESET_WRITE_SELFTEST)/cut.txt; then \
	  cat $(RESET_WRITE_SELFTEST)/cut.txt; echo "the check passed a log without its result line"; exit 1; fi
	grep 'no result line' $(RESET_WRITE_SELFTEST)/cut.txt
	mkdir -p $(RESET_WRITE_SELFTEST)/corners/slow $(RESET_WRITE_SELFTEST)/corners/fast
	cp $(RESET_WRITE_SELFTEST)/slow/seed_1.* $(RESET_WRITE_SELFTEST)/corners/slow/
	cp $(RESET_WRITE_SELFTEST)/slow/seed_1.* $(RESET_WRITE_SELFTEST)/corners/fast/
	sed -i -e '/FAIL/d' -e '$$a reset write check: PASS, 4 trials, 1 writes applied whole and 3 not applied' \
	  $(RESET_WRITE_SELFTEST)/corners/fast/seed_1.log
	echo 0 > $(RESET_WRITE_SELFTEST)/corners/fast/seed_1.exit
	{ $(call reset_write_verdict,fast,$(RESET_WRITE_SELFTEST)/corners,1); } > $(RESET_WRITE_SELFTEST)/corners_fast.txt || \
	  { cat $(RESET_WRITE_SELFTEST)/corners_fast.txt; echo "the passing copy of a corner failed"; exit 1; }
	if { $(call reset_write_verdicts,slow fast,$(RESET_WRITE_SELFTEST)/corners,1); } > $(RESET_WRITE_SELFTEST)/corners.txt; then \
	  cat $(RESET_WRITE_SELFTEST)/corners.txt; echo "the check passed a failing corner ahead of a passing one"; exit 1; fi
	grep '^slow seed 1: reset write check: FAIL' $(RESET_WRITE_SELFTEST)/corners.txt
	@echo "reset-write-selftest: every broken input failed"
