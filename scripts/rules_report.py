#!/usr/bin/env python3
"""Manufacturability rules report."""

import argparse
import os
import re
import signal
import subprocess
import sys
import threading
import xml.etree.ElementTree as ElementTree
from pathlib import Path

LEVELS = ["abf_engine", "abf"]
DENSITY_LINE = re.compile(r": (\w+)\s+Density % =\s*([0-9.]+)%\s*(.*)$")
LIMIT = re.compile(r"(Min|Max) = ([0-9.]+)%")

# TopMetal2 belongs to the chip, which draws and fills it, so a block is held
# only to its maximum density there.
CHIP_MINIMUM = {"TopMetal2": "TM2.c"}

# Fill layers of the GDS (layer, datatype)
METAL5_FILL = (67, 22)
TOPMETAL2 = [(134, 0), (134, 2), (134, 22)]

# Space from Metal5 fill to a minimum-width wire on a reserved track
# Fill boxes are at least 1 um wide, so the kit's space for wide metal holds.
FILL_TRACK_SPACE = 0.24


def run(command, environment, timeout, prefix, keep=lambda line: True):
    """Run a tool, print its lines as they come, and return them."""
    print(f"{prefix}: {' '.join(command)}", flush=True)
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               env=environment, start_new_session=True, errors="replace")
    expired = threading.Event()

    def stop():
        expired.set()
        os.killpg(process.pid, signal.SIGTERM)

    timer = threading.Timer(timeout, stop)
    timer.start()
    lines = []
    for line in process.stdout:
        line = line.rstrip("\n")
        lines.append(line)
        if keep(line):
            print(f"  {line}", flush=True)
    process.wait()
    timer.cancel()
    if expired.is_set():
        raise SystemExit(f"{prefix}: timed out after {timeout} s")
    return process.returncode, lines


def layout_rules(level, options):
    """Check trunk layers, padding and reserved tracks on the level's layout."""
    report = options.out / f"rules_{level}.rpt"
    environment = dict(os.environ, LEVEL=level, RULES_REPORT=str(report))
    command = options.openroad + ["-no_init", "-threads", str(options.threads), "-exit", "scripts/rules_report.tcl"]
    status, lines = run(command, environment, options.timeout, f"rules {level}",
                        keep=lambda line: line.startswith(("rules:", "[ERROR", "Error")))
    results = [line for line in lines if re.match(r"rules: (PASS|FAIL) ", line)]
    if len(results) != 3:
        raise SystemExit(f"rules {level}: the layout check ended early (exit {status}, {len(results)} of 3 results)")
    return [line.split()[2] for line in results if line.split()[1] == "FAIL"]


def density(level, options):
    """Run the kit's density deck on the level's GDS, which holds its fill."""
    gds = Path(f"build/{level}/final.gds")
    if not gds.is_file():
        raise SystemExit(f"density {level}: {gds} is missing")
    deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
    run_dir = (options.out / f"density_{level}").resolve()
    run_dir.mkdir(parents=True, exist_ok=True)
    for stale in run_dir.glob("*.lyrdb"):
        stale.unlink()
    command = [os.environ.get("PYTHON_EXE", sys.executable), str(deck), f"--path={gds}", f"--topcell={level}",
               "--density_only", f"--density_thr={options.threads}", f"--run_dir={run_dir}"]
    status, lines = run(command, dict(os.environ), options.timeout, f"density {level}",
                        keep=lambda line: "Executing rule" in line or "Density %" in line or "rror" in line)
    # The deck exits 1 when it finds violations, so only an exit without its
    # verdict line is a failure to run.
    verdict = any("Violations were detected" in line for line in lines)
    if status and not verdict:
        raise SystemExit(f"density {level}: the deck failed (exit {status})")

    # Judge each layer's density against the deck's limits
    rows = []
    for line in lines:
        match = DENSITY_LINE.search(line)
        if match:
            limits = dict((kind, float(value)) for kind, value in LIMIT.findall(match.group(3)))
            value = float(match.group(2))
            minimum = 0.0 if match.group(1) in CHIP_MINIMUM else limits.get("Min", 0.0)
            passed = minimum <= value <= limits.get("Max", 100.0)
            rows.append((match.group(1), value, limits, passed))
    if not rows:
        raise SystemExit(f"density {level}: no layer densities in the deck's output")

    # Count the marker database's windows
    databases = list(run_dir.glob("*.lyrdb"))
    if len(databases) != 1:
        raise SystemExit(f"density {level}: expected one marker database in {run_dir}, found {len(databases)}")
    markers = {}
    for item in ElementTree.parse(databases[0]).getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        if category not in CHIP_MINIMUM.values():
            markers[category] = markers.get(category, 0) + 1

    report = [f"density {level}: {gds}", f"{'layer':10} {'density':>8}  {'limits':18} result"]
    for name, value, limits, passed in rows:
        bounds = " ".join(f"{kind.lower()} {limit:.1f}%" for kind, limit in sorted(limits.items(), reverse=True))
        note = " (minimum left to the chip)" if name in CHIP_MINIMUM else ""
        report.append(f"{name:10} {value:7.2f}%  {bounds:18} {'PASS' if passed else 'FAIL'}{note}")
    for category, count in sorted(markers.items()):
        report.append(f"marker {category}: {count}")
    failures = [f"density_{name}" for name, _, _, passed in rows if not passed]
    failures += [f"density_{category}" for category in markers]
    print("\n".join(report))
    with open(options.out / f"rules_{level}.rpt", "a") as handle:
        handle.write("\n".join(report) + "\n")
    return failures


