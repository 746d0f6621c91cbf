# HAND-OFF VIEWS
# The views of fw_top for the gateway, from its final layout, in BUILD/handoff. This file is read
# before the Makefile sets FINAL, LIBS_* and macro_lib, so its rules name the final layout themselves
# and its recipes expand the libraries late.
HANDOFF = $(BUILD)/handoff
HANDOFF_FINAL = $(BUILD)/8_final
HANDOFF_SDC = sdc/$(LEVEL).sdc
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_THREADS ?= 4
EXTRACTION_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF) THREADS=$(HANDOFF_THREADS)
HANDOFF_SPEF = $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(LEVEL)_$(c).spef)
HANDOFF_FILES = $(addprefix $(HANDOFF)/$(LEVEL),.gds .v .lef $(foreach c,$(HANDOFF_CORNERS),_$(c).lib _$(c).spef) \
  $(foreach m,$(HANDOFF_MODES),_$(m).sdc))

.PHONY: handoff handoff-parasitics

ifeq ($(LEVEL),fw_top)
handoff: $(HANDOFF_FILES)
else
handoff:
	$(MAKE) handoff LEVEL=fw_top
endif

$(HANDOFF)/logs:
	mkdir -p $@

# LAYOUT AND NETLIST
$(HANDOFF)/$(LEVEL).gds: $(HANDOFF_FINAL).gds | $(HANDOFF)/logs
	cp $< $@

$(HANDOFF)/$(LEVEL).v: $(HANDOFF_FINAL).v | $(HANDOFF)/logs
	cp $< $@

# PARASITICS
# Extracted as sign-off extracts them, with OpenROAD's engine on the kit's rules and the capacitance
# scaled at each corner. The pictures' command line serves, because the router has no adjust_rc.
handoff-parasitics: $(HANDOFF_SPEF)

$(HANDOFF_SPEF) &: $(HANDOFF_FINAL).def flow/handoff.tcl $(BLOCK_LEFS) | $(HANDOFF)/logs
	HANDOFF_STEP=parasitics EXTRACTION_RULES=$(EXTRACTION_RULES) $(HANDOFF_ENV) \
	$(IMAGE_RUN) flow/handoff.tcl 2>&1 | tee $(HANDOFF)/logs/parasitics.log; test $${PIPESTATUS[0]} -eq 0

# TIMING MODELS AND ABSTRACT
define handoff_model
$(HANDOFF)/$(LEVEL)_$(1).lib: $(HANDOFF_FINAL).odb $(HANDOFF)/$(LEVEL)_$(1).spef flow/handoff.tcl flow/load.tcl \
  $(HANDOFF_SDC) $(BLOCK_LIBS_$(2)) | $(HANDOFF)/logs
	HANDOFF_STEP=model CORNER=$(1) LIBS="$$(LIBS_$(1))" TIMING_VIEWS=1 $(HANDOFF_ENV) \
	$(PNR_RUN) flow/handoff.tcl 2>&1 | tee $(HANDOFF)/logs/model_$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef
$(eval $(call handoff_model,slow,SLOW))
$(eval $(call handoff_model,typ,TYP))
$(eval $(call handoff_model,fast,FAST))

$(HANDOFF)/$(LEVEL).lef: $(HANDOFF)/$(LEVEL)_slow.lib ;

# PORT BUDGETS
$(HANDOFF)/$(LEVEL)_%.sdc: $(HANDOFF_FINAL).odb flow/handoff.tcl flow/load.tcl $(HANDOFF_SDC) | $(HANDOFF)/logs
	HANDOFF_STEP=constraints MODE=$* $(HANDOFF_ENV) \
	$(PNR_RUN) flow/handoff.tcl 2>&1 | tee $(HANDOFF)/logs/constraints_$*.log; test $${PIPESTATUS[0]} -eq 0
