#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : workload power of one level by group
# ============================================================================

import argparse
import collections
import json
import math
import os
import re
import sys

TOLERANCE_MW = 0.01


class BreakdownError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def need(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"{path}: missing")
    return path


def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        return float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise BreakdownError(f"{path}: no power_mw figure ({error})")


def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = collections.OrderedDict()
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise BreakdownError(f"{path}:1: header is not {' '.join(header)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields instead of 6")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: a power value does not parse")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise BreakdownError(f"{path}:{number}: a power value is not finite")
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise BreakdownError(f"{path}:{number}: the parts do not add up to total_w")
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        raise BreakdownError(f"{path}: no instances")
    return instances


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise BreakdownError(f"{path}:{number}: activity line does not parse")
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise BreakdownError(f"{path}:{number}: activity value does not parse")
            activity[match.group(1).replace("\\", "")] = (rate, duty)
    if not activity:
        raise BreakdownError(f"{path}: no activity lines")
    return activity


def read_liberty_paths(folder):
    path = need(os.path.join(folder, "power", "power.tcl"))
    with open(path) as handle:
        for line in handle:
            if line.startswith("set ::so::libs"):
                return re.findall(r'"([^"]+)"', line)
    raise BreakdownError(f"{path}: no list of Liberty files")


LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*\{'              # group start
    r'|(\})'                                # group end
    r'|(\w+)\s*:\s*"?([^;"]*)"?\s*;',      # simple attribute
    re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.pad = False
        self.memory = False
        self.macro = False


def read_liberty(path, cells):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, Cell(name))
            elif cell and kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                cell.sequential = True
            elif cell and kind == "memory":
                cell.memory = True
        elif match.group(3):
            if stack:
                if stack.pop()[0] == "cell":
                    cell = None
        elif cell and stack:
            attribute, value = match.group(4), match.group(5).strip()
            kind, name = stack[-1]
            if kind in ("pin", "bus") and len(stack) == 3:
                if attribute == "direction":
                    cell.directions[name] = value
                elif attribute == "clock" and value == "true":
                    cell.clock_pins.add(name)
                elif attribute == "clock_gate_clock_pin" and value == "true":
                    cell.clock_pins.add(name)
            elif kind == "cell":
                if attribute == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif attribute == "pad_cell" and value == "true":
                    cell.pad = True
                elif attribute == "is_macro_cell" and value == "true":
                    cell.macro = True


def read_sdc_clocks(folder):
    path = need(os.path.join(folder, "power", "mode.sdc"))
    clocks = []
    with open(path) as handle:
        for line in handle:
            if not line.startswith(("create_clock", "create_generated_clock")):
                continue
            name = re.search(r"-name (\S+)", line)
            target = re.search(r"\[get_(ports|pins) \{?([^}\]]+)\}?\]\s*$", line.strip())
            if name and target:
                clocks.append((name.group(1), target.group(1), target.group(2).strip()))
    if not clocks:
        raise BreakdownError(f"{path}: no clocks")
    return clocks


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_nets(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+\s|[^,{}\s]+", expression[1:-1])
        return [clean(part) for part in parts if part.strip() not in ("", ",")]
    return [clean(expression)]


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)


def read_netlist(path, top_cell, liberty, partition_ports):
    netlist = Netlist()
    with open(need(path)) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+" + re.escape(top_cell) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        raise BreakdownError(f"{path}: no module {top_cell}")
    body = module.group(1)
    statements = re.split(r";\s*\n", body)
    for statement in statements[1:]:
        statement = statement.strip()
        port = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(" + IDENTIFIER + r")", statement + " ")
        if port:
            direction, name = port.group(1), clean(port.group(4))
            if port.group(2) is not None:
                high, low = int(port.group(2)), int(port.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports[f"{name}[{bit}]"] = direction
            else:
                netlist.ports[name] = direction
            continue
        if statement.startswith(("wire", "assign", "//")) or not statement:
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, instance = match.group(1), clean(match.group(2))
        netlist.cells[instance] = cell
        pins = {}
        for connection in CONNECTION.finditer(match.group(3)):
            pins[connection.group(1)] = split_nets(connection.group(2))
        netlist.pins[instance] = pins
    for name, direction in netlist.ports.items():
        if direction == "input":
            netlist.drivers[name] = ("", name)
        else:
            netlist.loads[name].append(("", name))
    for instance, pins in netlist.pins.items():
        cell = netlist.cells[instance]
        directions = liberty[cell].directions if cell in liberty else partition_ports.get(cell, {})
        for pin, nets in pins.items():
            direction = directions.get(pin, "input")
            for net in nets:
                if direction == "output":
                    netlist.drivers[net] = (instance, pin)
                else:
                    netlist.loads[net].append((instance, pin))
    return netlist


def module_ports(path, module_name):
    ports = {}
    if not os.path.isfile(path):
        return ports
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+" + re.escape(module_name) + r"\b(.*?)\bendmodule", text, re.S)
    if module:
        for direction, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\S+)\s*;",
                                          module.group(1), re.M):
            ports[clean(name)] = direction
    return ports


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def output_pins(cell, netlist_pins):
    return [pin for pin in netlist_pins if cell.directions.get(pin) == "output"]


