#!/usr/bin/env python3
"""Metal fill in the engine's extraction and timing"""

import argparse
import os
import subprocess
import sys
import threading
import time

import klayout.db as db

from fill import BOUNDARY, FILLER, LAYERS

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SESSIONS = [("without", "slow"), ("without", "fast"), ("with", "slow"), ("with", "fast")]

# Reach of the fill counted as beside a wire
BESIDE = 1.0


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="abf_engine")
    parser.add_argument("--gds", help="filled GDS (default: build/LEVEL/final.gds)")
    parser.add_argument("--odb", help="routed database (default: build/LEVEL/final.odb)")
    parser.add_argument("--reference", help="the final stage's nominal extraction, which the run without "
                        "fill must repeat (default: build/LEVEL/final_typ.spef)")
    parser.add_argument("--out", default="build/fill_timing")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--cpus", help="cores for taskset (default: 0 to threads - 1)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each OpenROAD session")
    parser.add_argument("--sample", type=int, default=50, help="measure the fill beside every nth signal net")
    parser.add_argument("--report-only", action="store_true", help="compare the sessions of an earlier run")
    options = parser.parse_args()
    build = os.path.join("build", options.level)
    options.gds = options.gds or os.path.join(build, "final.gds")
    options.odb = options.odb or os.path.join(build, "final.odb")
    options.reference = options.reference or os.path.join(build, "final_typ.spef")
    options.cpus = options.cpus or f"0-{options.threads - 1}"
    return options


def fail(message):
    print(f"fill timing: {message}", flush=True)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def read_fill(path, level):
    """Read the top cell's fill boxes, per metal layer."""
    layout = db.Layout()
    layout.read(need(path))
    top = layout.cell(level)
    if top is None:
        fail(f"no cell {level} in {path}")
    if abs(layout.dbu - 0.001) > 1e-9:
        fail(f"{path} has a database unit of {layout.dbu} um, not 1 nm")
    boundary = top.bbox_per_layer(layout.layer(*BOUNDARY))
    if boundary.empty():
        fail(f"{path} has no boundary on {BOUNDARY}")
    shapes = {}
    for name in METALS:
        shapes[name] = top.shapes(layout.layer(LAYERS[name]["layer"], FILLER))
        odd = sum(1 for shape in shapes[name].each() if not shape.is_box())
        if shapes[name].is_empty():
            fail(f"{path} has no {name} fill")
        if odd:
            fail(f"{path} has {odd} {name} fill shapes that are no boxes")
    return layout, boundary, shapes


def run_session(options, variant, corner, boxes):
    """Run one OpenROAD session and stop on its failure."""
    folder = os.path.join(options.out, f"{variant}_{corner}")
    environment = dict(os.environ, LEVEL=options.level, CORNER=corner, FILL_OUT=folder,
                       FILL_ODB=options.odb, FILL_BOXES=boxes if variant == "with" else "",
                       FILL_SAMPLE=str(options.sample if (variant, corner) == ("without", "slow") else 0))
    command = ["taskset", "-c", options.cpus, options.openroad, "-no_init", "-threads", str(options.threads),
               "-exit", "flow/tcl/fill_timing.tcl"]
    print(f"fill timing: session {variant} fill at {corner}: {' '.join(command)}", flush=True)
    start = time.time()
    with open(os.path.join(options.out, f"{variant}_{corner}.log"), "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, start_new_session=True)
        timer = threading.Timer(options.timeout, process.kill)
        timer.start()
        errors = 0
        for line in process.stdout:
            log.write(line)
            if line.startswith(("fill timing:", "clock tree:", "clock slew:", "[ERROR", "Error")):
                print(f"  {line}", end="", flush=True)
            errors += line.startswith(("[ERROR", "Error"))
        code = process.wait()
        timer.cancel()
    if time.time() - start >= options.timeout:
        fail(f"session {variant} fill at {corner} ran past {options.timeout} s")
    if code or errors:
        fail(f"session {variant} fill at {corner} failed (exit {code}, {errors} errors)")
    if not os.path.isfile(os.path.join(folder, "clock_skew.rpt")):
        fail(f"session {variant} fill at {corner} ended without its last report")
    print(f"fill timing: session {variant} fill at {corner} took {time.time() - start:.0f} s", flush=True)


def read_pairs(path):
    """Read lines of a value and a name."""
    values = {}
    with open(need(path)) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                fail(f"{path}: unparsed line: {line.strip()}")
            values[fields[1]] = float(fields[0])
    return values


def read_keys(path):
    """Read lines of a name and a value."""
    values = {}
    with open(need(path)) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 2:
                fail(f"{path}: unparsed line: {line.strip()}")
            values[fields[0]] = fields[1:]
    return values


def read_limits(path):
    """Read a load or slew listing: ratio, value and limit of every pin."""
    rows = {}
    with open(need(path)) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path}: unparsed line: {line.strip()}")
            rows[fields[3]] = tuple(float(value) for value in fields[:3])
    if not rows:
        fail(f"{path} lists no pin")
    return rows


