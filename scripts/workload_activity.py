#!/usr/bin/env python3
# ============================================================================
# workload_activity.py : SRAM accesses and register loads per symbol
# ============================================================================

import argparse
import collections
import os
import re
import sys

import power_breakdown as power

CYCLES_PER_SYMBOL = 10
SYMBOLS_PER_SEGMENT = 832
FULL_FIELD_SEGMENTS = 313


def group_name(instance):
    name = re.sub(r"\$_\w+$", "", instance)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"_\d+_", "_N_", name)


def workload_cycles(folder):
    with open(power.need(os.path.join(folder, "report.json"))) as handle:
        figures = power.json.load(handle)["figures"]
    try:
        return float(figures["workload_ns"]) / float(figures["period_clk_ns"]), float(figures["period_clk_ns"])
    except (KeyError, TypeError, ValueError):
        raise power.BreakdownError(f"{folder}/report.json: no workload_ns or period_clk_ns")


def analyse(folder, field_segments, limit):
    instances = power.read_instances(folder)
    activity = power.read_activity(folder)
    clocks = power.read_sdc_clocks(folder)
    liberty = {}
    for path in power.read_liberty_paths(folder):
        if os.path.isfile(path):
            power.read_liberty(path, liberty)
    netlist = power.read_netlist(os.path.join(folder, "layout", "final.v"), power.read_top_cell(folder), liberty, {})
    tree, gates, leaves = power.trace_clocks(netlist, liberty, activity, clocks)
    cycles, period_ns = workload_cycles(folder)
    clock_rate = 1e9 / period_ns

    def per_cycle(rate):
        return rate / clock_rate

    # SRAM accesses
    srams = []
    for name, (cell_name, *_) in instances.items():
        cell = liberty.get(cell_name)
        if not cell or not cell.memory:
            continue
        enable = activity.get(f"{name}.A_MEN")
        write = activity.get(f"{name}.A_WEN")
        if enable is None or write is None:
            raise power.BreakdownError(f"{folder}: no A_MEN or A_WEN activity for {name}")
        accesses = enable[1]
        writes = write[1]
        if writes > accesses + 1e-9:
            raise power.BreakdownError(f"{name}: A_WEN is high longer than A_MEN")
        srams.append((name, accesses - writes, writes))

    # Register groups
    register_clock = {instance: value for (instance, _), value in leaves.items()}
    groups = collections.OrderedDict()
    for name, (cell_name, internal, switching, _) in instances.items():
        cell = liberty.get(cell_name)
        if not cell or not cell.sequential or cell.clock_gate or name not in register_clock:
            continue
        clock, gate = register_clock[name]
        if clock != "clk":
            continue
        key = (group_name(name), bool(gate))
        entry = groups.setdefault(key, {"flops": 0, "power": 0.0, "gates": set(), "toggles": []})
        entry["flops"] += 1
        entry["power"] += internal + switching
        if gate:
            entry["gates"].add(gate)
        output = next((pin for pin in netlist.pins[name] if cell.directions.get(pin) == "output"), None)
        net = netlist.pins[name][output][0] if output else ""
        entry["toggles"].append(per_cycle(power.activity_of(activity, name, output, net)[0]))

    rows = []
    for (group, gated), entry in groups.items():
        if gated:
            edges = [per_cycle(power.activity_of(activity, gate, "GCLK", netlist.pins[gate]["GCLK"][0])[0]) / 2
                     for gate in sorted(entry["gates"])]
            loads = sum(edges) / len(edges)
            basis = f"gated ({len(edges)} gates)"
        else:
            loads = min(1.0, max(entry["toggles"]))
            basis = "any bit changes, lower bound"
        rows.append((group, entry["flops"], entry["power"], loads, basis))
    rows.sort(key=lambda row: -row[2])
    return srams, rows[:limit], rows[limit:], cycles


