# EQUIVALENCE
# The checker refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real build folder, with its inputs in the folders below.
EQUIV_EXE ?= eqcheck
EQUIV_THREADS = 4

# Last checkpoint of the flow: the filled, extracted layout
EQUIV_STAGE ?= 8_final

# Working folder and libraries
EQUIV_DIR := $(shell realpath -m $(BUILD))/equiv
EQUIV_LIBS = $(filter-out $(BLOCK_LIBS_SLOW),$(LIBS_slow))

# Runs and their wall-clock budgets in seconds
EQUIV_RUN = EQUIV_EXE=$(EQUIV_EXE) tools/equiv_run.sh $(EQUIV_DIR)
EQUIV_WALL_fw_slice = 300
EQUIV_WALL_fw_top = 600

.PHONY: equiv equiv-selftest

# NETLIST
$(EQUIV_DIR)/netlist/$(EQUIV_STAGE).v $(EQUIV_DIR)/netlist/$(EQUIV_STAGE)_equiv.v &: $(BUILD)/$(EQUIV_STAGE).odb tools/equiv_netlist.tcl
	mkdir -p $(EQUIV_DIR)/netlist $(EQUIV_DIR)/logs
	ODB=$< NETLIST=$(EQUIV_DIR)/netlist/$(EQUIV_STAGE).v CANDIDATE=$(EQUIV_DIR)/netlist/$(EQUIV_STAGE)_equiv.v \
	$(PNR_RUN) tools/equiv_netlist.tcl 2>&1 | tee $(EQUIV_DIR)/logs/netlist.log; test $${PIPESTATUS[0]} -eq 0

# SYNTHESIS STAGES
# The stages only guide the search, so a netlist that differs from the flow's is noted, not refused
$(EQUIV_DIR)/synth/1_synth.v: $(RTL_FILES) $(SDC) tools/synth.tcl tools/equiv_stages.tcl $(BLOCK_LEFS) $(BLOCK_LIBS_SLOW)
	rm -rf $(EQUIV_DIR)/synth
	mkdir -p $(EQUIV_DIR)/synth $(EQUIV_DIR)/logs
	TOP=$(LEVEL) OUT_DIR=$(EQUIV_DIR)/synth STAGES_DIR=$(EQUIV_DIR)/synth/stages THREADS=$(EQUIV_THREADS) \
	RTL_FILES="$(RTL_FILES)" BLACKBOXES="$(BLACKBOXES)" LIBS="$(EQUIV_LIBS)" LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	$(SYNTH_EXE) tools/equiv_stages.tcl 2>&1 | tee $(EQUIV_DIR)/logs/synth.log; test $${PIPESTATUS[0]} -eq 0
	cmp -s $@ $(BUILD)/1_synth.v || echo "Note: the sources now synthesize to another netlist than $(BUILD)/1_synth.v, so the layout may be older than the RTL"

# HINTS
# Every stage gets the declarations of the reference's boxes that it lacks, since the checker drops
# the ladder at a box without one and refuses a module declared twice
$(EQUIV_DIR)/hints/ladder.txt: $(EQUIV_DIR)/synth/1_synth.v $(EQUIV_DIR)/ref/$(LEVEL).v tools/equiv_hints.sh
	tools/equiv_hints.sh $(EQUIV_DIR)/synth/stages $(EQUIV_DIR)/ref/$(LEVEL).v.boxes $(EQUIV_DIR)/hints

# PAIRED COPY
# A register that resets to 1 stands in a reset flop holding its complement, since the kit's only flop
# with a set pin is a scan flop. Strict pairing wants the register's own polarity, so the copy for the
# paired job gives each flop that the register record marks inverted a set flop read at Q_N, with an
# inverter at D. The set flop holds the reset flop's complement after every clear and edge, so the copy
# acts as the netlist at its ports whichever flops are swapped.
$(EQUIV_DIR)/netlist/$(EQUIV_STAGE)_paired.v: $(EQUIV_DIR)/netlist/$(EQUIV_STAGE)_equiv.v $(EQUIV_DIR)/hints/ladder.txt tools/equiv_polarity.py
	python3 tools/equiv_polarity.py $< $(EQUIV_DIR)/hints/ladder.txt $@