def fill_rules(level, options):
    """Check the fill of the level's GDS: Metal5 fill off the reserved tracks, nothing on TopMetal2."""
    import klayout.db as db

    sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
    from fill import read_reserved_grid

    gds = Path(f"build/{level}/final.gds")
    if not gds.is_file():
        raise SystemExit(f"fill {level}: {gds} is missing")
    tracks = read_reserved_grid("flow/tcl/rules.tcl")
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(level)
    if top is None:
        raise SystemExit(f"fill {level}: no cell {level} in {gds}")
    dbu = layout.dbu

    # Mark each reserved track with the fill's space on both sides
    die = top.bbox()
    step = tracks["m5_pitch"] * tracks["reserved_every"]
    reach = tracks["reserved_width"] / 2.0 + FILL_TRACK_SPACE
    bands = db.Region()
    y = tracks["m5_offset"]
    while y < die.top * dbu:
        bands.insert(db.Box(die.left, int(round((y - reach) / dbu)) + 1, die.right, int(round((y + reach) / dbu)) - 1))
        y += step

    # The level's own Metal5 fill lies in its top cell
    fill = db.Region(top.shapes(layout.layer(*METAL5_FILL)))
    close = fill.interacting(bands)
    topmetal2 = 0
    for key in TOPMETAL2:
        index = layout.find_layer(*key)
        if index is not None:
            topmetal2 += db.Region(top.begin_shapes_rec(index)).count()
    report = [f"fill {level}: {gds}",
              f"metal5 fill: {fill.count()} boxes, {close.count()} within {FILL_TRACK_SPACE} um of one of "
              f"{bands.count()} reserved tracks",
              f"topmetal2: {topmetal2} shapes"]
    for box in list(close.each())[:10]:
        report.append(f"  near a reserved track: {box.bbox().to_dtype(dbu)}")
    print("\n".join(report), flush=True)
    with open(options.out / f"rules_{level}.rpt", "a") as handle:
        handle.write("\n".join(report) + "\n")
    failures = []
    if fill.is_empty() or close.count():
        failures.append("fill_tracks")
    if topmetal2:
        failures.append("fill_topmetal2")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", default=LEVELS)
    parser.add_argument("--density", nargs="*", default=["abf_engine"], help="levels whose GDS gets the density deck")
    parser.add_argument("--out", type=Path, default=Path("build/rules"))
    parser.add_argument("--openroad", default="openroad", type=str.split)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)

    # Check each level
    failed = {}
    for level in options.levels:
        try:
            failed[level] = layout_rules(level, options)
            failed[level] += fill_rules(level, options)
            if level in options.density:
                failed[level] += density(level, options)
        except SystemExit as error:
            print(error, flush=True)
            failed[level] = ["could not run"]

    # End each level's report with its verdict, which the hand-off reads
    # A report cut short by a tool that could not run says so, and no
    # verdict line stands in a report that this run did not finish.
    print()
    for level, failures in failed.items():
        verdict = f"rules report {level}: {'FAIL ' + ', '.join(failures) if failures else 'PASS'}"
        with open(options.out / f"rules_{level}.rpt", "a") as handle:
            handle.write(verdict + "\n")
        print(f"{verdict}, report in {options.out}/rules_{level}.rpt")
    return 1 if any(failed.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
