#!/usr/bin/env python3
"""Floating metal fill in the engine's timing"""

import argparse
from array import array
import os
import resource
import subprocess
import sys
import threading
import time

import numpy as np
import klayout.db as db

import fill_timing
from fill import DRAWING, FILLER, LAYERS, PIN
from fill_timing import METALS, need, read_fill, read_keys, read_limits, read_pairs, read_spef_totals, table

# Reach of a coupling on one layer, in um
# Fill keeps 0.42 um from drawn metal and 0.45 um from other fill, so every
# nearest neighbour lies within it.
REACH = 1.0

VARIANTS = [("without", "without fill"), ("with", "grounded fill"),
            ("float", "floating fill")]


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="abf_engine")
    parser.add_argument("--gds", help="filled GDS (default: build/LEVEL/final.gds)")
    parser.add_argument("--odb", help="routed database (default: build/LEVEL/final.odb)")
    parser.add_argument("--grounded", default="build/fill_timing",
                        help="output folder of fill_timing.py on the same layout")
    parser.add_argument("--lef", default="build/platform/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--out", default="build/fill_float")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--cpus", help="cores for taskset (default: 0 to threads - 1)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each OpenROAD session")
    parser.add_argument("--hops", type=int, default=3, help="fill-to-fill steps kept floating around each net")
    parser.add_argument("--lateral-scale", type=float, default=1.0,
                        help="factor on every coupling within one layer, to test the model's sensitivity")
    parser.add_argument("--far-scale", type=float, default=1.0,
                        help="factor on the coupling of uncovered fill to the layers two off, taken as ground")
    parser.add_argument("--check", action="store_true", help="run the hand-checked cases only")
    parser.add_argument("--reuse", action="store_true", help="take the floating shares of an earlier run in --out")
    parser.add_argument("--report-only", action="store_true", help="compare the sessions of an earlier run")
    options = parser.parse_args()
    build = os.path.join("build", options.level)
    options.gds = options.gds or os.path.join(build, "final.gds")
    options.odb = options.odb or os.path.join(build, "final.odb")
    options.cpus = options.cpus or f"0-{options.threads - 1}"
    return options


def fail(message):
    print(f"fill float: {message}", flush=True)
    sys.exit(1)


# Stop the shared readers with this script's own prefix
fill_timing.fail = fail


def say(text=""):
    print(f"fill float: {text}" if text else "", flush=True)


def read_technology(path):
    """Read each metal's bottom, top and permittivity (fF/um) from the technology LEF."""
    layers = {}
    name = None
    with open(need(path)) as handle:
        for line in handle:
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"] and len(fields) == 2:
                name = fields[1]
                layers.setdefault(name, {})
            elif name and fields[:1] == ["HEIGHT"]:
                layers[name]["bottom"] = float(fields[1])
            elif name and fields[:1] == ["THICKNESS"]:
                layers[name]["thickness"] = float(fields[1])
            elif name and fields[:2] == ["CAPACITANCE", "CPERSQDIST"]:
                layers[name]["area"] = float(fields[2]) * 1000
    technology = {}
    for name in METALS:
        values = layers.get(name, {})
        if set(values) != {"bottom", "thickness", "area"}:
            fail(f"{path} lacks the height, thickness or area capacitance of {name}")
        technology[name] = dict(bottom=values["bottom"], top=values["bottom"] + values["thickness"],
                                thickness=values["thickness"], permittivity=values["area"] * values["bottom"])
    return technology


def facing(first, second, reach):
    """Return the run length and gap of two facing boxes on one layer, in um, or None."""
    run_y = min(first.top, second.top) - max(first.bottom, second.bottom)
    run_x = min(first.right, second.right) - max(first.left, second.left)
    if run_y > 0:
        gap = max(second.left - first.right, first.left - second.right)
        if 0 < gap <= reach:
            return run_y * 1e-3, gap * 1e-3
    if run_x > 0:
        gap = max(second.bottom - first.top, first.bottom - second.top)
        if 0 < gap <= reach:
            return run_x * 1e-3, gap * 1e-3
    return None