# REFERENCE
# Findings other than names in use are printed, since they decide whether x may be taken as don't-care
$(EQUIV_DIR)/ref/$(LEVEL).v: $(RTL_FILES) $(EQUIV_LIBS)
	mkdir -p $(@D) $(EQUIV_DIR)/logs
	$(SYNTH_EXE) ref --top $(LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES)) \
	  --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(RTL_FILES) 2>&1 | tee $(EQUIV_DIR)/logs/ref.log; \
	  test $${PIPESTATUS[0]} -eq 0
	grep -v -E '^(wire|memory|module|file|box) ' $(@D)/findings.txt || true

# JOBS
# replace: each power-up of the netlist acts as one of the RTL, with the control rule
# paired: register by register. The scan chains give every flop's scan data pin a reader that the RTL
# lacks, which the control rule takes for a hazard, so this job runs without it.
# At the top 81 register bits that reset to 1 stand in reset flops holding their complement, which
# strict pairing reports as differing, and the paired job ends without an answer (exit 2), so only
# replace runs there.
EQUIV_JOBS_fw_slice = replace paired
EQUIV_JOBS_fw_top = replace
EQUIV_JOBS ?= $(EQUIV_JOBS_$(LEVEL))

comma := ,
empty :=
space := $(empty) $(empty)
equiv_list = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))]

# At the top the control rule stops at the reset synchroniser, whose flops take rst_n on their clear
# pins, as a hazard without an answer (exit 2); that crossing is judged by sign-off's crossings check
EQUIV_CONTROL_fw_top = $(newline)control_rule: off
EQUIV_MODE_replace = mode: replace$(EQUIV_CONTROL_$(LEVEL))
EQUIV_MODE_paired = registers: paired$(newline)mode: strict$(newline)control_rule: off

# The paired job before scan keeps the control rule
EQUIV_MODE_paired_rule = registers: paired$(newline)mode: strict

define newline


endef

# job name, candidate netlist, mode
define equiv_job
input_paths:
  - ['ref/$(LEVEL).v', 'ref/$(LEVEL).v.boxes']
  - ['$(2)', 'ref/$(LEVEL).v.boxes']
verilog_design1_top: $(LEVEL)
verilog_design2_top: $(LEVEL)
liberty_files: $(call equiv_list,$(EQUIV_LIBS))
clock: [clk]
constants: {scan_en: 0, test_mode: 0}
golden_x: free
coarse_cells: true
$(EQUIV_MODE_$(3))
hints: ['hints']
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_$(LEVEL))
report_json: logs/$(1).json
log_file: logs/$(1).log
endef

# The shell writes the job files, so that they can be written into a folder made in the same recipe
export EQUIV_JOB_replace = $(call equiv_job,$(EQUIV_NAME)replace,netlist/$(EQUIV_STAGE)_equiv.v,replace)
export EQUIV_JOB_paired = $(call equiv_job,$(EQUIV_NAME)paired,netlist/$(EQUIV_STAGE)_equiv.v,paired)
export EQUIV_JOB_paired_rule = $(call equiv_job,$(EQUIV_NAME)paired_rule,netlist/$(EQUIV_STAGE)_paired.v,paired_rule)
export EQUIV_JOB_paired_polarity = $(call equiv_job,$(EQUIV_NAME)paired_polarity,netlist/$(EQUIV_STAGE)_paired.v,paired)
export EQUIV_JOB_mutant_replace = $(call equiv_job,$(EQUIV_NAME)mutant_replace,mutant/$(EQUIV_STAGE)_equiv.v,replace)
export EQUIV_JOB_mutant_paired = $(call equiv_job,$(EQUIV_NAME)mutant_paired,mutant/$(EQUIV_STAGE)_equiv.v,paired)
export EQUIV_JOB_mutant_paired_rule = $(call equiv_job,$(EQUIV_NAME)mutant_paired_rule,mutant/$(EQUIV_STAGE)_paired.v,paired_rule)
export EQUIV_JOB_mutant_paired_polarity = $(call equiv_job,$(EQUIV_NAME)mutant_paired_polarity,mutant/$(EQUIV_STAGE)_paired.v,paired)
export EQUIV_JOB_mutant_port_paired_rule = $(call equiv_job,$(EQUIV_NAME)mutant_port_paired_rule,mutant/$(EQUIV_STAGE)_port_paired.v,paired_rule)

