#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
source flow/steps.sh

root=build/ci
logs=$root/logs
name_width=36
mkdir -p "$logs"
rm -f "$logs"/*.status "$logs"/chain.*
# The machine's room, since a full disk or memory fails steps with short logs
echo "machine: $(nproc) cores, $(free -g | awk '/^Mem:/ {print $7}') GB memory available," \
  "$(df -BG --output=avail "$root" | tail -n 1 | tr -d ' ') free for the build"

# STEPS BESIDE THE FLOW
# The top's ECO stage takes most of the run, so the steps that need only the sources, or only the
# slice, run in background chains beside it. Each step writes its status to a file and its name to
# its chain's list, and is counted in the chain's order once the chain has ended.
later() {
  local name=$1 start=$SECONDS
  shift
  echo "$name" >> "$logs/chain.$chain"
  "$@" > "$logs/$name.log" 2>&1
  echo "$? $((SECONDS - start))" > "$logs/$name.status"
}

# Chain name and process. A step whose status file is missing did not end, and fails, as does a chain
# that started no step.
collect() {
  local name status seconds
  wait "$2"
  if [ ! -f "$logs/chain.$1" ]; then
    count "chain-$1" 1 0
    return
  fi
  while read -r name; do
    if [ -f "$logs/$name.status" ]; then
      read -r status seconds < "$logs/$name.status"
    else
      status=1
      seconds=0
    fi
    count "$name" "$status" "$seconds"
  done < "$logs/chain.$1"
}

# SIGN-OFF FROM THE SOURCES
# Mutants, the bench and coverage (from the RTL freeze on), the request store's proof and the
# self-tests that read only committed cases
(
  chain=sources
  for level in fw_slice fw_top; do
    later signoff-mutants-$level signoff run signoff/$level.toml --only mutants -j 8 --out $root/signoff/$level.mutants
  done
  for level in fw_slice fw_top; do
    later signoff-bench-$level signoff run signoff/$level.toml --only lock,design,bench,coverage --out $root/signoff/$level.bench
  done
  later proof-request-store make BUILD_ROOT=$root proof-request-store
  later proof-request-store-selftest make BUILD_ROOT=$root proof-request-store-selftest
  later tb-patches make tb-patches
  later check-slack-selftest make check-slack-selftest
  later check-route-selftest make check-route-selftest
) &
sources=$!

# FLOW
make_level() {
  local level=$1
  shift
  make LEVEL=$level BUILD_ROOT=$root "$@"
}
step flow-fw_slice make_level fw_slice final views

# THE SLICE'S OWN CHECKS
# Beside the top's flow, which only reads the slice's views and layout
(
  chain=slice
  level=fw_slice
  for target in check-slack check-route check-floorplan check-floorplan-selftest check-grid-selftest \
    spare-access spare-access-selftest early scan-sim scan-sim-selftest reset-x reset-x-selftest \
    macro-idle macro-idle-selftest capture-sim capture-sim-selftest utilisation utilisation-selftest \
    ir-standin clock-wire clock-wire-selftest clock-rule clock-rule-selftest coupling-report \
    coupling-report-selftest equiv equiv-selftest equiv-paired equiv-paired-selftest; do
    later $target-$level make_level $level $target
  done
  # The slice's reset within a cycle, with the layout's delays. Each seed's run may take 15 minutes
  # here, since the top's flow and the mutants share the cores: at 5 minutes two seeds of 20 ran out
  # under that load (run ci-trial-23).
  later reset-phase make_level fw_slice reset-phase RESET_PHASE_SECONDS=900
  later reset-phase-selftest make_level fw_slice reset-phase-selftest RESET_PHASE_SECONDS=900
) &
slice=$!

step flow-fw_top make_level fw_top final
collect slice $slice

# RESETS DURING SLICE WRITES
# Sixteen single-thread simulations of both final netlists with the layout's delays, beside the
# top's checks
(
  chain=reset_write
  later reset-write make_level fw_top reset-write RESET_WRITE_JOBS=6
  later reset-write-selftest make_level fw_top reset-write-selftest
) &
reset_write=$!

# CHECKS ON THE ROUTED TOP
for level in fw_top; do
  step check-slack-$level make_level $level check-slack
  step check-route-$level make_level $level check-route
  step check-floorplan-$level make_level $level check-floorplan
  step check-floorplan-selftest-$level make_level $level check-floorplan-selftest
  step check-grid-selftest-$level make_level $level check-grid-selftest
  step spare-access-$level make_level $level spare-access
  step spare-access-selftest-$level make_level $level spare-access-selftest
  step early-$level make_level $level early
done

# SIMULATION OF THE FINAL NETLIST
for level in fw_top; do
  step scan-sim-$level make_level $level scan-sim
  step scan-sim-selftest-$level make_level $level scan-sim-selftest
  step reset-x-$level make_level $level reset-x
  step reset-x-selftest-$level make_level $level reset-x-selftest
  step macro-idle-$level make_level $level macro-idle
  step macro-idle-selftest-$level make_level $level macro-idle-selftest
  step capture-sim-$level make_level $level capture-sim
  step capture-sim-selftest-$level make_level $level capture-sim-selftest
done

# UTILISATION, CHANNELS AND IR SPLIT
for level in fw_top; do
  step utilisation-$level make_level $level utilisation
  step utilisation-selftest-$level make_level $level utilisation-selftest
done
step channels make_level fw_top channels
step channels-selftest make_level fw_top channels-selftest
step ir-split-selftest make_level fw_top ir-split-selftest

# POWER AND DROP IN TEST
# The workload's power comes from the router's own analysis here, since CI runs no whole sign-off
for level in fw_top; do
  step ir-standin-$level make_level $level ir-standin
done
step test-drop make BUILD_ROOT=$root test-drop IR_FROM=router
step test-drop-selftest make BUILD_ROOT=$root test-drop-selftest IR_FROM=router
step test-activity-selftest make BUILD_ROOT=$root test-activity-selftest

# BUFFERS AND SRAM CLOCK WIRE
step buffer-count-fw_top make_level fw_top buffer-count
step buffer-count-selftest make_level fw_top buffer-count-selftest
for level in fw_top; do
  step clock-wire-$level make_level $level clock-wire
  step clock-wire-selftest-$level make_level $level clock-wire-selftest
  step clock-rule-$level make_level $level clock-rule
  step clock-rule-selftest-$level make_level $level clock-rule-selftest
done

# FLAT TIMING AND CLOCKS ACROSS BOTH LEVELS
step flat-timing make_level fw_top flat-timing
step flat-timing-selftest make_level fw_top flat-timing-selftest
step clock-check make_level fw_top clock-check
step clock-check-selftest make_level fw_top clock-check-selftest
step scan-enable-timing make_level fw_top scan-enable-timing
step scan-enable-timing-selftest make_level fw_top scan-enable-timing-selftest

# CROSSTALK
step crosstalk-timing make_level fw_top crosstalk-timing
step crosstalk-timing-selftest make_level fw_top crosstalk-timing-selftest
for level in fw_top; do
  step coupling-report-$level make_level $level coupling-report
  step coupling-report-selftest-$level make_level $level coupling-report-selftest
done

# PIN PLAN AND TIMING MODELS
step pin-plan-check make_level fw_top pin-plan-check
step pin-plan-selftest make_level fw_top pin-plan-selftest
step model-check-selftest make_level fw_top model-check-selftest

# EQUIVALENCE
for level in fw_top; do
  step equiv-$level make_level $level equiv
  step equiv-selftest-$level make_level $level equiv-selftest
  step equiv-paired-$level make_level $level equiv-paired
  step equiv-paired-selftest-$level make_level $level equiv-paired-selftest
done

# ECO STAGE
# A function-neutral test edit for each routed level, made by the metal-only ECO, whose netlists must
# still equal the RTL and whose checks must pass. The equivalence self-test of the ECO runs each job to
# its budget at the top, so it runs in make signoff.
step eco-layout make BUILD_ROOT=$root eco-all
for level in fw_slice fw_top; do
  step eco-slack-$level make_level $level eco-check-slack
  step eco-spares-$level make_level $level eco-check-spares
  step eco-spares-selftest-$level make_level $level check-spares-selftest
  step eco-wiring-selftest-$level make_level $level check-wiring-change-selftest
  step eco-equiv-$level make_level $level eco-equiv-final
done
step eco-abstract-selftest make_level fw_slice check-abstract-selftest
step eco-arcs make BUILD_ROOT=$root eco-arcs ARC_VIEWS=fw_slice/views/fw_slice
step eco-arcs-selftest make BUILD_ROOT=$root eco-arcs-selftest

collect reset_write $reset_write
collect sources $sources

echo "$passed passed, $failed failed, $listed open and listed"
[ "$failed" -eq 0 ]
