#!/usr/bin/env python3
# Covariance loop check on the RTL

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from check_common import Check  # noqa: E402

ENGINES = 4
LOOP_LIMIT = 7
LOOP_LINE = re.compile(r"^LOOP (\S+) words (\d+) longest (\d+) limit (\d+) errors (\d+)$")


check = Check("loop_check")


def main():
    parser = argparse.ArgumentParser(description="Run the top bench with the covariance loop check bound into every engine")
    parser.add_argument("--root", default=str(ROOT))
    parser.add_argument("--work", default=None)
    parser.add_argument("--tests", default="workload,long_ping")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    root = Path(arguments.root).resolve()
    work = Path(arguments.work).resolve() if arguments.work else root / "build" / "loop_check"

    # Check the tools and the kit
    if shutil.which("verilator") is None:
        check.fail("verilator not found on PATH")
    check.say(subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip())
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        check.fail("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"

    # Read the design's files and the bench
    design_path = root / "designs" / "abf.json"
    if not design_path.is_file():
        check.fail(f"missing {design_path}")
    design = json.loads(design_path.read_text())
    bench = design.get("bench") or {}
    sources = []
    for pattern in design["files"] + bench.get("files", []):
        matches = sorted(glob.glob(str(root / pattern)))
        if not matches:
            check.fail(f"{pattern} matches no file")
        sources += [Path(match) for match in matches]
    sources.append(root / "tb" / "abf_loop_check.sv")
    models = [kit / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in design.get("macros", []) if macro.startswith("RM_IHPSG13_")]
    models.append(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    models.append(root / "tb" / "models" / "clock_gates.v")
    for path in models + sources:
        if not path.is_file():
            check.fail(f"missing {path}")
    check.say(f"{len(sources)} source files and {len(models)} models from {design_path}")

    # Build the bench
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--top-module", bench["top"], "-I" + str(root / "tb"), "--Mdir", str(work / "obj"), "-o", "bench", "-j", str(arguments.jobs)]
    command += [str(path) for path in models + sources]
    check.say(f"building {bench['top']} with the loop check")
    returncode, text = check.run(command, work / "build.log", arguments.timeout, root)
    image = work / "obj" / "bench"
    if returncode != 0 or not image.is_file():
        check.fail(f"verilator exited with {returncode} (log {work / 'build.log'})")

    # Run each test and read the tally of every engine
    period = design["clocks"][0]["period_ns"]
    worst = 0
    for test in arguments.tests.split(","):
        check.say(f"running +test={test}")
        log = work / f"{test}.log"
        returncode, text = check.run([str(image), f"+test={test}", f"+period_ns={period}"], log, arguments.timeout, root)
        lines = text.splitlines()
        for line in lines:
            if "BENCH FAIL" in line or "%Error" in line:
                check.fail(f"+test={test}: {line.strip()}")
        if returncode != 0:
            check.fail(f"+test={test} exited with {returncode} (log {log})")
        if "BENCH PASS" not in lines:
            check.fail(f"+test={test} printed no BENCH PASS (log {log})")
        tallies = [LOOP_LINE.match(line.strip()) for line in lines if line.startswith("LOOP ")]
        if any(tally is None for tally in tallies):
            check.fail(f"+test={test}: a LOOP line could not be read (log {log})")
        if len(tallies) != ENGINES:
            check.fail(f"+test={test}: {len(tallies)} engines reported a loop tally, {ENGINES} expected")
        for tally in tallies:
            where, words, longest, limit, errors = tally.group(1), int(tally.group(2)), int(tally.group(3)), int(tally.group(4)), int(tally.group(5))
            if limit != LOOP_LIMIT:
                check.fail(f"{where} checks a limit of {limit} cycles, not {LOOP_LIMIT}")
            if words == 0:
                check.fail(f"+test={test}: {where} saw no covariance word written back")
            if errors or longest > LOOP_LIMIT:
                check.fail(f"+test={test}: {where} has {errors} errors, longest loop {longest} cycles")
            check.say(f"  {where}: {words} words written back, longest loop {longest} cycles")
            worst = max(worst, longest)

    check.say(f"PASS: every covariance word was written back within {worst} cycles of its read (limit {LOOP_LIMIT})")


if __name__ == "__main__":
    main()
