#!/usr/bin/env python3
"""Idle standard-cell power against full load, from the workload run's register activity."""

import hashlib
import json
import os
import re
import subprocess
import sys
import time

LIMIT_PCT = 15.0
PREFIX = "activity_tb.bench.dut."
IDLE_SETTLE_NS = 100.0
CORNERS = ("SS", "TT")


def fail(message):
    print(f"idle_power: FAIL, {message}", flush=True)
    sys.exit(1)


def run(command, log, environment=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    text = open(log).read()
    if result.returncode:
        fail(f"{os.path.basename(command[0])} exited with {result.returncode}, log in {log}:\n{text[-2000:]}")
    return text


def read_toggles(path):
    """Sum the rise and fall counts of every bit in a Verilator coverage file."""
    toggles = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# SystemC::Coverage"):
        fail(f"{path} is not a coverage file")
    for line in lines[1:]:
        match = re.match(r"^C '(.*)' (\d+)$", line)
        if not match:
            fail(f"unparsed line in {path}: {line[:100]}")
        fields = dict(re.findall(r"\x01([^\x02]+)\x02([^\x01]*)", "\x01" + match.group(1)))
        if fields.get("t") != "toggle":
            continue
        hierarchy = fields.get("h", "")
        point = fields.get("o", "")
        if not re.search(r":[01]->[01]$", point):
            fail(f"unparsed toggle point {point} in {path}")
        signal = point.rsplit(":", 1)[0]
        if "*" in hierarchy:
            continue
        if hierarchy + "." == PREFIX:
            key = signal
        elif hierarchy.startswith(PREFIX):
            key = hierarchy[len(PREFIX):] + "." + signal
        else:
            continue
        toggles[key] = toggles.get(key, 0) + int(match.group(2))
    if not toggles:
        fail(f"{path} holds no toggle counts of the design")
    return toggles


def main():
    database = sys.argv[1] if len(sys.argv) > 1 else "build/giske_tas/6_final.odb"
    work = os.path.join(os.environ.get("OWN_BUILD", "build/own_checks"), "idle_power")
    here = os.path.dirname(os.path.abspath(__file__))
    started = time.time()
    if not os.path.isfile(database):
        fail(f"cannot read {database}")
    reports = os.path.join(work, os.path.splitext(os.path.basename(database))[0])
    os.makedirs(reports, exist_ok=True)

    # Build the bench with toggle counting
    with open("design.json") as handle:
        design = json.load(handle)
    bench = design["bench"]["files"]
    if not bench or not bench[-1].endswith("giske_tas_tb.sv"):
        fail("design.json does not end its bench files with the bench top")
    sources = ([os.path.join(here, "sim", "scan_cells.sv")] + bench[:-1] + design["files"]
               + ["tb/models/fakeram7_64x256.sv", bench[-1], os.path.join(here, "sim", "activity_tb.sv"),
                  os.path.join(here, "sim", "activity_dpi.cpp")])
    digest = hashlib.sha256()
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    objects = os.path.join(work, "obj")
    binary = os.path.join(objects, "Vactivity_tb")
    stamp = os.path.join(work, "build.stamp")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        print("idle_power: bench unchanged, keeping the build", flush=True)
    else:
        print("idle_power: building the bench with toggle counting", flush=True)
        run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--timescale", "1ns/1ps", "--top-module", "activity_tb", "--coverage-toggle",
             "--coverage-max-width", "4096", "-Mdir", objects] + sources, os.path.join(work, "build.log"))
        with open(stamp, "w") as handle:
            handle.write(digest.hexdigest())

    # Find the windows
    # The load window runs between the first and last progress lines of the sustained phase,
    # and the idle window starts once the acknowledge of the last status read has settled.
    workload = ["+test=workload", f"+verilator+coverage+file+{os.path.join(work, 'whole.dat')}"]
    text = run([binary] + workload, os.path.join(work, "windows.log"))
    if "BENCH PASS" not in text:
        fail("the workload run did not pass, so its activity is not trusted")
    progress = [float(time_ns) for time_ns in re.findall(r"^\[\s*([\d.]+) ns\] workload: \d+ deltas accepted", text, re.M)]
    idle_start = re.search(r"^FIGURE idle_start_ns ([\d.]+)", text, re.M)
    idle_end = re.search(r"^FIGURE idle_end_ns ([\d.]+)", text, re.M)
    if len(progress) < 2 or not idle_start or not idle_end:
        fail("the workload run printed no sustained phase or no idle figures")
    bounds = [progress[0], progress[-1], float(idle_start.group(1)) + IDLE_SETTLE_NS, float(idle_end.group(1))]
    print(f"idle_power: load window {bounds[0]:.1f} to {bounds[1]:.1f} ns, idle window {bounds[2]:.1f} to {bounds[3]:.1f} ns",
          flush=True)

    # Count toggles and gate duty in each window
    prefix = os.path.join(work, "toggles")
    arguments = [f"+activity={prefix}"] + [f"+{name}={value}" for name, value in
                                            zip(("load_start", "load_end", "idle_start", "idle_end"), bounds)]
    text = run([binary] + workload + arguments, os.path.join(work, "activity.log"))
    if "BENCH PASS" not in text:
        fail("the workload run with activity capture did not pass")
    edges = {}
    for name, clk_edges, hclk_edges in re.findall(r"^window (\w+) [\d.]+ [\d.]+ (\d+) (\d+)", text, re.M):
        edges[name] = (int(clk_edges), int(hclk_edges))
    if sorted(edges) != ["idle", "load"] or not all(count[0] for count in edges.values()):
        fail("the activity run reported no window edges")
    gates = {}
    for name, *counts in re.findall(r"^gate (\S+) (\d+) (\d+) (\d+) (\d+)$", text, re.M):
        if not name.startswith(PREFIX) or not name.endswith(".duty"):
            fail(f"unparsed gate line for {name}")
        gates[name[len(PREFIX):-len(".duty")]] = [int(count) for count in counts]
    if not gates:
        fail("the activity run reported no clock gates")
    registers = {}
    for name, signal, *counts in re.findall(r"^register (\S+) (\w+) (\d+) (\d+)$", text, re.M):
        if not name.startswith(PREFIX) or not name.endswith(".stages"):
            fail(f"unparsed register line for {name}")
        registers[name[len(PREFIX):-len(".stages")] + "." + signal] = [int(count) for count in counts]

    # Write one activity table per window, in toggles per clk cycle
    for index, window in enumerate(("load", "idle")):
        toggles = read_toggles(f"{prefix}_{window}.dat")
        toggles.update({key: counts[index] for key, counts in registers.items()})
        clk_edges = edges[window][0]
        table = os.path.join(work, f"activity_{window}.txt")
        with open(table, "w") as handle:
            for key in sorted(toggles):
                handle.write(f"signal {key} {toggles[key] / clk_edges:.6g} 0.5\n")
            for key, counts in sorted(gates.items()):
                opened, own_edges = counts[2 * index], counts[2 * index + 1]
                # A leaf gate behind the closed activity gate sees no edge in idle, and stays shut
                if not own_edges and window == "load":
                    fail(f"gate {key} saw no clock edge in the load window")
                duty = 0.5 * opened / own_edges if own_edges else 0.0
                handle.write(f"gate {key} {2.0 * opened / clk_edges:.6g} {duty:.6g}\n")
        mean_duty = sum(counts[2 * index] / clk_edges for counts in gates.values()) / len(gates)
        print(f"idle_power: {window} window, {clk_edges} clk cycles, {len(toggles)} signal bits, "
              f"{len(gates)} clock gates open {100 * mean_duty:.1f}% of clk edges on average", flush=True)

    # Compute power at each corner
    processes = {}
    for corner in CORNERS:
        environment = dict(os.environ, CHECK_DB=database, POWER_CORNER=corner, ACTIVITY_DIR=work)
        log = open(os.path.join(reports, f"power_{corner}.log"), "w")
        processes[corner] = (subprocess.Popen(["openroad", "-no_init", "-exit", os.path.join(here, "idle_power.tcl")],
                                              stdout=log, stderr=subprocess.STDOUT, env=environment), log)
        print(f"idle_power: report_power at {corner}, log in {log.name}", flush=True)
    results = {}
    for corner, (process, log) in processes.items():
        process.wait()
        log.close()
        text = open(log.name).read()
        for line in text.splitlines():
            if line.startswith("idle_power:"):
                print(line, flush=True)
        if process.returncode:
            fail(f"openroad at {corner} exited with {process.returncode}, log in {log.name}")
        figures = dict(re.findall(r"^idle_power: \w+ result (\w+) ([-\d.eE+]+)$", text, re.M))
        needed = ("load_total", "idle_total", "idle_leakage")
        if not all(name in figures for name in needed):
            fail(f"no power figures in {log.name}")
        results[corner] = {name: float(figures[name]) for name in needed}

    failed = False
    for corner in CORNERS:
        figures = results[corner]
        if figures["load_total"] <= 0:
            fail(f"standard-cell power under load at {corner} is not positive")
        ratio = 100 * figures["idle_total"] / figures["load_total"]
        leakage = 100 * figures["idle_leakage"] / figures["idle_total"]
        failed |= ratio > LIMIT_PCT
        print(f"idle_power: {corner}: idle {1e3 * figures['idle_total']:.3f} mW against load "
              f"{1e3 * figures['load_total']:.3f} mW, {ratio:.1f}%, leakage {leakage:.1f}% of idle", flush=True)
    ratios = ", ".join(f"{corner} {100 * results[corner]['idle_total'] / results[corner]['load_total']:.1f}%"
                       for corner in CORNERS)
    print(f"idle_power: {'FAIL' if failed else 'PASS'}, idle standard-cell power {ratios} of full load, "
          f"limit {LIMIT_PCT:.0f}%, {time.time() - started:.0f} s", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