class Network:
    """Capacitances among the fill boxes, the other metal and the signal nets, in fF."""

    def __init__(self, technology, shapes, metal, lateral_scale=1.0, far_scale=1.0):
        self.technology = technology
        self.shapes = shapes
        self.metal = metal
        self.lateral_scale = lateral_scale
        self.far_scale = far_scale
        self.reach = int(REACH * 1000)

        # Number the fill boxes
        self.offset = {}
        self.index = {}
        self.boxes = {}
        count = 0
        for position, name in enumerate(METALS):
            self.offset[name] = count
            corners = []
            for shape in shapes[name].each():
                box = shape.box
                self.index[self.key(position, box)] = count
                corners.append((box.left, box.bottom, box.right, box.top))
                count += 1
            self.boxes[name] = np.array(corners, dtype=np.int64).reshape(-1, 4)
        if len(self.index) != count:
            fail(f"{count - len(self.index)} fill boxes share their lower left corner with another on one layer")
        self.count = count
        self.area = np.concatenate([(boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1]) * 1e-6
                                    for boxes in self.boxes.values()])
        self.ground = np.zeros(count)
        self.covered_below = np.zeros(count)
        self.covered_above = np.zeros(count)
        self.pairs = (array("q"), array("q"), array("d"))

    @staticmethod
    def key(position, box):
        return (position << 44) | (box.left << 22) | box.bottom

    def fill_id(self, name, box):
        return self.index[self.key(METALS.index(name), box)]

    def lateral(self, name, run, gap):
        return self.lateral_scale * self.technology[name]["permittivity"] * self.technology[name]["thickness"] * run / gap

    def vertical(self, lower, upper, area):
        gap = self.technology[upper]["bottom"] - self.technology[lower]["top"]
        permittivity = (self.technology[lower]["permittivity"] + self.technology[upper]["permittivity"]) / 2
        return permittivity * area / gap

    def add_pair(self, first, second, value):
        self.pairs[0].append(first)
        self.pairs[1].append(second)
        self.pairs[2].append(value)

    def couple_fill(self):
        """Couple every fill box to the fill beside it and above it."""
        start = time.time()
        for position, name in enumerate(METALS):
            upper = METALS[position + 1] if position + 1 < len(METALS) else None
            for shape in self.shapes[name].each():
                box = shape.box
                own = self.fill_id(name, box)
                for other in self.shapes[name].each_touching(box.enlarged(self.reach, self.reach)):
                    neighbour = self.fill_id(name, other.box)
                    if neighbour > own:
                        found = facing(box, other.box, self.reach)
                        if found:
                            self.add_pair(own, neighbour, self.lateral(name, *found))
                if upper:
                    for other in self.shapes[upper].each_overlapping(box):
                        area = (box & other.box).area() * 1e-6
                        neighbour = self.fill_id(upper, other.box)
                        self.add_pair(own, neighbour, self.vertical(name, upper, area))
                        self.covered_above[own] += area
                        self.covered_below[neighbour] += area
            say(f"{name}: fill coupled to fill in {time.time() - start:.0f} s, {len(self.pairs[0])} couplings")

    def couple_metal(self, die, tile):
        """Couple every fill box to the other metal beside, above and below it, tile by tile."""
        start = time.time()
        margin = 12000
        tiles = [db.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
                 for x in range(die.left, die.right, tile) for y in range(die.bottom, die.top, tile)]
        for number, core in enumerate(tiles, 1):
            window = core.enlarged(margin, margin)
            metal = {name: self.metal(name, window) for name in METALS}
            fill = {}
            for name in METALS:
                boxes = self.boxes[name]
                chosen = np.nonzero((boxes[:, 0] >= core.left) & (boxes[:, 0] < core.right) &
                                    (boxes[:, 1] >= core.bottom) & (boxes[:, 1] < core.top))[0]
                region = db.Region()
                for index in chosen:
                    region.insert(db.BoxWithProperties(db.Box(*boxes[index].tolist()),
                                                       {0: int(self.offset[name] + index)}))
                fill[name] = region
            for position, name in enumerate(METALS):
                pairs = fill[name].separation_check(metal[name], self.reach, False, db.Region.Projection, None,
                                                    None, None, False, db.Region.NoOppositeFilter,
                                                    db.Region.NoRectFilter, False, db.Region.NoPropertyConstraint)
                for pair in pairs.each():
                    own = pair.properties()[0]
                    self.ground[own] += self.lateral(name, pair.first.length() * 1e-3, pair.distance() * 1e-3)
                if position + 1 == len(METALS):
                    continue
                upper = METALS[position + 1]
                for lower, higher, covered in ((name, upper, self.covered_above), (upper, name, self.covered_below)):
                    overlap = fill[lower].and_(metal[higher], db.Region.NoPropertyConstraint)
                    for polygon in overlap.each():
                        own = polygon.properties()[0]
                        area = polygon.area() * 1e-6
                        self.ground[own] += self.vertical(name, upper, area)
                        covered[own] += area
            if number % 50 == 0 or number == len(tiles):
                say(f"fill coupled to metal in {number} of {len(tiles)} tiles, {time.time() - start:.0f} s, "
                    f"{resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6:.1f} GB")

    def build(self, die, tile=100000):
        """Couple every fill box to the other fill, the other metal and the layers two off."""
        self.couple_fill()
        self.couple_metal(die, tile)

        # Couple uncovered fill to the metal two layers off, taken as ground
        # The first layer sees the substrate, and nothing lies above the last
        # one in the block.
        for position, name in enumerate(METALS):
            chosen = slice(self.offset[name], self.offset[name] + len(self.boxes[name]))
            permittivity = self.far_scale * self.technology[name]["permittivity"]
            below = self.technology[name]["bottom"]
            if position >= 2:
                below -= self.technology[METALS[position - 2]]["top"]
            open_below = np.maximum(self.area[chosen] - (self.covered_below[chosen] if position else 0), 0)
            self.ground[chosen] += permittivity * open_below / below
            if position + 2 < len(METALS):
                above = self.technology[METALS[position + 2]]["bottom"] - self.technology[name]["top"]
                open_above = np.maximum(self.area[chosen] - self.covered_above[chosen], 0)
                self.ground[chosen] += permittivity * open_above / above

        # Build the fill-to-fill matrix
        first = np.frombuffer(self.pairs[0], dtype=np.int64)
        second = np.frombuffer(self.pairs[1], dtype=np.int64)
        values = np.frombuffer(self.pairs[2], dtype=float)
        rows = np.concatenate([first, second])
        columns = np.concatenate([second, first])
        values = np.concatenate([values, values])
        order = np.lexsort((columns, rows))
        self.rows = rows[order]
        self.columns = columns[order]
        self.values = values[order]
        self.indptr = np.searchsorted(self.rows, np.arange(self.count + 1))
        self.total = self.ground + np.bincount(self.rows, weights=self.values, minlength=self.count)
        say(f"{self.count} fill boxes, {len(first)} fill-to-fill couplings, "
            f"median fill capacitance {np.median(self.total):.4f} fF, median share to ground "
            f"{np.median(self.ground / np.maximum(self.total, 1e-12)):.3f}")

    def couple_wires(self, boxes):
        """Return the fill boxes and capacitances that one net's wires couple to."""
        coupled = {}

        # Merge the net's own shapes, which overlap at every bend and via
        merged = []
        for name in METALS:
            region = db.Region([box for layer, box in boxes if layer == name])
            for polygon in region.merged().decompose_trapezoids_to_region().each():
                merged.append((name, polygon.bbox()))
        for name, box in merged:
            position = METALS.index(name)
            for other in self.shapes[name].each_touching(box.enlarged(self.reach, self.reach)):
                found = facing(box, other.box, self.reach)
                if found:
                    own = self.fill_id(name, other.box)
                    coupled[own] = coupled.get(own, 0.0) + self.lateral(name, *found)
            for step in (-1, 1):
                if 0 <= position + step < len(METALS):
                    layer = METALS[position + step]
                    lower, upper = (layer, name) if step < 0 else (name, layer)
                    for other in self.shapes[layer].each_overlapping(box):
                        own = self.fill_id(layer, other.box)
                        value = self.vertical(lower, upper, (box & other.box).area() * 1e-6)
                        coupled[own] = coupled.get(own, 0.0) + value
        ids = np.array(sorted(coupled), dtype=np.int64)
        return ids, np.array([coupled[own] for own in ids])

    def cover(self, signal):
        """Raise every fill box's ground capacitance to at least its couplings to the signal nets.

        The nets' own wires and the merged metal of the GDS can differ by
        patches and pins, and a box must never couple more to one net than to
        all metal. Return the number of boxes raised.
        """
        raised = int(np.sum(signal > self.ground * (1 + 1e-9)))
        self.ground = np.maximum(self.ground, signal)
        self.total = self.ground + np.bincount(self.rows, weights=self.values, minlength=self.count)
        return raised

    def gather(self, nodes):
        """Return the couplings of the given fill boxes: local row, global column, value."""
        starts = self.indptr[nodes]
        counts = self.indptr[nodes + 1] - starts
        total = int(counts.sum())
        local = np.repeat(np.arange(len(nodes)), counts)
        offsets = np.repeat(starts - np.cumsum(counts) + counts, counts) + np.arange(total)
        return local, self.columns[offsets], self.values[offsets]

    def reduce(self, ids, coupling, hops):
        """Return the charge that flows back through the floating fill when the net is at 1 V.

        Every other conductor is at 0 V. Fill further than the given number of
        fill-to-fill steps from the net is held at 0 V, which can only make the
        returned charge smaller.
        """
        if len(ids) == 0:
            return 0.0, 0.0
        series = float(np.sum(coupling * coupling / self.total[ids]))
        nodes = ids
        for _ in range(hops):
            _, columns, _ = self.gather(nodes)
            nodes = np.union1d(nodes, columns)
        local, columns, values = self.gather(nodes)
        position = np.searchsorted(nodes, columns)
        position[position == len(nodes)] = 0
        inside = nodes[position] == columns
        local, position, values = local[inside], position[inside], values[inside]
        diagonal = self.total[nodes]
        right = np.zeros(len(nodes))
        right[np.searchsorted(nodes, ids)] = coupling

        # Solve for the fill voltages by conjugate gradients
        def product(vector):
            return diagonal * vector - np.bincount(local, weights=values * vector[position], minlength=len(nodes))

        voltage = right / diagonal
        residual = right - product(voltage)
        direction = residual / diagonal
        rho = residual @ direction
        limit = 1e-20 + 1e-16 * (right @ right)
        for _ in range(500):
            if residual @ residual <= limit:
                break
            step = product(direction)
            alpha = rho / (direction @ step)
            voltage += alpha * direction
            residual -= alpha * step
            preconditioned = residual / diagonal
            rho_next = residual @ preconditioned
            direction = preconditioned + (rho_next / rho) * direction
            rho = rho_next
        else:
            fail(f"the fill voltages did not converge for a net on {len(ids)} fill boxes")
        if voltage.min() < -1e-9 or voltage.max() > 1 + 1e-9:
            fail(f"a fill voltage of {voltage.min():.4f} to {voltage.max():.4f} V lies outside 0 to 1 V")
        return float(right @ voltage), series


