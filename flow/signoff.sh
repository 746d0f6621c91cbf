#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
source flow/steps.sh

logs=build/signoff/logs
name_width=28
mkdir -p "$logs"

# LAYOUT
# The slice first, since the top reads its views and GDS
step layout-fw_slice make LEVEL=fw_slice gds views
step layout-fw_top make LEVEL=fw_top gds

# SIGN-OFF
# One whole run at a time, each in its default folder, where the top's run finds the slice's verdict
step signoff-fw_slice signoff run signoff/fw_slice.toml
step signoff-fw_top signoff run signoff/fw_top.toml

# OWN CHECKS
for level in fw_slice fw_top; do
  step scan-sim-$level make LEVEL=$level scan-sim
  step reset-x-$level make LEVEL=$level reset-x
  step macro-idle-$level make LEVEL=$level macro-idle
  step capture-sim-$level make LEVEL=$level capture-sim
  step utilisation-$level make LEVEL=$level utilisation
  step spare-access-$level make LEVEL=$level spare-access
  step equiv-$level make LEVEL=$level equiv
  step equiv-paired-$level make LEVEL=$level equiv-paired
done
step channels make LEVEL=fw_top channels
step flat-timing make LEVEL=fw_top flat-timing
step flat-timing-signoff make LEVEL=fw_top flat-timing FLAT_SIGNOFF=build/signoff FLAT_OUT=build/flat/signoff
step clock-check make LEVEL=fw_top clock-check
step crosstalk-timing make LEVEL=fw_top crosstalk-timing
step crosstalk-timing-signoff make LEVEL=fw_top crosstalk-timing FLAT_SIGNOFF=build/signoff XTALK_OUT=build/crosstalk/signoff
for level in fw_slice fw_top; do
  step coupling-report-$level make LEVEL=$level coupling-report
done
step reset-phase make LEVEL=fw_slice reset-phase
step reset-write make LEVEL=fw_top reset-write
step scan-enable-timing make LEVEL=fw_top scan-enable-timing FLAT_SIGNOFF=build/signoff FLAT_OUT=build/flat/signoff
step ir-split make LEVEL=fw_top ir-split
step buffer-count-fw_top make LEVEL=fw_top buffer-count
step buffer-count-selftest make LEVEL=fw_top buffer-count-selftest
for level in fw_slice fw_top; do
  step clock-wire-$level make LEVEL=$level clock-wire
  step clock-wire-selftest-$level make LEVEL=$level clock-wire-selftest
  step power-breakdown-$level make LEVEL=$level power-breakdown
  step power-breakdown-selftest-$level make LEVEL=$level power-breakdown-selftest
done
for level in fw_slice fw_top; do
  step clock-rule-$level make LEVEL=$level clock-rule
done
step test-drop make test-drop
step test-drop-selftest make test-drop-selftest
step aging-wrap make LEVEL=fw_top aging-wrap

# HAND-OFF VIEWS
step handoff make LEVEL=fw_top handoff
step model-check make LEVEL=fw_top model-check
step pin-plan-check make LEVEL=fw_top pin-plan-check
step tb-patches make tb-patches

# ECO STAGE
# The test edit of each level on the signed-off layouts, with the equivalence self-test that CI leaves out
step eco-layout make eco-all
for level in fw_slice fw_top; do
  step eco-equiv-$level make LEVEL=$level eco-equiv-final
  step eco-equiv-selftest-$level make LEVEL=$level eco-equiv-selftest
done

echo "$passed passed, $failed failed, $listed open and listed"
[ "$failed" -eq 0 ]
