#!/usr/bin/env python3
"""Metal and active fill"""

import argparse
import os
import re
import sys
import time

import klayout.db as db

# Fill layers in the order they are filled
# Each entry gives the fill boxes, widest first, the space between fill
# boxes and the space to drawn shapes of the same layer. The spaces are the
# kit's AFil, GFil, MFil and TM1Fil rules with some margin. On TopMetal1 the
# kit's own fill keeps 3.05 um, because an exact 3.0 um gave false markers.
LAYERS = {
    "Activ": dict(layer=1, boxes=[(5.0, 3.0), (3.0, 5.0), (3.0, 3.0), (5.0, 2.0), (2.0, 5.0), (2.0, 2.0),
                                  (5.0, 1.0), (1.0, 5.0), (2.0, 1.0), (1.0, 2.0), (1.0, 1.0)], space=0.45),
    "GatPoly": dict(layer=5, boxes=[(3.0, 1.0), (1.0, 1.0)], space=0.9),
    "Metal1": dict(layer=8, boxes=[(2.0, 2.0), (2.0, 1.0), (1.0, 1.0)], space=0.45, drawn=0.42),
    "Metal2": dict(layer=10, boxes=[(2.0, 2.0), (1.0, 2.0), (1.0, 1.0)], space=0.45, drawn=0.42),
    "Metal3": dict(layer=30, boxes=[(2.0, 2.0), (2.0, 1.0), (1.0, 1.0)], space=0.45, drawn=0.42),
    "Metal4": dict(layer=50, boxes=[(2.0, 2.0), (1.0, 2.0), (1.0, 1.0)], space=0.45, drawn=0.42),
    "Metal5": dict(layer=67, boxes=[(5.0, 1.0), (2.0, 1.0), (1.0, 1.0)], space=0.45, drawn=0.42),
    "TopMetal1": dict(layer=126, boxes=[(5.0, 10.0), (5.0, 5.0)], space=3.05, drawn=3.05),
}
DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24
BOUNDARY = (189, 4)
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)

# Device layers and the space that Activ and GatPoly fill keeps from them
# These are the kit's AFil and GFil spaces. The fill keeps them from the
# shapes themselves, in cells and at the macros' edges, and never enters an
# instance outline.
DEVICE_SPACE = {
    "Activ": {(1, 0): 0.42, (1, 2): 0.42, (1, 20): 0.42, (6, 0): 1.1, (5, 0): 1.1, (26, 0): 1.0},
    "GatPoly": {(1, 0): 1.1, (1, 2): 1.1, (1, 20): 1.1, (5, 0): 1.1, (5, 2): 1.1, (6, 0): 1.1,
                (14, 0): 1.1, (7, 21): 1.1, (28, 0): 1.1, (26, 0): 1.1},
}

# Wells that fill may lie inside or outside of, but never near an edge of
WELL_SPACE = {
    "Activ": {(31, 0): 1.0, (32, 0): 1.0, (46, 21): 1.5},
    "GatPoly": {(31, 0): 1.1, (32, 0): 1.1},
}
DEVICE_LAYERS = sorted({key for table in (DEVICE_SPACE, WELL_SPACE) for spaces in table.values() for key in spaces})

# Reach of the device shapes read around the free area
# It must exceed the largest space above, so that a well merged from the
# shapes read never shows an edge near the fill that the layout lacks.
DEVICE_REACH = 3.0

# Space from GatPoly fill to Activ fill
ACTIV_TO_GATPOLY = 1.1

# Passes of one box size, each with its own pattern origin
PASSES = 4

# Metal layers from bottom to top, for the keep-out on adjacent layers
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# Margin beyond the critical wires of the adjacent layers, by fill layer
# Metal5 fill takes no keep-out from the adjacent layers, because Metal5 has
# the least density to spare (36.2% against the kit's 35% with the plain
# fill on the engine), and keeping its fill off the critical Metal4 wires
# alone left it at 34.5%.
KEEPOUT_MARGIN = {"Metal1": 0.5, "Metal2": 0.5, "Metal3": 0.5, "Metal4": 0.5, "Metal5": None, "TopMetal1": 0.5}

# Drawing grid
# Fill boxes are placed on any database unit and then snapped to this grid,
# which moves them by up to 2 nm, so every keep-out grows by one grid step.
GRID = 0.005


