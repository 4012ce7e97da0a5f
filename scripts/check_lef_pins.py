#!/usr/bin/env python3
# LEF abstract against GDS pins

import argparse
import os
import re
import sys

import klayout.db as db

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def parse_args():
    parser = argparse.ArgumentParser(description="Compare a LEF abstract's pins with the pins and labels of its GDS.")
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--cell", required=True, help="top cell and macro name")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    parser.add_argument("--map", default=os.path.join(platform, "sg13g2.map"))
    parser.add_argument("--tech-lef", default=os.path.join(platform, "lef", "sg13g2_tech.lef"))
    parser.add_argument("--rules", default="flow/tcl/rules.tcl")
    return parser.parse_args()


def fail(message):
    print(f"pins: ERROR {message}")
    sys.exit(1)


# Read the pin and label layers of each metal from the stream map
def read_layer_map(path):
    pins = {}
    labels = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0].startswith("#"):
                continue
            name, purpose, number, datatype = fields
            if name in LAYERS and purpose == "PIN,LEFPIN":
                pins[name] = (int(number), int(datatype))
            if name == "NAME" and purpose.endswith("/PIN") and purpose[:-4] in LAYERS:
                labels[purpose[:-4]] = (int(number), int(datatype))
    for layer in LAYERS:
        if layer not in pins or layer not in labels:
            fail(f"{path} gives no pin or label layer for {layer}")
    return pins, labels


# Read the reserved Metal5 grid and the spacing a chip wire keeps
def read_reserved_grid(rules_path, tech_lef_path):
    with open(rules_path) as handle:
        text = handle.read()
    grid = {}
    for name in ("rules_m5_offset", "rules_m5_pitch", "rules_reserved_every", "rules_reserved_width"):
        match = re.search(rf"^set {name} (\S+)$", text, re.M)
        if not match:
            fail(f"{name} not found in {rules_path}")
        grid[name] = float(match.group(1))
    with open(tech_lef_path) as handle:
        tech = handle.read()
    match = re.search(r"^LAYER Metal5\b(.*?)^END Metal5", tech, re.M | re.S)
    if not match:
        fail(f"Metal5 not found in {tech_lef_path}")
    spacing = re.search(r"SPACINGTABLE.*?WIDTH\s+0\.0+\s+([\d.]+)", match.group(1), re.S)
    if not spacing:
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", match.group(1), re.M)
    if not spacing:
        fail(f"no Metal5 spacing in {tech_lef_path}")
    step = grid["rules_m5_pitch"] * grid["rules_reserved_every"]
    keepout = grid["rules_reserved_width"] / 2 + float(spacing.group(1))
    return grid["rules_m5_offset"], step, keepout


# Read the macro's pins and obstructions, in database units
def read_lef(path, cell, dbu):
    pins = {}
    obstructions = {}
    size = None
    macro = None
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = words[1]
            elif macro != cell:
                continue
            elif keyword == "SIZE":
                size = (round(float(words[1]) / dbu), round(float(words[3]) / dbu))
            elif keyword == "PIN":
                pin = words[1]
                section = "pin"
                pins[pin] = {"use": "SIGNAL", "rects": []}
            elif keyword == "USE" and section == "pin":
                pins[pin]["use"] = words[1]
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = db.Box(*[round(float(value) / dbu) for value in words[1:5]])
                if section == "pin":
                    pins[pin]["rects"].append((layer, box))
                elif section == "obs":
                    obstructions.setdefault(layer, []).append(box)
                else:
                    fail(f"{path}:{number}: RECT outside a pin or obstruction")
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                section = None
                pin = None
            elif keyword == "END" and len(words) == 1 and section == "obs":
                section = None
    if size is None:
        fail(f"{path} holds no macro {cell}")
    return size, pins, obstructions


# Read the top cell's pin shapes by label
def read_gds(path, cell_name, pin_layers, label_layers):
    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    layout = db.Layout()
    indexes = {}
    for layer in LAYERS:
        for kind, (number, datatype) in (("pin", pin_layers[layer]), ("label", label_layers[layer])):
            info = db.LayerInfo(number, datatype)
            options.layer_map.map(info, layout.layer(info))
            indexes[(layer, kind)] = layout.layer(info)
    strap_info = db.LayerInfo(pin_layers["TopMetal1"][0], 0)
    options.layer_map.map(strap_info, layout.layer(strap_info))
    print(f"pins: reading {path}", flush=True)
    layout.read(path, options)
    cell = layout.cell(cell_name)
    if cell is None:
        fail(f"{path} has no cell {cell_name}")
    pins = {}
    unlabelled = []
    labels = 0
    for layer in LAYERS:
        region = db.Region(cell.shapes(indexes[(layer, "pin")]))
        points = [shape.text.trans.disp for shape in cell.shapes(indexes[(layer, "label")]).each() if shape.is_text()]
        unlabelled += [(layer, polygon.bbox()) for polygon in region.each() if not any(polygon.bbox().contains(point) for point in points)]
        for shape in cell.shapes(indexes[(layer, "label")]).each():
            if not shape.is_text():
                continue
            labels += 1
            point = shape.text.trans.disp
            touched = [box for box in region.each() if box.bbox().contains(point)]
            if not touched:
                fail(f"label {shape.text.string} on {layer} at {point} lies on no pin shape")
            pins.setdefault(shape.text.string, set()).update((layer, polygon.bbox()) for polygon in touched)
    straps = db.Region(cell.shapes(layout.layer(strap_info)))
    straps.merge()
    return layout.dbu, pins, unlabelled, labels, straps


