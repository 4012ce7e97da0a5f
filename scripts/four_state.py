#!/usr/bin/env python3
# Four-state reset check in Icarus

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import time
from pathlib import Path

from check_common import Check

ROOT = Path(__file__).resolve().parent.parent

# Icarus 13 rejects a variable index into the outer dimension of a packed
# two-dimensional array when another select follows it, on either side of an
# assignment. Each line below is rewritten in a copy into a form that selects
# the same bit, and a line that is no longer found is skipped.
REWRITES = [
    ("abf_snap_port.sv",
     "word_select[bit_index/8][word]",
     "1'(word_select[bit_index/8] >> word)"),
    ("abf_merge_filing.sv",
     "rows[index][2*index-2] = negative[index-1];",
     "rows[index] = (rows[index] & ~(53'd1 << (2*index-2))) | (53'(negative[index-1]) << (2*index-2));"),
]

# Icarus notes that it drops the conditional path delays of the kit's cell
# models and that some always_comb blocks wake on every bit of a vector.
# Neither changes a value in a zero-delay run, so these lines are not shown.
QUIET = re.compile(r"sorry: ifnone with an edge-sensitive path|sorry: constant selects in always_\* processes")


check = Check("four_state")


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of the top is unknown after reset")
    parser.add_argument("--design", default=str(ROOT / "designs" / "abf.json"))
    parser.add_argument("--work", default=str(ROOT / "build" / "four_state"))
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    # Check the tools and the kit
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            check.fail(f"{tool} not found on PATH")
    # Require Icarus 13, because Icarus 12 leaves the delayed signals of the
    # kit's timing checks undriven, and every gated clock would be unknown
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    match = re.search(r"Icarus Verilog version (\d+)\.", version)
    if not match:
        check.fail("iverilog -V gave no version")
    check.say(version.splitlines()[0])
    if int(match.group(1)) < 13:
        check.fail(f"Icarus {match.group(1)} found, 13 or later needed")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        check.fail("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    bench = ROOT / "scripts" / "four_state.sv"

    # Read the design's files
    design_path = Path(arguments.design)
    if not design_path.is_file():
        check.fail(f"missing {design_path}")
    design = json.loads(design_path.read_text())
    if design.get("top") != "abf":
        check.fail(f"{design_path} is not the top level abf")
    sources = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(str(ROOT / pattern)))
        if not matches:
            check.fail(f"{pattern} matches no file")
        sources += [Path(match) for match in matches]
    check.say(f"{len(sources)} RTL files from {design_path}")

    # Take the kit's SRAM and clock gate models where they lie
    models = []
    for macro in design.get("macros", []):
        if macro.startswith("RM_IHPSG13_"):
            models.append(kit / "sg13g2_sram" / "verilog" / f"{macro}.v")
    models.append(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    models.append(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v")
    models.append(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v")
    for path in models + [bench]:
        if not path.is_file():
            check.fail(f"missing {path}")

    # Copy the RTL and rewrite what Icarus cannot read
    work = Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    copies = work / "rtl"
    copies.mkdir(parents=True)
    names = set()
    for source in sources:
        if source.name in names:
            check.fail(f"two RTL files are named {source.name}")
        names.add(source.name)
        shutil.copy(source, copies / source.name)
    for name, old, new in REWRITES:
        path = copies / name
        if not path.is_file():
            continue
        text = path.read_text()
        count = text.count(old)
        if count:
            path.write_text(text.replace(old, new))
            check.say(f"rewrote {count} select in {name} for Icarus: {old}")

    # Compile
    image = work / "four_state.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", str(image), str(bench)]
    command += [str(copies / source.name) for source in sources] + [str(path) for path in models]
    check.say("compiling with iverilog -g2012")
    returncode, text = check.run(command, work / "compile.log", arguments.timeout, work)
    for line in text.splitlines():
        if not QUIET.search(line):
            print(line)
    if returncode != 0 or not image.is_file():
        check.fail(f"iverilog exited with {returncode} (log {work / 'compile.log'})")
    if "will not be driven" in text:
        check.fail("iverilog leaves delayed signals of the cell models undriven")

    # Simulate
    check.say("simulating")
    started = time.time()
    log = work / "sim.log"
    returncode, text = check.run(["vvp", "-n", str(image)], log, arguments.timeout, work)
    for line in text.splitlines():
        if line.startswith("four_state: "):
            print(line, flush=True)
    if returncode != 0:
        check.fail(f"vvp exited with {returncode} (log {log})")
    check.say(f"simulated in {time.time() - started:.0f} s")

    # Judge
    summary = re.search(r"^four_state: samples (\d+) unknown (\d+)$", text, re.M)
    if not summary:
        check.fail(f"no summary line in {log}")
    samples = int(summary.group(1))
    unknown = int(summary.group(2))
    if samples == 0:
        check.fail("no output was sampled")
    if unknown:
        check.fail(f"{unknown} unknown control bits in {samples} samples")
    check.say(f"PASS: {samples} samples of the control outputs after reset, none unknown")


if __name__ == "__main__":
    main()
