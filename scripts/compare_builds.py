#!/usr/bin/env python3
"""Compare two builds stage by stage"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

# Databases of each level in the order the flow writes them
STAGES = ["synth/1_2_yosys.v", "floorplan.odb", "pdn.odb", "place.odb", "cts.odb", "groute.odb", "trunk.odb",
          "route.odb", "route.spef", "eco.odb", "eco2.odb", "eco3.odb", "final.odb", "final.def", "final_slow.spef",
          "final_unfilled.gds", "final.gds"]
VIEWS = ["views/abf_engine.lef", "views/abf_engine_slow.lib", "views/abf_engine_typ.lib", "views/abf_engine_fast.lib"]
TOP_STAGES = STAGES[:STAGES.index("final.odb")] + ["clock_leaves.odb"] + STAGES[STAGES.index("final.odb"):]
LEVELS = {"abf_engine": STAGES + VIEWS, "abf": TOP_STAGES}


# Yosys writes each cell's source path, the checkout's folder included, into
# the netlist's attributes, and the floorplan reads the netlist without them.
SOURCE_ATTRIBUTE = re.compile(rb"\(\* src = \"[^\"]*\" \*\)")

# The extractor writes the time of day into each SPEF's header.
SPEF_DATE = re.compile(rb"^\*DATE \"[^\"]*\"$", re.MULTILINE)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        if path.suffix == ".v":
            hasher.update(SOURCE_ATTRIBUTE.sub(b"", handle.read()))
        elif path.suffix == ".spef":
            hasher.update(SPEF_DATE.sub(b"", handle.read(), count=1))
        else:
            for block in iter(lambda: handle.read(1 << 22), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", type=Path, help="build folder")
    parser.add_argument("second", type=Path, help="build folder")
    options = parser.parse_args()

    failed = False
    for level, names in LEVELS.items():
        first_difference = None
        missing_stages = 0
        for name in names:
            paths = [options.first / level / name, options.second / level / name]
            missing = [str(path) for path in paths if not path.is_file()]
            if missing:
                print(f"compare: {level} {name}: missing {', '.join(missing)}", flush=True)
                missing_stages += 1
                failed = True
                continue
            sums = [digest(path) for path in paths]
            same = sums[0] == sums[1]
            print(f"compare: {level} {name:28} {'equal' if same else 'DIFFERS'} {sums[0][:16]} {sums[1][:16]}", flush=True)
            if not same and first_difference is None:
                first_difference = name
        if missing_stages:
            first = f", first difference in {first_difference}" if first_difference else ""
            print(f"compare: {level}: {missing_stages} of {len(names)} stages missing{first}")
        elif first_difference is None:
            print(f"compare: {level}: every stage equal")
        else:
            print(f"compare: {level}: first difference in {first_difference}")
            failed = True
    print(f"compare: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