# COPY AGAINST THE NETLIST
# The polarity copy is checked both ways in mode replace with every input free, so each power-up of
# either netlist acts as one of the other. A swapped flop has no partner of its own polarity, which the
# control rule takes for a hazard, so the rule is off in these two jobs and stays on in paired_rule.
# job name, golden, candidate
define equiv_copy_job
input_paths:
  - ['$(2)', 'ref/$(LEVEL).v.boxes']
  - ['$(3)', 'ref/$(LEVEL).v.boxes']
verilog_design1_top: $(LEVEL)
verilog_design2_top: $(LEVEL)
liberty_files: $(call equiv_list,$(EQUIV_LIBS))
clock: [clk]
mode: replace
control_rule: off
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_$(LEVEL))
report_json: logs/$(1).json
log_file: logs/$(1).log
endef

export EQUIV_JOB_copy = $(call equiv_copy_job,$(EQUIV_NAME)copy,netlist/$(EQUIV_STAGE)_equiv.v,netlist/$(EQUIV_STAGE)_paired.v)
export EQUIV_JOB_copy_back = $(call equiv_copy_job,$(EQUIV_NAME)copy_back,netlist/$(EQUIV_STAGE)_paired.v,netlist/$(EQUIV_STAGE)_equiv.v)
export EQUIV_JOB_mutant_copy = $(call equiv_copy_job,$(EQUIV_NAME)mutant_copy,netlist/$(EQUIV_STAGE)_equiv.v,mutant/$(EQUIV_STAGE)_paired.v)
export EQUIV_JOB_mutant_copy_back = $(call equiv_copy_job,$(EQUIV_NAME)mutant_copy_back,mutant/$(EQUIV_STAGE)_paired.v,netlist/$(EQUIV_STAGE)_equiv.v)
export EQUIV_JOB_mutant_port_copy = $(call equiv_copy_job,$(EQUIV_NAME)mutant_port_copy,netlist/$(EQUIV_STAGE)_equiv.v,mutant/$(EQUIV_STAGE)_port_paired.v)

# Jobs that read the polarity copy
EQUIV_COPY_JOBS = copy copy_back paired_rule paired_polarity

EQUIV_INPUTS = $(EQUIV_DIR)/ref/$(LEVEL).v $(EQUIV_DIR)/hints/ladder.txt $(EQUIV_DIR)/netlist/$(EQUIV_STAGE)_equiv.v \
  $(if $(filter $(EQUIV_COPY_JOBS),$(EQUIV_JOBS)),$(EQUIV_DIR)/netlist/$(EQUIV_STAGE)_paired.v)

# CHECK
# Another stage checked in the same folder can give its job files and logs a prefix of their own. A
# netlist broken on purpose takes EQUIV_EXPECT=fault and the broken cell's name in EQUIV_SUSPECT.
EQUIV_NAME ?=
EQUIV_EXPECT ?= 0
EQUIV_SUSPECT ?=

equiv: $(EQUIV_INPUTS)
	$(foreach job,$(EQUIV_JOBS),printf '%s\n' "$$EQUIV_JOB_$(job)" > $(EQUIV_DIR)/$(EQUIV_NAME)$(job).yaml;)
	status=0; \
	$(foreach job,$(EQUIV_JOBS),$(EQUIV_RUN) $(EQUIV_NAME)$(job) $(EQUIV_EXPECT) $(EQUIV_SUSPECT) || status=1;) \
	exit $$status