def trace_clocks(netlist, liberty, activity, clocks):
    """Walk every clock from its root through buffers, inverters, selected
    mux inputs and clock gates. Returns the tree cells, the gates and the
    clock pins reached, each with its clock and the last gate ahead of it."""
    tree = {}
    gates = {}
    leaves = {}
    roots = []
    for name, kind, target in clocks:
        if kind == "ports":
            if netlist.ports.get(target) == "input":
                roots.append((name, target, None))
        else:
            instance, pin = target.rsplit("/", 1)
            nets = netlist.pins.get(instance, {}).get(pin)
            if not nets:
                raise BreakdownError(f"clock {name}: pin {target} not in the netlist")
            roots.append((name, nets[0], instance))
    for name, net, source in roots:
        if source:
            tree.setdefault(source, (name, None))
        queue = collections.deque([(net, None)])
        seen = {net}
        while queue:
            current, gated = queue.popleft()
            for instance, pin in netlist.loads.get(current, []):
                if not instance:
                    continue
                cell = liberty.get(netlist.cells[instance])
                if cell is None or cell.memory or cell.macro:
                    leaves.setdefault((instance, pin), (name, gated))
                    continue
                outputs = output_pins(cell, netlist.pins[instance])
                if cell.pad:
                    # An input pad passes its clock on and stays a pad.
                    next_gated = gated
                elif cell.clock_gate:
                    if pin not in cell.clock_pins:
                        continue
                    gates.setdefault(instance, (name, gated))
                    next_gated = instance
                elif cell.sequential:
                    if pin in cell.clock_pins:
                        leaves.setdefault((instance, pin), (name, gated))
                    continue
                else:
                    inputs = [other for other in netlist.pins[instance] if cell.directions.get(other) == "input"]
                    follow = False
                    if len(outputs) == 1 and len(inputs) == 1:
                        follow = True
                    elif len(outputs) == 1 and "S" in inputs and pin in ("A0", "A1"):
                        key = f"{instance}.S"
                        if key not in activity:
                            raise BreakdownError(f"clock {name}: no activity for the select pin {key}")
                        duty = activity[key][1]
                        follow = pin == ("A1" if duty >= 0.5 else "A0")
                    if not follow:
                        continue
                    tree.setdefault(instance, (name, gated))
                    next_gated = gated
                for output in outputs:
                    for next_net in netlist.pins[instance][output]:
                        if next_net not in seen:
                            seen.add(next_net)
                            queue.append((next_net, next_gated))
    return tree, gates, leaves


def activity_of(activity, instance, pin, net):
    for key in (f"{instance}.{pin}", net):
        if key in activity:
            return activity[key]
    return (0.0, 0.0)


def unit_of(name, units):
    head = name.split(".", 1)[0]
    return head if "." in name and head in units else None


