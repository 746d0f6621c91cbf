#!/usr/bin/env python3
import re
import sys

netlist, ladder, target = sys.argv[1:4]

# INVERTED REGISTERS
kept = 0
inverted = []
for line in open(ladder):
    fields = line.rstrip("\n").split("\t")
    if len(fields) < 5 or fields[1] != "kept":
        continue
    kept += 1
    if fields[4] == "inverted":
        if fields[3] != "Q":
            sys.exit(f"{ladder}: {fields[2]} is inverted at pin {fields[3]}, expected Q")
        inverted.append(fields[2])
if kept == 0:
    sys.exit(f"{ladder}: no kept register")

# SWAP
# The set flop is fed the complement of D and read at Q_N, so it holds the register's own value. The
# kit's only flop with a set pin is the scan flop. Its scan select is tied off where the netlist has
# plain flops, and after scan insertion it keeps the chain, with the complement of the scan data too.
text = open(netlist).read()
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
plain = {"RESET_B", "D", "Q", "CLK"}
for number, name in enumerate(inverted):
    statement = re.compile(r"^ (sg13g2_s?dfrbpq_\d) \\" + re.escape(name) + r" +\((.*?)\);\n", re.M | re.S)
    found = statement.findall(text)
    if len(found) != 1:
        sys.exit(f"{netlist}: {len(found)} reset flops named {name}, expected one")
    # An escaped name ends at a space
    pins = {}
    for key, net in pin.findall(found[0][1]):
        net = net.strip()
        pins[key] = net + " " if net.startswith("\\") else net
    scan = found[0][0].startswith("sg13g2_s")
    if set(pins) != (plain | {"SCD", "SCE"} if scan else plain):
        sys.exit(f"{netlist}: {name} has pins {sorted(pins)}")
    data = f"polarity_d_{number}"
    swapped = (f" wire {data};\n"
               f" sg13g2_inv_1 polarity_inv_{number} (.A({pins['D']}),\n    .Y({data}));\n")
    scan_data, scan_enable = "1'b0", "1'b0"
    if scan:
        scan_data, scan_enable = f"polarity_scd_{number}", pins["SCE"]
        swapped += (f" wire {scan_data};\n"
                    f" sg13g2_inv_1 polarity_scan_inv_{number} (.A({pins['SCD']}),\n    .Y({scan_data}));\n")
    swapped += (f" sg13g2_sdfbbp_1 \\{name}  (.SET_B({pins['RESET_B']}),\n    .RESET_B(1'b1),\n"
                f"    .D({data}),\n    .SCD({scan_data}),\n    .SCE({scan_enable}),\n    .Q_N({pins['Q']}),\n"
                f"    .CLK({pins['CLK']}));\n")
    text = statement.sub(lambda match: swapped, text)
open(target, "w").write(text)
print(f"set flops in place of inverted reset flops: {len(inverted)} of {kept} registers")
