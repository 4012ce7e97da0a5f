#!/usr/bin/env python3
# Clock trunk routing on Metal4 and Metal5
#
# Usage: openroad -python flow/trunk_route.py IN.odb OUT.odb LEVEL
#
# Draws every trunk net (from each clock port through single-load buffers,
# and at the top from each clock port to each engine's clock pin) on Metal4
# and Metal5 only, ahead of the detailed router, which keeps these wires.
# Each buffer pin is reached by a stacked via from Metal1 to Metal4 inside
# the pin, with Metal2 and Metal3 pads of the kit's minimum area; between
# pins a wire runs on Metal4 (vertical) and Metal5 (horizontal) in the
# trunk's non-default rule. Left to the detailed router, these nets took
# short runs of Metal2 and Metal3 beside their pins (52 at the top, 4 at the
# engine): where a buffer's input pin lay beyond its own output pin, where a
# Metal5 track met the power grid's via pads, and between buffers that stand
# about 10 um apart at the clock ports.
#
# Each pin's landing is reserved before any net is routed, so that no route
# crosses another pin's via stack. A pin without a free landing, or a net
# without a route, stops the stage with the pin and the last blocking shape
# named.

import collections
import sys

import odb

if len(sys.argv) != 4:
    sys.exit("usage: trunk_route.py IN.odb OUT.odb LEVEL")
in_db, out_db, level = sys.argv[1:4]

db = odb.dbDatabase.create()
odb.read_db(db, in_db)
tech = db.getTech()
block = db.getChip().getBlock()
if block is None or block.getName() != level:
    sys.exit(f"trunk: {in_db} holds no {level} block")
dbu = block.getDefUnits()


def um(value):
    return int(round(value * dbu))


