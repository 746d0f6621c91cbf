#!/usr/bin/env bash
set -eu
netlist=$1
mutant=$2

# The first gate of the first kind that the netlist holds takes its dual, which keeps the pin names
for pair in nand2_1:nor2_1 nor2_1:nand2_1 and2_1:or2_1 or2_1:and2_1; do
  from=sg13g2_${pair%:*}
  to=sg13g2_${pair#*:}
  if grep -q "^ $from " "$netlist"; then
    sed "0,/^ $from /s// $to /" "$netlist" > "$mutant"
    diff "$netlist" "$mutant" | grep '^>' | sed "s/^> */changed to $to: /"
    exit 0
  fi
done
echo "no gate to change in $netlist"
exit 1
