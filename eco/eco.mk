# RELEASE 1.2
# The functional change is made in the metal layers of the release 1.1 layouts. Its RTL, model and
# testbench changes are patches, applied in order to a copy of the frozen sources.
ECO_NAME = eco1
ECO_ROOT = $(BUILD_ROOT)/$(ECO_NAME)
ECO_SRC = $(ECO_ROOT)/src
ECO_PATCHES = eco/timeout.patch eco/config.patch
ECO_SOURCES = $(wildcard rtl/*.sv tb/*.sv model/*.m model/*.rst)

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	ls $(ECO_PATCHES) > $@

# LOGICAL ECO
# The level's edits, made only of eco_connect calls, applied to its release 1.1 final netlist. The
# report lists each edit, the nets whose pins changed and the spares touched.
ECO_DIR = $(ECO_ROOT)/$(LEVEL)
ECO_EDITS ?= eco/$(LEVEL).tcl
ECO_NETLIST_INPUTS = $(BUILD)/8_final.v $(ECO_EDITS) $(ECO_DIR)/edits.txt eco/netlist.tcl flow/read_lefs.tcl \
  $(BLOCK_LEFS) $(BLOCK_LIBS_SLOW)

# The patched copy's RTL goes through the flow's own rules in sub-makes that take the ECO folder for
# their build folder. The rules below would stand beside the flow's there, so they are left out.
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_MAKE = $(MAKE) BUILD=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" ECO_INNER=1

ifndef ECO_INNER

.PHONY: eco-netlist eco-force

eco-netlist: $(ECO_DIR)/eco_netlist.v

# The name of the edit file, rewritten only when it changes, so that another file remakes the netlist
$(ECO_DIR)/edits.txt: eco-force
	mkdir -p $(@D)
	echo "$(ECO_EDITS)" | cmp -s - $@ || echo "$(ECO_EDITS)" > $@

$(ECO_DIR)/eco_netlist.v $(ECO_DIR)/eco_netlist.odb $(ECO_DIR)/eco_netlist.rpt &: $(ECO_NETLIST_INPUTS)
	mkdir -p $(ECO_DIR)/logs
	NETLIST=$< ECO_EDITS=$(ECO_EDITS) ECO_OUT=$(ECO_DIR)/eco_netlist \
	$(PNR_RUN) eco/netlist.tcl 2>&1 | tee $(ECO_DIR)/logs/eco_netlist.log; test $${PIPESTATUS[0]} -eq 0

# The same edits with one input of the first used spare gate moved, for the equivalence self-test
$(ECO_DIR)/eco_moved.v $(ECO_DIR)/eco_moved.odb $(ECO_DIR)/eco_moved.rpt &: $(ECO_NETLIST_INPUTS)
	mkdir -p $(ECO_DIR)/logs
	NETLIST=$< ECO_EDITS=$(ECO_EDITS) ECO_OUT=$(ECO_DIR)/eco_moved MOVE_SPARE_INPUT=1 \
	$(PNR_RUN) eco/netlist.tcl 2>&1 | tee $(ECO_DIR)/logs/eco_moved.log; test $${PIPESTATUS[0]} -eq 0

# RESYNTHESIS
# The flow's synthesis script and settings on the patched RTL, for sign-off's synthesized netlist
.PHONY: eco-synth

eco-synth: $(ECO_DIR)/1_synth.v

$(ECO_DIR)/1_synth.v: $(ECO_SRC)/applied $(SDC) tools/synth.tcl $(BLOCK_LEFS)
	$(ECO_MAKE) synth

# EQUIVALENCE
# The level's jobs on an ECO netlist against the patched RTL, with the reference, stages and hints made
# from the patched copy in build/eco1/LEVEL/equiv. The sub-make is told never to remake the database
# that it checks, since the flow's rules there would lay out the patched RTL afresh. At the top the
# paired job runs on the polarity copy without the control rule, which takes the scan chains' readers
# for hazards, as the slice's paired job does.
ECO_EQUIV_JOBS_fw_slice = replace paired
ECO_EQUIV_JOBS_fw_top = replace copy copy_back paired_polarity
ECO_CHECK_JOBS_fw_slice = replace paired
ECO_CHECK_JOBS_fw_top = replace paired_polarity

.PHONY: eco-equiv eco-equiv-final eco-equiv-selftest

eco-equiv: $(ECO_DIR)/eco_netlist.odb $(ECO_DIR)/1_synth.v
	$(ECO_MAKE) -o $< equiv EQUIV_STAGE=eco_netlist EQUIV_NAME=eco_netlist_ EQUIV_JOBS="$(ECO_EQUIV_JOBS_$(LEVEL))"

# The ECO'd layout, which the physical ECO writes
eco-equiv-final: $(ECO_DIR)/1_synth.v
	test -f $(ECO_DIR)/8_final.odb || { echo "no ECO'd layout in $(ECO_DIR)"; exit 1; }
	$(ECO_MAKE) -o $(ECO_DIR)/8_final.odb equiv EQUIV_STAGE=8_final EQUIV_JOBS="$(ECO_EQUIV_JOBS_$(LEVEL))"

# One input of the first used spare gate moved to the other tie, which each checking job must find
eco-equiv-selftest: $(ECO_DIR)/eco_moved.odb $(ECO_DIR)/1_synth.v
	spare=$$(sed -n 's|^moved for the self-test: \([^/]*\)/.*|\1|p' $(ECO_DIR)/logs/eco_moved.log); \
	test -n "$$spare" || { echo "no moved spare in $(ECO_DIR)/logs/eco_moved.log"; exit 1; }; \
	$(ECO_MAKE) -o $< equiv EQUIV_STAGE=eco_moved EQUIV_NAME=eco_moved_ EQUIV_JOBS="$(ECO_CHECK_JOBS_$(LEVEL))" \
	  EQUIV_EXPECT=fault EQUIV_SUSPECT=$$spare

endif