# SELF-TEST
# One two-input gate of the checked netlist becomes its dual, and every job must find the difference
equiv-selftest: $(EQUIV_INPUTS)
	mkdir -p $(EQUIV_DIR)/mutant
	tools/equiv_mutate.sh $(EQUIV_DIR)/netlist/$(EQUIV_STAGE)_equiv.v $(EQUIV_DIR)/mutant/$(EQUIV_STAGE)_equiv.v
	$(if $(filter $(EQUIV_COPY_JOBS),$(EQUIV_JOBS)),python3 tools/equiv_polarity.py $(EQUIV_DIR)/mutant/$(EQUIV_STAGE)_equiv.v \
	  $(EQUIV_DIR)/hints/ladder.txt $(EQUIV_DIR)/mutant/$(EQUIV_STAGE)_paired.v)
	$(if $(EQUIV_PORT_MUTANT_JOBS),tools/equiv_mutate_port.sh $(EQUIV_DIR)/netlist/$(EQUIV_STAGE)_equiv.v $(EQUIV_DIR)/mutant/$(EQUIV_STAGE)_port_equiv.v)
	$(if $(EQUIV_PORT_MUTANT_JOBS),python3 tools/equiv_polarity.py $(EQUIV_DIR)/mutant/$(EQUIV_STAGE)_port_equiv.v \
	  $(EQUIV_DIR)/hints/ladder.txt $(EQUIV_DIR)/mutant/$(EQUIV_STAGE)_port_paired.v)
	$(foreach job,$(EQUIV_JOBS) $(EQUIV_PORT_MUTANT_JOBS),printf '%s\n' "$$EQUIV_JOB_mutant_$(job)" > $(EQUIV_DIR)/$(EQUIV_NAME)mutant_$(job).yaml;)
	status=0; \
	$(foreach job,$(EQUIV_JOBS) $(EQUIV_PORT_MUTANT_JOBS),$(EQUIV_RUN) $(EQUIV_NAME)mutant_$(job) 1 || status=1;) \
	exit $$status

# PAIRED JOB BEFORE SCAN
# The floorplan's checkpoint holds the synthesized netlist with its port buffers and ties, and no scan
# flop, so the paired job runs there with the control rule on
EQUIV_PAIRED_STAGE = 2_floorplan

.PHONY: equiv-paired equiv-paired-selftest

equiv-paired:
	$(MAKE) equiv EQUIV_STAGE=$(EQUIV_PAIRED_STAGE) EQUIV_JOBS="copy copy_back paired_rule"

# At the top the first NAND2 lies deep in the flow update, and the job ends there without an answer
# (exit 2, no trace found). A second broken copy turns the first inverter at an output port, which
# reads a swapped register at the top, into a buffer, so that the swap itself is shown to hide no fault.
EQUIV_PORT_MUTANT_fw_top = port_copy port_paired_rule
EQUIV_PORT_MUTANT_JOBS ?=

equiv-paired-selftest:
	$(MAKE) equiv-selftest EQUIV_STAGE=$(EQUIV_PAIRED_STAGE) EQUIV_JOBS="copy copy_back paired_rule" EQUIV_PORT_MUTANT_JOBS="$(EQUIV_PORT_MUTANT_$(LEVEL))"

# RTL AGAINST AN EARLIER COMMIT
# The checker reads word-level cells only in the golden, so the two references meet in the synthesized
# netlist of the current RTL: the reference of BASE against that netlist, and the current reference
# against it, both register by register from the first frame with scan and test mode held off.
# Registers keep their names when a clock gate replaces their enable, so passing both shows that each
# gated register loads exactly when the earlier enable loaded it. Before scan the netlist ties the
# scan outputs low as the RTL does, so both references keep them.
BASE ?= 16b0f9c
BASE_DIR = $(EQUIV_DIR)/base

# job name, golden, extra keys
define equiv_base_job
input_paths:
  - ['$(2)', '$(2).boxes']
  - ['synth/1_synth.v', 'base/current.v.boxes']