def read_spef_totals(path):
    """Read every net's total capacitance from a SPEF, in pF."""
    names = {}
    totals = {}
    unit = None
    with open(need(path)) as handle:
        section = None
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2]]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "net"
                fields = line.split()
                name = names.get(fields[1], fields[1])
                totals[name] = float(fields[2]) * unit
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
    if unit is None or not totals:
        fail(f"{path} has no capacitance unit or no net")
    return totals


def same_extraction(first, second):
    """Compare two SPEF files, leaving out their dates."""
    with open(need(first)) as one, open(need(second)) as two:
        for line_one, line_two in zip(one, two):
            if line_one != line_two and not (line_one.startswith("*DATE") and line_two.startswith("*DATE")):
                return False
        return one.read(1) == "" and two.read(1) == ""


def fill_beside(shapes, wires):
    """Measure the fill within reach of a net's wires on each layer and on the layers next to it."""
    beside = 0.0
    across = 0.0
    reach = int(BESIDE * 1000)
    for name, boxes in wires.items():
        index = METALS.index(name)
        wire_region = db.Region(boxes)
        wire_region.merge()
        grown = wire_region.sized(reach)
        near = db.Region()
        for box in boxes:
            for shape in shapes[name].each_touching(box.enlarged(reach, reach)):
                near.insert(shape.box)
        beside += (grown & near).area() * 1e-6
        for other in METALS[max(0, index - 1):index + 2]:
            if other == name:
                continue
            overlap = db.Region()
            for box in boxes:
                for shape in shapes[other].each_touching(box):
                    overlap.insert(shape.box)
            across += (wire_region & overlap).area() * 1e-6
    return beside, across


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    return lines


