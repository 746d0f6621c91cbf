# FORMAL PROOFS
# The request store exclusion of the top's coverage stands on this proof. Every slice position must
# pass and the stall task must fail, since only an arbiter that may pause reaches the store path.
.PHONY: proof-request-store proof-request-store-selftest

PROOF_DIR ?= $(BUILD_ROOT)/proofs
PROOF_THREADS ?= 4
# Each task is a full proof of a few minutes alone. Beside CI's flows and mutants the whole set took
# 888 s of a 900 s limit, and the self-test's copy ran out (run ci-trial-28)
PROOF_SECONDS ?= 1800
REQUEST_STORE_SBY = tests/cases/cov_request_store.sby
REQUEST_STORE_TASKS = slice0:PASS slice1:PASS slice2:PASS slice3:PASS stall:FAIL

# Configuration, work folder prefix, expected task:status pairs, and the tasks to run (all when
# empty). Each task's own status file is read, so a task that timed out, crashed or ended undecided
# fails, whatever sby's exit code says.
define proof_run
(rm -rf $(2)_*; mkdir -p $(dir $(2)); \
timeout $(PROOF_SECONDS) sby -f -j $(PROOF_THREADS) --prefix $(2) $(1) $(4) > $(2).log 2>&1; code=$$?; \
status=0; \
if [ $$code -ne 0 ]; then echo "$(2).log: sby exit $$code"; status=1; fi; \
for item in $(3); do \
  task=$${item%:*}; want=$${item#*:}; \
  got=$$(cut -d' ' -f1 $(2)_$$task/status 2>/dev/null); \
  echo "$$task: $${got:-no status}, expected $$want"; \
  if [ "$$got" != "$$want" ]; then status=1; fi; \
done; \
test $$status -eq 0)
endef

proof-request-store: $(REQUEST_STORE_SBY)
	@$(call proof_run,$<,$(PROOF_DIR)/request_store,$(REQUEST_STORE_TASKS))

# A copy whose stall task keeps the arbiter running must pass that task, and one whose slice 0 task
# lets the arbiter pause must fail there, so both copies must fail the judgement above. Each copy
# runs and judges only its changed task, since the others are the proof's own
PROOF_SELFTEST = $(PROOF_DIR)/selftest

proof-request-store-selftest: $(REQUEST_STORE_SBY)
	mkdir -p $(PROOF_SELFTEST)
	sed 's/ -G STALL=1$$//' $< > $(PROOF_SELFTEST)/no_stall.sby
	sed 's/ -G POSITION=0$$/ -G POSITION=0 -G STALL=1/' $< > $(PROOF_SELFTEST)/stall_slice0.sby
	! cmp -s $< $(PROOF_SELFTEST)/no_stall.sby
	! cmp -s $< $(PROOF_SELFTEST)/stall_slice0.sby
	@if $(call proof_run,$(PROOF_SELFTEST)/no_stall.sby,$(PROOF_SELFTEST)/no_stall,stall:FAIL,stall) \
	  > $(PROOF_SELFTEST)/no_stall.judged; then echo "the proof check passed a stall task that cannot fail"; exit 1; fi
	grep '^stall: PASS, expected FAIL' $(PROOF_SELFTEST)/no_stall.judged
	@if $(call proof_run,$(PROOF_SELFTEST)/stall_slice0.sby,$(PROOF_SELFTEST)/stall_slice0,slice0:PASS,slice0) \
	  > $(PROOF_SELFTEST)/stall_slice0.judged; then echo "the proof check passed a slice task that fails"; exit 1; fi
	grep '^slice0: FAIL, expected PASS' $(PROOF_SELFTEST)/stall_slice0.judged
	@echo "proof-request-store-selftest: every broken configuration failed"