verilog_design1_top: $(LEVEL)
verilog_design2_top: $(LEVEL)
liberty_files: $(call equiv_list,$(EQUIV_LIBS))
clock: [clk]
constants: {scan_en: 0, test_mode: 0}
golden_x: free
coarse_cells: true
registers: paired
mode: strict$(3)
hints: ['hints']
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_$(LEVEL))
report_json: logs/$(1).json
log_file: logs/$(1).log
endef

# The earlier RTL has no partner for a new gate's latch, so in that job a library clock gate stands
# for the enable that it replaced. The current reference holds the same gates, and its job reads
# them as cells.
export EQUIV_JOB_gating_base = $(call equiv_base_job,gating_base,base/$(BASE).v,$(newline)clock_gates: as_enables)
export EQUIV_JOB_gating_rtl = $(call equiv_base_job,gating_rtl,base/current.v)

# name, sources
define equiv_base_ref
$(SYNTH_EXE) ref --top $(LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES)) \
  --findings $(BASE_DIR)/$(1).findings -o $(BASE_DIR)/$(1).v $(2) > $(EQUIV_DIR)/logs/ref_$(1).log 2>&1 || \
  { tail $(EQUIV_DIR)/logs/ref_$(1).log; exit 1; }
grep -v -E '^(wire|memory|module|file|box) ' $(BASE_DIR)/$(1).findings || true
endef

.PHONY: equiv-gating

equiv-gating: $(EQUIV_DIR)/hints/ladder.txt
	rm -rf $(BASE_DIR)
	mkdir -p $(BASE_DIR)/src $(EQUIV_DIR)/logs
	git archive $(BASE) rtl | tar -x -C $(BASE_DIR)/src
	$(call equiv_base_ref,$(BASE),$(addprefix $(BASE_DIR)/src/rtl/,$(notdir $(RTL_FILES))))
	$(call equiv_base_ref,current,$(RTL_FILES))
	printf '%s\n' "$$EQUIV_JOB_gating_base" > $(EQUIV_DIR)/gating_base.yaml
	printf '%s\n' "$$EQUIV_JOB_gating_rtl" > $(EQUIV_DIR)/gating_rtl.yaml
	status=0; \
	$(EQUIV_RUN) gating_base 0 || status=1; \
	$(EQUIV_RUN) gating_rtl 0 || status=1; \
	exit $$status

# A copy of the RTL whose default action gate has lost its reset term must fail the first job, since
# that register is then not cleared while the gate stays shut. The checker ends it as 2 after about
# two minutes, with the request's action field, which the default action drives, named as a suspect,
# so an end as 2 counts only with that suspect.
GATING_SELFTEST = $(BUILD)/gating_selftest
GATING_SUSPECT = diagnosis: suspect: (u_cfg.default_action|u_req_tx.req_action|req_action)

.PHONY: equiv-gating-selftest

equiv-gating-selftest:
	rm -rf $(GATING_SELFTEST)
	mkdir -p $(GATING_SELFTEST)
	cp -r rtl $(GATING_SELFTEST)/rtl
	sed -i 's/(default_write || !rst_n)/(default_write)/' $(GATING_SELFTEST)/rtl/fw_slice_cfg.sv
	! cmp -s rtl/fw_slice_cfg.sv $(GATING_SELFTEST)/rtl/fw_slice_cfg.sv
	if $(MAKE) equiv-gating BUILD=$(GATING_SELFTEST) RTL_FILES="$(addprefix $(GATING_SELFTEST)/,$(RTL_FILES))" \
	  > $(GATING_SELFTEST)/make.log 2>&1; then \
	  echo "equiv-gating passed a gate without its reset term"; exit 1; fi
	grep -E '^gating_(base|rtl): exit' $(GATING_SELFTEST)/make.log
	grep -q '^gating_base: exit [12] ' $(GATING_SELFTEST)/make.log
	grep -q '^gating_base: exit 1 ' $(GATING_SELFTEST)/make.log || \
	  grep -q -E '$(GATING_SUSPECT)' $(GATING_SELFTEST)/equiv/logs/gating_base.out
	@echo "equiv-gating-selftest: the broken gate failed"