def main():
    args = parse_args()
    pin_layers, label_layers = read_layer_map(args.map)
    offset, step, keepout = read_reserved_grid(args.rules, args.tech_lef)

    dbu, gds_pins, unlabelled, labels, straps = read_gds(args.gds, args.cell, pin_layers, label_layers)
    size, lef_pins, obstructions = read_lef(args.lef, args.cell, dbu)
    print(f"pins: {len(lef_pins)} pins in the abstract, {len(gds_pins)} labelled pins ({labels} labels, {len(unlabelled)} unlabelled pin shapes) in the GDS", flush=True)
    faults = []

    # Pins on both sides
    for name in sorted(set(gds_pins) - set(lef_pins)):
        faults.append(f"{name} is in the GDS but not in the abstract")
    for name in sorted(set(lef_pins) - set(gds_pins)):
        faults.append(f"{name} is in the abstract but not in the GDS")

    # Signal pins match shape for shape
    # A supply pin is written from every TopMetal1 strap, which the GDS draws
    # but labels only where the strap is a terminal, so each of its
    # rectangles must lie on drawn TopMetal1 and every labelled piece must
    # be among them.
    matched = 0
    for name, pin in sorted(lef_pins.items()):
        if name not in gds_pins:
            continue
        lef_shapes = set(pin["rects"])
        if pin["use"] in ("POWER", "GROUND"):
            for layer, box in pin["rects"]:
                if layer != "TopMetal1" or not (db.Region(box) - straps).is_empty():
                    faults.append(f"{name} {layer} {box} is not drawn in the GDS")
            for layer, box in gds_pins[name] - lef_shapes:
                if not any(lef_layer == layer and lef_box.contains(box.p1) and lef_box.contains(box.p2) for lef_layer, lef_box in lef_shapes):
                    faults.append(f"{name} {layer} {box} in the GDS is missing from the abstract")
        else:
            for layer, box in sorted(lef_shapes - gds_pins[name], key=str):
                faults.append(f"{name} {layer} {box} in the abstract has no GDS pin shape")
            for layer, box in sorted(gds_pins[name] - lef_shapes, key=str):
                faults.append(f"{name} {layer} {box} in the GDS is missing from the abstract")
        matched += 1

    # Unlabelled pin shapes belong to a supply strap of the abstract
    supply_shapes = [shape for pin in lef_pins.values() if pin["use"] in ("POWER", "GROUND") for shape in pin["rects"]]
    for layer, box in unlabelled:
        if not any(lef_layer == layer and lef_box.contains(box.p1) and lef_box.contains(box.p2) for lef_layer, lef_box in supply_shapes):
            faults.append(f"unlabelled GDS pin shape {layer} {box} lies on no supply pin of the abstract")
    print(f"pins: {matched} pins and {len(unlabelled)} unlabelled pin shapes compared", flush=True)

    # Reserved Metal5 tracks free of abstract shapes
    shapes = [("obstruction", box) for box in obstructions.get("Metal5", [])]
    shapes += [(name, box) for name, pin in lef_pins.items() for layer, box in pin["rects"] if layer == "Metal5"]
    if "Metal5" not in obstructions:
        faults.append("the abstract has no Metal5 obstruction")
    half = round(keepout / dbu)
    track = round(offset / dbu)
    pitch = round(step / dbu)
    tracks = 0
    while track - half < size[1]:
        band = db.Box(0, track - half, size[0], track + half)
        for owner, box in shapes:
            if box.overlaps(band):
                faults.append(f"{owner} Metal5 {box} lies within {keepout:.2f} um of the reserved track at {track * dbu:.2f} um")
        track += pitch
        tracks += 1
    print(f"pins: {tracks} reserved Metal5 tracks, {len(shapes)} Metal5 shapes of the abstract checked", flush=True)

    for fault in faults[:50]:
        print(f"pins: FAIL {fault}")
    if len(faults) > 50:
        print(f"pins: ... {len(faults) - 50} more")
    if faults:
        print(f"pins: FAIL {args.cell}: {len(faults)} faults")
        sys.exit(1)
    print(f"pins: PASS {args.cell}: {matched} pins match the GDS, no abstract shape on a reserved track")


if __name__ == "__main__":
    main()
