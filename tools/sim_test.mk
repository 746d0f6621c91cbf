# TEST MODE SIMULATION
# Uses the models, runner and chain tracer of sim_checks.mk
TEST_SIM_DIR = $(BUILD_ROOT)/sim_test/$(LEVEL)
TEST_SIM_SECONDS ?= 900
TEST_MACROS_fw_slice = 3
TEST_MACROS_fw_top = 21
TEST_MACROS = $(TEST_MACROS_$(LEVEL))
TEST_MACROS_MORE = $(shell expr $(TEST_MACROS) + 1)
TEST_COMMA := ,

.PHONY: macro-idle macro-idle-selftest capture-sim capture-sim-selftest

# Sources, log, first words of the result line. Passes only on exit 0 with a PASS result line and no
# failure in the log, and prints the result line.
define test_sim_pass
timeout $(TEST_SIM_SECONDS) $(SIM_RUN) $(1) > $(2) 2>&1; code=$$?; \
result=$$(grep -E '^$(3): (PASS|FAIL)' $(2) | tail -1); \
if [ $$code -eq 124 ]; then echo "$(3): FAIL, no end within $(TEST_SIM_SECONDS) s ($(2))"; false; \
elif [ $$code -ne 0 ]; then echo "$${result:-$(3): FAIL, simulator exit $$code} ($(2))"; false; \
elif [ -z "$$result" ] || [ "$${result#$(3): PASS}" = "$$result" ]; then echo "$(3): FAIL, no result line ($(2))"; false; \
elif grep -q -E 'FAIL|ERROR|[Ee]rror:|[Ff]atal' $(2); then echo "$(3): FAIL, failure in the log ($(2))"; false; \
else echo "$$result"; fi
endef

# The same run must fail with the check's own message
define test_sim_fail
timeout $(TEST_SIM_SECONDS) $(SIM_RUN) $(1) > $(2) 2>&1; code=$$?; \
if [ $$code -eq 0 ]; then echo "$(2): passed a broken input"; false; \
elif [ $$code -eq 124 ]; then echo "$(2): no end within $(TEST_SIM_SECONDS) s"; false; \
elif ! grep -q -F "$(3)" $(2); then echo "$(2): failed without the message '$(3)'"; false; \
else grep -m1 -F "$(3)" $(2); fi
endef

# MACRO IDLE WHILE SHIFTING
# The shift run of scan-sim with the macro check bound to every SRAM
macro_idle_sources = $(call scan_sources,$(1),$(2)) tests/gate/macro_idle.sv --top macro_idle_report +macros=$(3)

macro-idle:
	@$(call sim_need,$(SIM_NETLISTS) $(SIM_MODELS))
	mkdir -p $(TEST_SIM_DIR)
	$(scan_trace) --plusargs $(TEST_SIM_DIR)/chains.f $(SIM_NETLISTS) > $(TEST_SIM_DIR)/chains.log
	@$(call test_sim_pass,$(call macro_idle_sources,$(SIM_NETLISTS),$(TEST_SIM_DIR)/chains.f,$(TEST_MACROS)),$(TEST_SIM_DIR)/macro_idle.log,macro idle)

# A copy whose first macro takes A_MEN without the scan_en term must fail on that macro, and the
# good netlist must fail when one macro more is expected than bound. A netlist that has no such term
# (release 1.3) is its own broken copy.
MACRO_SELFTEST = $(TEST_SIM_DIR)/macro_selftest