def check_cases(technology):
    """Compare the reduction with hand figures on three small layouts."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("check")
    shapes = {name: cell.shapes(layout.layer(LAYERS[name]["layer"], FILLER)) for name in METALS}
    wire = db.Box(4900, 0, 5100, 10000)
    wires = {"Metal2": [wire]}

    def metal(name, window):
        return db.Region(wires.get(name, [])) & db.Region(window)
    die = db.Box(0, 0, 20000, 20000)
    shapes["Metal3"].insert(db.Box(4000, 4000, 6000, 6000))
    permittivity = {name: technology[name]["permittivity"] for name in METALS}
    results = []

    # One Metal2 wire under one Metal3 fill box, ground two layers off
    network = Network(technology, shapes, metal)
    network.build(die, 7000)
    ids, coupling = network.couple_wires([("Metal2", wire)])
    returned, series = network.reduce(ids, coupling, 3)
    gap = technology["Metal3"]["bottom"] - technology["Metal2"]["top"]
    signal = (permittivity["Metal2"] + permittivity["Metal3"]) / 2 * 0.4 / gap
    below = technology["Metal3"]["bottom"] - technology["Metal1"]["top"]
    above = technology["Metal5"]["bottom"] - technology["Metal3"]["top"]
    fill_total = signal + permittivity["Metal3"] * (3.6 / below + 4.0 / above)
    results.append(("one fill box: wire to fill", coupling.sum(), signal))
    results.append(("one fill box: fill total", network.total[ids[0]], fill_total))
    results.append(("one fill box: floating addition", coupling.sum() - returned,
                    signal * (fill_total - signal) / fill_total))

    # Add a second Metal3 box 0.45 um east, coupled only to the first
    shapes["Metal3"].insert(db.Box(6450, 4000, 8450, 6000))
    network = Network(technology, shapes, metal)
    network.build(die, 7000)
    ids, coupling = network.couple_wires([("Metal2", wire)])
    returned, series = network.reduce(ids, coupling, 3)
    between = permittivity["Metal3"] * technology["Metal3"]["thickness"] * 2.0 / 0.45
    open_second = permittivity["Metal3"] * (4.0 / below + 4.0 / above)
    first_total = fill_total + between
    second_total = open_second + between
    voltage = signal * second_total / (first_total * second_total - between * between)
    results.append(("two fill boxes: floating addition", coupling.sum() - returned, signal * (1 - voltage)))
    results.append(("two fill boxes: series bound", coupling.sum() - series,
                    signal * (first_total - signal) / first_total))

    # Add a Metal3 branch of the net 0.5 um west of the first box
    beside = db.Box(3300, 0, 3500, 10000)
    wires["Metal3"] = [beside]
    network = Network(technology, shapes, metal)
    network.build(die, 7000)
    ids, coupling = network.couple_wires([("Metal2", wire), ("Metal3", beside)])
    returned, series = network.reduce(ids, coupling, 3)
    lateral = permittivity["Metal3"] * technology["Metal3"]["thickness"] * 2.0 / 0.5
    first_total += lateral
    voltage = (signal + lateral) * second_total / (first_total * second_total - between * between)
    results.append(("two fill boxes and a branch: floating addition", coupling.sum() - returned,
                    (signal + lateral) * (1 - voltage)))
    faults = 0
    for label, measured, expected in results:
        good = abs(measured - expected) <= 1e-9 + 1e-6 * abs(expected)
        faults += not good
        say(f"check {label}: {measured:.6f} fF, by hand {expected:.6f} fF, {'same' if good else 'DIFFERENT'}")
    if faults:
        fail(f"{faults} of {len(results)} hand figures differ")
    say(f"all {len(results)} hand figures agree")


def metal_reader(layout, level):
    """Return a reader of each metal's drawn and pin shapes, from all cells, merged within a window."""
    top = layout.cell(level)
    layers = {name: [layout.layer(LAYERS[name]["layer"], datatype) for datatype in (DRAWING, PIN)] for name in METALS}
    for name in METALS:
        if all(top.bbox_per_layer(index).empty() for index in layers[name]):
            fail(f"the GDS has no drawn {name}")

    def read(name, window):
        region = db.Region()
        for index in layers[name]:
            region += db.Region(top.begin_shapes_rec_touching(index, window))
        return (region & db.Region(window)).merged()
    return read


