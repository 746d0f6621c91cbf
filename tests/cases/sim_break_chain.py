#!/usr/bin/env python3
import re
import sys


def instance_span(text, name):
    match = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if not match:
        sys.exit(f"no instance {name} in the netlist")
    end = text.index(");", match.end())
    return match.start(), end


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"{name} has no pin {pin}")
    return match.group(1)


def connect(text, name, pin, net):
    start, end = instance_span(text, name)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"{name} has {count} pins {pin}")
    return text[:start] + body + text[end:]


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: sim_break_chain.py cut|swap|enable NETLIST ORDER CHAIN OUTPUT")
    mode, netlist, order, chain, output = sys.argv[1:]

    # Flops of the chain in shift order, as the chain tracer lists them. A block's flops carry the
    # instance and a slash ahead of their name and are left alone.
    flops = []
    with open(order) as handle:
        for line in handle:
            number, flop = line.split(" ", 1)
            if number == chain and "/" not in flop.split("\\")[0]:
                flops.append(flop.strip())
    if len(flops) < 4:
        sys.exit(f"chain {chain} has {len(flops)} flops of its own in {order}")
    middle = len(flops) // 2
    flop = flops[middle]

    with open(netlist) as handle:
        text = handle.read()

    # Open scan input: the chain ends here and shifts out X
    if mode == "cut":
        text = connect(text, flop, "SCD", "")

    # Scan inputs of two neighbours exchanged: the first shifts into itself, the chain loses a flop
    elif mode == "swap":
        following = flops[middle + 1]
        scan_data = pin_net(text, flop, "SCD")
        text = connect(text, flop, "SCD", pin_net(text, following, "SCD"))
        text = connect(text, following, "SCD", scan_data)

    # Scan enable tied low: the flop captures its functional input while the chain shifts. The flop
    # must not take its chain neighbour's output as its data too, as a pipeline copy can, or the
    # shift would not change.
    elif mode == "enable":
        for index in range(middle, len(flops)):
            flop = flops[index]
            data = pin_net(text, flop, "D")
            if data not in (pin_net(text, flop, "SCD"), pin_net(text, flops[index - 1], "Q")):
                middle = index
                break
        text = connect(text, flop, "SCE", "1'b0")

    else:
        sys.exit(f"unknown change {mode}")

    with open(output, "w") as handle:
        handle.write(text)
    print(f"{mode}: chain {chain}, flop {middle + 1} of {len(flops)}, {flop}")


if __name__ == "__main__":
    main()
