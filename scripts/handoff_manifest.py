#!/usr/bin/env python3
# Hand-off manifest

import argparse
import csv
import hashlib
import os
import re
import sys

LEVELS = ("abf_engine", "abf")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")

# View of each file name, with its corner or mode
VIEWS = [
    (r"{level}\.gds", "gds", None),
    (r"{level}\.lef", "lef", None),
    (r"{level}\.v", "netlist", None),
    (r"{level}_pg\.v", "netlist with supplies", None),
    (r"{level}_(slow|typ|fast)\.lib", "liberty", 1),
    (r"{level}_(slow|typ|fast)\.spef", "spef", 1),
    (r"{level}_(func|shift)\.sdc", "sdc", 1),
    (r"{level}_clocks_(slow|typ|fast)\.rpt", "clock report", 1),
    (r"{level}_rules\.rpt", "rules report", None),
    (r"{level}_pins\.rpt", "pin check", None),
]


def parse_args():
    parser = argparse.ArgumentParser(description="List every hand-off view with its size and SHA-256.")
    parser.add_argument("folder", help="hand-off folder with one subfolder for each level")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", action="append", default=[], help="LEVEL=RUN, the run of each level's layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    args = parse_args()
    runs = dict(item.split("=", 1) for item in args.run)
    rows = []
    faults = 0
    for level in LEVELS:
        folder = os.path.join(args.folder, level)
        if not os.path.isdir(folder):
            print(f"manifest: ERROR {folder} is missing")
            sys.exit(1)
        found = set()
        for name in sorted(os.listdir(folder)):
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                continue
            for pattern, view, group in VIEWS:
                match = re.fullmatch(pattern.format(level=level), name)
                if match:
                    variant = match.group(group) if group else ""
                    found.add((view, variant))
                    break
            else:
                print(f"manifest: ERROR {path} is no known view")
                faults += 1
                continue
            size = os.path.getsize(path)
            if size == 0:
                print(f"manifest: ERROR {path} is empty")
                faults += 1
            print(f"manifest: {level} {view} {variant} {size} bytes", flush=True)
            rows.append([level, view, variant, size, digest(path), args.commit, runs.get(level, ""), f"{level}/{name}"])

        # Every view of the level must be there
        expected = {(view, "") for _, view, group in VIEWS if group is None}
        expected |= {(view, corner) for view in ("liberty", "spef", "clock report") for corner in CORNERS}
        expected |= {("sdc", mode) for mode in MODES}
        for view, variant in sorted(expected - found):
            print(f"manifest: ERROR {level} has no {view} {variant}".rstrip())
            faults += 1
    if faults:
        print(f"manifest: FAIL, {faults} faults")
        sys.exit(1)

    with open(args.out + ".new", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["level", "view", "corner_or_mode", "bytes", "sha256", "commit", "run", "file"])
        writer.writerows(rows)
    os.replace(args.out + ".new", args.out)
    print(f"manifest: {len(rows)} views written to {args.out}")


if __name__ == "__main__":
    main()
