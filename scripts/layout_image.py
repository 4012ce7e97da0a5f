#!/usr/bin/env python3
# Layout picture of a placed database

import argparse
import collections
import re
import struct
import zlib

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--hops", type=int, default=1)
arguments = parser.parse_args()

# Unit colours, largest unit first
PALETTE = [("orange", (230, 159, 0)), ("sky blue", (86, 180, 233)), ("green", (0, 158, 115)),
           ("yellow", (240, 228, 66)), ("blue", (0, 114, 178)), ("vermilion", (213, 94, 0)),
           ("pink", (204, 121, 167)), ("lavender", (153, 153, 255)), ("light green", (140, 215, 100)),
           ("salmon", (255, 153, 153)), ("brown", (153, 102, 51)), ("purple", (120, 60, 160))]
SMALL_UNIT = ("dark grey", (95, 95, 95))
UNASSIGNED = ("light grey", (200, 200, 200))

# Nets wider than this are resets, enables and clock roots, which say nothing
# about the unit of the logic on them.
MAX_VOTING_PINS = 64

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = arguments.width / die.dx()
height = int(die.dy() * scale) + 1
image = numpy.full((height, arguments.width, 3), 255, dtype=numpy.uint8)
print(f"layout_image: {block.getName()}, {len(block.getInsts())} instances, {die.dx() / 1000:.1f} x {die.dy() / 1000:.1f} um")


def paint(box, colour):
    left = int((box[0] - die.xMin()) * scale)
    right = max(left + 1, int((box[2] - die.xMin()) * scale))
    bottom = int((box[1] - die.yMin()) * scale)
    top = max(bottom + 1, int((box[3] - die.yMin()) * scale))
    image[height - top:height - bottom, left:right] = colour


def corners(instance):
    box = instance.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


# Name the unit of a cell from its kept instance name
# Flattening keeps the RTL's instance names (u_*, g_*) only on registers,
# clock gates and their tie cells. Clock buffers carry a unit's name inside
# their own, so only a leading instance name counts. Array indices are
# dropped so that the copies of a generate loop (g_lane[0], g_lane[1]) form
# one unit.
def unit_of(instance):
    name = instance.getName().replace("\\", "")
    if re.match(r"[ug]_\w+(\[\d+\])*\.", name):
        return re.sub(r"\[\d+\]", "", name.split(".")[0])
    if instance.getMaster().isSequential():
        return block.getName()
    return None


# Sort cells into macros, named cells and unnamed cells
macros = []
named = {}
unnamed = []
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isFiller() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        continue
    if master.isBlock():
        macros.append(instance)
        continue
    unit = unit_of(instance)
    if unit is None:
        unnamed.append(instance)
    else:
        named[instance.getName()] = unit
print(f"layout_image: {len(named)} cells with a kept name, {len(unnamed)} without, {len(macros)} macros")

# Read which cells share each signal net
members = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    pins = net.getITerms()
    if len(pins) <= MAX_VOTING_PINS:
        members[net.getName()] = [pin.getInst().getName() for pin in pins]
neighbours = {}
for instance in unnamed:
    nets = [pin.getNet() for pin in instance.getITerms()]
    neighbours[instance.getName()] = [name for net in nets if net is not None for name in members.get(net.getName(), ())]

# Give each unnamed cell the unit most of its neighbours belong to
# A hop reads only the nets on the cell's own pins, so logic between two
# units goes to the one with more cells beside it. Every further hop starts
# from the cells that the hops before it placed.
hopped = {}
for hop in range(1, arguments.hops + 1):
    placed = {}
    for instance, names in neighbours.items():
        if instance in hopped:
            continue
        count = collections.Counter(named.get(name) or hopped.get(name) for name in names)
        count.pop(None, None)
        if count:
            placed[instance] = min(count.items(), key=lambda item: (-item[1], item[0]))[0]
    hopped.update(placed)
    print(f"layout_image: hop {hop} placed {len(placed)} unnamed cells in a unit, {len(unnamed) - len(hopped)} left grey")

# Rank the units by their named cells and give each a colour
# The named cells alone set the rank, so that a unit keeps its colour
# whatever the number of hops.
named_sizes = collections.Counter(named.values())
ranked = sorted(named_sizes.items(), key=lambda item: (-item[1], item[0]))
colours = {}
for rank, (unit, size) in enumerate(ranked):
    colours[unit] = PALETTE[rank] if rank < len(PALETTE) else SMALL_UNIT

# Paint the grey cells first, then the units
for instance in unnamed:
    if instance.getName() not in hopped:
        paint(corners(instance), UNASSIGNED[1])
for instance in block.getInsts():
    unit = named.get(instance.getName()) or hopped.get(instance.getName())
    if unit is not None:
        paint(corners(instance), colours[unit][1])

# Paint macros framed in the colour of their unit
for instance in macros:
    box = corners(instance)
    frame = colours.get(unit_of(instance), (None, (40, 40, 90)))[1]
    paint(box, frame)
    paint((box[0] + 8000, box[1] + 8000, box[2] - 8000, box[3] - 8000), (90, 90, 150))

# Outline the die
image[0, :] = image[-1, :] = 0
image[:, 0] = image[:, -1] = 0

# Print the legend
hopped_sizes = collections.Counter(hopped.values())
for unit, size in ranked:
    name, colour = colours[unit]
    print(f"layout_image: {unit:<16} {name:<12} rgb{colour} {size} named and {hopped_sizes[unit]} by hops")
print(f"layout_image: {'no unit':<16} {UNASSIGNED[0]:<12} rgb{UNASSIGNED[1]} {len(unnamed) - len(hopped)} cells")

# Write the PNG
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(arguments.png_file, "wb") as file:
    def chunk(kind, data):
        file.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    file.write(b"\x89PNG\r\n\x1a\n")
    chunk(b"IHDR", struct.pack(">IIBBBBB", arguments.width, height, 8, 2, 0, 0, 0))
    chunk(b"IDAT", zlib.compress(rows, 9))
    chunk(b"IEND", b"")
print(f"layout_image: wrote {arguments.png_file} ({arguments.width} x {height})")