def attribute_units(netlist, names, units):
    """Give each cell outside a unit's hierarchy the unit of the net it
    drives, else of most of its loads, else of its driver."""
    assigned = {name: unit_of(name, units) for name in names}
    for _ in range(12):
        changed = False
        for name in names:
            if assigned[name]:
                continue
            votes = collections.Counter()
            pins = netlist.pins.get(name, {})
            cell_outputs = []
            for pin, nets in pins.items():
                for net in nets:
                    driver = netlist.drivers.get(net)
                    if driver and driver[0] == name:
                        cell_outputs.append(net)
            for net in cell_outputs:
                if unit_of(net, units):
                    votes[unit_of(net, units)] += 100
                for load, _ in netlist.loads.get(net, []):
                    unit = assigned.get(load) or unit_of(load, units)
                    if unit:
                        votes[unit] += 1
            if not votes:
                for pin, nets in pins.items():
                    for net in nets:
                        if net in cell_outputs:
                            continue
                        driver = netlist.drivers.get(net)
                        if driver and driver[0]:
                            unit = assigned.get(driver[0]) or unit_of(driver[0], units)
                            if unit:
                                votes[unit] += 1
            if votes:
                assigned[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    return assigned


# ----------------------------------------------------------------------------
# Breakdown of one level
# ----------------------------------------------------------------------------

Row = collections.namedtuple("Row", "group item cells power_w")


def breakdown(folder, partitions, clock_pin_tables):
    power_mw = read_report(folder)
    instances = read_instances(folder)
    activity = read_activity(folder)
    clocks = read_sdc_clocks(folder)

    liberty = {}
    for path in read_liberty_paths(folder):
        if os.path.isfile(path):
            read_liberty(path, liberty)

    top_cell = read_top_cell(folder)
    clock_pin_power = read_clock_pin_power(clock_pin_tables[top_cell]) if top_cell in clock_pin_tables else None
    netlist_path = os.path.join(folder, "layout", "final.v")
    netlist = read_netlist(netlist_path, top_cell, liberty, {})

    # A macro without a memory is a partition, and so is a cell without
    # Liberty that has signal pins. Any other cell without Liberty is a
    # physical cell of the pad ring.
    partitions = dict(partitions)
    for name, (cell_name, *_) in instances.items():
        if cell_name in partitions or not netlist.pins.get(name):
            continue
        if cell_name in liberty and not (liberty[cell_name].macro and not liberty[cell_name].memory):
            continue
        default = os.path.join(os.path.dirname(os.path.abspath(folder)), f"signoff-{cell_name}")
        if not os.path.isdir(default):
            raise BreakdownError(f"partition {cell_name}: no sign-off folder (give --partition)")
        partitions[cell_name] = default
    if partitions:
        partition_ports = {cell_name: module_ports(os.path.join(partition_folder, "layout", "final.v"), cell_name)
                           for cell_name, partition_folder in partitions.items()}
        netlist = read_netlist(netlist_path, top_cell, liberty, partition_ports)

    # Physical cells (fill, decap, antenna, pad ring) are not in the netlist.
    missing = [name for name, (cell_name, *_) in instances.items()
               if name not in netlist.cells and cell_name in liberty
               and "output" in liberty[cell_name].directions.values()]
    if missing:
        raise BreakdownError(f"{folder}: {len(missing)} logic instances not in the netlist, first {missing[0]}")

    tree, gates, leaves = trace_clocks(netlist, liberty, activity, clocks)
    register_clock = {}
    for (instance, pin), value in leaves.items():
        register_clock[instance] = value

    units = sorted({name.split(".", 1)[0] for name in instances
                    if "." in name and name.split(".", 1)[0].startswith("u_")})
    generated_ports = {target for _, kind, target in clocks if kind == "ports"
                       and netlist.ports.get(target) == "output"}

    rows = collections.OrderedDict()
    leakage = 0.0
    leakage_cells = 0
    combinational = []

    def add(group, item, dynamic):
        key = (group, item)
        count, power = rows.get(key, (0, 0.0))
        rows[key] = (count + 1, power + dynamic)

    for name, (cell_name, internal, switching, leakage_w) in instances.items():
        leakage += leakage_w
        leakage_cells += 1
        dynamic = internal + switching
        cell = liberty.get(cell_name)

        if cell is None or cell_name in partitions:
            if cell_name not in partitions:
                add("Other", "antenna, tie, decap and filler cells", dynamic)
                continue
            if internal or switching or leakage_w:
                raise BreakdownError(f"{folder}: partition {name} carries power of its own")
            continue

        if cell.pad:
            ports = [net for nets in netlist.pins.get(name, {}).values() for net in nets if net in netlist.ports]
            if not ports:
                add("Pads", "supply and corner", dynamic)
            elif netlist.ports[ports[0]] == "output":
                add("Pads", "forwarded clock output" if ports[0] in generated_ports else "data outputs", dynamic)
            elif any(ports[0] == target for _, kind, target in clocks if kind == "ports"):
                add("Pads", "clock inputs", dynamic)
            else:
                add("Pads", "data inputs", dynamic)
            continue

        if cell.memory or (cell_name.startswith("RM_") and not cell.sequential):
            add("SRAM", name, dynamic)
            continue

        if name in gates:
            add(f"Clock {gates[name][0]}", "clock gates", dynamic)
            continue

        if name in tree:
            add(f"Clock {tree[name][0]}", "tree buffers and inverters", dynamic)
            continue

        if cell.sequential:
            clock, gate = register_clock.get(name, ("none", None))
            if clock == "none":
                add("Other", "registers without a clock (spares)", dynamic)
                continue
            item = "registers, gated clock" if gate else "registers"
            if clock_pin_power is not None:
                if name not in clock_pin_power:
                    raise BreakdownError(f"clock-pin table: no row for register {name}")
                pin_part = min(clock_pin_power[name], dynamic)
                add(f"Clock {clock}", item + ", clock pin", pin_part)
                add(f"Clock {clock}", item + ", data and output", dynamic - pin_part)
            else:
                add(f"Clock {clock}", item, dynamic)
            continue

        if not netlist.pins.get(name) or not output_pins(cell, netlist.pins[name]):
            add("Other", "antenna, tie, decap and filler cells", dynamic)
            continue

        combinational.append((name, dynamic))

    assigned = attribute_units(netlist, [name for name, _ in combinational], set(units))
    for name, dynamic in combinational:
        add("Combinational", assigned[name] or "top-level glue", dynamic)

    result = [Row(group, item, count, power) for (group, item), (count, power) in rows.items()]

    for cell_name, partition_folder in partitions.items():
        for name in [name for name, value in instances.items() if value[0] == cell_name]:
            nested, _ = breakdown(partition_folder, {}, clock_pin_tables)
            result.extend(Row(name + ": " + row.group, row.item, row.cells, row.power_w) for row in nested)

    result.append(Row("Leakage", "every cell", leakage_cells, leakage))
    total_mw = sum(row.power_w for row in result) * 1e3
    if abs(total_mw - power_mw) > TOLERANCE_MW:
        raise BreakdownError(f"{folder}: rows add up to {total_mw:.3f} mW, sign-off power_mw is "
                             f"{power_mw:.3f} mW")
    return result, power_mw


def read_top_cell(folder):
    with open(need(os.path.join(folder, "report.json"))) as handle:
        try:
            return json.load(handle)["top"]
        except (ValueError, KeyError):
            raise BreakdownError(f"{folder}/report.json: no top")


def read_clock_pin_power(path):
    """Instance table of report_power: internal, switching, leakage, total
    and the name. The dynamic part is taken."""
    table = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 5 or not re.match(r"^[-\d.]+e[-+]\d+$", fields[0]):
                continue
            try:
                internal, switching = float(fields[0]), float(fields[1])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: line does not parse")
            table[fields[4].replace("\\", "")] = internal + switching
    if not table:
        raise BreakdownError(f"{path}: no instance lines")
    return table


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

ORDER = ["Pads", "Clock", "SRAM", "Combinational", "Other", "Leakage"]


def sort_key(row):
    group = row.group.split(": ")[-1]
    nested = ": " in row.group
    rank = next((index for index, head in enumerate(ORDER) if group.startswith(head)), len(ORDER))
    return (nested, row.group.split(": ")[0] if nested else "", rank, group, -row.power_w)


def print_table(title, rows, power_mw):
    rows = sorted(rows, key=sort_key)
    total_w = sum(row.power_w for row in rows)
    header = ("Group", "Item", "Cells", "Power (mW)", "Share (%)")
    body = [(row.group, row.item, str(row.cells), f"{abs(row.power_w) * 1e3:.3f}" if abs(row.power_w) < 5e-7
             else f"{row.power_w * 1e3:.3f}", f"{100 * row.power_w / total_w:.1f}".replace("-0.0", "0.0"))
            for row in rows]
    widths = [max(len(line[column]) for line in [header] + body) for column in range(5)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        cells = []
        for column, value in enumerate(values):
            cells.append(value.rjust(widths[column]) if column >= 2 else value.ljust(widths[column]))
        return "  ".join(cells).rstrip()

    print(title)
    print("=" * len(title))
    print()
    print(rule)
    print(line(header))
    print(rule)
    for values in body:
        print(line(values))
    print(rule)
    print()
    print(f"The rows add up to {total_w * 1e3:.3f} mW against sign-off's power_mw of {power_mw:.3f} mW.")


def main():
    parser = argparse.ArgumentParser(description="Workload power of a sign-off output folder by group.")
    parser.add_argument("folder", help="sign-off output folder of one level")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=FOLDER",
                        help="sign-off output folder of a partition cell (default: signoff-CELL beside FOLDER)")
    parser.add_argument("--clock-pins", action="append", default=[], metavar="[CELL=]REPORT",
                        help="report_power -instances of the registers with only their clock pins active, "
                             "for the level of FOLDER or for the partition CELL")
    arguments = parser.parse_args()

    try:
        partitions = {}
        for item in arguments.partition:
            if "=" not in item:
                raise BreakdownError(f"--partition {item}: expected CELL=FOLDER")
            cell_name, partition_folder = item.split("=", 1)
            partitions[cell_name] = partition_folder
        clock_pin_tables = {}
        for item in arguments.clock_pins:
            cell_name, path = item.split("=", 1) if "=" in item else (read_top_cell(arguments.folder), item)
            clock_pin_tables[cell_name] = path
        rows, power_mw = breakdown(arguments.folder, partitions, clock_pin_tables)
    except BreakdownError as error:
        print(f"FAIL power breakdown: {error}", file=sys.stderr)
        return 1

    print_table(f"Workload power of {os.path.basename(os.path.abspath(arguments.folder))}", rows, power_mw)
    return 0


if __name__ == "__main__":
    sys.exit(main())