def main():
    options = parse_arguments()
    start = time.time()
    os.makedirs(options.out, exist_ok=True)
    boxes_path = os.path.join(options.out, "fill_boxes.txt")

    # Read the fill of the filled GDS
    layout, boundary, shapes = read_fill(options.gds, options.level)
    print(f"fill timing: read {options.gds} in {time.time() - start:.0f} s, die {boundary}", flush=True)
    for name in METALS:
        area = sum(shape.box.area() for shape in shapes[name].each()) * 1e-6
        print(f"fill timing: {name} {shapes[name].size()} fill boxes, {area:.0f} um2, "
              f"{100 * area / (boundary.area() * 1e-6):.2f}% of the die", flush=True)

    # Write the boxes for the OpenROAD sessions
    if not options.report_only:
        for variant, corner in SESSIONS:
            folder = os.path.join(options.out, f"{variant}_{corner}")
            for stale in os.listdir(folder) if os.path.isdir(folder) else []:
                os.remove(os.path.join(folder, stale))
        with open(boxes_path + ".partial", "w") as handle:
            handle.write(f"die {boundary.left} {boundary.bottom} {boundary.right} {boundary.top}\n")
            for name in METALS:
                for shape in shapes[name].each():
                    box = shape.box
                    handle.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
        os.replace(boxes_path + ".partial", boxes_path)
        print(f"fill timing: wrote {boxes_path}", flush=True)

        # Extract and time the layout without and with the fill
        need(options.odb)
        need(options.reference)
        for variant, corner in SESSIONS:
            run_session(options, variant, corner, os.path.abspath(boxes_path))

    folders = {key: os.path.join(options.out, f"{key[0]}_{key[1]}") for key in SESSIONS}
    report = []

    def say(text=""):
        print(f"fill timing: {text}" if text else "", flush=True)
        report.append(text)

    # Check that every box went in
    added = {name: int(values[0]) for name, values in read_keys(os.path.join(folders["with", "slow"], "fill.txt")).items()}
    expected = {name: shapes[name].size() for name in METALS}
    if added != expected:
        fail(f"the session with fill added {added}, the GDS holds {expected}")
    for corner in ("slow", "fast"):
        if os.path.getsize(os.path.join(folders["without", corner], "fill.txt")):
            fail(f"the session without fill at {corner} added fill")

    # Check that the extraction without fill is the final stage's own
    if not same_extraction(os.path.join(folders["without", "slow"], "extracted.spef"), options.reference):
        fail(f"the extraction without fill differs from {options.reference}")
    say(f"the extraction without fill repeats {options.reference} line for line")

    # Compare the capacitance of every signal net
    without = read_spef_totals(os.path.join(folders["without", "slow"], "extracted.spef"))
    filled = read_spef_totals(os.path.join(folders["with", "slow"], "extracted.spef"))
    if set(without) != set(filled):
        fail(f"the extractions hold different nets ({len(without)} and {len(filled)})")
    total_without = sum(without.values())
    total_with = sum(filled.values())
    changes = sorted(((filled[name] - without[name], name) for name in without), reverse=True)
    grew = sum(1 for change, _ in changes if change > 1e-7)
    shrank = sum(1 for change, _ in changes if change < -1e-7)
    say(f"nominal wire capacitance of {len(without)} signal nets: {total_without:.2f} pF without fill, "
        f"{total_with:.2f} pF with it ({total_with - total_without:+.2f} pF, "
        f"{100 * (total_with / total_without - 1):+.2f}%)")
    say(f"{grew} nets gain capacitance, {shrank} lose some, {len(without) - grew - shrank} are unchanged")
    relative = sorted((filled[name] - without[name]) / without[name] for name in without if without[name] >= 0.001)
    quantiles = ", ".join(f"{label} {100 * relative[min(len(relative) - 1, int(fraction * len(relative)))]:+.1f}%"
                          for label, fraction in (("median", 0.5), ("90%", 0.9), ("99%", 0.99), ("largest", 1.0)))
    say(f"change of the {len(relative)} nets of 1 fF or more: {quantiles}")
    say()
    rows = [[name, f"{1000 * without[name]:.2f}", f"{1000 * filled[name]:.2f}", f"{1000 * change:+.2f}",
             f"{100 * change / without[name]:+.1f}%" if without[name] else "-"] for change, name in changes[:10]]
    for line in table(rows, ["Net (largest gains)", "Without (fF)", "With (fF)", "Change (fF)", "Change"]):
        say(line)
    say()

    # Relate each sampled net's change to the fill beside it
    wires = {}
    with open(need(os.path.join(folders["without", "slow"], "sample_wires.txt"))) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 6 or fields[1] not in METALS:
                fail(f"sample_wires.txt: unparsed line: {line.strip()}")
            wires.setdefault(fields[0], {}).setdefault(fields[1], []).append(db.Box(*[int(value) for value in fields[2:]]))
    groups = {True: [], False: []}
    samples = []
    for name, layer_wires in wires.items():
        if name not in without or without[name] <= 0:
            continue
        beside, across = fill_beside(shapes, layer_wires)
        change = (filled[name] - without[name]) / without[name]
        groups[beside + across > 0].append(change)
        samples.append((beside + across, beside, across, name, change))
    if not groups[True] or not groups[False]:
        fail(f"the {len(samples)} sampled nets do not split into nets with and without fill beside them")
    for near, label in ((True, "with fill within"), (False, "without fill within")):
        values = sorted(groups[near])
        say(f"{len(values)} sampled nets {label} {BESIDE} um or above or below: capacitance change "
            f"median {100 * values[len(values) // 2]:+.2f}%, from {100 * values[0]:+.2f}% to {100 * values[-1]:+.2f}%")
    samples.sort(reverse=True)
    picks = samples[:5] + [sample for sample in samples if sample[0] == 0][:5]
    rows = [[name, f"{beside:.1f}", f"{across:.1f}", f"{1000 * without[name]:.2f}", f"{1000 * filled[name]:.2f}",
             f"{100 * change:+.2f}%"] for _, beside, across, name, change in picks]
    say()
    for line in table(rows, ["Sampled net", "Fill beside (um2)", "Fill above or below (um2)", "Without (fF)",
                             "With (fF)", "Change"]):
        say(line)
    say()

    # Compare setup and hold
    timing = {key: read_keys(os.path.join(folder, "timing.txt")) for key, folder in folders.items()}
    for corner in ("slow", "fast"):
        if timing["without", corner]["unannotated"] != timing["with", corner]["unannotated"]:
            fail(f"drivers without parasitics differ at {corner}")
    rows = []
    for check, corner in (("setup", "slow"), ("hold", "fast"), ("setup", "fast"), ("hold", "slow")):
        for measure in ("wns", "tns"):
            before = float(timing["without", corner][f"{check}_{measure}"][0])
            after = float(timing["with", corner][f"{check}_{measure}"][0])
            rows.append([f"{check} {measure.upper()} ({corner})", f"{before:.4f}", f"{after:.4f}", f"{after - before:+.4f}"])
    slack_changes = {}
    for check, corner in (("setup", "slow"), ("hold", "fast")):
        before = read_pairs(os.path.join(folders["without", corner], f"{check}_endpoints.txt"))
        after = read_pairs(os.path.join(folders["with", corner], f"{check}_endpoints.txt"))
        if set(before) != set(after):
            fail(f"{check} endpoints at {corner} differ without and with fill")
        slack_changes[check] = sorted((after[name] - before[name], name, before[name], after[name]) for name in before)
        worst = sorted(before, key=before.get)[:20]
        worst_after = sorted(after, key=after.get)[:20]
        for names, label in ((worst, "without"), (worst_after, "with")):
            say(f"worst 20 {check} endpoints at {corner} {label} fill")
            say()
            endpoint_rows = [[name, f"{before[name]:.4f}", f"{after[name]:.4f}", f"{after[name] - before[name]:+.4f}"]
                             for name in names]
            for line in table(endpoint_rows, ["Endpoint", "Without (ns)", "With (ns)", "Change (ns)"]):
                say(line)
            say()
        say(f"{check} at {corner}: {len(set(worst) & set(worst_after))} endpoints are among the worst 20 both "
            f"without and with fill")
        lost = slack_changes[check][0]
        gained = slack_changes[check][-1]
        say(f"{check} at {corner}: {len(before)} endpoints, largest loss {lost[0]:+.4f} ns at {lost[1]} "
            f"({lost[2]:.4f} to {lost[3]:.4f} ns), largest gain {gained[0]:+.4f} ns")
        below = [change for change, name, slack, _ in slack_changes[check] if slack < 0.5]
        if below:
            say(f"{check} at {corner}: {len(below)} endpoints under 0.5 ns of slack without fill, "
                f"worst change among them {min(below):+.4f} ns")
        say()
    for line in table(rows, ["Check", "Without (ns)", "With (ns)", "Change (ns)"]):
        say(line)
    say()

    # Compare loads and slews against their limits
    for check, unit in (("max_capacitance", "pF"), ("max_slew", "ns")):
        for corner in ("slow", "fast"):
            before = read_limits(os.path.join(folders["without", corner], f"{check}.txt"))
            after = read_limits(os.path.join(folders["with", corner], f"{check}.txt"))
            common = set(before) & set(after)
            worst = sorted(common, key=lambda name: -before[name][0])[:20 if corner == "slow" else 5]
            say(f"largest {check} ratios at {corner} without fill")
            say()
            limit_rows = [[name, f"{before[name][2]:.4f}", f"{before[name][1]:.4f}", f"{after[name][1]:.4f}",
                           f"{100 * before[name][0]:.1f}%", f"{100 * after[name][0]:.1f}%"] for name in worst]
            for line in table(limit_rows, ["Pin", f"Limit ({unit})", f"Without ({unit})", f"With ({unit})",
                                           "Without", "With"]):
                say(line)
            say()
            worst_after = max(after, key=lambda name: after[name][0])
            growth = max(common, key=lambda name: after[name][0] - before[name][0])
            relative = max((name for name in common if before[name][1] > 0),
                           key=lambda name: after[name][1] / before[name][1])
            say(f"{check} at {corner}: largest ratio {100 * max(value[0] for value in before.values()):.1f}% without fill, "
                f"{100 * after[worst_after][0]:.1f}% with it at {worst_after}")
            say(f"{check} at {corner}: largest rise {100 * (after[growth][0] - before[growth][0]):+.1f} points of the limit "
                f"at {growth} ({before[growth][1]:.4f} to {after[growth][1]:.4f} {unit}), largest relative rise "
                f"{100 * (after[relative][1] / before[relative][1] - 1):+.1f}% at {relative}")
            say(f"{check} at {corner}: {sum(1 for value in after.values() if value[0] > 1)} pins over the limit with fill")
            say()

    # Compare the clock tree
    rows = []
    for corner in ("slow", "fast"):
        values = {}
        for variant in ("without", "with"):
            tree = read_keys(os.path.join(folders[variant, corner], f"clock_tree_func_{corner}.txt"))
            early = float(tree["min_arrival"][0])
            late = float(tree["max_arrival"][0])
            values[variant] = (late, late - early)
        for index, label in ((0, "insertion"), (1, "skew")):
            rows.append([f"clk_core {label} ({corner})", f"{values['without'][index]:.4f}",
                         f"{values['with'][index]:.4f}", f"{values['with'][index] - values['without'][index]:+.4f}"])
    for line in table(rows, ["Clock tree", "Without (ns)", "With (ns)", "Change (ns)"]):
        say(line)
    say()

    with open(os.path.join(options.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"fill timing: wrote {os.path.join(options.out, 'summary.txt')} in {time.time() - start:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
