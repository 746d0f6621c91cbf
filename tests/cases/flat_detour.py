#!/usr/bin/env python3
import re
import sys

source, target, instance, pin, count = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], int(sys.argv[5])
cell = sys.argv[6] if len(sys.argv) > 6 else "sg13g2_dlygate4sd3_1"
text = open(source).read()

start = re.search(rf"^\s*\S+ {re.escape(instance)} \(", text, re.M)
if not start:
    sys.exit(f"no instance {instance} in {source}")
end = text.index(");", start.end())
block = text[start.start():end]
connection = re.search(rf"\.{re.escape(pin)}\(([^(){{}}]+)\)", block)
if not connection:
    sys.exit(f"no single-net connection of {instance}/{pin} in {source}")
net = connection.group(1).strip()

# A count of 0 leaves the pin on a net that nothing drives
names = [f"flat_detour_{index}" for index in range(max(count, 1))]
chain = [f" wire {name};" for name in names]
previous = net
for index, name in enumerate(names[:count]):
    chain.append(f" {cell} flat_detour_cell_{index} (.A({previous} ), .X({name}));")
    previous = name
block = block[:connection.start()] + f".{pin}({names[-1]})" + block[connection.end():]
text = text[:start.start()] + block + text[end:]

last = text.rindex("endmodule")
text = text[:last] + "\n".join(chain) + "\n" + text[last:]
open(target, "w").write(text)
print(f"{instance}/{pin} moved from {net} behind {count} {cell}" if count else f"{instance}/{pin} left undriven")
