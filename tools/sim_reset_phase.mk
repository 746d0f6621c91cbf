# RESET AT RANDOM PHASES
# The testbench's reset_edges run, 22 resets a seed, with slice 0 as its final netlist and the
# layout's delays, and the top and the other slices as RTL. A slice of another release runs with
# that release's RTL (RESET_PHASE_RTL_DIR).
.PHONY: reset-phase reset-phase-slow reset-phase-fast reset-phase-selftest

RESET_PHASE_DIR = $(BUILD_ROOT)/reset_phase
RESET_PHASE_LAYOUT = $(BUILD_ROOT)/fw_slice/8_final
RESET_PHASE_NETLIST = $(RESET_PHASE_LAYOUT).v
RESET_PHASE_RTL_DIR ?= rtl
RESET_PHASE_RTL = $(RESET_PHASE_RTL_DIR)/fw_pkg.sv $(filter-out %/fw_pkg.sv,$(wildcard $(RESET_PHASE_RTL_DIR)/*.sv))
RESET_PHASE_CORNERS = slow fast
RESET_PHASE_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
RESET_PHASE_MINIMUM = 200
RESET_PHASE_HOLD = 16
RESET_PHASE_JOBS = 4
RESET_PHASE_SECONDS ?= 300
RESET_PHASE_VIOLATIONS = 100
RESET_PHASE_SLICE = fw_tb.dut.u_slice0

# The layout's files are only read here. They are no prerequisites, so that make never lays the
# slice out again for this check, and every file made from them is made again at each run.
reset_phase_inputs = $(RESET_PHASE_NETLIST) $(RESET_PHASE_LAYOUT).odb $(foreach c,$(1),$(RESET_PHASE_LAYOUT)_$(c).spef) \
  $(SIM_MODELS) $(RESET_PHASE_RTL) $(SIM_TB)/fw_tb.sv

# SDF
# From the final database and the corner's parasitics as sign-off scales them, with the mean clock
# arrival beside it. The empty last line keeps the corners' commands apart in a foreach.
define reset_phase_sdf
LEVEL=fw_slice THREADS=$(SIM_THREADS) LIBS="$(LIBS_$(1))" LAYOUT=$(RESET_PHASE_LAYOUT).odb SPEF=$(RESET_PHASE_LAYOUT)_$(1).spef \
  SDC=sdc/fw_slice.sdc SDF=$(RESET_PHASE_DIR)/fw_slice_$(1).sdf LATENCY=$(RESET_PHASE_DIR)/fw_slice_$(1).latency \
  $(PNR_RUN) flow/write_sdf.tcl > $(RESET_PHASE_DIR)/sdf_$(1).log 2>&1 || { tail -5 $(RESET_PHASE_DIR)/sdf_$(1).log; exit 1; }
python3 tests/gate/reset_phase_launch.py $(RESET_PHASE_DIR)/fw_slice_$(1).sdf $(RESET_PHASE_DIR)/fw_slice_$(1).latency \
  u_slice0 $(RESET_PHASE_DIR)/launch_$(1).sdf

endef

# REGISTERS WITH A RESET
# From the netlist alone, without delays: held in reset from an unknown start with unknown inputs,
# from a random start with random inputs, and released from an unknown start
RESET_PHASE_BIND = $(RESET_PHASE_DIR)/bind.sv
RESET_PHASE_NAMES = +reset_phase_registers=$(RESET_PHASE_DIR)/registers.txt +reset_phase_gates=$(RESET_PHASE_DIR)/gates.txt

define reset_phase_dump
$(SIM_RUN) $(RESET_PHASE_NETLIST) tests/gate/reset_phase_check.sv tests/gate/reset_phase_reference.sv $(RESET_PHASE_BIND) \
  -DRESET_PHASE_SLICE=reset_phase_reference.u_slice --top reset_phase_reference +reset_phase_hold=$(RESET_PHASE_HOLD) \
  +reset_phase_dump=$(RESET_PHASE_DIR)/$(1).dump $(2) > $(RESET_PHASE_DIR)/reference_$(1).log 2>&1 \
  || { tail -5 $(RESET_PHASE_DIR)/reference_$(1).log; exit 1; }
endef

# SDF OF THE CORNERS GIVEN AND THE REFERENCE
define reset_phase_prepare
@$(call sim_need,$(call reset_phase_inputs,$(1)))
test "$(LEVEL)" = fw_slice || { echo "the slice's SDF needs LEVEL=fw_slice for its libraries"; exit 1; }
mkdir -p $(RESET_PHASE_DIR)
rm -f $(foreach c,$(1),$(RESET_PHASE_DIR)/fw_slice_$(c).* $(RESET_PHASE_DIR)/launch_$(c).sdf) $(RESET_PHASE_DIR)/*.dump \
  $(RESET_PHASE_DIR)/expected.txt $(RESET_PHASE_BIND) $(RESET_PHASE_DIR)/registers.txt $(RESET_PHASE_DIR)/gates.txt
$(foreach c,$(1),$(call reset_phase_sdf,$(c)))
python3 tests/gate/reset_phase_registers.py bind $(RESET_PHASE_NETLIST) $(RESET_PHASE_BIND) \
  $(RESET_PHASE_DIR)/registers.txt $(RESET_PHASE_DIR)/gates.txt
$(call reset_phase_dump,held,)
$(call reset_phase_dump,random,+random_inputs -initreg random:7)
$(call reset_phase_dump,released,+released)
python3 tests/gate/reset_phase_registers.py expected $(RESET_PHASE_DIR)/registers.txt $(RESET_PHASE_DIR)/held.dump \
  $(RESET_PHASE_DIR)/random.dump $(RESET_PHASE_DIR)/released.dump $(RESET_PHASE_DIR)/expected.txt
endef

# TIMED RUNS
# The netlist is read into the library gate with the kit's models and their timing checks, the rest
# into work with the SRAM models' functional branch. A violation makes a flop's output unknown.
# The SRAM models keep their own specify blocks (-sdf_macro none): poppy otherwise times them as
# macros at their pins, and slice 0's verdicts turned unknown. The wires into the output pins are
# annotated too (-sdf_port_wires).
# Netlist, folder of the SDF files, output folder, pairs of corner and seed. Each seed's log, exit
# code and violation report go to the corner's folder, four runs at a time. A run stops at its
# hundredth violation.
define reset_phase_runs
rm -rf $(foreach c,$(sort $(filter $(RESET_PHASE_CORNERS),$(4))),$(3)/$(c)) && \
mkdir -p $(foreach c,$(sort $(filter $(RESET_PHASE_CORNERS),$(4))),$(3)/$(c)) && \
printf '%s %s\n' $(4) | xargs -P $(RESET_PHASE_JOBS) -n 2 sh -c 'corner=$$0 seed=$$1 mtm=max; \
  if [ $$corner = fast ]; then mtm=min; fi; out=$(3)/$$corner/seed_$$seed; \
  timeout $(RESET_PHASE_SECONDS) $(SIM_EXE) sim --threads 1 --build-threads 1 --timescale 1ns/1ps +neg_tchk -tchk_xgen \
    -sdf_macro none -sdf_port_wires -work gate $(SIM_MODELS) $(1) -work work tests/gate/reset_phase_functional.v \
    $(SIM_MODELS) $(RESET_PHASE_RTL) $(SIM_TB)/fw_model.sv $(SIM_TB)/fw_stimulus.sv $(SIM_TB)/fw_tb.sv \
    tests/gate/reset_phase_check.sv $(RESET_PHASE_BIND) tests/gate/reset_phase_block.sv tests/gate/reset_phase_config.sv \
    -DRESET_PHASE_SLICE=$(RESET_PHASE_SLICE) --top reset_phase_config --seed $$seed \
    -sdf $$mtm:$(RESET_PHASE_SLICE)=$(2)/fw_slice_$$corner.sdf -sdf $$mtm:fw_tb.dut=$(RESET_PHASE_DIR)/launch_$$corner.sdf \
    -tchk_report $$out.violations -tchk_report_limit $(RESET_PHASE_VIOLATIONS) +test=reset_edges +seed=$$seed \
    +reset_phase_hold=$(RESET_PHASE_HOLD) +reset_phase_expected=$(RESET_PHASE_DIR)/expected.txt $(RESET_PHASE_NAMES) \
    > $$out.log 2>&1; echo $$? > $$out.exit'
endef

reset_phase_pairs = $(foreach c,$(1),$(foreach s,$(2),$(c) $(s)))

# VERDICT
# The simulator's annotation line for each SDF file, its count of violations and a row of its
# violation report, as the summary reads them
RESET_PHASE_ANNOTATION = ^\[sdf\] (?P<file>\S+) \((?:Max|Min), scope (?P<scope>\S+)\):
RESET_PHASE_ANNOTATION += cells (?P<matched>\d+)/(?P<cells>\d+) matched \((?P<missing>\d+) not found,
RESET_PHASE_ANNOTATION += (?P<mismatch>\d+) CELLTYPE mismatch\); IOPATH (?P<paths>\d+) \((?P<paths_applied>\d+) applied\);
RESET_PHASE_ANNOTATION += INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, (?P<unresolved>\d+) unresolved\);
RESET_PHASE_ANNOTATION += TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\);.*parse errors (?P<errors>\d+);
RESET_PHASE_COUNT = ^\[tchk\] timing checks \(notifier x-injection ON, unit 1ps\): (?P<count>\d+) violation
RESET_PHASE_ROW = ^(?P<time>\d+)\t(?P<instance>\S+)\t\S+\t(?P<check>\S+)\t\d+\t\d+\t\d+\t(?P<short>\d+)$$

# Corner, folder of the SDF files, output folder, seeds
reset_phase_summary = python3 tests/gate/reset_phase_summary.py --corner $(1) --minimum $(RESET_PHASE_MINIMUM) \
  --sdf $(2)/fw_slice_$(1).sdf --launch $(RESET_PHASE_DIR)/launch_$(1).sdf --scope $(RESET_PHASE_SLICE) \
  --registers $(RESET_PHASE_DIR)/expected.txt --annotation '$(RESET_PHASE_ANNOTATION)' --annotation-prefix '[sdf]' \
  --violation-count '$(RESET_PHASE_COUNT)' --violation-row '$(RESET_PHASE_ROW)' $(addprefix $(3)/$(1)/seed_,$(4))

# Both corners share one pool of runs, and either corner's failure fails the target
reset-phase:
	$(call reset_phase_prepare,$(RESET_PHASE_CORNERS))
	$(call reset_phase_runs,$(RESET_PHASE_NETLIST),$(RESET_PHASE_DIR),$(RESET_PHASE_DIR),$(call reset_phase_pairs,$(RESET_PHASE_CORNERS),$(RESET_PHASE_SEEDS)))
	status=0; \
	$(foreach c,$(RESET_PHASE_CORNERS),$(call reset_phase_summary,$(c),$(RESET_PHASE_DIR),$(RESET_PHASE_DIR),$(RESET_PHASE_SEEDS)) || status=1;) \
	exit $$status

reset-phase-slow reset-phase-fast: reset-phase-%:
	$(call reset_phase_prepare,$*)
	$(call reset_phase_runs,$(RESET_PHASE_NETLIST),$(RESET_PHASE_DIR),$(RESET_PHASE_DIR),$(call reset_phase_pairs,$*,$(RESET_PHASE_SEEDS)))
	$(call reset_phase_summary,$*,$(RESET_PHASE_DIR),$(RESET_PHASE_DIR),$(RESET_PHASE_SEEDS))

# SELF-TEST
# At the slow corner, one seed each: a netlist in which the default action's bit 0, which every
# default write sets, holds its value through reset, an SDF in which the clock of the default
# action's gate falls 3.75 ns late, so that its low pulse is shorter than its width check, and a
# netlist in which that gate's enable is unknown. A log without the check's summary must fail too, and
# so must a passing seed's log whose block reset fell always in the same eighth of the cycle.
# The gate's own violations cannot make its output unknown, since the kit's latch primitive lets
# its enable and data levels win over the notifier.
RESET_PHASE_SELFTEST = $(RESET_PHASE_DIR)/selftest
RESET_PHASE_DROP = u_cfg.default_action[0]$$
RESET_PHASE_GATE = u_cfg.u_default_gate.u_gate

define reset_phase_expect_failure
if $(call reset_phase_summary,slow,$(2),$(RESET_PHASE_SELFTEST)/$(1),1) > $(RESET_PHASE_SELFTEST)/$(1).txt; then \
  cat $(RESET_PHASE_SELFTEST)/$(1).txt; echo "the check passed the $(1) input"; exit 1; fi
tail -1 $(RESET_PHASE_SELFTEST)/$(1).txt
endef

reset-phase-selftest:
	$(call reset_phase_prepare,slow)
	rm -rf $(RESET_PHASE_SELFTEST)
	mkdir -p $(RESET_PHASE_SELFTEST)/late $(RESET_PHASE_SELFTEST)/cut/slow
	python3 -B tests/cases/reset_phase_break.py drop $(RESET_PHASE_NETLIST) $(RESET_PHASE_SELFTEST)/drop.v '$(RESET_PHASE_DROP)'
	python3 -B tests/cases/reset_phase_break.py late $(RESET_PHASE_DIR)/fw_slice_slow.sdf $(RESET_PHASE_SELFTEST)/late/fw_slice_slow.sdf \
	  $(RESET_PHASE_GATE) CLK fall 3.75
	python3 -B tests/cases/reset_phase_break.py unknown $(RESET_PHASE_NETLIST) $(RESET_PHASE_SELFTEST)/unknown.v $(RESET_PHASE_GATE) GATE
	$(call reset_phase_runs,$(RESET_PHASE_SELFTEST)/drop.v,$(RESET_PHASE_DIR),$(RESET_PHASE_SELFTEST)/drop,slow 1) & \
	$(call reset_phase_runs,$(RESET_PHASE_NETLIST),$(RESET_PHASE_SELFTEST)/late,$(RESET_PHASE_SELFTEST)/late,slow 1) & \
	$(call reset_phase_runs,$(RESET_PHASE_SELFTEST)/unknown.v,$(RESET_PHASE_DIR),$(RESET_PHASE_SELFTEST)/unknown,slow 1) & \
	$(call reset_phase_runs,$(RESET_PHASE_NETLIST),$(RESET_PHASE_DIR),$(RESET_PHASE_SELFTEST)/good,slow 1) & \
	wait
	$(call reset_phase_expect_failure,drop,$(RESET_PHASE_DIR))
	grep -m 1 'reset phase check: FAIL .* u_cfg.default_action\[0\]\$$_SDFF_PP0_ is 1 after $(RESET_PHASE_HOLD) edges of reset, expected 0' \
	  $(RESET_PHASE_SELFTEST)/drop/slow/seed_1.log
	grep -q ' resets compared, fewer than $(RESET_PHASE_MINIMUM)' $(RESET_PHASE_SELFTEST)/drop.txt
	$(call reset_phase_expect_failure,late,$(RESET_PHASE_SELFTEST)/late)
	grep -m 1 -P '\tfw_tb.dut.u_slice0.$(RESET_PHASE_GATE)\tsg13g2_slgcp_1\t\$$width\t' $(RESET_PHASE_SELFTEST)/late/slow/seed_1.violations
	$(call reset_phase_expect_failure,unknown,$(RESET_PHASE_DIR))
	grep -m 1 'reset phase check: FAIL .* $(RESET_PHASE_GATE) has output x' $(RESET_PHASE_SELFTEST)/unknown/slow/seed_1.log
	cp $(RESET_PHASE_SELFTEST)/drop/slow/seed_1.* $(RESET_PHASE_SELFTEST)/cut/slow/
	sed -i '/^reset phase check: [0-9]* resets/d' $(RESET_PHASE_SELFTEST)/cut/slow/seed_1.log
	$(call reset_phase_expect_failure,cut,$(RESET_PHASE_DIR))
	grep '0 reset phase check summaries, expected one' $(RESET_PHASE_SELFTEST)/cut.txt
	mkdir -p $(RESET_PHASE_SELFTEST)/still/slow
	cp $(RESET_PHASE_SELFTEST)/good/slow/seed_1.* $(RESET_PHASE_SELFTEST)/still/slow/
	sed -i 's/^\(block reset phases: [0-9]* falls from 1 at \).*/\10.385 to 0.385 ns, in eighths: 22 0 0 0 0 0 0 0/' \
	  $(RESET_PHASE_SELFTEST)/still/slow/seed_1.log
	$(call reset_phase_expect_failure,still,$(RESET_PHASE_DIR))
	grep "the block's rst_n fell in 1 eighths of the cycle, fewer than 6" $(RESET_PHASE_SELFTEST)/still.txt
	@echo "reset-phase-selftest: every broken input failed"
