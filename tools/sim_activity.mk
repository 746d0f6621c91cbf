# TEST ACTIVITY
# The simulator's activity of the test drop's cases (flow/test_drop.mk) on the final netlists, the
# top's with the slice's for its four copies. Each run writes SAIF of its window alone.
.PHONY: test-activity

ACTIVITY_DIR = $(BUILD_ROOT)/test_drop/activity
ACTIVITY_NETLISTS = $(BUILD_ROOT)/fw_top/8_final.v $(BUILD_ROOT)/fw_slice/8_final.v
ACTIVITY_BENCH = tests/gate/activity_fw_top.sv
ACTIVITY_SCOPE = activity_fw_top.u_top
ACTIVITY_JOBS = 4
ACTIVITY_SECONDS = 600

# Shifts measured after a full load, capture patterns each after a load of its own, and the cycles
# before and during reset
ACTIVITY_SHIFTS = 800
ACTIVITY_PATTERNS = 16
ACTIVITY_PRE_CYCLES = 4
ACTIVITY_RESET_CYCLES = 8

ACTIVITY_RUNS_shift = $(ACTIVITY_DIR)/shift.saif
ACTIVITY_RUNS_capture = $(foreach n,$(shell seq $(ACTIVITY_PATTERNS)),$(ACTIVITY_DIR)/capture_$(n).saif)
ACTIVITY_RUNS_reset = $(ACTIVITY_DIR)/reset.saif

# One thread a run, ACTIVITY_JOBS runs at a time. Every flop and latch starts from a random state, and
# the window's start in ps goes to the simulator and to the testbench, which checks it.
ACTIVITY_RUN = timeout $(ACTIVITY_SECONDS) $(SIM_EXE) sim --threads 1 --build-threads 1 -nospecify -DFUNCTIONAL \
  --timescale 1ns/1ps $(SIM_MODELS) $(ACTIVITY_NETLISTS) $(ACTIVITY_BENCH) --top activity_fw_top \
  --activity-scope $(ACTIVITY_SCOPE)

# Case, seed, window start, extra plusargs, output stem
activity_run = $(ACTIVITY_RUN) -initreg random:$(2) +case=$(1) +seed=$(2) +from=$(3) $(4) \
  --activity-from $(3) --activity $(5).saif > $(5).log 2>&1; echo $$? > $(5).exit

# The run's exit code, its PASS line and no failure in its log
activity_check = test "$$(cat $(1).exit 2>/dev/null)" = 0 && grep -q '^activity [a-z]*: PASS$$' $(1).log && \
  ! grep -q -E 'FAIL|ERROR|[Ee]rror:|[Ff]atal' $(1).log || { tail -n 5 $(1).log; echo "FAIL  $(1).log: the run failed"; false; }

test-activity: $(ACTIVITY_BENCH)
	@$(call sim_need,$(ACTIVITY_NETLISTS) $(SIM_MODELS))
	rm -rf $(ACTIVITY_DIR)
	mkdir -p $(ACTIVITY_DIR)
	python3 tb/gate/scan_chains.py --top fw_top --chains 20 --cells $(SIM_MODELS) --plusargs $(ACTIVITY_DIR)/chains.f \
	  $(ACTIVITY_NETLISTS) > $(ACTIVITY_DIR)/chains.txt
	load=$$(grep -o 'length[0-9]*=[0-9]*' $(ACTIVITY_DIR)/chains.f | cut -d= -f2 | sort -n | tail -n 1); \
	test -n "$$load" || { echo "FAIL  no chain length in $(ACTIVITY_DIR)/chains.f"; exit 1; }; \
	echo "full load: $$load shifts"; \
	run() { \
	  while [ $$(jobs -rp | wc -l) -ge $(ACTIVITY_JOBS) ]; do wait -n; done; \
	  "$$@" & \
	}; \
	shift_run() { $(call activity_run,shift,1,$$((load * 20000 + 2500)),+load=$$load +shifts=$(ACTIVITY_SHIFTS),$(ACTIVITY_DIR)/shift); }; \
	capture_run() { $(call activity_run,capture,$$((100 + $$1)),$$((load * 20000 + 9000)),+load=$$load,$(ACTIVITY_DIR)/capture_$$1); }; \
	reset_run() { $(call activity_run,reset,2,$$(($(ACTIVITY_PRE_CYCLES) * 7690 + 1000)),+pre=$(ACTIVITY_PRE_CYCLES) +reset=$(ACTIVITY_RESET_CYCLES),$(ACTIVITY_DIR)/reset); }; \
	run shift_run; \
	run reset_run; \
	for n in $$(seq $(ACTIVITY_PATTERNS)); do run capture_run $$n; done; \
	wait
	status=0; \
	for run in $(basename $(ACTIVITY_RUNS_shift) $(ACTIVITY_RUNS_capture) $(ACTIVITY_RUNS_reset)); do \
	  $(call activity_check,$$run) || status=1; \
	done; \
	grep -h '^activity [a-z]*: window' $(ACTIVITY_DIR)/shift.log $(ACTIVITY_DIR)/reset.log $(ACTIVITY_DIR)/capture_1.log; \
	exit $$status

# The reset case told of a window that starts 1 ps later than its own must fail
.PHONY: test-activity-selftest
ACTIVITY_SELFTEST = $(BUILD_ROOT)/test_drop/activity_selftest

test-activity-selftest: $(ACTIVITY_BENCH)
	@$(call sim_need,$(ACTIVITY_NETLISTS) $(SIM_MODELS))
	rm -rf $(ACTIVITY_SELFTEST)
	mkdir -p $(ACTIVITY_SELFTEST)
	$(call activity_run,reset,2,$$(($(ACTIVITY_PRE_CYCLES) * 7690 + 1001)),+pre=$(ACTIVITY_PRE_CYCLES) +reset=$(ACTIVITY_RESET_CYCLES),$(ACTIVITY_SELFTEST)/late)
	if $(call activity_check,$(ACTIVITY_SELFTEST)/late) > /dev/null; then echo "the late window passed"; exit 1; fi
	grep '^FATAL: .*activity reset: FAIL, the window opens at [0-9]* ps, but the simulator counts from' $(ACTIVITY_SELFTEST)/late.log
	@echo "test-activity-selftest: the late window failed"
