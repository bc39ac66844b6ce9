#!/usr/bin/env python3
# ============================================================================
# compare_mutant.py : design and mutant compared at every output pin
# ============================================================================

import argparse
import csv
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------


def output_ports(path, module):
    text = Path(path).read_text()
    found = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(module), text, re.S | re.M)
    if not found:
        return None
    body = re.sub(r"//[^\n]*", "", found.group(1))
    ports = {}
    pattern = r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:signed\s+)?(\[[^\]]*\]\s*)?(\w+)"
    for match in re.finditer(pattern, body):
        width = 1
        if match.group(1):
            bounds = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*", match.group(1))
            if not bounds:
                sys.exit(f"FAIL compare: the width of {match.group(2)} in {path} is not a number")
            width = abs(int(bounds.group(1)) - int(bounds.group(2))) + 1
        ports.setdefault(match.group(2), width)
    return ports


def packages(files):
    return [name for name in files if re.search(r"^\s*package\s", Path(name).read_text(), re.M)]


def unique(names):
    kept = []
    for name in names:
        if name not in kept:
            kept.append(name)
    return kept


def mutant_row(run_folder, number):
    table = Path(run_folder) / "mutants" / "mutants.csv"
    if not table.is_file():
        sys.exit(f"FAIL compare: {table} is missing")
    with open(table, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["number"] == str(number):
                return row
    sys.exit(f"FAIL compare: no mutant {number} in {table}")


# ----------------------------------------------------------------------------
# Probe
# ----------------------------------------------------------------------------


def write_probe(path, top, ports, streams):
    names = unique([name for clock, pins in streams for name in [clock] + pins])
    wire = {name: f"pin_{index}" for index, name in enumerate(names)}
    width = {name: ports.get(name, 1) for name in names}

    lines = ["module compare_probe ("]
    lines.append(",\n".join(f"  input logic [{width[name] - 1}:0] {wire[name]}" for name in names))
    lines.append(");")
    lines.append("")
    lines.append("  integer trace;")
    lines.append("  string  path;")
    for index, _ in enumerate(streams):
        lines.append(f"  longint cycles_{index} = 0;")
        lines.append(f"  string  last_{index} = \"\";")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    if (!$value$plusargs(\"compare_trace=%s\", path))")
    lines.append("      $fatal(1, \"compare_probe: +compare_trace is missing\");")
    lines.append("    trace = $fopen(path, \"w\");")
    for clock, pins in streams:
        lines.append(f"    $fwrite(trace, \"pins {clock} {' '.join(pins)}\\n\");")
    lines.append("  end")

    # The pins are read at the rising edge before the edge's own register
    # updates, as a register at the pin would take them. Only the cycles in
    # which a pin changes are written.
    for index, (clock, pins) in enumerate(streams):
        formats = " ".join("%b" for _ in pins)
        values = ", ".join(wire[pin] for pin in pins)
        lines.append("")
        lines.append(f"  always @(posedge {wire[clock]}) begin")
        lines.append("    string now;")
        lines.append(f"    now = $sformatf(\"{formats}\", {values});")
        lines.append(f"    if (now != last_{index})")
        lines.append(f"      $fwrite(trace, \"{clock} %0d %s\\n\", cycles_{index}, now);")
        lines.append(f"    last_{index} = now;")
        lines.append(f"    cycles_{index} = cycles_{index} + 1;")
        lines.append("  end")

    lines.append("")
    lines.append("  final begin")
    for index, (clock, _) in enumerate(streams):
        lines.append(f"    $fwrite(trace, \"end {clock} %0d\\n\", cycles_{index});")
    lines.append("    $fclose(trace);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    connections = ", ".join(f".{wire[name]}({name})" for name in names)
    lines.append(f"bind {top} compare_probe u_compare_probe ({connections});")
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Traces
# ----------------------------------------------------------------------------


def read_trace(path):
    pins, changes, ends = {}, {}, {}
    if not Path(path).is_file():
        return None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "pins":
            pins[words[1]] = words[2:]
            changes[words[1]] = []
        elif words[0] == "end":
            ends[words[1]] = int(words[2])
        elif words[0] in changes:
            changes[words[0]].append((int(words[1]), words[2:]))
    if set(ends) != set(pins):
        return None
    return pins, changes, ends


def compare_stream(pins, design, mutant, cycles):
    # Both lists hold (first cycle, values) and stand until the next entry.
    bounds = sorted({cycle for cycle, _ in design + mutant if cycle < cycles} | {0, cycles})
    first, differing = None, 0
    design_index = mutant_index = -1
    for start, stop in zip(bounds, bounds[1:]):
        while design_index + 1 < len(design) and design[design_index + 1][0] <= start:
            design_index += 1
        while mutant_index + 1 < len(mutant) and mutant[mutant_index + 1][0] <= start:
            mutant_index += 1
        design_values = design[design_index][1] if design_index >= 0 else None
        mutant_values = mutant[mutant_index][1] if mutant_index >= 0 else None
        if design_values == mutant_values:
            continue
        differing += stop - start
        if first is None:
            for position, pin in enumerate(pins):
                shown_design = design_values[position] if design_values else "none"
                shown_mutant = mutant_values[position] if mutant_values else "none"
                if shown_design != shown_mutant:
                    first = (pin, start, shown_design, shown_mutant)
                    break
    return first, differing


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------


def simulate(command, log, timeout):
    started = time.monotonic()
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.monotonic() - started


def bench_verdict(log):
    lines = [line for line in Path(log).read_text().splitlines() if line.startswith("BENCH ")]
    return lines[-1].split()[1] if lines else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff-run")
    parser.add_argument("--mutant")
    parser.add_argument("--patch")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--own-clock", action="append", default=[])
    parser.add_argument("--runs", default="")
    parser.add_argument("simulator", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()

    simulator = arguments.simulator[1:] if arguments.simulator[:1] == ["--"] else arguments.simulator
    if not simulator:
        sys.exit("FAIL compare: no simulator command")
    design = json.loads(Path(f"designs/{arguments.level}.json").read_text())
    bench = design["bench"]
    top = design["top"]
    main_clock = design["clocks"][0]["port"]
    period = design["clocks"][0]["period_ns"]
    out = Path(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    # Design and mutant
    rest = bench["files"]
    if arguments.patch:
        mutant_root = out / "mutant"
        mutant_root.mkdir()
        shutil.copytree("rtl", mutant_root / "rtl")
        applied = subprocess.run(["patch", "-s", "-p1", "-d", str(mutant_root), "-i", str(Path(arguments.patch).resolve())],
                                 capture_output=True, text=True)
        if applied.returncode != 0:
            sys.exit(f"FAIL compare: {arguments.patch} does not apply: {applied.stdout}{applied.stderr}")
        title = f"patch {arguments.patch}"
        design_files = unique(design["files"] + rest)
        mutant_files = [str(mutant_root / name) if name.startswith("rtl/") else name for name in design_files]
        design_plusargs, mutant_plusargs = [], []
        top_file = next((name for name in design["files"] if output_ports(name, top)), None)
    elif arguments.signoff_run and arguments.mutant:
        row = mutant_row(arguments.signoff_run, arguments.mutant)
        title = f"mutant {row['number']} of {arguments.signoff_run} ({row['verdict']}): {row['change']}"
        netlist = str(Path(arguments.signoff_run) / "mutants" / "mutated.v")
        design_files = unique(packages(design["files"]) + [netlist] + rest)
        mutant_files = design_files
        # The netlist holds every mutant of the run, each switched on by its
        # number, so that the design is the same netlist with none on.
        design_plusargs, mutant_plusargs = [], [f"+signoff_mutant={row['number']}"]
        top_file = netlist
    else:
        sys.exit("FAIL compare: give --signoff-run with --mutant, or --patch")
    ports = output_ports(top_file, top) if top_file else None
    if not ports:
        sys.exit(f"FAIL compare: no module {top} with outputs in {top_file}")

    # Clocks
    streams = [(main_clock, list(ports))]
    for entry in arguments.own_clock:
        clock, _, names = entry.partition("=")
        pins = [name for name in names.split(",") if name]
        missing = [name for name in pins + [clock] if name not in ports and name != clock]
        if missing:
            sys.exit(f"FAIL compare: {', '.join(missing)} is no output of {top}")
        streams.append((clock, pins))
    write_probe(out / "compare_probe.sv", top, ports, streams)

    # Runs
    runs = bench["plusargs"]
    if arguments.runs:
        wanted = arguments.runs.split(",")
        runs = [run for run in runs if run.lstrip("+") in wanted or run.split("=", 1)[-1] in wanted]
        if not runs:
            sys.exit(f"FAIL compare: no run of {arguments.runs}")
    print(f"INFO compare {arguments.level}: {title}")
    print(f"INFO compare {arguments.level}: {len(ports)} output pins, clocks {', '.join(clock for clock, _ in streams)}")

    jobs = []
    for run in runs:
        name = run.lstrip("+").replace(" ", ",").replace("+", "")
        for side, files, extra in (("design", design_files, design_plusargs), ("mutant", mutant_files, mutant_plusargs)):
            folder = out / side
            folder.mkdir(exist_ok=True)
            trace = folder / f"{name}.trace"
            command = simulator + files + [str(out / "compare_probe.sv")] + run.split() + extra + \
                [f"+period_ns={period}", f"+compare_trace={trace}"]
            jobs.append((name, side, command, folder / f"{name}.log", trace))

    started = time.monotonic()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: simulate(job[2], job[3], arguments.timeout), jobs))
    wall = time.monotonic() - started

    # Verdicts
    failed = 0
    totals = {}
    for index in range(0, len(jobs), 2):
        name = jobs[index][0]
        sides = {}
        for job, (status, seconds) in zip(jobs[index:index + 2], results[index:index + 2]):
            sides[job[1]] = (read_trace(job[4]), status, seconds, bench_verdict(job[3]), job[3])
        broken = [side for side, (trace, status, *_rest) in sides.items() if trace is None or status == "timeout"]
        times = ", ".join(f"{side} {values[2]:.1f} s" for side, values in sides.items())
        if broken:
            failed += 1
            for side in broken:
                print(f"FAIL compare {name}: the {side} run did not finish "
                      f"(status {sides[side][1]}, see {sides[side][4]})")
            continue
        design_trace, mutant_trace = sides["design"][0], sides["mutant"][0]
        verdicts = f"bench {sides['design'][3]} on the design, {sides['mutant'][3]} on the mutant"
        notes, differing_total, first_seen = [], 0, None
        for clock, pins in design_trace[0].items():
            design_cycles = design_trace[2][clock]
            mutant_cycles = mutant_trace[2][clock]
            cycles = min(design_cycles, mutant_cycles)
            first, differing = compare_stream(pins, design_trace[1][clock], mutant_trace[1][clock], cycles)
            if design_cycles != mutant_cycles:
                differing += abs(design_cycles - mutant_cycles)
                if first is None:
                    first = ("(end of run)", cycles, str(design_cycles), str(mutant_cycles))
            notes.append(f"{clock} {cycles} cycles, {differing} differ")
            compared, differed = totals.get(clock, (0, 0))
            totals[clock] = (compared + cycles, differed + differing)
            differing_total += differing
            if first and first_seen is None:
                first_seen = (clock,) + first
        summary = "; ".join(notes)
        if differing_total:
            failed += 1
            clock, pin, cycle, design_value, mutant_value = first_seen
            print(f"FAIL compare {name}: {summary}; first {pin} in {clock} cycle {cycle}: "
                  f"design {design_value}, mutant {mutant_value} ({verdicts}; {times})")
        else:
            print(f"PASS compare {name}: {summary} ({verdicts}; {times})")

    for clock, (compared, differed) in totals.items():
        print(f"INFO compare {arguments.level}: {clock} {compared} cycles compared over the runs that finished, {differed} differ")
    print(f"INFO compare {arguments.level}: {len(runs)} runs in {wall:.0f} s, {arguments.jobs} side runs at a time, "
          f"work in {out}")
    if failed:
        print(f"compare: {len(runs) - failed} passed, {failed} failed")
        sys.exit(1)
    print(f"compare: {len(runs)} passed, 0 failed")


if __name__ == "__main__":
    main()