def read_wires(path, die):
    """Read the signal wires of every net from the OpenROAD session."""
    nets = {}
    with open(need(path)) as handle:
        first = handle.readline().strip()
        if first != "die " + " ".join(str(value) for value in die):
            fail(f"{path} gives '{first}' where the GDS has the die {die}")
        for line in handle:
            fields = line.split()
            if len(fields) != 6 or fields[1] not in METALS:
                fail(f"{path}: unparsed line: {line.strip()}")
            nets.setdefault(fields[0], []).append((fields[1], db.Box(*[int(value) for value in fields[2:]])))
    if not nets:
        fail(f"{path} holds no wire")
    return nets


def plain(name):
    return name.replace("\\", "")


def read_spef(path, keep_lines=True):
    """Split a SPEF into its header and its nets, and read each net's capacitance per node."""
    with open(need(path)) as handle:
        text = handle.read()
    parts = text.split("\n*D_NET ")
    header = parts[0] + "\n"
    del text
    names = {}
    for line in header.splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
            names[fields[0]] = fields[1]
    nets = []
    for part in parts[1:]:
        lines = ("*D_NET " + part).rstrip("\n").split("\n")
        code = lines[0].split()[1]
        marks = [index for index, line in enumerate(lines) if line.strip() in ("*CAP", "*RES", "*END")]
        labels = [lines[index].strip() for index in marks]
        if labels not in (["*CAP", "*RES", "*END"], ["*CAP", "*END"]):
            fail(f"{path}: net {code} has the sections {labels}")
        cap, rest = marks[0], marks[1]
        # Count each coupling at the node of this net, which either end can be
        ground = {}
        couplings = []
        for line in lines[cap + 1:rest]:
            fields = line.split()
            if len(fields) == 3:
                ground[fields[1]] = ground.get(fields[1], 0.0) + float(fields[2])
            elif len(fields) == 4:
                couplings.append(fields[1:])
            else:
                fail(f"{path}: unparsed capacitance line in net {code}: {line}")
        own = set(ground) | {line.split()[1] for line in lines[1:cap] if line.startswith(("*I ", "*P "))}
        nodes = dict(ground)
        for first, second, value in couplings:
            node = first if first in own or first.startswith(code + ":") else second
            if node not in own and not node.startswith(code + ":"):
                fail(f"{path}: a coupling of net {code} has no node of the net: {first} {second}")
            nodes[node] = nodes.get(node, 0.0) + float(value)
        net = dict(code=code, name=names.get(code, code), nodes=nodes)
        if keep_lines:
            net.update(head=lines[1:cap + 1], tail=lines[rest:], ground=ground, couplings=couplings)
        nets.append(net)
    if not nets or "*C_UNIT 1 PF" not in header:
        fail(f"{path} has no net or no capacitance unit of 1 PF")
    return header, names, nets


