#!/usr/bin/env python3
# Layout picture of a placed database

import argparse
import struct
import zlib

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

# Colours by the first level of the instance name
PALETTE = [(230, 159, 0), (86, 180, 233), (0, 158, 115), (240, 228, 66), (0, 114, 178),
           (213, 94, 0), (204, 121, 167), (120, 120, 120), (153, 153, 255), (102, 204, 102),
           (255, 153, 153), (153, 102, 51)]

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


# Paint standard cells by group, then macros and blocks on top
groups = {}
macros = []
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isFiller() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tap")):
        continue
    if master.isBlock():
        macros.append(instance)
        continue
    name = instance.getName().replace("\\", "")
    group = name.split(".")[0].split("/")[0]
    if not group.startswith(("u_", "g_")):
        group = "other"
    if group not in groups:
        groups[group] = (170, 170, 170) if group == "other" or len(groups) >= len(PALETTE) else PALETTE[len(groups)]
    paint(corners(instance), groups[group])
for instance in macros:
    box = corners(instance)
    paint(box, (40, 40, 90))
    paint((box[0] + 4000, box[1] + 4000, box[2] - 4000, box[3] - 4000), (90, 90, 150))

# Outline the die
image[0, :] = image[-1, :] = 0
image[:, 0] = image[:, -1] = 0
for group, colour in groups.items():
    print(f"layout_image: {group} in rgb{colour}")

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