macro-idle-selftest:
	@$(call sim_need,$(SIM_NETLISTS) $(SIM_MODELS))
	rm -rf $(MACRO_SELFTEST)
	mkdir -p $(MACRO_SELFTEST)
	$(scan_trace) --plusargs $(MACRO_SELFTEST)/chains.f $(SIM_NETLISTS) > $(MACRO_SELFTEST)/chains.log
	python3 tests/cases/macro_idle_ungate.py $(SIM_NETLIST) $(MACRO_SELFTEST)/ungated.v --cells $(SIM_MODELS) \
	  --blocks $(filter-out $(SIM_NETLIST),$(SIM_NETLISTS)) > $(MACRO_SELFTEST)/ungated.txt
	@cat $(MACRO_SELFTEST)/ungated.txt
	@macro=$$(sed -n 's/^macro: //p' $(MACRO_SELFTEST)/ungated.txt); test -n "$$macro" || exit 1; \
	$(call test_sim_fail,$(call macro_idle_sources,$(MACRO_SELFTEST)/ungated.v $(filter-out $(SIM_NETLIST),$(SIM_NETLISTS)),$(MACRO_SELFTEST)/chains.f,$(TEST_MACROS)),$(MACRO_SELFTEST)/ungated.log,.$$macro enabled at)
	@$(call test_sim_fail,$(call macro_idle_sources,$(SIM_NETLISTS),$(MACRO_SELFTEST)/chains.f,$(TEST_MACROS_MORE)),$(MACRO_SELFTEST)/count.log,macro idle: FAIL$(TEST_COMMA) $(TEST_MACROS) of $(TEST_MACROS_MORE) macros bound)
	@echo "macro-idle-selftest $(LEVEL): every broken input failed"

# CAPTURE
# The reference is the netlist before scan insertion, with every module renamed. At the top the
# slice's netlists stand in its four copies on both sides. It runs in a simulation of its own first
# and writes its captured bits, since binds on its flops slowed the final netlist's shift eightfold
# when both ran together.
CAPTURE_PATTERNS ?= 50
CAPTURE_SEED ?= 1
CAPTURE_REFERENCE ?= $(BUILD)/1_synth.v
CAPTURE_SLICE_REFERENCE ?= $(BUILD_ROOT)/fw_slice/1_synth.v
CAPTURE_REFERENCES = $(CAPTURE_REFERENCE) $(if $(filter fw_top,$(LEVEL)),$(CAPTURE_SLICE_REFERENCE))
CAPTURE_INPUTS_fw_slice = 159
CAPTURE_INPUTS_fw_top = 320
capture_settings = -GCHAINS=$(SIM_CHAINS) -GINPUTS=$(CAPTURE_INPUTS_$(LEVEL)) +seed=$(CAPTURE_SEED) +level=$(LEVEL) \
  +macros=$(TEST_MACROS)

# Netlists, folder
define capture_prepare
$(scan_trace) --plusargs $(2)/chains.f $(1) > $(2)/chains.log
python3 tests/gate/capture_chains.py --top $(LEVEL) --chains $(SIM_CHAINS) --cells $(SIM_MODELS) \
  --order $(2)/order.txt --reader $(2)/design_state.sv $(1)
python3 tests/gate/capture_reference.py --cells $(SIM_MODELS) --final $(1) --out $(2)/reference.v $(CAPTURE_REFERENCES)
endef

# Folder, patterns
reference_sources = $(1)/reference.v tests/gate/capture_pattern.sv tests/gate/capture_access.sv \
  -DCAPTURE_REFERENCE tests/gate/capture_$(LEVEL).sv tests/gate/capture_reference_tb.sv --top capture_reference_tb \
  $(capture_settings) +order=$(1)/order.txt +result=$(1)/reference.txt +patterns=$(2)

# Netlists, folder, patterns
capture_sources = $(1) $(2)/design_state.sv tests/gate/capture_pattern.sv tests/gate/capture_access.sv \
  tests/gate/capture_$(LEVEL).sv tests/gate/capture_tb.sv --top capture_tb $(capture_settings) -f $(2)/chains.f \
  +order=$(2)/order.txt +result=$(2)/reference.txt +patterns=$(3)