# RTL AGAINST AN EARLIER COMMIT, UNGATED
# At the top, whose 81 registers that reset to 1 are held inverted, the jobs of equiv-gating pair no
# register one to one (exit 1 and 2 on the gated top). equiv-base takes the other route.
# The sources of BASE (a commit) against those of the checkout, register by register, with scan_en and
# test_mode at 0, so that every clock gate added since is proved to act as its register's old load
# enable. Both sides are written as the reference above. The checker reads word cells only in the
# golden and pairs no clock gate with an enable, so the checkout's side is mapped to Yosys's gate cells
# and each gate becomes a hold multiplexer on its enable (equiv_ungate.py). The edge at which a clear
# ends is taken as settled (race: hold), as the removal check makes it on silicon. Only exit 0 passes.
EQUIV_BASE_DIR := $(shell realpath -m $(BUILD))/equiv_base

.PHONY: equiv-base

define equiv_ungated_job
input_paths:
  - ['base/$(LEVEL).v', 'base/$(LEVEL).v.boxes']
  - ['ref/$(LEVEL)_ungated.v', 'ref/$(LEVEL).v.boxes']
verilog_design1_top: $(LEVEL)
verilog_design2_top: $(LEVEL)
liberty_files: $(call equiv_list,$(EQUIV_LIBS))
clock: [clk]
constants: {scan_en: 0, test_mode: 0}
golden_x: free
coarse_cells: true
fine_cells: both
registers: paired
mode: strict$(EQUIV_CONTROL_$(LEVEL))
race: hold
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_$(LEVEL))
report_json: logs/base.json
log_file: logs/base.log
endef
export EQUIV_JOB_base = $(equiv_ungated_job)

equiv_ungated_ref = $(SYNTH_EXE) ref --top $(LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES)) \
  --remove-port scan_out --findings $(1)/findings.txt -o $(1)/$(LEVEL).v $(2) > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }; \
  grep -v -E '^(wire|memory|module|file|box) ' $(1)/findings.txt || true

# The reference's undriven bits become 0, which golden_x: free allows only where they reach no output
EQUIV_FINE_SCRIPT = read_liberty -lib $(firstword $(EQUIV_LIBS)); read_verilog -lib ref/$(LEVEL).v.boxes; \
  read_verilog -icells ref/$(LEVEL).v; hierarchy -top $(LEVEL); techmap; setundef -zero; opt_clean; \
  write_verilog -noattr -noexpr ref/$(LEVEL)_fine.v

equiv-base:
	@test -n "$(BASE)" || { echo "name the earlier commit: make equiv-base BASE=COMMIT"; exit 1; }
	rm -rf $(EQUIV_BASE_DIR)
	mkdir -p $(EQUIV_BASE_DIR)/sources/rtl $(EQUIV_BASE_DIR)/base $(EQUIV_BASE_DIR)/ref $(EQUIV_BASE_DIR)/logs
	for file in $(RTL_FILES); do git show $(BASE):$$file > $(EQUIV_BASE_DIR)/sources/$$file || exit 1; done
	$(call equiv_ungated_ref,$(EQUIV_BASE_DIR)/base,$(addprefix $(EQUIV_BASE_DIR)/sources/,$(RTL_FILES)))
	$(call equiv_ungated_ref,$(EQUIV_BASE_DIR)/ref,$(RTL_FILES))
	cd $(EQUIV_BASE_DIR) && yosys -q -l logs/fine.log -p "$(EQUIV_FINE_SCRIPT)"
	python3 tools/equiv_ungate.py $(EQUIV_BASE_DIR)/ref/$(LEVEL)_fine.v $(EQUIV_BASE_DIR)/ref/$(LEVEL)_ungated.v
	printf '%s\n' "$$EQUIV_JOB_base" > $(EQUIV_BASE_DIR)/base.yaml
	$(EQUIV_RUN:$(EQUIV_DIR)=$(EQUIV_BASE_DIR)) base 0