def write_floating_spef(grounded_path, without_path, ratios, path):
    """Write the grounded extraction with each net's fill capacitance scaled by its ratio."""
    header, names, grounded = read_spef(grounded_path)
    _, other_names, without = read_spef(without_path, keep_lines=False)
    if names != other_names or len(grounded) != len(without):
        fail(f"{grounded_path} and {without_path} hold different nets")
    clipped = 0
    with open(path + ".partial", "w") as handle:
        handle.write(header)
        for net, reference in zip(grounded, without):
            if net["code"] != reference["code"] or set(reference["nodes"]) - set(net["nodes"]):
                fail(f"net {net['name']} has different nodes in the two extractions")
            ratio = ratios.get(plain(net["name"]), 1.0)
            ground = dict(net["ground"])
            for node, value in net["nodes"].items():
                change = value - reference["nodes"].get(node, 0.0)
                ground[node] = ground.get(node, 0.0) - (1 - ratio) * change
                if ground[node] < 0:
                    clipped += 1
                    ground[node] = 0.0
            total = sum(ground.values()) + sum(float(fields[2]) for fields in net["couplings"])
            body = [f"\n*D_NET {net['code']} {total:.6g}"] + net["head"]
            for number, (node, value) in enumerate(ground.items(), 1):
                body.append(f"{number} {node} {value:.6g}")
            for number, fields in enumerate(net["couplings"], len(ground) + 1):
                body.append(f"{number} {' '.join(fields)}")
            handle.write("\n".join(body + net["tail"]) + "\n")
    os.replace(path + ".partial", path)
    return clipped


def run_session(options, corner, spef):
    """Time the floating-fill SPEF at one corner with the grounded-fill measurements."""
    folder = os.path.join(options.out, f"float_{corner}")
    environment = dict(os.environ, LEVEL=options.level, CORNER=corner, FILL_OUT=folder, FILL_ODB=options.odb,
                       FLOAT_MODE="time", FLOAT_SPEF=spef)
    log_path = os.path.join(options.out, f"float_{corner}.log")
    run_openroad(options, environment, f"floating fill at {corner}", log_path)
    if not os.path.isfile(os.path.join(folder, "clock_skew.rpt")):
        fail(f"session floating fill at {corner} ended without its last report")

    # Stop if the session extracted the layout instead of reading the SPEF
    with open(log_path) as handle:
        if "fill float: extraction replaced by" not in handle.read():
            fail(f"session floating fill at {corner} did not read {spef}")


