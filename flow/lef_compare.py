#!/usr/bin/env python3
import re
import sys

before_path, after_path = sys.argv[1:3]


# ABSTRACT
# The macro's outline statements, each pin's direction, use and port shapes, its antenna figures
# apart, and the obstructions by layer
def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL  {path}: {error.strerror}")
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        sys.exit(f"FAIL  {path}: {len(macros)} macros, expected one")
    name, body = macros[0]
    outline = {}
    for keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        found = re.findall(rf"^\s*{keyword} ([^;]*);", body, re.M)
        if found:
            outline[keyword] = " ".join(found[0].split())
    if "SIZE" not in outline:
        sys.exit(f"FAIL  {path}: no SIZE in macro {name}")

    pins = {}
    antennas = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        shapes = []
        for port in re.findall(r"^\s*PORT\n(.*?)^\s*END\s*$", pin_body, re.M | re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON", "VIA"):
                    shapes.append((layer, words[0], tuple(words[1:])))
                else:
                    sys.exit(f"FAIL  {path}: unparsed port line of pin {pin}: {line.strip()}")
        if not shapes:
            sys.exit(f"FAIL  {path}: pin {pin} has no port shape")
        attributes = tuple(" ".join(line.replace(";", "").split()) for line in pin_body.splitlines()
                           if re.match(r"\s*(DIRECTION|USE|SHAPE|MUSTJOIN)\b", line))
        pins[pin] = (attributes, tuple(sorted(shapes)))
        antennas[pin] = tuple(" ".join(line.split()) for line in pin_body.splitlines() if "ANTENNA" in line)

    obstructions = []
    blocks = re.findall(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.M | re.S)
    for block in blocks:
        layer = None
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = " ".join(words[1:])
            elif words[0] in ("RECT", "POLYGON", "VIA"):
                obstructions.append((layer, words[0], tuple(words[1:])))
            else:
                sys.exit(f"FAIL  {path}: unparsed obstruction line: {line.strip()}")
    return name, outline, pins, antennas, sorted(obstructions)


before = read_abstract(before_path)
after = read_abstract(after_path)
failed = 0


def fail(text):
    global failed
    print(f"FAIL  {text}")
    failed += 1


if before[0] != after[0]:
    fail(f"macro {after[0]}, was {before[0]}")
for keyword in sorted(set(before[1]) | set(after[1])):
    if before[1].get(keyword) != after[1].get(keyword):
        fail(f"{keyword} {after[1].get(keyword, 'missing')}, was {before[1].get(keyword, 'missing')}")
for pin in sorted(set(before[2]) - set(after[2])):
    fail(f"pin {pin} is missing")
for pin in sorted(set(after[2]) - set(before[2])):
    fail(f"pin {pin} is new")
for pin in sorted(set(before[2]) & set(after[2])):
    if before[2][pin][0] != after[2][pin][0]:
        fail(f"pin {pin}: {' '.join(after[2][pin][0])}, was {' '.join(before[2][pin][0])}")
    if before[2][pin][1] != after[2][pin][1]:
        fail(f"pin {pin}: other port shapes")
if before[4] != after[4]:
    fail(f"obstructions: {len(after[4])} shapes, {len(set(after[4]) ^ set(before[4]))} unlike the release's")

# Antenna figures follow the wires behind each pin, so an edited net may change them. They are listed
# for the level above and do not fail.
changed = [pin for pin in sorted(set(before[3]) & set(after[3])) if before[3][pin] != after[3][pin]]
for pin in changed:
    print(f"NOTE  pin {pin}: other antenna figures")

summary = f"{after_path}: {len(after[2])} pins, {len(after[4])} obstruction shapes against {before_path}"
print(f"{'FAIL' if failed else 'PASS'}  {summary}, {failed} differences")
sys.exit(1 if failed else 0)
