#!/usr/bin/env python3
"""Clock nets above the leaves on a rule of at least twice each layer's spacing, in a final DEF."""
import argparse
import re
import sys

INNER_MASTERS = re.compile(r"^sg13g2_(buf|inv|slgcp)_")
INNER_INPUTS = {"A", "CLK"}


def layer_spacings(lef_path):
    """Least spacing and default width of each routing layer, in microns."""
    layers = {}
    name = None
    routing = False
    in_table = False
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name, routing, in_table = words[1], False, False
                continue
            if name is None:
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
                continue
            if words[:2] == ["TYPE", "ROUTING"]:
                routing = True
                layers[name] = {}
            if not routing:
                continue
            if words[0] == "WIDTH" and len(words) >= 2 and not in_table and "width" not in layers[name]:
                layers[name]["width"] = float(words[1].rstrip(";"))
            if words[0] == "SPACINGTABLE":
                in_table = True
            elif in_table and words[0] == "WIDTH" and "spacing" not in layers[name]:
                layers[name]["spacing"] = float(words[2].rstrip(";"))
            elif words[0] == "SPACING" and not in_table and "spacing" not in layers[name]:
                layers[name]["spacing"] = float(words[1].rstrip(";"))
            if line.rstrip().endswith(";") and in_table and words[0] == "WIDTH":
                in_table = False
    missing = [layer for layer, values in layers.items() if "spacing" not in values or "width" not in values]
    if not layers or missing:
        sys.exit(f"FAIL  no spacing or width read for routing layers {missing or 'at all'} in {lef_path}")
    return layers


def read_def(def_path):
    """Units, rules, masters and the clock nets of a DEF."""
    units = None
    rules = {}
    masters = {}
    nets = []
    section = None
    statement = ""
    with open(def_path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
                continue
            for name in ("NONDEFAULTRULES", "COMPONENTS", "NETS"):
                if stripped.startswith(name + " ") and section is None:
                    section = name
                    statement = ""
                    break
            else:
                if section and stripped.startswith("END " + section):
                    section = None
                    continue
                if section is None:
                    continue
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if not words or words[0] != "-":
                    continue
                if section == "COMPONENTS":
                    masters[words[1]] = words[2]
                elif section == "NONDEFAULTRULES":
                    rule = {}
                    for match in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", " ".join(words)):
                        rule[match.group(1)] = (int(match.group(2)), int(match.group(3)))
                    rules[words[1]] = rule
                elif section == "NETS":
                    text = " ".join(words)
                    if "+ USE CLOCK" not in text:
                        continue
                    head = text.split(" + ")[0]
                    pins = re.findall(r"\( (\S+) (\S+) \)", head)
                    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
                    routed = "+ ROUTED" in text
                    nets.append((words[1], pins, rule.group(1) if rule else None, routed))
    if units is None or not masters or not nets:
        sys.exit(f"FAIL  {def_path}: no units, components or clock nets read")
    return units, rules, masters, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layers = layer_spacings(args.lef)
    units, rules, masters, nets = read_def(args.def_path)
    failures = []

    # RULES
    rule_lines = []
    for name, rule in sorted(rules.items()):
        for layer, values in layers.items():
            if layer not in rule:
                failures.append(f"rule {name} leaves out {layer}")
                continue
            width, spacing = (value / units for value in rule[layer])
            ratio = spacing / values["spacing"]
            rule_lines.append(f"  {name:20s} {layer:10s} width {width:6.3f} um  spacing {spacing:6.3f} um"
                              f"  ({ratio:.2f} x {values['spacing']:.3f})")
            if ratio < 2.0 - 1e-6:
                failures.append(f"rule {name} spacing on {layer} {spacing:.3f} um is under twice {values['spacing']:.3f} um")

    # NETS
    inner = leaf = ruled = unrouted = 0
    for name, pins, rule, routed in nets:
        feeds = [f"{inst}/{pin}" for inst, pin in pins
                 if inst != "PIN" and pin in INNER_INPUTS and INNER_MASTERS.match(masters.get(inst, ""))]
        if not routed:
            unrouted += 1
            failures.append(f"clock net {name} is not routed")
        if not feeds:
            leaf += 1
            continue
        inner += 1
        if rule is None:
            failures.append(f"clock net {name} feeds {feeds[0]} on the default rule")
        elif rule not in rules:
            failures.append(f"clock net {name} names rule {rule}, which the DEF does not define")
        else:
            ruled += 1

    lines = [f"clock nets {len(nets)}: above the leaves {inner}, on a non-default rule {ruled}; leaves {leaf}",
             "rules:"] + rule_lines
    lines += [f"FAIL  {text}" for text in failures[:50]]
    if len(failures) > 50:
        lines.append(f"FAIL  {len(failures) - 50} more")
    lines.append("clock rule: " + ("FAIL" if failures or inner == 0 else "PASS"))
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures or inner == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