capture-sim:
	@$(call sim_need,$(SIM_NETLISTS) $(CAPTURE_REFERENCES) $(SIM_MODELS))
	mkdir -p $(TEST_SIM_DIR)
	$(call capture_prepare,$(SIM_NETLISTS),$(TEST_SIM_DIR))
	@$(call test_sim_pass,$(call reference_sources,$(TEST_SIM_DIR),$(CAPTURE_PATTERNS)),$(TEST_SIM_DIR)/reference.log,capture reference $(LEVEL)) \
	  > $(TEST_SIM_DIR)/reference.result || { cat $(TEST_SIM_DIR)/reference.result; echo "capture sim $(LEVEL): FAIL, no reference"; exit 1; }
	@$(call test_sim_pass,$(call capture_sources,$(SIM_NETLISTS),$(TEST_SIM_DIR),$(CAPTURE_PATTERNS)),$(TEST_SIM_DIR)/capture.log,capture sim $(LEVEL))

# A copy of the final netlist with the function of one gate in front of a flop changed must fail on
# that flop, and one with an input of such a gate left open must fail on an unknown bit there, each
# in 10 patterns with every failing bit printed. A copy with two neighbours' scan inputs swapped on
# chain 1 must fail the load against the good netlist's trace, and the good netlist must fail with 2
# patterns.
CAPTURE_SELFTEST = $(TEST_SIM_DIR)/capture_selftest
CAPTURE_BREAKS = function open

capture-sim-selftest:
	@$(call sim_need,$(SIM_NETLISTS) $(CAPTURE_REFERENCES) $(SIM_MODELS))
	rm -rf $(CAPTURE_SELFTEST)
	mkdir -p $(CAPTURE_SELFTEST)
	$(call capture_prepare,$(SIM_NETLISTS),$(CAPTURE_SELFTEST))
	@$(call test_sim_pass,$(call reference_sources,$(CAPTURE_SELFTEST),10),$(CAPTURE_SELFTEST)/reference.log,capture reference $(LEVEL))
	@$(call test_sim_fail,$(call capture_sources,$(SIM_NETLISTS),$(CAPTURE_SELFTEST),2),$(CAPTURE_SELFTEST)/short.log,capture sim: 2 patterns$(TEST_COMMA) fewer than 50)
	python3 tests/cases/sim_break_chain.py swap $(SIM_NETLIST) $(CAPTURE_SELFTEST)/order.txt 1 $(CAPTURE_SELFTEST)/swap.v
	@$(call test_sim_fail,$(call capture_sources,$(CAPTURE_SELFTEST)/swap.v $(filter-out $(SIM_NETLIST),$(SIM_NETLISTS)),$(CAPTURE_SELFTEST),2),$(CAPTURE_SELFTEST)/swap.log,load: chain 1 position)
	@for mode in $(CAPTURE_BREAKS); do \
	  python3 tests/cases/capture_break.py $$mode $(SIM_NETLIST) $(CAPTURE_SELFTEST)/order.txt $(CAPTURE_SELFTEST)/$$mode.v \
	    --cells $(SIM_MODELS) --blocks $(filter-out $(SIM_NETLIST),$(SIM_NETLISTS)) > $(CAPTURE_SELFTEST)/$$mode.txt || exit 1; \
	  cat $(CAPTURE_SELFTEST)/$$mode.txt; \
	  flop=$$(sed -n 's/^flop: //p' $(CAPTURE_SELFTEST)/$$mode.txt); test -n "$$flop" || exit 1; \
	  case $$mode in function) message="$$flop: expected" ;; open) message="$$flop: unknown" ;; esac; \
	  $(call test_sim_fail,$(call capture_sources,$(CAPTURE_SELFTEST)/$$mode.v $(filter-out $(SIM_NETLIST),$(SIM_NETLISTS)),$(CAPTURE_SELFTEST),10) +show=1000000,$(CAPTURE_SELFTEST)/$$mode.log,$$message) || exit 1; \
	done
	@echo "capture-sim-selftest $(LEVEL): every broken input failed"
