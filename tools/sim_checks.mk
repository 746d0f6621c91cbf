# SIMULATION CHECKS
SIM_EXE ?= poppy
SIM_THREADS = 4
SIM_DIR = $(BUILD_ROOT)/sim_checks/$(LEVEL)

# The final netlist by default, read when a recipe runs, since FINAL is set after this file
SIM_NETLIST ?= $(FINAL).v
SIM_SLICE_NETLIST ?= $(BUILD_ROOT)/fw_slice/8_final.v
SIM_NETLISTS = $(SIM_NETLIST) $(if $(filter fw_top,$(LEVEL)),$(SIM_SLICE_NETLIST))
SIM_CHAINS_fw_slice = 4
SIM_CHAINS_fw_top = 20
SIM_CHAINS = $(SIM_CHAINS_$(LEVEL))

# MODELS
# FUNCTIONAL selects the SRAM models' branch without timing checks
SIM_CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SIM_MODELS = $(SIM_CELL_DIR)/sg13g2_udp.v $(SIM_CELL_DIR)/sg13g2_stdcell.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(foreach m,$(SIM_SRAMS),$(SRAM_DIR)/verilog/$(m).v)
SIM_RTL = rtl/fw_pkg.sv $(filter-out rtl/fw_pkg.sv,$(wildcard rtl/*.sv))
SIM_RUN = $(SIM_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify -DFUNCTIONAL \
  --timescale 1ns/1ps $(SIM_MODELS)

.PHONY: scan-sim scan-sim-selftest reset-x reset-x-selftest

# Every file named must exist
sim_need = for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done

# Sources, top and options, log, first word of the result line. Passes only on exit 0 with a PASS line
# and no failure in the log.
define sim_pass
$(SIM_RUN) $(1) > $(2) 2>&1; code=$$?; \
grep -E '^(chain|group|control|$(3))' $(2); \
if [ $$code -ne 0 ]; then echo "$(2): simulator exit $$code"; false; \
elif ! grep -q '^$(3): PASS' $(2); then echo "$(2): no result line"; false; \
elif grep -q -E 'FAIL|ERROR|[Ee]rror:|[Ff]atal' $(2); then echo "$(2): failure in the log"; false; fi
endef

# The same run must end on the check's own failure
define sim_fail
$(SIM_RUN) $(1) > $(2) 2>&1; code=$$?; \
grep -E 'FAIL' $(2) | head -3; \
if [ $$code -eq 0 ]; then echo "$(2): passed a broken design"; false; \
elif ! grep -q -E '$(3): FAIL' $(2); then echo "$(2): failed without the check's verdict"; false; fi
endef

# SCAN SHIFT
scan_trace = python3 tb/gate/scan_chains.py --top $(LEVEL) --chains $(SIM_CHAINS) --cells $(SIM_MODELS)
scan_sources = $(1) tb/gate/scan_$(LEVEL).sv tb/gate/scan_tb.sv --top scan_tb -GCHAINS=$(SIM_CHAINS) -f $(2)

scan-sim:
	@$(call sim_need,$(SIM_NETLISTS) $(SIM_MODELS))
	mkdir -p $(SIM_DIR)
	rm -f $(SIM_DIR)/chains.f
	$(scan_trace) --plusargs $(SIM_DIR)/chains.f --order $(SIM_DIR)/chains.txt $(SIM_NETLISTS)
	$(call sim_pass,$(call scan_sources,$(SIM_NETLISTS),$(SIM_DIR)/chains.f),$(SIM_DIR)/scan.log,scan shift)

# Each broken netlist must fail the trace, and must fail the shift against the good netlist's trace.
# A traced length one too long must fail the shift too.
SCAN_BREAKS = cut:0 swap:1 enable:2
SCAN_SELFTEST = $(SIM_DIR)/selftest

scan-sim-selftest:
	@$(call sim_need,$(SIM_NETLISTS) $(SIM_MODELS))
	rm -rf $(SCAN_SELFTEST)
	mkdir -p $(SCAN_SELFTEST)
	$(scan_trace) --plusargs $(SCAN_SELFTEST)/chains.f --order $(SCAN_SELFTEST)/chains.txt $(SIM_NETLISTS)
	awk '{ if ($$1 ~ /^\+length3=/) { split($$1, field, "="); $$1 = "+length3=" field[2] + 1 } print }' \
	  $(SCAN_SELFTEST)/chains.f > $(SCAN_SELFTEST)/longer.f
	! cmp -s $(SCAN_SELFTEST)/chains.f $(SCAN_SELFTEST)/longer.f
	$(call sim_fail,$(call scan_sources,$(SIM_NETLISTS),$(SCAN_SELFTEST)/longer.f),$(SCAN_SELFTEST)/longer.log,scan shift)
	for item in $(SCAN_BREAKS); do \
	  mode=$${item%:*}; chain=$${item#*:}; broken=$(SCAN_SELFTEST)/$$mode.v; \
	  python3 tests/cases/sim_break_chain.py $$mode $(SIM_NETLIST) $(SCAN_SELFTEST)/chains.txt $$chain $$broken || exit 1; \
	  if $(scan_trace) --plusargs $(SCAN_SELFTEST)/$$mode.f $$broken $(filter-out $(SIM_NETLIST),$(SIM_NETLISTS)); then \
	    echo "the trace passed the $$mode netlist"; exit 1; fi; \
	  $(call sim_fail,$(call scan_sources,$$broken $(filter-out $(SIM_NETLIST),$(SIM_NETLISTS)),$(SCAN_SELFTEST)/chains.f),$(SCAN_SELFTEST)/$$mode.log,scan shift) || exit 1; \
	done
	@echo "scan-sim-selftest $(LEVEL): every broken input failed"

# RESET FROM X
# The testbench of the level, on the RTL and on the netlist
reset_sources = $(1) tb/gate/reset_$(LEVEL).sv --top reset_$(LEVEL)

reset-x:
	@$(call sim_need,$(SIM_NETLISTS) $(SIM_MODELS) $(SIM_RTL))
	mkdir -p $(SIM_DIR)
	status=0; \
	$(call sim_pass,$(call reset_sources,$(SIM_RTL)),$(SIM_DIR)/reset_rtl.log,reset-x $(LEVEL)) || status=1; \
	$(call sim_pass,$(call reset_sources,$(SIM_NETLISTS)),$(SIM_DIR)/reset_netlist.log,reset-x $(LEVEL)) || status=1; \
	exit $$status

# A copy of the RTL and of the netlist in which one control flop lost its reset must fail. The slice's
# credit register is broken at both levels, and the top's initialisation flag at the top.
RESET_BREAKS_fw_slice = credit
RESET_BREAKS_fw_top = credit busy
RESET_SELFTEST = $(SIM_DIR)/reset_selftest

reset-x-selftest:
	@$(call sim_need,$(SIM_NETLISTS) $(SIM_MODELS) $(SIM_RTL))
	rm -rf $(RESET_SELFTEST)
	mkdir -p $(RESET_SELFTEST)
	for name in $(RESET_BREAKS_$(LEVEL)); do \
	  python3 tests/cases/sim_drop_reset.py $$name rtl rtl $(RESET_SELFTEST)/rtl_$$name || exit 1; \
	  $(call sim_fail,$(call reset_sources,$(patsubst rtl/%,$(RESET_SELFTEST)/rtl_$$name/%,$(SIM_RTL))),$(RESET_SELFTEST)/rtl_$$name.log,reset-x $(LEVEL)) || exit 1; \
	  case $$name in \
	    credit) source=$(lastword $(SIM_NETLISTS)) ;; \
	    busy) source=$(SIM_NETLIST) ;; \
	  esac; \
	  python3 tests/cases/sim_drop_reset.py $$name netlist $$source $(RESET_SELFTEST)/$$name.v || exit 1; \
	  netlists="$(SIM_NETLISTS) "; netlists=$${netlists/$$source /$(RESET_SELFTEST)/$$name.v }; \
	  $(call sim_fail,$(call reset_sources,$$netlists),$(RESET_SELFTEST)/$$name.log,reset-x $(LEVEL)) || exit 1; \
	done
	@echo "reset-x-selftest $(LEVEL): every broken input failed"

# BUCKET TIME WRAP
# The aging run of the testbench with the bucket time's whole span idle, 16,384 ticks of 128 cycles.
# At over 2 million cycles it is too long for sign-off's bench runs. The bench prints no verdict of
# its own, so the log must hold the wrap's result line and BENCH PASS, and no BENCH FAIL.
.PHONY: aging-wrap aging-wrap-selftest

AGING_WRAP_CYCLES = 2097152
AGING_WRAP_SECONDS ?= 3600
SIM_TB ?= tb
AGING_WRAP_BENCH = $(SIM_TB)/fw_model.sv $(SIM_TB)/fw_stimulus.sv $(SIM_TB)/fw_tb.sv --top fw_tb --seed 1 +test=aging +seed=6 \
  +wrap=$(AGING_WRAP_CYCLES)

# RTL files, log
define aging_wrap_run
timeout $(AGING_WRAP_SECONDS) $(SIM_RUN) $(1) $(AGING_WRAP_BENCH) > $(2) 2>&1; code=$$?; \
grep -E '^(bucket time wrap|BENCH)' $(2); \
if [ $$code -ne 0 ]; then echo "$(2): simulator exit $$code"; false; \
elif ! grep -q '^bucket time wrap: $(AGING_WRAP_CYCLES) idle cycles' $(2); then echo "$(2): no wrap result"; false; \
elif ! grep -q '^BENCH PASS$$' $(2) || grep -q 'BENCH FAIL' $(2); then echo "$(2): the bench did not pass"; false; fi
endef

aging-wrap:
	@$(call sim_need,$(SIM_MODELS) $(SIM_RTL))
	mkdir -p $(SIM_DIR)
	$(call aging_wrap_run,$(SIM_RTL),$(SIM_DIR)/aging_wrap.log)

# A copy of the RTL whose sweep steps leave the buckets alone must fail on the wrap
AGING_SELFTEST = $(SIM_DIR)/aging_selftest

aging-wrap-selftest:
	@$(call sim_need,$(SIM_MODELS) $(SIM_RTL))
	rm -rf $(AGING_SELFTEST)
	mkdir -p $(AGING_SELFTEST)
	cp -r rtl $(AGING_SELFTEST)/rtl
	sed -i 's/police_mode = MODE_REFRESH;/police_mode = MODE_NONE;/' $(AGING_SELFTEST)/rtl/fw_flow_update.sv
	! cmp -s rtl/fw_flow_update.sv $(AGING_SELFTEST)/rtl/fw_flow_update.sv
	if $(call aging_wrap_run,$(patsubst rtl/%,$(AGING_SELFTEST)/rtl/%,$(SIM_RTL)),$(AGING_SELFTEST)/no_refresh.log); then \
	  echo "the wrap check passed a sweep that refreshes no bucket"; exit 1; fi
	grep 'an idle bucket lost its refill over the bucket time wrap' $(AGING_SELFTEST)/no_refresh.log
	@echo "aging-wrap-selftest: the broken sweep failed"
