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
  step utilisation-$level make LEVEL=$level utilisation
  step equiv-$level make LEVEL=$level equiv
  step equiv-paired-$level make LEVEL=$level equiv-paired
done
step channels make LEVEL=fw_top channels
step flat-timing make LEVEL=fw_top flat-timing
step flat-timing-signoff make LEVEL=fw_top flat-timing FLAT_SIGNOFF=build/signoff FLAT_OUT=build/flat/signoff
step clock-check make LEVEL=fw_top clock-check
step ir-split make LEVEL=fw_top ir-split
step aging-wrap make LEVEL=fw_top aging-wrap

# HAND-OFF VIEWS
step handoff make LEVEL=fw_top handoff
step model-check make LEVEL=fw_top model-check
step pin-plan-check make LEVEL=fw_top pin-plan-check

# RELEASE 1.2
# The patched sources, their synthesis for sign-off's equivalence check, and the metal-only ECO of
# both released layouts, the slice first since the top reads its new views
step eco-src make eco-src
step eco-edits-fw_slice make LEVEL=fw_slice eco-edits-check
step eco-edits-fw_top make LEVEL=fw_top eco-edits-check
for level in fw_slice fw_top; do
  step eco-synth-$level make LEVEL=$level eco-synth
  step eco-equiv-netlist-$level make LEVEL=$level eco-equiv
done
step eco-layout make eco-all

# RELEASE 1.2 SIGN-OFF
step signoff-fw_slice_eco1 signoff run signoff/fw_slice_eco1.toml
step signoff-fw_top_eco1 signoff run signoff/fw_top_eco1.toml

# OWN CHECKS ON THE ECO'D LAYOUTS
eco_rtl="build/eco1/src/rtl/fw_pkg.sv $(ls build/eco1/src/rtl/*.sv | grep -v fw_pkg.sv | tr '\n' ' ')"
for level in fw_slice fw_top; do
  step eco-slack-$level make LEVEL=$level eco-check-slack
  step eco-spares-$level make LEVEL=$level eco-check-spares
  step eco-scan-sim-$level make LEVEL=$level eco-scan-sim
  step eco-reset-x-$level make LEVEL=$level eco-reset-x SIM_RTL="$eco_rtl"
  step eco-equiv-$level make LEVEL=$level eco-equiv-final
  step eco-equiv-selftest-$level make LEVEL=$level eco-equiv-selftest
done
step eco-aging-wrap make LEVEL=fw_top aging-wrap BUILD_ROOT=build/eco1 SIM_RTL="$eco_rtl" SIM_TB=build/eco1/src/tb
step eco-flat-timing make LEVEL=fw_top eco-flat-timing
step eco-flat-timing-signoff make LEVEL=fw_top eco-flat-timing FLAT_SIGNOFF=build/signoff SIGNOFF_SUFFIX=_eco1 \
  FLAT_OUT=build/eco1/flat/signoff
step eco-clock-check make LEVEL=fw_top eco-clock-check
step eco-ir-split make LEVEL=fw_top eco-ir-split SIGNOFF_OUT=build/signoff SIGNOFF_SUFFIX=_eco1
step eco-handoff make LEVEL=fw_top eco-handoff
step eco-arcs make eco-arcs
step eco-arcs-selftest make eco-arcs-selftest
step eco-model-check make LEVEL=fw_top eco-model-check
step eco-pin-plan-check make LEVEL=fw_top eco-pin-plan-check

echo "$passed passed, $failed failed, $listed open and listed"
[ "$failed" -eq 0 ]
