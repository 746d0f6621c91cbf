#!/usr/bin/env bash
set -eu
netlist=$1
mutant=$2

# The first inverter that drives an output port becomes a buffer, which the checker must find at that
# port. At the top it reads a register that resets to 1, held inverted.
python3 - "$netlist" "$mutant" <<'PY'
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
outputs = set()
for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M):
    high, low, name = match.groups()
    if high is None:
        outputs.add(name)
    else:
        for bit in range(int(low), int(high) + 1):
            outputs.add(f"{name}[{bit}]")
pattern = re.compile(r"^ sg13g2_inv_\d+ (\S+) \((?:\.A\(([^)]*)\),\s*\.Y\(([^)]*)\)|\.Y\(([^)]*)\),\s*\.A\(([^)]*)\))\);", re.M)
for match in pattern.finditer(text):
    name, data, port = match.group(1), match.group(2) or match.group(5), match.group(3) or match.group(4)
    if port in outputs:
        new = f" sg13g2_buf_1 {name} (.A({data}),\n    .X({port}));"
        open(target, "w").write(text.replace(match.group(0), new, 1))
        print(f"changed to sg13g2_buf_1: {name} driving {port}")
        sys.exit(0)
sys.exit(f"no inverter drives an output port in {source}")
PY