def run_openroad(options, environment, label, log_path):
    command = ["taskset", "-c", options.cpus, options.openroad, "-no_init", "-threads", str(options.threads),
               "-exit", "flow/tcl/fill_float.tcl"]
    say(f"session {label}: {' '.join(command)}")
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, start_new_session=True)
        timer = threading.Timer(options.timeout, process.kill)
        timer.start()
        errors = 0
        for line in process.stdout:
            log.write(line)
            if line.startswith(("fill timing:", "fill float:", "clock tree:", "clock slew:", "[ERROR", "Error")):
                print(f"  {line}", end="", flush=True)
            errors += line.startswith(("[ERROR", "Error"))
        code = process.wait()
        timer.cancel()
    if time.time() - start >= options.timeout:
        fail(f"session {label} ran past {options.timeout} s")
    if code or errors:
        fail(f"session {label} failed (exit {code}, {errors} errors)")
    say(f"session {label} took {time.time() - start:.0f} s")


def quantiles(values):
    values = sorted(values)
    return ", ".join(f"{label} {values[min(len(values) - 1, int(fraction * len(values)))]:.3f}"
                     for label, fraction in (("1%", 0.01), ("10%", 0.1), ("median", 0.5), ("90%", 0.9),
                                             ("largest", 1.0)))


