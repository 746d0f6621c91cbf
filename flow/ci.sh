#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
source flow/steps.sh

root=build/ci
logs=$root/logs
name_width=36
mkdir -p "$logs"

# MUTANTS
# They need only the sources, so they run beside the flow and are collected at the end
mutants=(signoff-mutants-fw_slice signoff-mutants-fw_top)
rm -f "$logs"/signoff-mutants-*.status
(
  for level in fw_slice fw_top; do
    start=$SECONDS
    signoff run signoff/$level.toml --only mutants -j 8 --out $root/signoff/$level.mutants \
      > "$logs/signoff-mutants-$level.log" 2>&1
    echo "$? $((SECONDS - start))" > "$logs/signoff-mutants-$level.status"
  done
) &
background=$!

# FLOW
make_level() {
  local level=$1
  shift
  make LEVEL=$level BUILD_ROOT=$root "$@"
}
step flow-fw_slice make_level fw_slice final views
step flow-fw_top make_level fw_top final

# CHECKS ON THE ROUTED LEVELS
for level in fw_slice fw_top; do
  step check-slack-$level make_level $level check-slack
  step check-route-$level make_level $level check-route
  step check-floorplan-$level make_level $level check-floorplan
  step check-floorplan-selftest-$level make_level $level check-floorplan-selftest
  step check-grid-selftest-$level make_level $level check-grid-selftest
  step spare-access-$level make_level $level spare-access
  step spare-access-selftest-$level make_level $level spare-access-selftest
  step early-$level make_level $level early
done

# SIMULATION OF THE FINAL NETLISTS
for level in fw_slice fw_top; do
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
for level in fw_slice fw_top; do
  step utilisation-$level make_level $level utilisation
  step utilisation-selftest-$level make_level $level utilisation-selftest
done
step channels make_level fw_top channels
step channels-selftest make_level fw_top channels-selftest
step ir-split-selftest make_level fw_top ir-split-selftest

# POWER AND DROP IN TEST
# The workload's power comes from the router's own analysis here, since CI runs no whole sign-off
for level in fw_slice fw_top; do
  step ir-standin-$level make_level $level ir-standin
done
step test-drop make BUILD_ROOT=$root test-drop IR_FROM=router
step test-drop-selftest make BUILD_ROOT=$root test-drop-selftest IR_FROM=router
step test-activity-selftest make BUILD_ROOT=$root test-activity-selftest

# BUFFERS AND SRAM CLOCK WIRE
step buffer-count-fw_top make_level fw_top buffer-count
step buffer-count-selftest make_level fw_top buffer-count-selftest
for level in fw_slice fw_top; do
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
for level in fw_slice fw_top; do
  step coupling-report-$level make_level $level coupling-report
  step coupling-report-selftest-$level make_level $level coupling-report-selftest
done

# SLICE RESET WITHIN A CYCLE, WITH THE LAYOUT'S DELAYS
step reset-phase make_level fw_slice reset-phase
step reset-phase-selftest make_level fw_slice reset-phase-selftest

step check-slack-selftest make check-slack-selftest
step check-route-selftest make check-route-selftest

# PIN PLAN AND TIMING MODELS
step pin-plan-check make_level fw_top pin-plan-check
step pin-plan-selftest make_level fw_top pin-plan-selftest
step model-check-selftest make_level fw_top model-check-selftest

# EQUIVALENCE
for level in fw_slice fw_top; do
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

# SIGN-OFF FROM THE SOURCES
# Coverage runs from the RTL freeze on
step proof-request-store make BUILD_ROOT=$root proof-request-store
step proof-request-store-selftest make BUILD_ROOT=$root proof-request-store-selftest
step tb-patches make tb-patches
for level in fw_slice fw_top; do
  step signoff-bench-$level signoff run signoff/$level.toml --only lock,design,bench,coverage --out $root/signoff/$level.bench
done

wait $background
for name in "${mutants[@]}"; do
  if [ -f "$logs/$name.status" ]; then
    read -r status seconds < "$logs/$name.status"
  else
    status=1
    seconds=0
  fi
  count "$name" "$status" "$seconds"
done

echo "$passed passed, $failed failed, $listed open and listed"
[ "$failed" -eq 0 ]
