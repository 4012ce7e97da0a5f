#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shutil
import signal
import subprocess
import threading
import time
from pathlib import Path

from check_common import Check

ROOT = Path(__file__).resolve().parent.parent
MARGIN = 1024


check = Check("scan_flush")
fail = check.fail
say = check.say


# Run a tool and stop on a non-zero exit, giving the time it took
def run(command, log, timeout, cwd):
    started = time.time()
    returncode, text = check.run(command, log, timeout, cwd)
    if returncode != 0:
        print("\n".join(text.splitlines()[-15:]))
        fail(f"{command[0]} exited with {returncode} (log {log})")
    return time.time() - started


def read_netlist(path):
    text = Path(path).read_text()
    match = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
    if not match:
        fail(f"{path} holds no module")
    if len(re.findall(r"^module\s", text, re.M)) != 1:
        fail(f"{path} holds more than one module")
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", text, re.M):
        ports[name] = (direction, int(width) + 1 if width else 1)
    return match.group(1), ports, text


def count_cells(text, pattern):
    return len(re.findall(rf"^\s*{pattern}\s+\S+\s*\(", text, re.M))


def write_bench(path, name, ports, chains, shifts, longest):
    lines = ["module scan_flush_tb;", ""]
    lines.append("  logic clock = 1'b0;")
    lines.append(f"  logic [{chains - 1}:0] scan_in;")
    lines.append(f"  logic [{chains - 1}:0] scan_out;")
    lines.append(f"  logic [{chains - 1}:0] sent [{shifts}];")
    lines.append(f"  logic [{chains - 1}:0] seen [{shifts}];")
    lines.append(f"  logic [31:0] lfsr [{chains}];")
    lines.append("  int length;")
    lines.append("  int total;")
    lines.append("  int failures;")
    lines.append("")
    lines.append("  always #20 clock = ~clock;")
    lines.append("")
    connections = []
    for port, (direction, width) in sorted(ports.items()):
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif port.startswith("clk"):
            value = "clock"
        elif port.startswith("rst") and port.endswith("_n"):
            value = f"{width}'({'1' if width == 1 else '-1'})"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        else:
            value = f"{width}'(0)"
        connections.append(f"    .{port}({value})")
    lines.append(f"  {name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    for (int chain = 0; chain < {chains}; chain++)")
    lines.append("      lfsr[chain] = (32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1))) | 32'd1;")
    lines.append("    scan_in = '0;")
    lines.append("")
    lines.append("    // Shift a pseudo-random stream into every chain at once")
    lines.append(f"    for (int shift = 0; shift < {shifts}; shift++) begin")
    lines.append("      @(negedge clock);")
    lines.append(f"      for (int chain = 0; chain < {chains}; chain++) begin")
    lines.append("        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};")
    lines.append("        scan_in[chain] = lfsr[chain][0];")
    lines.append("      end")
    lines.append("      sent[shift] = scan_in;")
    lines.append("      seen[shift] = scan_out;")
    lines.append(f"      if (shift % 4096 == 0) $display(\"scan_flush: shift %0d of {shifts}\", shift);")
    lines.append("    end")
    lines.append("")
    lines.append("    // Find each chain's delay and check every bit after it")
    lines.append("    total = 0;")
    lines.append("    failures = 0;")
    lines.append(f"    for (int chain = 0; chain < {chains}; chain++) begin")
    lines.append("      length = 0;")
    lines.append(f"      for (int delay = 1; delay <= {longest} && length == 0; delay++) begin")
    lines.append("        bit match;")
    lines.append("        match = 1'b1;")
    lines.append(f"        for (int shift = delay; shift < {shifts} && match; shift++)")
    lines.append("          if (seen[shift][chain] !== sent[shift - delay][chain])")
    lines.append("            match = 1'b0;")
    lines.append("        if (match)")
    lines.append("          length = delay;")
    lines.append("      end")
    lines.append("      if (length == 0) begin")
    lines.append("        $display(\"scan_flush: chain %0d broken\", chain);")
    lines.append("        failures++;")
    lines.append("      end else begin")
    lines.append("        $display(\"scan_flush: chain %0d length %0d\", chain, length);")
    lines.append("        total += length;")
    lines.append("      end")
    lines.append("    end")
    lines.append("    $display(\"scan_flush: total %0d failures %0d\", total, failures);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist", help="netlist of the level under test")
    parser.add_argument("--engine", help="engine netlist, for a top that instantiates abf_engine")
    parser.add_argument("--work", help="folder for the models, bench and logs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of the build and the run")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    # Check the tools and the kit
    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    match = re.match(r"Verilator (\d+)\.", version)
    if not match or int(match.group(1)) < 5:
        fail(f"Verilator 5 needed for --binary and --timing, found: {version.strip() or 'no version'}")
    say(version.strip())
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    liberty = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    gates = ROOT / "tb" / "models" / "clock_gates.v"
    for path in (liberty, gates):
        if not path.is_file():
            fail(f"missing {path}")

    # Read the netlists
    netlists = [Path(arguments.netlist).resolve()]
    if arguments.engine:
        netlists.append(Path(arguments.engine).resolve())
    for path in netlists:
        if not path.is_file():
            fail(f"missing netlist {path}")
    top, ports, text = read_netlist(netlists[0])
    say(f"top {top} from {netlists[0]}")
    for port in ("scan_en", "test_mode", "scan_in", "scan_out"):
        if port not in ports:
            fail(f"{top} has no port {port}")
    chains = ports["scan_in"][1]
    if ports["scan_out"][1] != chains:
        fail(f"{top} has {chains} scan inputs and {ports['scan_out'][1]} scan outputs")
    flops = count_cells(text, r"sg13g2_sdf\w+")
    say(f"{top}: {chains} chains, {flops} scan flops of its own")

    instances = count_cells(text, "abf_engine")
    if instances and not arguments.engine:
        fail(f"{top} instantiates abf_engine {instances} times: give its netlist with --engine")
    if arguments.engine:
        engine, _, engine_text = read_netlist(netlists[1])
        if engine != "abf_engine":
            fail(f"{netlists[1]} holds {engine}, not abf_engine")
        if instances == 0:
            fail(f"{top} does not instantiate abf_engine")
        engine_flops = count_cells(engine_text, r"sg13g2_sdf\w+")
        say(f"abf_engine: {instances} instances of {engine_flops} scan flops from {netlists[1]}")
        flops += instances * engine_flops
        text += engine_text
    if flops == 0:
        fail("the netlist holds no scan flop")

    # Find the kit's SRAM models
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\S+\s*\(", text, re.M)))
    sources = []
    for macro in macros:
        sources.append(kit / "sg13g2_sram" / "verilog" / f"{macro}.v")
    if macros:
        sources.append(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for path in sources:
        if not path.is_file():
            fail(f"missing SRAM model {path}")
    say(f"SRAM models: {', '.join(macros) if macros else 'none'}")

    work = Path(arguments.work).resolve() if arguments.work else ROOT / "build" / "scan_flush" / top
    work.mkdir(parents=True, exist_ok=True)

    # Make the cell models from Liberty
    cells = work / "cells.v"
    say(f"cell models from {liberty.name}")
    environment = dict(os.environ, TMPDIR="/tmp")
    command = ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        fail("yosys ran past 300 s")
    if result.returncode != 0 or not cells.is_file():
        print(result.stdout + result.stderr)
        fail("yosys could not write the cell models")

    # Write the bench
    shifts = flops + MARGIN
    bench = work / "scan_flush_tb.sv"
    write_bench(bench, top, ports, chains, shifts, flops)
    say(f"bench {bench}: {shifts} shifts, chains up to {flops} flops")

    # Build the simulator
    build = work / "obj"
    if build.exists():
        shutil.rmtree(build)
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--Mdir", str(build),
               "--top-module", "scan_flush_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "-Wno-LATCH", "-Wno-SPECIFYIGN",
               "--x-assign", "unique", "--x-initial", "unique", "-DFUNCTIONAL",
               "-CFLAGS", "-O1", "-o", "scan_flush_sim",
               str(bench), str(cells), str(gates)] + [str(path) for path in sources + netlists]
    say(f"verilator build with {arguments.jobs} jobs")
    seconds = run(command, work / "build.log", arguments.timeout, work)
    say(f"built in {seconds:.0f} s")

    # Run and read every chain's line
    # Every flop starts at a random value, so a chain that passes has
    # replaced its whole state with the pattern.
    say("shifting")
    simulation = work / "sim.log"
    command = [str(build / "scan_flush_sim"), "+verilator+rand+reset+2", "+verilator+seed+7"]
    started = time.time()
    with open(simulation, "w") as out:
        process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        watchdog = threading.Timer(arguments.timeout, os.killpg, (process.pid, signal.SIGKILL))
        watchdog.start()
        for line in process.stdout:
            out.write(line)
            if line.startswith("scan_flush: "):
                print(line, end="", flush=True)
        process.wait()
        watchdog.cancel()
    if time.time() - started >= arguments.timeout:
        fail(f"simulation ran past {arguments.timeout} s (log {simulation})")
    if process.returncode != 0:
        fail(f"simulation exited with {process.returncode} (log {simulation})")
    say(f"simulated in {time.time() - started:.0f} s")

    log = simulation.read_text(errors="replace")
    lengths = {}
    broken = []
    for line in log.splitlines():
        match = re.fullmatch(r"scan_flush: chain (\d+) length (\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
            continue
        match = re.fullmatch(r"scan_flush: chain (\d+) broken", line)
        if match:
            broken.append(int(match.group(1)))
    summary = re.search(r"^scan_flush: total (\d+) failures (\d+)$", log, re.M)
    if not summary:
        fail(f"no summary line in {simulation}")
    if len(lengths) + len(broken) != chains:
        fail(f"{len(lengths) + len(broken)} of {chains} chains reported")

    # Judge
    total = sum(lengths.values())
    if broken:
        fail(f"chains {', '.join(str(chain) for chain in sorted(broken))} return no pattern")
    if min(lengths.values()) < 1:
        fail("a chain has no flop")
    if total != flops:
        fail(f"the chains hold {total} flops, the netlist {flops} scan flops")
    say(f"PASS: {chains} chains, {total} flops, longest {max(lengths.values())}")


if __name__ == "__main__":
    main()