def print_tables(title, srams, rows, rest, cycles, field_segments, field_runs):
    field_cycles = field_segments * SYMBOLS_PER_SEGMENT * CYCLES_PER_SYMBOL
    full_cycles = FULL_FIELD_SEGMENTS * SYMBOLS_PER_SEGMENT * CYCLES_PER_SYMBOL

    # Work done once per field counts per run of that work, whatever the
    # field's length.
    if field_runs:
        field_cycles = full_cycles = cycles / field_runs

    def table(header, body, right_from):
        widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)

        def line(values):
            return "  ".join(value.rjust(widths[column]) if column >= right_from else value.ljust(widths[column])
                             for column, value in enumerate(values)).rstrip()

        print(rule)
        print(line(header))
        print(rule)
        for values in body:
            print(line(values))
        print(rule)
        print()

    print(title)
    print("=" * len(title))
    print()
    if field_runs:
        print(f"The workload run lasts {cycles:.0f} core cycles and holds {field_runs} run(s) of the "
              f"level's work, which is done once per field, so both field columns give the count of one run.")
    else:
        print(f"The workload run lasts {cycles:.0f} core cycles. A symbol is {CYCLES_PER_SYMBOL} cycles, the "
              f"workload's field {field_segments} segments ({field_cycles} cycles) and a full field "
              f"{FULL_FIELD_SEGMENTS} segments ({full_cycles} cycles).")
    print()
    body = []
    for name, reads, writes in srams:
        body.append((name, "read", f"{reads * cycles:.0f}", f"{reads * CYCLES_PER_SYMBOL:.4f}",
                     f"{reads * field_cycles:.0f}", f"{reads * full_cycles:.0f}"))
        body.append(("", "write", f"{writes * cycles:.0f}", f"{writes * CYCLES_PER_SYMBOL:.4f}",
                     f"{writes * field_cycles:.0f}", f"{writes * full_cycles:.0f}"))
    table(("SRAM", "Access", "In run", "Per symbol", "Per field", "Per full field"), body, 2)

    body = []
    for group, flops, power_w, loads, basis in rows:
        body.append((group, str(flops), f"{power_w * 1e3:.3f}", f"{loads * CYCLES_PER_SYMBOL:.3f}",
                     f"{loads * field_cycles:.0f}", f"{loads * full_cycles:.0f}", basis))
    if rest:
        body.append((f"{len(rest)} other groups", str(sum(row[1] for row in rest)),
                     f"{sum(row[2] for row in rest) * 1e3:.3f}", "", "", "", ""))
    table(("Register group", "Flops", "Power (mW)", "Loads per symbol", "Per field", "Per full field", "Basis"),
          body, 1)


def main():
    parser = argparse.ArgumentParser(description="SRAM accesses and register loads of the workload run.")
    parser.add_argument("folder", help="sign-off output folder of one level")
    parser.add_argument("--field-segments", type=int, default=6, help="segments per field in the workload")
    parser.add_argument("--groups", type=int, default=30, help="register groups listed")
    parser.add_argument("--field-event", metavar="PIN",
                        help="pin whose rising edges start the level's once-per-field work (e.g. busy)")
    arguments = parser.parse_args()
    try:
        srams, rows, rest, cycles = analyse(arguments.folder, arguments.field_segments, arguments.groups)
        field_runs = None
        if arguments.field_event:
            activity = power.read_activity(arguments.folder)
            if arguments.field_event not in activity:
                raise power.BreakdownError(f"no activity for {arguments.field_event}")
            _, period_ns = workload_cycles(arguments.folder)
            field_runs = round(activity[arguments.field_event][0] * cycles * period_ns * 1e-9 / 2)
            if field_runs < 1:
                raise power.BreakdownError(f"{arguments.field_event} never rises in the run")
    except power.BreakdownError as error:
        print(f"FAIL workload activity: {error}", file=sys.stderr)
        return 1
    print_tables(f"Workload activity of {os.path.basename(os.path.abspath(arguments.folder))}",
                 srams, rows, rest, cycles, arguments.field_segments, field_runs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