def estimate(options, report):
    """Find each net's floating share of its grounded fill capacitance."""
    start = time.time()
    technology = read_technology(options.lef)
    layout, boundary, shapes = read_fill(options.gds, options.level)
    metal = metal_reader(layout, options.level)
    say(f"read {options.gds} in {time.time() - start:.0f} s, die {boundary}")
    wires = read_wires(os.path.join(options.out, "wires", "wires.txt"),
                       (boundary.left, boundary.bottom, boundary.right, boundary.top))
    say(f"read the wires of {len(wires)} signal nets")

    network = Network(technology, shapes, metal, options.lateral_scale, options.far_scale)
    network.build(boundary)

    # Couple every net to the fill
    couplings = {}
    signal = np.zeros(network.count)
    for number, (name, boxes) in enumerate(sorted(wires.items()), 1):
        couplings[name] = network.couple_wires(boxes)
        np.add.at(signal, couplings[name][0], couplings[name][1])
        if number % 20000 == 0:
            say(f"coupled {number} of {len(wires)} nets to the fill in {time.time() - start:.0f} s")
    raised = network.cover(signal)
    say(f"coupled {len(wires)} nets to the fill, {raised} fill boxes raised to their couplings to the nets")

    # Reduce the fill out of every net's capacitance
    ratios = {}
    rows = []
    modelled = {}
    raw_names = {plain(name): name for name in wires}
    for number, name in enumerate(sorted(wires), 1):
        ids, coupling = couplings[name]
        total = float(coupling.sum())
        if total > 0:
            returned, series = network.reduce(ids, coupling, options.hops)
            ratios[plain(name)] = 1 - returned / total
            rows.append((plain(name), total, 1 - returned / total, 1 - series / total, len(ids)))
        modelled[plain(name)] = total
        if number % 10000 == 0:
            say(f"reduced {number} of {len(wires)} nets in {time.time() - start:.0f} s")
    say(f"reduced {len(wires)} nets in {time.time() - start:.0f} s, {len(ratios)} of them coupled to fill")

    # Check that more floating fill around the largest nets changes little
    largest = sorted(rows, key=lambda row: -row[1])[:200]
    differences = []
    for name, total, ratio, _, _ in largest:
        ids, coupling = couplings[raw_names[name]]
        returned, _ = network.reduce(ids, coupling, options.hops + 2)
        differences.append(ratio - (1 - returned / total))
    report.append(f"{raised} fill boxes raised to their couplings to the signal nets")
    report.append(f"floating share of the {len(largest)} nets with the most fill capacitance: largest change "
                  f"{max(differences):+.4f} with {options.hops + 2} instead of {options.hops} fill-to-fill steps")

    # Compare the model's grounded fill with the extractor's
    without = {plain(name): value for name, value in
               read_spef_totals(os.path.join(options.grounded, "without_slow", "extracted.spef")).items()}
    grounded = {plain(name): value for name, value in
                read_spef_totals(os.path.join(options.grounded, "with_slow", "extracted.spef")).items()}
    if set(without) != set(grounded) or set(modelled) - set(without):
        fail("the wires and the two extractions hold different nets")
    compared = [(1000 * (grounded[name] - without[name]), modelled[name]) for name in modelled
                if grounded[name] - without[name] >= 0.001]
    extractor, model = (np.array(column) for column in zip(*compared))
    report.append(f"fill capacitance of the {len(compared)} nets that gain 1 fF or more with grounded fill: "
                  f"extractor {extractor.sum() / 1000:.2f} pF, model {model.sum() / 1000:.2f} pF, "
                  f"correlation {np.corrcoef(extractor, model)[0, 1]:.3f}, "
                  f"model over extractor per net {quantiles(model / extractor)}")

    # Report the ratios
    floating = [row[2] for row in rows]
    series = [row[3] for row in rows]
    weights = np.array([grounded[row[0]] - without[row[0]] for row in rows])
    report.append(f"floating share of the grounded fill capacitance, {len(rows)} nets: {quantiles(floating)}")
    report.append(f"series bound with every other fill box grounded: {quantiles(series)}")
    report.append(f"weighted by the grounded fill capacitance: floating {np.sum(weights * floating) / weights.sum():.3f}, "
                  f"series bound {np.sum(weights * series) / weights.sum():.3f}")
    rows.sort(key=lambda row: -(grounded[row[0]] - without[row[0]]))
    table_rows = [[name, f"{1000 * without[name]:.2f}", f"{1000 * grounded[name]:.2f}", f"{total:.2f}", str(count),
                   f"{ratio:.3f}", f"{bound:.3f}",
                   f"{1000 * (without[name] + ratio * (grounded[name] - without[name])):.2f}"]
                  for name, total, ratio, bound, count in rows[:10]]
    report.append("")
    report.extend(table(table_rows, ["Net (largest grounded gains)", "Without (fF)", "Grounded (fF)",
                                     "Model grounded gain (fF)", "Fill boxes", "Floating share", "Series bound",
                                     "Floating (fF)"]))
    report.append("")
    for line in report:
        say(line)
    with open(os.path.join(options.out, "ratios.txt"), "w") as handle:
        for name, total, ratio, bound, count in rows:
            handle.write(f"{name} {total:.5f} {ratio:.5f} {bound:.5f} {count}\n")
    with open(os.path.join(options.out, "estimate.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    return ratios


def read_ratios(path):
    """Read each net's floating share from an earlier estimate."""
    ratios = {}
    with open(need(path)) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                fail(f"{path}: unparsed line: {line.strip()}")
            ratios[fields[0]] = float(fields[2])
    if not ratios:
        fail(f"{path} holds no net")
    return ratios


def compare(options, report):
    """Compare the three variants' extraction, timing, loads, slews and clocks."""
    folders = {"without": os.path.join(options.grounded, "without_{}"),
               "with": os.path.join(options.grounded, "with_{}"),
               "float": os.path.join(options.out, "float_{}")}
    nets = {variant: read_spef_totals(os.path.join(folder.format("slow"), "extracted.spef"))
            for variant, folder in folders.items()}
    totals = {variant: sum(values.values()) for variant, values in nets.items()}
    report.append("nominal wire capacitance of the signal nets: " + ", ".join(
        f"{label} {totals[variant]:.2f} pF ({100 * (totals[variant] / totals['without'] - 1):+.2f}%)"
        for variant, label in VARIANTS))
    for variant, label in VARIANTS[1:]:
        relative = sorted(100 * (nets[variant][name] / nets["without"][name] - 1) for name in nets["without"]
                          if nets["without"][name] >= 0.001)
        report.append(f"change of the {len(relative)} nets of 1 fF or more with {label}: "
                      + ", ".join(f"{tag} {relative[min(len(relative) - 1, int(fraction * len(relative)))]:+.1f}%"
                                  for tag, fraction in (("median", 0.5), ("90%", 0.9), ("99%", 0.99),
                                                        ("largest", 1.0))))
    report.append("")

    # Compare setup and hold
    timing = {(variant, corner): read_keys(os.path.join(folder.format(corner), "timing.txt"))
              for variant, folder in folders.items() for corner in ("slow", "fast")}
    for corner in ("slow", "fast"):
        counts = {timing[variant, corner]["unannotated"][0] for variant in folders}
        if len(counts) != 1:
            fail(f"drivers without parasitics differ at {corner}")
    rows = []
    for check, corner in (("setup", "slow"), ("hold", "fast"), ("setup", "fast"), ("hold", "slow")):
        for measure in ("wns", "tns"):
            rows.append([f"{check} {measure.upper()} ({corner})"] +
                        [f"{float(timing[variant, corner][f'{check}_{measure}'][0]):.4f}" for variant in folders])
    report.extend(table(rows, ["Check", "Without (ns)", "Grounded (ns)", "Floating (ns)"]))
    report.append("")
    for check, corner in (("setup", "slow"), ("hold", "fast")):
        slacks = {variant: read_pairs(os.path.join(folder.format(corner), f"{check}_endpoints.txt"))
                  for variant, folder in folders.items()}
        if len({frozenset(values) for values in slacks.values()}) != 1:
            fail(f"{check} endpoints at {corner} differ between the variants")
        for variant, label in (("without", "without fill"), ("with", "grounded fill"), ("float", "floating fill")):
            names = sorted(slacks[variant], key=slacks[variant].get)[:20]
            report.append(f"worst 20 {check} endpoints at {corner} with {label}" if variant != "without"
                          else f"worst 20 {check} endpoints at {corner} without fill")
            report.append("")
            endpoint_rows = [[name] + [f"{slacks[other][name]:.4f}" for other in folders] for name in names]
            report.extend(table(endpoint_rows, ["Endpoint", "Without (ns)", "Grounded (ns)", "Floating (ns)"]))
            report.append("")
        changes = sorted((slacks["float"][name] - slacks["without"][name], name) for name in slacks["without"])
        below = [change for change, name in changes if slacks["without"][name] < 0.5]
        shares = [(slacks["float"][name] - slacks["without"][name]) / (slacks["with"][name] - slacks["without"][name])
                  for name in slacks["without"] if slacks["without"][name] < 0.5
                  and abs(slacks["with"][name] - slacks["without"][name]) >= 0.05]
        report.append(f"{check} at {corner}: largest loss with floating fill {changes[0][0]:+.4f} ns at {changes[0][1]}, "
                      f"{sum(1 for value in slacks['float'].values() if value < 0)} endpoints negative")
        if below:
            report.append(f"{check} at {corner}: {len(below)} endpoints under 0.5 ns without fill, worst change "
                          f"with floating fill {min(below):+.4f} ns")
        if shares:
            report.append(f"{check} at {corner}: floating change over grounded change, {len(shares)} endpoints under "
                          f"0.5 ns that move 0.05 ns or more when grounded: {quantiles(shares)}")
        report.append("")

    # Compare loads and slews against their limits
    for check, unit in (("max_capacitance", "pF"), ("max_slew", "ns")):
        for corner in ("slow", "fast"):
            limits = {variant: read_limits(os.path.join(folder.format(corner), f"{check}.txt"))
                      for variant, folder in folders.items()}
            common = set(limits["without"]) & set(limits["with"]) & set(limits["float"])
            worst = max(common, key=lambda name: limits["float"][name][0])
            growth = max(common, key=lambda name: limits["float"][name][0] - limits["without"][name][0])
            report.append(f"{check} at {corner}: largest ratio " + ", ".join(
                f"{label} {100 * max(value[0] for value in limits[variant].values()):.1f}%"
                for variant, label in VARIANTS) + f"; floating worst at {worst} "
                f"({limits['float'][worst][1]:.4f} of {limits['float'][worst][2]:.4f} {unit})")
            report.append(f"{check} at {corner}: largest rise with floating fill "
                          f"{100 * (limits['float'][growth][0] - limits['without'][growth][0]):+.1f} points of the "
                          f"limit at {growth}, {sum(1 for value in limits['float'].values() if value[0] > 1)} pins over")
    report.append("")

    # Compare the clock tree
    rows = []
    for corner in ("slow", "fast"):
        values = {}
        for variant, folder in folders.items():
            tree = read_keys(os.path.join(folder.format(corner), f"clock_tree_func_{corner}.txt"))
            early = float(tree["min_arrival"][0])
            late = float(tree["max_arrival"][0])
            values[variant] = (late, late - early)
        for index, label in ((0, "insertion"), (1, "skew")):
            rows.append([f"clk_core {label} ({corner})"] + [f"{values[variant][index]:.4f}" for variant in folders])
    report.extend(table(rows, ["Clock tree", "Without (ns)", "Grounded (ns)", "Floating (ns)"]))
    report.append("")


def main():
    options = parse_arguments()
    start = time.time()
    os.makedirs(options.out, exist_ok=True)

    # Check the reduction on small layouts
    technology = read_technology(options.lef)
    check_cases(technology)
    if options.check:
        return 0

    for variant in ("without", "with"):
        for corner in ("slow", "fast"):
            need(os.path.join(options.grounded, f"{variant}_{corner}", "extracted.spef"))
    if not options.report_only:
        for corner in ("slow", "fast"):
            folder = os.path.join(options.out, f"float_{corner}")
            for stale in os.listdir(folder) if os.path.isdir(folder) else []:
                os.remove(os.path.join(folder, stale))

        # Estimate the floating fill, unless an earlier estimate is reused
        if options.reuse:
            ratios = read_ratios(os.path.join(options.out, "ratios.txt"))
            say(f"reusing the floating shares of {len(ratios)} nets from {options.out}")
        else:
            need(options.odb)
            environment = dict(os.environ, LEVEL=options.level, FILL_OUT=os.path.join(options.out, "wires"),
                               FILL_ODB=options.odb, FLOAT_MODE="wires")
            run_openroad(options, environment, "signal wires", os.path.join(options.out, "wires.log"))
            ratios = estimate(options, [])

        # Write the nominal SPEF with floating fill and time it
        spef = os.path.join(options.out, "floating.spef")
        clipped = write_floating_spef(os.path.join(options.grounded, "with_slow", "extracted.spef"),
                                      os.path.join(options.grounded, "without_slow", "extracted.spef"), ratios, spef)
        say(f"wrote {spef} in {time.time() - start:.0f} s, {clipped} node capacitances clipped at zero")
        for corner in ("slow", "fast"):
            run_session(options, corner, os.path.abspath(spef))
    report = [line.rstrip("\n") for line in open(need(os.path.join(options.out, "estimate.txt")))]

    start_compare = len(report)
    compare(options, report)
    for line in report[start_compare:]:
        say(line)
    with open(os.path.join(options.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    say(f"wrote {os.path.join(options.out, 'summary.txt')} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
