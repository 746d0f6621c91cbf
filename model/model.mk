# MODEL CHECKING

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_MEMORY_KB ?= 8000000

# name, source, substitution applied to the source, expected result
MODEL_RUNS := \
  fw_ops:fw_ops:none:pass \
  fw_pipe:fw_pipe:none:pass \
  fw_pipe_one_deep:fw_pipe:VARIANT=1:fail \
  fw_pipe_tokens_only:fw_pipe:VARIANT=2:fail \
  fw_ops_no_block:fw_ops:no_block:fail

.PHONY: model model-tools

model-tools:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@rumur --version

model: model-tools
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; \
	  source=$${rest%%:*}; rest=$${rest#*:}; \
	  change=$${rest%%:*}; expect=$${rest#*:}; \
	  model=$(MODEL_BUILD)/$$name.m; \
	  case $$change in \
	    none) cp $(MODEL_SOURCE)/$$source.m $$model ;; \
	    VARIANT=*) sed "s/^  VARIANT: 0;/  VARIANT: $${change#VARIANT=};/" $(MODEL_SOURCE)/$$source.m > $$model ;; \
	    no_block) sed "/^      chain_blocked := true;/d" $(MODEL_SOURCE)/$$source.m > $$model ;; \
	  esac; \
	  cmp -s $(MODEL_SOURCE)/$$source.m $$model && [ $$change != none ] && { echo "$$name: substitution $$change matched nothing"; status=1; continue; }; \
	  rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$name.c $$model || { echo "$$name: rumur failed"; status=1; continue; }; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || { echo "$$name: compile failed"; status=1; continue; }; \
	  start=$$(date +%s); \
	  ( ulimit -v $(MODEL_MEMORY_KB); timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 ); code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$$name.log | tail -1); \
	  if [ $$code -eq 124 ]; then result=timeout; \
	  elif [ $$code -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$$name.log; then result=pass; \
	  elif [ $$code -eq 1 ] && grep -q "error(s) found" $(MODEL_BUILD)/$$name.log; then result=fail; \
	  else result=crash; fi; \
	  echo "$$name: $$result (expected $$expect), $${states:-?} states, $$seconds s"; \
	  [ $$result = $$expect ] || status=1; \
	done; \
	exit $$status
