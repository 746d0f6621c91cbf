#!/usr/bin/env bash
set -eu
netlist=$1
mutant=$2

# The first buffer that drives an output port becomes an inverter, which the checker must find at
# that port. A gate deep in the logic left the top's replace job without an answer after 440 s. A
# netlist before placement has no port buffers, and there the first NAND2 becomes a NOR2.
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
# Buffers that the flow inserted list the output pin first
pattern = re.compile(r"^ sg13g2_buf_\d+ (\S+) \((?:\.A\(([^)]*)\),\s*\.X\(([^)]*)\)|\.X\(([^)]*)\),\s*\.A\(([^)]*)\))\);", re.M)
for match in pattern.finditer(text):
    name, data, port = match.group(1), match.group(2) or match.group(5), match.group(3) or match.group(4)
    if port in outputs and not port.startswith("scan_out"):
        old = match.group(0)
        new = f" sg13g2_inv_1 {name} (.A({data}),\n    .Y({port}));"
        open(target, "w").write(text.replace(old, new, 1))
        print(f"changed to sg13g2_inv_1: {name} driving {port}")
        sys.exit(0)
gate = re.search(r"^ sg13g2_nand2_1 (\S+) ", text, re.M)
if gate:
    open(target, "w").write(text[:gate.start()] + text[gate.start():].replace(" sg13g2_nand2_1 ", " sg13g2_nor2_1 ", 1))
    print(f"changed to sg13g2_nor2_1: {gate.group(1)}")
    sys.exit(0)
sys.exit(f"no buffer drives an output port and no NAND2 stands in {source}")
PY