def read_reserved_grid(path):
    """Read the reserved Metal5 track grid from the rules script."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set rules_(m5_offset|m5_pitch|reserved_every|reserved_width) (\S+)", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    if len(values) != 4:
        raise SystemExit(f"fill: {path} lacks the reserved track grid ({sorted(values)})")
    return values


def read_keepout(path, die, dbu):
    """Read the wire shapes of the critical nets, in um, into a region per layer."""
    regions = {name: db.Region() for name in METALS}
    nets = set()
    with open(path) as handle:
        header = handle.readline().split()
        expected = [die.left, die.bottom, die.right, die.top]
        if len(header) != 5 or header[0] != "die":
            raise SystemExit(f"fill: {path} does not begin with the die")
        if [int(round(float(value) / dbu)) for value in header[1:]] != expected:
            raise SystemExit(f"fill: {path} gives die {' '.join(header[1:])}, the layout has "
                             f"{' '.join(f'{value * dbu:.3f}' for value in expected)}")
        for number, line in enumerate(handle, 2):
            match = re.match(r"^(\S+) (\w+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$", line.rstrip("\n"))
            if not match:
                raise SystemExit(f"fill: {path} line {number} does not parse: {line.rstrip()}")
            net, name = match.group(1), match.group(2)
            if name not in regions:
                raise SystemExit(f"fill: {path} line {number} names no fill layer: {name}")
            x1, y1, x2, y2 = (int(round(float(value) / dbu)) for value in match.groups()[2:])
            regions[name].insert(db.Box(x1, y1, x2, y2))
            nets.add(net)
    for region in regions.values():
        region.merge()
    return regions, len(nets)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", help="streamed GDS of the level")
    parser.add_argument("output", help="filled GDS, which may be the input")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--halo", type=float, nargs=2, default=(4.8, 3.78), metavar=("X", "Y"),
                        help="macro halo in um, as in the floorplan")
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--layers", nargs="*", default=list(LAYERS), choices=list(LAYERS))
    parser.add_argument("--rules", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "tcl/rules.tcl"))
    parser.add_argument("--keepout", help="wire shapes of the critical nets, from flow/tcl/fill_keepout.tcl")
    parser.add_argument("--keepout-space", type=float, default=1.5,
                        help="space in um from fill to the critical wires of its own layer")
    return parser.parse_args()


def main():
    options = parse_arguments()
    start = time.time()
    tracks = read_reserved_grid(options.rules)

    # Read the layout
    layout = db.Layout()
    layout.read(options.input)
    dbu = layout.dbu
    if options.top:
        top = layout.cell(options.top)
        if top is None:
            raise SystemExit(f"fill: no cell {options.top} in {options.input}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise SystemExit(f"fill: {len(tops)} top cells in {options.input}, name one with --top")
        top = tops[0]
    print(f"fill: read {options.input} ({top.name}) in {time.time() - start:.0f} s", flush=True)

    def um(value):
        return int(round(value / dbu))

    def layer(number, datatype):
        return layout.layer(number, datatype)

    # Take the die from the boundary layer
    boundary = db.Region(top.shapes(layer(*BOUNDARY)))
    die = boundary.bbox() if not boundary.is_empty() else top.bbox()
    print(f"fill: die {die.to_dtype(dbu)}", flush=True)

    # Sort the instances into cells, macros and vias
    # A macro is a child with device layers that is no standard cell (an SRAM
    # or a hardened block). Its outline and halo take no metal fill, and only
    # the device shapes near its edge are read, for Activ and GatPoly fill in
    # the halo.
    device_indexes = [layer(*key) for key in DEVICE_LAYERS]
    macros = set()
    has_devices = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if any(not cell.bbox(device).empty() for device in device_indexes):
            has_devices.add(index)
            if not cell.name.startswith("sg13g2_"):
                macros.add(index)
    macro_area = db.Region()
    cell_area = db.Region()
    halo_x, halo_y = um(options.halo[0]), um(options.halo[1])
    for instance in top.each_inst():
        if instance.cell_index in has_devices:
            cell_area.insert(instance.bbox())
        if instance.cell_index in macros:
            macro_area.insert(instance.bbox().enlarged(halo_x, halo_y))
            print(f"fill: macro {instance.cell.name} at {instance.dbbox()}", flush=True)
    cell_area.merge()
    macro_area.merge()
    print(f"fill: {len(macros)} macro masters, {cell_area.count()} cell outlines merged", flush=True)

    # Clear earlier fill in the top cell
    for name in options.layers:
        shapes = top.shapes(layer(LAYERS[name]["layer"], FILLER))
        if shapes.size():
            print(f"fill: {name} removes {shapes.size()} earlier fill shapes", flush=True)
            shapes.clear()

    # Read the device shapes around the free area
    # Activ and GatPoly fill never fit inside a row, whose filler cells
    # hold Activ, GatPoly and Cont too, so they go only where no instance is.
    grid = um(GRID)
    free = db.Region(die) - cell_area
    near = free.sized(um(DEVICE_REACH))
    device = {}
    for key in DEVICE_LAYERS:
        device[key] = db.Region(db.RecursiveShapeIterator(layout, top, layer(*key), near, False))
        device[key].merge()
    print(f"fill: {sum(region.count() for region in device.values())} device shapes near "
          f"{free.area() * dbu * dbu:.0f} um2 without instances", flush=True)

    # Build the device keep-outs
    device_keepout = {}
    for name, spaces in DEVICE_SPACE.items():
        keepout = cell_area.dup()
        for key, value in spaces.items():
            keepout += device[key].sized(um(value) + grid)
        for key, value in WELL_SPACE[name].items():
            size = um(value) + grid
            keepout += device[key].sized(size) - device[key].sized(-size)

        # Keep the fill space from fill that a macro brings, such as a filled engine at the top
        own = db.RecursiveShapeIterator(layout, top, layer(LAYERS[name]["layer"], FILLER), near, False)
        keepout += db.Region(own).sized(um(LAYERS[name]["space"]) + grid)
        device_keepout[name] = keepout.merged()

    def drawn(keys, box):
        """Flatten the shapes of some layers around a box, macros left out."""
        region = db.Region()
        for key in keys:
            iterator = top.begin_shapes_rec_touching(layer(*key), box)
            if macros:
                iterator.unselect_cells(list(macros))
            region.insert(iterator)
        region.merge()
        return region

    # Make the fill cells in a scratch layout
    scratch = db.Layout()
    scratch.dbu = dbu
    piece = scratch.create_cell("FILL")
    patterns = {}
    for name in options.layers:
        spec = LAYERS[name]
        target = scratch.layer(spec["layer"], FILLER)
        cells = []
        for size in spec["boxes"]:
            cell = scratch.create_cell(f"{name}_{size[0]}x{size[1]}")
            box = db.Box(0, 0, um(size[0]), um(size[1]))
            cell.shapes(target).insert(box)
            cells.append((cell.cell_index(), box))
        patterns[name] = (target, cells)

    # Keep metal fill away from the critical nets
    # Their wires keep a wider space from fill on their own layer, and no fill
    # lies over or under them on the adjacent layers within a margin.
    critical = {}
    if options.keepout:
        wires, count = read_keepout(options.keepout, die, dbu)
        for index, name in enumerate(METALS):
            region = wires[name].sized(um(options.keepout_space) + grid)
            margin = KEEPOUT_MARGIN[name]
            if margin is not None:
                for other in METALS[max(0, index - 1):index] + METALS[index + 1:index + 2]:
                    region += wires[other].sized(um(margin) + grid)
            critical[name] = region.merged()
            adjacent = "none" if margin is None else f"{margin} um"
            print(f"fill: {name} keeps out {critical[name].area() * dbu * dbu:.0f} um2, {options.keepout_space} um "
                  f"from {wires[name].count()} critical wires, margin beyond those of the adjacent layers "
                  f"{adjacent}", flush=True)
        print(f"fill: keep-out of {count} critical nets from {options.keepout}", flush=True)

    # Mark the reserved Metal5 tracks
    # Each track stands for a minimum-width wire of the chip, from the layout
    # origin as the floorplan places them.
    step = um(tracks["m5_pitch"] * tracks["reserved_every"])
    half = um(tracks["reserved_width"] / 2.0)
    reserved = db.Region()
    y = um(tracks["m5_offset"])
    while y < die.top:
        reserved.insert(db.Box(die.left, y - half, die.right, y + half))
        y += step
    print(f"fill: {reserved.count()} reserved Metal5 tracks", flush=True)

    # Fill layer by layer and tile by tile
    # Activ is filled over the whole die before GatPoly, which keeps its
    # space from the Activ fill of the neighbouring tiles too.
    tile = um(options.tile)
    columns = max(1, -(-die.width() // tile))
    rows = max(1, -(-die.height() // tile))
    print(f"fill: {columns} x {rows} tiles of {options.tile} um", flush=True)
    names = [name for name in LAYERS if name in options.layers]
    fills = {name: db.Region() for name in names}
    dropped = dict.fromkeys(names, 0)
    for name in names:
        spec = LAYERS[name]
        space = um(spec["space"])
        if name == "GatPoly":
            activ_fill = fills.get("Activ", db.Region(top.shapes(layer(LAYERS["Activ"]["layer"], FILLER))))
        for row in range(rows):
            for column in range(columns):
                left = die.left + column * tile
                bottom = die.bottom + row * tile
                tile_box = db.Box(left, bottom, min(left + tile, die.right), min(bottom + tile, die.top))

                # Keep half a fill space inside the tile, and a whole one inside the die
                inset = space // 2 + grid
                area = db.Region(tile_box.enlarged(-inset, -inset))
                area &= db.Region(die.enlarged(-space, -space))

                # Subtract each drawn shape with its space
                search = tile_box.enlarged(um(5), um(5))
                if name in DEVICE_SPACE:
                    area -= device_keepout[name] & db.Region(search)
                    area -= drawn([(spec["layer"], NOFILL)], search)
                else:
                    area -= macro_area.sized(space)
                    keepout = drawn([(spec["layer"], DRAWING), (spec["layer"], PIN)], search).sized(um(spec["drawn"]) + grid)
                    keepout += drawn([TRANS], search).sized(um(4.9 if name == "TopMetal1" else 1.0) + grid)
                    keepout += drawn([(spec["layer"], NOFILL), (spec["layer"], SLIT), NO_METAL_FILL], search)
                    if name in critical:
                        keepout += critical[name] & db.Region(search)
                    area -= keepout
                # Give sized() its mode, or (0, dy) is read as a size of 0 in mode dy
                if name == "Metal5":
                    area -= (reserved & db.Region(search)).sized(0, um(spec["drawn"]) + grid, 2)
                if name == "GatPoly":
                    area -= (activ_fill & db.Region(search)).sized(um(ACTIV_TO_GATPOLY) + grid)
                if area.is_empty():
                    continue

                # Place large boxes, then smaller ones in what is left
                # Every pass takes its boxes and a fill space around them out of
                # the area. fill_region_multi() is not used, because its own
                # passes left boxes as close as 16 nm apart.
                target, cells = patterns[name]
                placed = db.Region()
                for index, box in cells:
                    pitch_x = box.width() + space
                    pitch_y = box.height() + space
                    for attempt in range(PASSES):
                        piece.fill_region(area, index, box, db.Vector(pitch_x, 0), db.Vector(0, pitch_y), None)
                        boxes = db.Region()
                        boxes.insert(piece.begin_shapes_rec(target))
                        piece.clear_insts()
                        if boxes.is_empty():
                            break
                        placed += boxes
                        area -= boxes.sized(space)

                # Drop boxes that came too close to each other
                # Parts of the area that meet at a corner are filled with
                # origins of their own, so their boxes can nearly touch there.
                placed.merged_semantics = False
                conflicts = placed.space_check(space).polygons(1)
                if not conflicts.is_empty():
                    placed = placed.not_interacting(conflicts)
                    dropped[name] += 1
                fills[name] += placed
            print(f"fill: {name} row {row + 1} of {rows} done at {time.time() - start:.0f} s", flush=True)

    # Flatten the fill into the top cell
    for name in names:
        fill = fills[name].snapped(grid, grid)
        top.shapes(layer(LAYERS[name]["layer"], FILLER)).insert(fill)
        print(f"fill: {name} {fill.count()} shapes, {fill.area() / die.area() * 100:.2f}% of the die, "
              f"close boxes dropped in {dropped[name]} tiles", flush=True)

    # Write the layout
    # The output is written beside its final name and renamed, so that an
    # interrupted run never leaves a partial GDS.
    partial = options.output + ".partial"
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(partial, save)
    os.replace(partial, options.output)
    print(f"fill: wrote {options.output} in {time.time() - start:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
