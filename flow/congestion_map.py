#!/usr/bin/env python3
import re
import struct
import sys
import zlib

report, def_file, image = sys.argv[1:4]
lefs = sys.argv[4:]
scale = 1.0  # um per pixel

# OUTLINE AND BLOCKS
sizes = {}
for lef in lefs:
    macro = None
    for line in open(lef):
        found = re.match(r"\s*MACRO (\S+)", line)
        if found:
            macro = found.group(1)
        found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
        if found and macro:
            sizes[macro] = (float(found.group(1)), float(found.group(2)))

text = open(def_file).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / dbu for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
blocks = []
for name, master, x, y, orientation in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\S+)", text):
    if master in sizes:
        size_x, size_y = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        blocks.append((float(x) / dbu, float(y) / dbu, float(x) / dbu + size_x, float(y) / dbu + size_y))
if not blocks:
    sys.exit(f"no blocks found in {def_file}")

# CONGESTED GCELLS
# Each entry gives one gcell's capacity and usage in one direction, and the map shows the worse of the two
usage = {}
entries = 0
listing = open(report).read()
for comment, box in re.findall(r"comment: (.*)\n\s*bbox = (.*)", listing):
    found = re.search(r"capacity:(\d+) usage:(\d+)", comment)
    corners = re.findall(r"-?[\d.]+", box)
    if not found or len(corners) < 4:
        sys.exit(f"unparsed entry in {report}: {comment} {box}")
    capacity, used = (int(value) for value in found.groups())
    key = tuple(float(value) for value in corners[:4])
    ratio = used / capacity if capacity else 4.0
    usage[key] = max(usage.get(key, 0.0), ratio)
    entries += 1
if entries != listing.count("violation type:"):
    sys.exit(f"{listing.count('violation type:')} entries in {report}, {entries} read")

# PICTURE
width = int(die[2] / scale) + 1
height = int(die[3] / scale) + 1
pixels = bytearray(b"\x10\x10\x18" * width * height)

def fill(x0, y0, x1, y1, colour):
    for row in range(max(0, int(y0 / scale)), min(height, int(y1 / scale) + 1)):
        start = (height - 1 - row) * width
        for column in range(max(0, int(x0 / scale)), min(width, int(x1 / scale) + 1)):
            pixels[3 * (start + column):3 * (start + column) + 3] = colour

for x0, y0, x1, y1 in blocks:
    fill(x0, y0, x1, y1, b"\x50\x50\x5a")

# Yellow at capacity, red at twice and more
for (x0, y0, x1, y1), ratio in usage.items():
    share = min(1.0, max(0.0, ratio - 1.0))
    fill(x0, y0, x1, y1, bytes((255, int(230 * (1.0 - share)), 0)))

for x0, y0, x1, y1 in blocks + [die]:
    fill(x0, y0, x1, y0 + scale, b"\xc8\xc8\xc8")
    fill(x0, y1 - scale, x1, y1, b"\xc8\xc8\xc8")
    fill(x0, y0, x0 + scale, y1, b"\xc8\xc8\xc8")
    fill(x1 - scale, y0, x1, y1, b"\xc8\xc8\xc8")

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

rows = b"".join(b"\x00" + bytes(pixels[3 * width * row:3 * width * (row + 1)]) for row in range(height))
with open(image, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
print(f"{entries} congested gcell edges in {len(usage)} gcells, {len(blocks)} blocks, {width} x {height} pixels")