LAYERS = {name: tech.findLayer(name) for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")}
VIAS = {name: tech.findVia(name) for name in ("Via1_XY", "Via2_YX", "Via3_XY", "Via4_YX")}
for name, item in list(LAYERS.items()) + list(VIAS.items()):
    if item is None:
        sys.exit(f"trunk: the kit has no {name}")
RULE = block.findNonDefaultRule("clock_trunk")
if RULE is None:
    sys.exit("trunk: the clock tree stage left no clock_trunk rule")
WIDTH = {name: RULE.getLayerRule(LAYERS[name]).getWidth() for name in ("Metal4", "Metal5")}
SPACING = {"Metal2": um(0.21), "Metal3": um(0.21), "Metal4": um(0.42), "Metal5": um(0.42)}
# A short Metal4 run between a pin's via stack and the Metal5 track is drawn
# at the layer's own width, as the detailed router tapers a non-default rule
# at pins: beside a power strap there is no room for the rule's width.
STUB_WIDTH = LAYERS["Metal4"].getWidth()
STUB_SPACING = LAYERS["Metal4"].getSpacing()
STUB_LENGTH = um(10.0)

# Track grids: Metal2 and Metal4 columns, Metal3 and Metal5 rows
def grid(layer_name, axis):
    track_grid = block.findTrackGrid(LAYERS[layer_name])
    if track_grid is None:
        sys.exit(f"trunk: no track grid on {layer_name}")
    patterns = track_grid.getGridPatternX(0) if axis == "x" else track_grid.getGridPatternY(0)
    origin, count, step = patterns
    return origin, step


COLUMN_ORIGIN, COLUMN_STEP = grid("Metal4", "x")
if grid("Metal2", "x") != (COLUMN_ORIGIN, COLUMN_STEP):
    sys.exit("trunk: Metal2 and Metal4 columns differ, so a via stack can't stand on both")
ROW3_ORIGIN, ROW3_STEP = grid("Metal3", "y")
ROW5_ORIGIN, ROW5_STEP = grid("Metal5", "y")


def columns(low, high):
    first = -(-(low - COLUMN_ORIGIN) // COLUMN_STEP)
    last = (high - COLUMN_ORIGIN) // COLUMN_STEP
    return [COLUMN_ORIGIN + k * COLUMN_STEP for k in range(first, last + 1)]


def rows(origin, step, low, high):
    first = -(-(low - origin) // step)
    last = (high - origin) // step
    return [origin + k * step for k in range(first, last + 1)]


# Shapes of other nets, by layer, in buckets
BUCKET = um(5.0)
shapes = {name: collections.defaultdict(list) for name in ("Metal2", "Metal3", "Metal4", "Metal5")}


def add_shape(layer_name, box, owner):
    if layer_name not in shapes:
        return
    x1, y1, x2, y2 = box
    for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
        for by in range(y1 // BUCKET, y2 // BUCKET + 1):
            shapes[layer_name][(bx, by)].append((x1, y1, x2, y2, owner))


def is_free(layer_name, box, owner, spacing=None):
    spacing = SPACING[layer_name] if spacing is None else spacing
    x1, y1, x2, y2 = box[0] - spacing, box[1] - spacing, box[2] + spacing, box[3] + spacing
    seen = set()
    for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
        for by in range(y1 // BUCKET, y2 // BUCKET + 1):
            for shape in shapes[layer_name].get((bx, by), ()):
                if shape[4] == owner or id(shape) in seen:
                    continue
                seen.add(id(shape))
                if shape[0] < x2 and shape[2] > x1 and shape[1] < y2 and shape[3] > y1:
                    blocked[0] = (layer_name, shape)
                    return False
    return True


# The last shape that blocked a check, named when a net finds no route
blocked = [None]


def rect(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def placed(transform, box):
    corners = []
    for x, y in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax())):
        point = odb.Point(x, y)
        transform.apply(point)
        corners.append((point.x(), point.y()))
    (x1, y1), (x2, y2) = corners
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


# Power grid, block obstructions (the reserved Metal5 tracks among them)
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                for box in via.getBoxes():
                    if box.getTechLayer() is not None:
                        add_shape(box.getTechLayer().getName(),
                                  (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()), net.getName())
            else:
                add_shape(sbox.getTechLayer().getName(), rect(sbox), net.getName())
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    add_shape(box.getTechLayer().getName(), rect(box), "obstruction")

# Macros' obstructions and pins, ports
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    transform = inst.getTransform()
    for box in master.getObstructions():
        if box.getTechLayer() is None or box.getTechLayer().getName() not in shapes:
            continue
        add_shape(box.getTechLayer().getName(), placed(transform, box), "obstruction")
    for iterm in inst.getITerms():
        owner = iterm.getNet().getName() if iterm.getNet() else "unconnected"
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None:
                    continue
                add_shape(box.getTechLayer().getName(), placed(transform, box), owner)
for bterm in block.getBTerms():
    owner = bterm.getNet().getName() if bterm.getNet() else "unconnected"
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            add_shape(box.getTechLayer().getName(), rect(box), owner)

# Wires already drawn
routed_nets = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    routed_nets += 1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = path_shape.point.x(), path_shape.point.y()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        add_shape(layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()), net.getName())
            else:
                add_shape(shape.getTechLayer().getName(), rect(shape), net.getName())
print(f"trunk: {level}, {routed_nets} nets already routed")

# Trunk nets, found as the sign-off rules report finds them
trunk = {}
for port_name in ("clk_core", "clk_ring", "clk_wc"):
    bterm = block.findBTerm(port_name)
    if bterm is None:
        continue
    net = bterm.getNet()
    while net is not None:
        trunk[net.getName()] = net
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        net = None
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("sg13g2_buf"):
            net = loads[0].getInst().findITerm("X").getNet()
if level == "abf":
    for name in ("u_engine0", "u_engine1", "u_engine2", "u_engine3"):
        net = block.findInst(name).findITerm("clk_core").getNet()
        while net is not None and len(net.getBTerms()) == 0:
            trunk[net.getName()] = net
            driver = net.getFirstOutput()
            inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()]
            if len(inputs) != 1:
                sys.exit(f"trunk: {driver.getInst().getName()} on the way to {name}/clk_core is not a buffer")
            net = inputs[0].getNet()
        trunk[net.getName()] = net
print(f"trunk: {len(trunk)} trunk nets")

# Landings: where a route meets a pin, on Metal4 or Metal5
# A landing is (layer, x, y, stack), where the stack is the via stack from
# Metal1 up to the landing or empty.
PAD = {"Metal2": (-um(0.105), -um(0.345), um(0.105), um(0.345)),
       "Metal3": (-um(0.345), -um(0.105), um(0.345), um(0.105))}


def via_boxes(via_name, x, y):
    for box in VIAS[via_name].getBoxes():
        layer = box.getTechLayer()
        if layer.getType() == "ROUTING":
            yield layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


def stack_shapes(x, y):
    out = []
    for via_name in ("Via1_XY", "Via2_YX", "Via3_XY"):
        out.extend(via_boxes(via_name, x, y))
    for layer_name, (dx1, dy1, dx2, dy2) in PAD.items():
        out.append((layer_name, (x + dx1, y + dy1, x + dx2, y + dy2)))
    return [item for item in out if item[0] != "Metal1"]


def landings(term, owner):
    found = []
    if isinstance(term, odb.dbBTerm):
        for bpin in term.getBPins():
            for box in bpin.getBoxes():
                layer_name = box.getTechLayer().getName()
                x1, y1, x2, y2 = rect(box)
                if layer_name == "Metal4":
                    for x in columns(x1 + WIDTH["Metal4"] // 2, x2 - WIDTH["Metal4"] // 2) or [(x1 + x2) // 2]:
                        found.append(("Metal4", x, (y1 + y2) // 2, False))
                elif layer_name == "Metal5":
                    for y in rows(ROW5_ORIGIN, ROW5_STEP, y1, y2) or [(y1 + y2) // 2]:
                        found.append(("Metal5", (x1 + x2) // 2, y, False))
        return found
    inst = term.getInst()
    transform = inst.getTransform()
    for mpin in term.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None:
                continue
            x1, y1, x2, y2 = placed(transform, box)
            if layer.getName() == "Metal1":
                for x in columns(x1 + um(0.145), x2 - um(0.145)):
                    for y in rows(ROW3_ORIGIN, ROW3_STEP, y1 + um(0.105), y2 - um(0.105)):
                        if all(is_free(name, box, owner, LAYERS[name].getSpacing()) for name, box in stack_shapes(x, y)):
                            found.append(("Metal4", x, y, True))
            elif layer.getName() == "Metal5":
                for y in rows(ROW5_ORIGIN, ROW5_STEP, y1, y2):
                    found.append(("Metal5", (x1 + x2) // 2, y, False, (x1, y1, x2, y2)))
    return found


def segment_box(kind, x1, y1, x2, y2):
    half = (STUB_WIDTH if kind == "stub4" else WIDTH[kind]) // 2
    return min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half


def approach(route, end):
    """The route as checked: a macro's pin lies inside the macro's own
    obstruction, so the last Metal5 run into it is checked only up to the
    pin's outer edge plus the spacing and half the width."""
    if len(end) < 5 or not route or route[-1][0] != "Metal5":
        return route
    layer_name, xs, ys, xe, ye = route[-1]
    px1, py1, px2, py2 = end[4]
    clear = SPACING["Metal5"] + WIDTH["Metal5"] // 2
    if xs > px2 + clear:
        return route[:-1] + [(layer_name, xs, ys, px2 + clear, ye)]
    if xs < px1 - clear:
        return route[:-1] + [(layer_name, xs, ys, px1 - clear, ye)]
    return route[:-1]


def route_free(route, owner):
    for layer_name, x1, y1, x2, y2 in route:
        if layer_name == "stub4" and (x1, y1) != (x2, y2):
            if not is_free("Metal4", segment_box(layer_name, x1, y1, x2, y2), owner, STUB_SPACING):
                return False
        elif layer_name in ("Metal4", "Metal5") and (x1, y1) != (x2, y2):
            if not is_free(layer_name, segment_box(layer_name, x1, y1, x2, y2), owner):
                return False
        elif layer_name == "via4":
            for name, box in via_boxes("Via4_YX", x1, y1):
                if not is_free(name, box, owner, LAYERS[name].getSpacing()):
                    return False
    return True


def track_rows(low, high):
    return rows(ROW5_ORIGIN, ROW5_STEP, low, high)


def taper(route, start, end):
    """The route with the Metal4 runs at via stacks drawn at the layer's
    own width where they are short."""
    out = list(route)
    for index, stacked in ((0, start[3]), (len(out) - 1, end[3])):
        item = out[index]
        if stacked and item[0] == "Metal4" and abs(item[4] - item[2]) + abs(item[3] - item[1]) <= STUB_LENGTH:
            out[index] = ("stub4",) + tuple(item[1:])
    return out


def find_route(start, end, owner):
    for tapered in (False, True):
        route = find_route_once(start, end, owner, tapered)
        if route is not None:
            return route
    return None


def find_route_once(start, end, owner, tapered):
    """Route from one landing to another; returns a list of segments and
    via4 marks in order, or None."""
    l0, x0, y0 = start[:3]
    l1, x1, y1 = end[:3]
    span = um(30.0)
    candidates = []
    # Metal4 down from the start, Metal5 across, Metal4 down to the end
    if l0 == "Metal5" and l1 == "Metal5":
        ys = [y0] if y0 == y1 else []
    elif l0 == "Metal5":
        ys = [y0]
    elif l1 == "Metal5":
        ys = [y1]
    else:
        ys = track_rows(min(y0, y1) - span, max(y0, y1) + span)
        # The long Metal4 run on the driver's side, so that no gate sees it
        # alone before Metal5 joins the driver
        ys.sort(key=lambda y: (abs(y - y1) + abs(y - y0), abs(y - y1)))
    for yt in ys:
        route = []
        if l0 == "Metal4":
            route += [("Metal4", x0, y0, x0, yt), ("via4", x0, yt, x0, yt)]
        route += [("Metal5", x0, yt, x1, yt)]
        if l1 == "Metal4":
            route += [("via4", x1, yt, x1, yt), ("Metal4", x1, yt, x1, y1)]
        candidates.append(route)
        if len(candidates) > 400:
            break
    for route in candidates:
        if tapered:
            route = taper(route, start, end)
        if route_free(approach(route, end), owner):
            return route
    # Metal5 off the start's row, Metal4 across on a free column, Metal5 in
    # to the end's row
    ys0 = [y0] if l0 == "Metal5" else sorted(track_rows(y0 - span, y0 + span), key=lambda y: abs(y - y0))[:40]
    ys1 = [y1] if l1 == "Metal5" else sorted(track_rows(y1 - span, y1 + span), key=lambda y: abs(y - y1))[:40]
    xs = sorted(columns(min(x0, x1) - span, max(x0, x1) + span), key=lambda x: abs(x - x1) + abs(x - x0))[:200]
    for xm in xs:
        for ya in ys0:
            head = []
            if l0 == "Metal4":
                head += [("Metal4", x0, y0, x0, ya), ("via4", x0, ya, x0, ya)]
            head += [("Metal5", x0, ya, xm, ya), ("via4", xm, ya, xm, ya)]
            if tapered:
                head = taper(head, start, ("Metal4", 0, 0, False))
            if not route_free(head, owner):
                continue
            for yb in ys1:
                tail = [("Metal4", xm, ya, xm, yb), ("via4", xm, yb, xm, yb), ("Metal5", xm, yb, x1, yb)]
                if l1 == "Metal4":
                    tail += [("via4", x1, yb, x1, yb), ("Metal4", x1, yb, x1, y1)]
                if tapered:
                    tail = taper(tail, ("Metal4", 0, 0, False), end)
                if route_free(approach(tail, end), owner):
                    return head + tail
    return None


def route_shapes(route):
    for item in route:
        if item[0] == "via4":
            yield from via_boxes("Via4_YX", item[1], item[2])
        elif (item[1], item[2]) != (item[3], item[4]):
            yield ("Metal4" if item[0] == "stub4" else item[0]), segment_box(*item)


def pin_name(term):
    if isinstance(term, odb.dbBTerm):
        return term.getName()
    return f"{term.getInst().getName()}/{term.getMTerm().getName()}"


# Reserve a landing at every trunk pin first
# A route then keeps clear of every other pin's via stack: the long Metal4
# run down to a buffer's input otherwise crosses that buffer's output pin
# and leaves it no room for its own stack.
def pin_key(term):
    return ("port", term.getName()) if isinstance(term, odb.dbBTerm) else (term.getInst().getName(), term.getMTerm().getName())


reserved = {}
bare = []
for name, net in trunk.items():
    terms = list(net.getBTerms()) + [iterm for iterm in net.getITerms() if iterm.isOutputSignal() or iterm.isInputSignal()]
    for term in terms:
        found = landings(term, name)
        if not found:
            bare.append(f"{pin_name(term)} of {name}")
            continue
        pick = found[len(found) // 2]
        reserved[pin_key(term)] = pick
        if pick[3]:
            for layer_name, box in stack_shapes(pick[1], pick[2]):
                add_shape(layer_name, box, name)
if bare:
    sys.exit(f"trunk: no free landing at {', '.join(bare)}")

# Route each net from its driver to each load
routes = {}
failures = []


def fail(message):
    failures.append(message)
    print(message)


for name, net in trunk.items():
    drivers = list(net.getBTerms()) + [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(drivers) != 1 or not loads:
        sys.exit(f"trunk: {name} has {len(drivers)} drivers and {len(loads)} loads")
    starts = [reserved[pin_key(drivers[0])]]
    load_landings = [(load, [reserved[pin_key(load)]]) for load in loads]
    chosen = None
    blocked[0] = None
    for start in starts[:60]:
        legs = []
        for load, ends in load_landings:
            ends = sorted(ends, key=lambda end: abs(end[1] - start[1]) + abs(end[2] - start[2]))
            for end in ends[:20]:
                route = find_route(start, end, name)
                if route is not None:
                    legs.append((end, route))
                    break
            else:
                break
        if len(legs) == len(loads):
            chosen = (start, legs)
            break
    if chosen is None:
        where = ""
        if blocked[0] is not None:
            layer_name, shape = blocked[0]
            where = (f", last blocked on {layer_name} by {shape[4]} at ({shape[0] / dbu:.2f} {shape[1] / dbu:.2f})"
                     f" ({shape[2] / dbu:.2f} {shape[3] / dbu:.2f})")
        fail(f"trunk: no route for {name} from {pin_name(drivers[0])} at "
             f"({starts[0][1] / dbu:.2f} {starts[0][2] / dbu:.2f}){where}")
        continue
    start, legs = chosen
    routes[name] = chosen
    if start[3]:
        for layer_name, box in stack_shapes(start[1], start[2]):
            add_shape(layer_name, box, name)
    for end, route in legs:
        if end[3]:
            for layer_name, box in stack_shapes(end[1], end[2]):
                add_shape(layer_name, box, name)
        for layer_name, box in route_shapes(route):
            add_shape(layer_name, box, name)
    length = sum(abs(item[3] - item[1]) + abs(item[4] - item[2]) for _, route in legs for item in route if item[0] != "via4")
    print(f"trunk: {name:28s} {len(loads)} loads, {length / dbu:8.1f} um on Metal4 and Metal5")

if failures:
    sys.exit(f"trunk: {len(failures)} trunk nets not routed")

# Write the wires
# Each wire, via and pad is a path of its own, as the detailed router writes
# its wires; the wires of the rule's width carry the rule. The wires are
# fixed: drawn as routed, the detailed router took up part of clk_wc's wire
# beside its buffer's input and left the net open (DRT-0206, on the top's
# tree of this stage's first version).
wire_type = "FIXED"


def write_stack(encoder, x, y):
    for via_name, layer_name in (("Via1_XY", "Metal1"), ("Via2_YX", "Metal2"), ("Via3_XY", "Metal3")):
        encoder.newPath(LAYERS[layer_name], wire_type)
        encoder.addPoint(x, y)
        encoder.addTechVia(VIAS[via_name])
    for layer_name in ("Metal2", "Metal3"):
        encoder.newPath(LAYERS[layer_name], wire_type)
        encoder.addPoint(x, y)
        encoder.addRect(*PAD[layer_name])


for name, (start, legs) in routes.items():
    net = trunk[name]
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    if start[3]:
        write_stack(encoder, start[1], start[2])

    # Write a stretch that several legs share once
    # Every leg starts at the driver's landing, and a via written twice is a
    # cut short to the router's checker (three on the top of signoff-top-20).
    written = set()
    for end, route in legs:
        if end[3]:
            write_stack(encoder, end[1], end[2])
        for item in route:
            if item in written:
                continue
            written.add(item)
            kind, x1, y1, x2, y2 = item
            if kind == "via4":
                encoder.newPath(LAYERS["Metal4"], wire_type)
                encoder.addPoint(x1, y1)
                encoder.addTechVia(VIAS["Via4_YX"])
            elif (x1, y1) != (x2, y2):
                if kind == "stub4":
                    encoder.newPath(LAYERS["Metal4"], wire_type)
                else:
                    encoder.newPath(LAYERS[kind], wire_type, RULE.getLayerRule(LAYERS[kind]))
                encoder.addPoint(x1, y1)
                encoder.addPoint(x2, y2)
    encoder.end()

odb.write_db(db, out_db)
print(f"trunk: wrote {out_db}")
