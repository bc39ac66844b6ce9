#!/usr/bin/env python3
# ============================================================================
# power_figures.py : pad power and clock tree levels of one level
# ============================================================================

import argparse
import collections
import os
import re
import sys

import power_breakdown as power
from power_breakdown import BreakdownError as FiguresError


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

class CellFigures:
    def __init__(self):
        self.area = 0.0
        self.functions = {}
        self.capacitance = {}


def read_cell_figures(path, figures):
    with open(power.need(path)) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    cell = None
    for match in power.LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = figures.setdefault(name, CellFigures())
        elif match.group(3):
            if stack and stack.pop()[0] == "cell":
                cell = None
        elif cell and stack:
            attribute, value = match.group(4), match.group(5).strip()
            kind, name = stack[-1]
            try:
                if kind == "cell" and attribute == "area":
                    cell.area = float(value)
                elif kind == "pin" and len(stack) == 3 and attribute == "capacitance":
                    cell.capacitance[name] = float(value)
            except ValueError:
                raise FiguresError(f"{path}: {attribute} of {name} does not parse")
            if kind == "pin" and len(stack) == 3 and attribute == "function":
                cell.functions[name] = re.sub(r"[\s()]", "", value)


def read_loads(folder):
    path = power.need(os.path.join(folder, "power", "ports.sdc"))
    loads = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("set_load"):
                continue
            match = re.match(r"set_load -pin_load (\S+) \[get_ports \{(.+)\}\]\s*$", line)
            if not match:
                raise FiguresError(f"{path}:{number}: set_load line does not parse")
            loads[match.group(2)] = float(match.group(1))
    return loads


def spef_path(folder):
    path = power.need(os.path.join(folder, "power", "power.tcl"))
    with open(path) as handle:
        for line in handle:
            match = re.match(r'set ::so::spef "(.*)"', line)
            if match and match.group(1):
                return power.need(os.path.join(folder, "parasitics", os.path.basename(match.group(1))))
    raise FiguresError(f"{path}: no SPEF file")


def read_wire_caps(path, wanted, what="pad"):
    """Total wire capacitance of the named nets, in pF."""
    names = {}
    caps = {}
    line = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                if name in wanted:
                    caps[name] = float(fields[2])
            elif line.startswith("*") and line[1:2].isdigit():
                key, _, name = line.rstrip("\n").partition(" ")
                names[key] = name
    if not line.startswith("*END"):
        raise FiguresError(f"{path}: ends without *END, so it is cut short")
    missing = sorted(wanted - set(caps))
    if missing:
        raise FiguresError(f"{path}: no net {missing[0]} ({len(missing)} {what} nets missing)")
    return caps


# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

def kind_of(cell, figures, pins):
    if cell.pad:
        return "pad"
    if cell.clock_gate:
        return "gate"
    if cell.sequential or cell.memory or cell.macro:
        return "sink"
    inputs = [pin for pin in pins if cell.directions.get(pin) == "input"]
    outputs = [pin for pin in pins if cell.directions.get(pin) == "output"]
    if len(outputs) != 1:
        return "logic"
    function = figures.functions.get(outputs[0], "")
    if len(inputs) == 1 and function == inputs[0]:
        return "buffer"
    if len(inputs) == 1 and function == "!" + inputs[0]:
        return "inverter"
    if "S" in inputs and {"A0", "A1"} <= set(inputs):
        return "mux"
    return "logic"


# ----------------------------------------------------------------------------
# Clock tree levels
# ----------------------------------------------------------------------------

Stage = collections.namedtuple("Stage", "clock level kind gate")
Sink = collections.namedtuple("Sink", "clock level gate instance pin")


def trace_levels(netlist, liberty, figures, activity, clocks):
    """Walk each clock from the cell at its port (the pad at the top), or
    from the cell that a generated clock is defined on, and give every cell
    on the way its level. That cell is level 1, so a sink's depth is the
    level of the cell that drives it, as make clock-tree counts it."""
    stages = {}
    sinks = []
    roots = []
    for name, kind, target in clocks:
        if kind == "ports":
            if netlist.ports.get(target) != "input":
                continue
            cells = [instance for instance, _ in netlist.loads.get(target, []) if instance]
            if len(cells) != 1:
                raise FiguresError(f"clock {name}: port {target} reaches {len(cells)} cells instead of one")
            roots.append((name, cells[0]))
        else:
            instance = target.rsplit("/", 1)[0]
            if instance not in netlist.cells:
                raise FiguresError(f"clock {name}: {target} not in the netlist")
            roots.append((name, instance))
    if not roots:
        raise FiguresError("no clock root in the netlist")

    for name, root in roots:
        stages[root] = Stage(name, 1, kind_of(liberty[netlist.cells[root]], figures[netlist.cells[root]],
                                              netlist.pins[root]), None)
        queue = collections.deque([root])
        while queue:
            driver = queue.popleft()
            stage = stages[driver]
            cell = liberty[netlist.cells[driver]]
            for pin, nets in netlist.pins[driver].items():
                if cell.directions.get(pin) != "output":
                    continue
                for net in nets:
                    for instance, load_pin in netlist.loads.get(net, []):
                        if not instance or instance in stages:
                            continue
                        cell_name = netlist.cells[instance]
                        if cell_name not in liberty:
                            raise FiguresError(f"clock {name}: no Liberty view of {cell_name} ({instance})")
                        load = liberty[cell_name]
                        kind = kind_of(load, figures[cell_name], netlist.pins[instance])
                        if kind == "sink":
                            if load_pin in load.clock_pins or load.macro:
                                sinks.append(Sink(name, stage.level, stage.gate, instance, load_pin))
                            continue
                        if kind == "gate" and load_pin not in load.clock_pins:
                            continue
                        if kind == "mux":
                            key = f"{instance}.S"
                            if key not in activity:
                                raise FiguresError(f"clock {name}: no activity for the select pin {key}")
                            if load_pin != ("A1" if activity[key][1] >= 0.5 else "A0"):
                                continue
                        if kind == "logic":
                            continue
                        gate = instance if kind == "gate" else stage.gate
                        stages[instance] = Stage(name, stage.level + 1, kind, gate)
                        queue.append(instance)

                        # A pad reached from the root is a forwarded clock output.
                        if kind == "pad":
                            sinks.append(Sink(name, stage.level + 1, gate, instance, load_pin))
    return stages, sinks


def level_rows(stages, sinks, instances, figures, netlist):
    rows = collections.OrderedDict()
    clock_order = []
    for stage in list(stages.values()) + list(sinks):
        if stage.clock not in clock_order:
            clock_order.append(stage.clock)

    def row(clock, level):
        key = (clock, level)
        if key not in rows:
            rows[key] = collections.Counter()
        return rows[key]

    for instance, stage in stages.items():
        counts = row(stage.clock, stage.level)
        counts[stage.kind] += 1
        if stage.kind in ("buffer", "inverter"):
            cell_name = netlist.cells[instance]
            counts["gated"] += 1 if stage.gate else 0
            counts["area"] += figures[cell_name].area
            counts["power"] += sum(instances[instance][1:])
    for sink in sinks:
        row(sink.clock, sink.level)["sinks"] += 1
    ordered = sorted(rows.items(), key=lambda item: (clock_order.index(item[0][0]), item[0][1]))
    return ordered


def gate_rows(stages, sinks, instances, figures, netlist):
    rows = collections.OrderedDict()
    for instance, stage in stages.items():
        if stage.kind == "gate":
            rows[instance] = collections.Counter(level=stage.level)
    for instance, stage in stages.items():
        if stage.gate and stage.gate != instance and stage.kind in ("buffer", "inverter"):
            rows[stage.gate]["cells"] += 1
            rows[stage.gate]["area"] += figures[netlist.cells[instance]].area
            rows[stage.gate]["power"] += sum(instances[instance][1:])
            rows[stage.gate]["deepest"] = max(rows[stage.gate]["deepest"], stage.level)
    for sink in sinks:
        if sink.gate:
            rows[sink.gate]["sinks"] += 1
    return rows


# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

def source_of(netlist, liberty, figures, net):
    """The cell that drives a net, looking back through buffers and
    inverters, and how many of them lie between."""
    passed = 0
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            raise FiguresError(f"net {net}: no driver in the netlist")
        instance, pin = driver
        if not instance:
            return pin, "port", passed
        cell_name = netlist.cells[instance]
        kind = kind_of(liberty[cell_name], figures[cell_name], netlist.pins[instance]) if cell_name in liberty \
            else "sink"
        if kind not in ("buffer", "inverter"):
            return instance, cell_name, passed
        inputs = [nets for name, nets in netlist.pins[instance].items()
                  if liberty[cell_name].directions.get(name) == "input"]
        net = inputs[0][0]
        passed += 1


PadRow = collections.namedtuple(
    "PadRow", "instance cell port direction internal switching leakage board_pf port_rate port_duty "
              "core_net core_pf core_rate source source_cell buffers")


def pad_rows(netlist, liberty, figures, instances, activity, loads, folder):
    pads = [name for name, (cell_name, *_) in instances.items() if cell_name in liberty and liberty[cell_name].pad]
    if not pads:
        return []
    core_nets = {}
    for name in pads:
        for pin, nets in netlist.pins.get(name, {}).items():
            for net in nets:
                if net not in netlist.ports:
                    core_nets[name] = (pin, net)
    caps = read_wire_caps(spef_path(folder), {net for _, net in core_nets.values()})

    rows = []
    for name in pads:
        cell_name, internal, switching, leakage = instances[name]
        ports = [net for nets in netlist.pins.get(name, {}).values() for net in nets if net in netlist.ports]
        if not ports:
            rows.append(PadRow(name, cell_name, "", "supply", internal, switching, leakage, 0.0, 0.0, 0.0,
                               "", 0.0, 0.0, "", "", 0))
            continue
        port = ports[0]
        if port not in activity:
            raise FiguresError(f"port {port}: no activity line")
        direction = netlist.ports[port]
        if direction == "output" and port not in loads:
            raise FiguresError(f"output port {port}: no set_load in ports.sdc")
        pin, net = core_nets.get(name, ("", ""))
        key = f"{name}.{pin}"
        if net and key not in activity:
            raise FiguresError(f"pad pin {key}: no activity line")
        core_rate = activity[key][0] if net else 0.0
        core_pf = caps.get(net, 0.0)
        for load, load_pin in netlist.loads.get(net, []):
            if load:
                core_pf += figures[netlist.cells[load]].capacitance.get(load_pin, 0.0)
        source, source_cell, passed = ("", "", 0)
        if direction == "output" and net:
            source, source_cell, passed = source_of(netlist, liberty, figures, net)
        rows.append(PadRow(name, cell_name, port, direction, internal, switching, leakage, loads.get(port, 0.0),
                           activity[port][0], activity[port][1], net, core_pf, core_rate, source, source_cell,
                           passed))
    return rows


# ----------------------------------------------------------------------------
# Coefficient write bus
# ----------------------------------------------------------------------------

# The write bus figures are new in release 3.0. Only the top holds the bus.

WRITE_BUS_TOP = "iloilo"
WORD_REGISTER = re.compile(r"^(u_feedback\.g_window\[(\d+)\]\.u_window)\.g_word\[(\d+)\]\.word\[(\d+)\]\$")

# The D pin energy is read at this input transition. The Liberty table of
# the word register varies by less than 2% between 0.02 and 0.33 ns, and
# the sign-off folder holds no slews.
BUS_SLEW_NS = 0.1


def liberty_group(text, kind, name, start=0):
    """Text of the first group KIND (NAME) { ... } at or after START."""
    match = re.compile(kind + r'\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{').search(text, start)
    if not match:
        return None
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[match.start():position + 1]
    return None


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def interpolate(index, values, point):
    if point <= index[0]:
        return values[0]
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if point <= high:
            return first + (second - first) * (point - low) / (high - low)
    return values[-1]


class RegisterFigures:
    def __init__(self):
        self.voltage = None
        self.d_energy = {}
        self.enable_pins = {}


def read_register_figures(paths, cell_names, gate_names):
    """Nominal voltage, the D pin energy per transition (pJ) of each word
    register cell and the enable pin of each clock gate cell."""
    result = RegisterFigures()
    for path in paths:
        with open(power.need(path)) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S).replace("\\\n", " ")
        voltage = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", text)
        cells_here = set(re.findall(r'cell\s*\(\s*"?(\w+)', text))
        if voltage and result.voltage is None and (cell_names | gate_names) & cells_here:
            result.voltage = float(voltage.group(1))
        for cell_name in cell_names - set(result.d_energy):
            cell = liberty_group(text, "cell", cell_name)
            if cell is None:
                continue
            pin = liberty_group(cell, "pin", "D")
            if pin is None:
                raise FiguresError(f"{path}: cell {cell_name} has no pin D")
            energies = []
            for group in re.finditer(r"internal_power\s*\(\s*\)\s*\{", pin):
                body = liberty_group(pin, "internal_power", "", group.start())
                if "related_pin" in body or "when" in body:
                    continue
                for table_kind in ("rise_power", "fall_power"):
                    table = re.search(table_kind + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\s*\"([^\"]+)\"\s*\)\s*;"
                                      r"\s*values\s*\(([^;]*)\)\s*;", body)
                    if not table:
                        raise FiguresError(f"{path}: {cell_name} pin D has no {table_kind} table")
                    energies.append(interpolate(numbers(table.group(1)), numbers(table.group(2)), BUS_SLEW_NS))
            if len(energies) != 2:
                raise FiguresError(f"{path}: {cell_name} pin D has no internal power without a condition")
            result.d_energy[cell_name] = sum(energies) / 2
        for gate_name in gate_names - set(result.enable_pins):
            cell = liberty_group(text, "cell", gate_name)
            if cell is None:
                continue
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', cell):
                body = liberty_group(cell, "pin", pin.group(1), pin.start())
                if re.search(r"clock_gate_enable_pin\s*:\s*true", body):
                    result.enable_pins[gate_name] = pin.group(1)
    if result.voltage is None:
        raise FiguresError("no nom_voltage in the Liberty of the word registers")
    for cell_name in sorted(cell_names - set(result.d_energy)):
        raise FiguresError(f"word register cell {cell_name}: no Liberty")
    for gate_name in sorted(gate_names - set(result.enable_pins)):
        raise FiguresError(f"clock gate cell {gate_name}: no clock_gate_enable_pin in its Liberty")
    return result


BusRow = collections.namedtuple(
    "BusRow", "window words bits nets buffers pin_pf word_pin_pf wire_pf switching signoff_switching "
              "d_internal buffer_internal load_share frequency bus_rate")


def bus_rows(netlist, liberty, figures, instances, activity, folder):
    """The write bus of each window: for every bit, the nets from the lane
    logic through any buffers to the D pins of the window's word registers."""
    final = f"{folder}/layout/final.v"
    registers = collections.defaultdict(dict)
    for name in netlist.cells:
        match = WORD_REGISTER.match(name)
        if match:
            registers[match.group(1)][(int(match.group(3)), int(match.group(4)))] = name
    if not registers:
        raise FiguresError(f"{final}: no coefficient word register "
                           "u_feedback.g_window[*].u_window.g_word[*].word[*], so no write bus")
    shapes = set()
    for window, members in registers.items():
        slots = sorted({slot for slot, _ in members})
        bits = sorted({bit for _, bit in members})
        if len(members) != len(slots) * len(bits):
            raise FiguresError(f"{final}: {window} has {len(members)} word registers, not {len(slots)} words "
                               f"of {len(bits)} bits")
        shapes.add((len(slots), len(bits)))
    if len(shapes) != 1:
        raise FiguresError(f"{final}: the windows differ in words or bits ({sorted(shapes)})")

    cell_names = {netlist.cells[name] for members in registers.values() for name in members.values()}
    gates = {}
    for window, members in registers.items():
        for slot in sorted({slot for slot, _ in members}):
            gate = f"{window}.g_word[{slot}].u_gate.u_cell"
            if gate not in netlist.cells:
                raise FiguresError(f"{final}: no clock gate {gate}")
            gates[(window, slot)] = gate
    register_figures = read_register_figures(power.read_liberty_paths(folder), cell_names,
                                             {netlist.cells[gate] for gate in gates.values()})

    def is_buffer(instance):
        cell_name = netlist.cells.get(instance)
        return cell_name in liberty and kind_of(liberty[cell_name], figures[cell_name],
                                                netlist.pins[instance]) == "buffer"

    def input_net(instance):
        cell = liberty[netlist.cells[instance]]
        return [nets[0] for pin, nets in netlist.pins[instance].items() if cell.directions.get(pin) == "input"][0]

    def output_nets(instance):
        cell = liberty[netlist.cells[instance]]
        return [net for pin, nets in netlist.pins[instance].items() if cell.directions.get(pin) == "output"
                for net in nets]

    buses = {}
    for window, members in registers.items():
        roots = collections.defaultdict(set)
        for (slot, bit), name in members.items():
            nets = netlist.pins[name].get("D")
            if not nets:
                raise FiguresError(f"{final}: {name} has no D net")
            net = nets[0]
            for _ in range(64):
                driver = netlist.drivers.get(net)
                if driver is None:
                    raise FiguresError(f"{final}: bus net {net} of {window} bit {bit} has no driver")
                if not driver[0] or not is_buffer(driver[0]):
                    break
                net = input_net(driver[0])
            roots[bit].add(net)
        # A bit can reach its words on more than one net where the router's
        # repair cloned the last gate of the lane, and each net counts.
        for bit, nets in roots.items():
            tree = []
            buffers = []
            queue = collections.deque(sorted(nets))
            while queue:
                net = queue.popleft()
                tree.append(net)
                for load, _ in netlist.loads.get(net, []):
                    if load and is_buffer(load):
                        buffers.append(load)
                        queue.extend(output_nets(load))
            buses[(window, bit)] = (tree, buffers)

    wanted = {net for tree, _ in buses.values() for net in tree}
    caps = read_wire_caps(spef_path(folder), wanted, "write bus")
    word_registers = {name for members in registers.values() for name in members.values()}
    volts = register_figures.voltage

    rows = []
    for window, members in sorted(registers.items(), key=lambda item: int(WORD_REGISTER.match(
            next(iter(item[1].values()))).group(2))):
        slots = sorted({slot for slot, _ in members})
        bits = sorted({bit for _, bit in members})
        counts = collections.Counter()
        drivers = set()
        for bit in bits:
            tree, buffers = buses[(window, bit)]
            counts["nets"] += len(tree)
            counts["buffers"] += len(buffers)
            counts["buffer_internal"] += sum(instances[buffer][1] for buffer in buffers)
            for net in tree:
                instance, pin = netlist.drivers[net]
                key = f"{instance}.{pin}"
                if key not in activity:
                    raise FiguresError(f"{folder}/activity/activity.tcl: no activity for {key}, the driver of "
                                       f"write bus net {net} ({window} bit {bit})")
                pin_pf = 0.0
                word_pf = 0.0
                for load, load_pin in netlist.loads.get(net, []):
                    if not load:
                        continue
                    value = figures[netlist.cells[load]].capacitance.get(load_pin)
                    if value is None:
                        raise FiguresError(f"no Liberty capacitance of {netlist.cells[load]} pin {load_pin} "
                                           f"({load} on write bus net {net})")
                    pin_pf += value
                    if load in word_registers:
                        word_pf += value
                counts["pin_pf"] += pin_pf
                counts["word_pf"] += word_pf
                counts["wire_pf"] += caps[net]
                counts["switching"] += 0.5 * (pin_pf + caps[net]) * 1e-12 * volts * volts * activity[key][0]
                drivers.add(instance)
        for name in members.values():
            key = f"{name}.D"
            if key not in activity:
                raise FiguresError(f"{folder}/activity/activity.tcl: no activity for {key}")
            counts["d_internal"] += register_figures.d_energy[netlist.cells[name]] * 1e-12 * activity[key][0]
        share = 0.0
        for slot in slots:
            gate = gates[(window, slot)]
            key = f"{gate}.{register_figures.enable_pins[netlist.cells[gate]]}"
            if key not in activity:
                raise FiguresError(f"{folder}/activity/activity.tcl: no activity for {key}, the enable of "
                                   f"{window} word {slot}")
            share += activity[key][1]
        gate = gates[(window, slots[0])]
        clock_keys = [f"{gate}.{pin}" for pin in sorted(liberty[netlist.cells[gate]].clock_pins)]
        if not clock_keys or clock_keys[0] not in activity:
            raise FiguresError(f"{folder}/activity/activity.tcl: no clock activity of {gate}")
        bus_rate = sum(activity[f"{members[(slots[0], bit)]}.D"][0] for bit in bits)
        if share > 1.0 + 1e-6:
            raise FiguresError(f"{window}: the word enables add up to a duty of {share:.4f}, so they overlap")
        signoff = 0.0
        for instance in drivers:
            if instance not in instances:
                raise FiguresError(f"{folder}/power/instances.tsv: no row for bus driver {instance}")
            signoff += instances[instance][2]
        rows.append(BusRow(window, len(slots), len(bits), counts["nets"], counts["buffers"], counts["pin_pf"],
                           counts["word_pf"], counts["wire_pf"], counts["switching"], signoff,
                           counts["d_internal"], counts["buffer_internal"], share,
                           activity[clock_keys[0]][0] / 2, bus_rate))
    return rows


# The counts come from tests/power/write_bus_count.sv on the workload run.
BUS_COUNT_LINE = re.compile(r"^WRITE BUS \S*?(u_feedback\.g_window\[\d+\]\.u_window)\.\S+ cycles (\d+) "
                            r"load_cycles (\d+) toggles_in_load (\d+) toggles_no_load (\d+)\s*$")

# Largest difference between the count and the sign-off activity, as a
# fraction of the toggle rate and as a share of cycles.
BUS_RATE_TOLERANCE = 0.02
BUS_SHARE_TOLERANCE = 0.005


def read_bus_counts(path):
    counts = {}
    with open(power.need(path)) as handle:
        for line in handle:
            match = BUS_COUNT_LINE.match(line)
            if match:
                counts[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
    if not counts:
        raise FiguresError(f"{path}: no WRITE BUS line")
    return counts


def apply_bus_counts(bus, counts, path):
    """The share of each window's bus toggles made in cycles without a
    load, checked against the sign-off activity of the same workload."""
    shares = {}
    for row in bus:
        if row.window not in counts:
            raise FiguresError(f"{path}: no WRITE BUS line of {row.window}")
        cycles, load_cycles, in_load, no_load = counts[row.window]
        if not cycles or not in_load + no_load:
            raise FiguresError(f"{path}: {row.window} counts no cycle or no toggle")
        count_rate = (in_load + no_load) * row.frequency / cycles
        if abs(count_rate - row.bus_rate) > BUS_RATE_TOLERANCE * row.bus_rate:
            raise FiguresError(f"{path}: {row.window} toggles {count_rate:.4g} times per second in the count "
                               f"and {row.bus_rate:.4g} in the activity, so they are not the same workload")
        if abs(load_cycles / cycles - row.load_share) > BUS_SHARE_TOLERANCE:
            raise FiguresError(f"{path}: {row.window} loads in {load_cycles / cycles:.4f} of the cycles in the "
                               f"count and {row.load_share:.4f} in the activity")
        shares[row.window] = (no_load / (in_load + no_load), count_rate)
    return shares


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_table(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for values in rows:
            handle.write("\t".join(str(value) for value in values) + "\n")


def print_table(title, header, rows, left):
    body = [[str(value) for value in values] for values in rows]
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    print(title)
    print()
    for values in [header] + body:
        print("  ".join(value.ljust(widths[column]) if column < left else value.rjust(widths[column])
                        for column, value in enumerate(values)).rstrip())
    print()


def milli(value):
    return f"{value * 1e3:.4f}"


def write_bus(out, top_cell, run, bus, shares):
    header = ["window", "words", "bits", "nets", "buffers", "pin_pf", "word_pin_pf", "wire_pf", "switching_mw",
              "signoff_driver_switching_mw", "d_internal_mw", "total_mw", "buffer_internal_mw", "load_share",
              "activity_toggles_per_us", "count_toggles_per_us", "no_load_toggle_share", "wasted_mw"]
    table = []
    for row in bus:
        share, count_rate = shares[row.window]
        table.append([row.window, row.words, row.bits, row.nets, row.buffers, f"{row.pin_pf:.4f}",
                      f"{row.word_pin_pf:.4f}", f"{row.wire_pf:.4f}", milli(row.switching),
                      milli(row.signoff_switching), milli(row.d_internal), milli(row.switching + row.d_internal),
                      milli(row.buffer_internal), f"{row.load_share:.4f}", f"{row.bus_rate * 1e-6:.1f}",
                      f"{count_rate * 1e-6:.1f}", f"{share:.4f}",
                      milli((row.switching + row.d_internal) * share)])
    write_table(os.path.join(out, "write_bus.tsv"), header, table)

    total = sum(row.switching + row.d_internal for row in bus)
    wasted = sum((row.switching + row.d_internal) * shares[row.window][0] for row in bus)
    summed = ["total", "", "", sum(row.nets for row in bus), sum(row.buffers for row in bus)]
    summed += [f"{sum(getattr(row, field) for row in bus):.4f}" for field in ("pin_pf", "word_pin_pf", "wire_pf")]
    summed += [milli(sum(getattr(row, field) for row in bus))
               for field in ("switching", "signoff_switching", "d_internal")]
    summed += [milli(total), milli(sum(row.buffer_internal for row in bus)), "", "", "", "", milli(wasted)]
    print_table(f"Coefficient write bus of {top_cell} (D pin energy at {BUS_SLEW_NS} ns)",
                ["window", "words", "bits", "nets", "buffers", "pin pF", "word pin pF", "wire pF", "switching",
                 "sign-off", "D internal", "total mW", "buffers mW", "load share", "activity /us", "count /us",
                 "no-load share", "wasted mW"],
                [[values[0].split(".")[1], *values[1:]] for values in table] + [summed], 1)
    print(f"write bus wasted {wasted * 1e3:.3f} mW of total {total * 1e3:.3f} mW, {run}")
    print()


def write_figures(out, top_cell, pads, levels, stages, sinks, gates):
    os.makedirs(out, exist_ok=True)

    # Pads
    header = ["instance", "cell", "port", "direction", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
              "board_pf", "port_toggles_per_us", "port_duty", "core_net", "core_pf", "core_toggles_per_us",
              "source", "source_cell", "buffers_between"]
    table = [[row.instance, row.cell, row.port, row.direction, milli(row.internal), milli(row.switching),
              milli(row.leakage), milli(row.internal + row.switching + row.leakage), f"{row.board_pf:g}",
              f"{row.port_rate * 1e-6:.4f}", f"{row.port_duty:.4f}", row.core_net, f"{row.core_pf:.4f}",
              f"{row.core_rate * 1e-6:.4f}", row.source, row.source_cell, row.buffers] for row in pads]
    write_table(os.path.join(out, "pads.tsv"), header, table)
    signal = [values for values in table if values[3] != "supply"]
    total_mw = sum(row.internal + row.switching + row.leakage for row in pads) * 1e3
    if pads:
        print_table(f"Pads of {top_cell}: {len(pads)}, {len(signal)} with a signal, {total_mw:.4f} mW",
                    ["instance", "port", "internal", "switching", "leakage", "total mW", "toggles/us", "duty",
                     "board pF", "core pF", "source"],
                    [[values[0], values[2], *values[4:8], values[9], values[10], values[8], values[12], values[14]]
                     for values in signal], 2)
    else:
        print(f"{top_cell} has no pads\n")

    # Clock levels
    header = ["clock", "level", "buffers", "inverters", "behind_gates", "gates", "muxes", "pads", "sinks",
              "area_um2", "power_mw"]
    table = [[clock, level, counts["buffer"], counts["inverter"], counts["gated"], counts["gate"], counts["mux"],
              counts["pad"], counts["sinks"], f"{counts['area']:.1f}", milli(counts["power"])]
             for (clock, level), counts in levels]
    write_table(os.path.join(out, "clock_levels.tsv"), header, table)
    print_table(f"Clock tree levels of {top_cell} (root at level 1, area and power of buffers and inverters)",
                header, table, 1)
    totals = collections.OrderedDict()
    for (clock, _), counts in levels:
        totals.setdefault(clock, collections.Counter()).update(counts)
    print_table("Clock totals", ["clock", "buffers", "inverters", "behind_gates", "gates", "sinks", "area_um2",
                                 "power_mw"],
                [[clock, counts["buffer"], counts["inverter"], counts["gated"], counts["gate"], counts["sinks"],
                  f"{counts['area']:.1f}", milli(counts["power"])] for clock, counts in totals.items()], 1)

    # Sinks
    write_table(os.path.join(out, "clock_sinks.tsv"), ["clock", "depth", "gate", "instance", "pin"],
                [[sink.clock, sink.level, sink.gate or "", sink.instance, sink.pin] for sink in sinks])

    # Gated groups
    header = ["gate", "clock", "level", "deepest_level", "cells_behind", "sinks_behind", "area_um2", "power_mw"]
    table = [[gate, stages[gate].clock, counts["level"], counts["deepest"] or counts["level"], counts["cells"],
              counts["sinks"], f"{counts['area']:.1f}", milli(counts["power"])] for gate, counts in gates.items()]
    write_table(os.path.join(out, "clock_gates.tsv"), header, table)
    units = collections.OrderedDict()
    for gate, counts in sorted(gates.items()):
        unit = gate.split(".", 1)[0] if "." in gate else "top"
        units.setdefault(unit, collections.Counter()).update(
            gates=1, cells=counts["cells"], sinks=counts["sinks"], area=counts["area"])
    print_table("Clock gates by unit", ["unit", "gates", "cells_behind", "sinks_behind", "area_um2"],
                [[unit, counts["gates"], counts["cells"], counts["sinks"], f"{counts['area']:.1f}"]
                 for unit, counts in units.items()], 1)


def main():
    parser = argparse.ArgumentParser(description="Pad power and clock tree levels of a sign-off output folder.")
    parser.add_argument("folder", help="sign-off output folder of one level")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--bus-counts", help="log of the workload run with tests/power/write_bus_count.sv bound "
                                             "in (the top only)")
    arguments = parser.parse_args()
    folder = arguments.folder

    try:
        instances = power.read_instances(folder)
        activity = power.read_activity(folder)
        clocks = power.read_sdc_clocks(folder)
        loads = read_loads(folder)
        liberty = {}
        figures = collections.defaultdict(CellFigures)
        for path in power.read_liberty_paths(folder):
            power.read_liberty(power.need(path), liberty)
            read_cell_figures(path, figures)
        top_cell = power.read_top_cell(folder)
        netlist = power.read_netlist(os.path.join(folder, "layout", "final.v"), top_cell, liberty, {})
        if not netlist.cells:
            raise FiguresError(f"{folder}/layout/final.v: no instances in {top_cell}")
        missing = [name for name in netlist.cells if name not in instances]
        if missing:
            raise FiguresError(f"{folder}/power/instances.tsv: no row for {len(missing)} instances of the "
                               f"netlist, first {missing[0]}")
        bus = None
        if top_cell == WRITE_BUS_TOP:
            bus = bus_rows(netlist, liberty, figures, instances, activity, folder)
            if not arguments.bus_counts:
                raise FiguresError(f"{top_cell}: no write bus count (give --bus-counts)")
            shares = apply_bus_counts(bus, read_bus_counts(arguments.bus_counts), arguments.bus_counts)

        stages, sinks = trace_levels(netlist, liberty, figures, activity, clocks)
        levels = level_rows(stages, sinks, instances, figures, netlist)
        gates = gate_rows(stages, sinks, instances, figures, netlist)
        pads = pad_rows(netlist, liberty, figures, instances, activity, loads, folder)
    except (FiguresError, OSError) as error:
        print(f"FAIL power figures: {error}", file=sys.stderr)
        return 1

    try:
        write_figures(arguments.out, top_cell, pads, levels, stages, sinks, gates)
        if bus:
            write_bus(arguments.out, top_cell, os.path.basename(os.path.abspath(folder)), bus, shares)
    except OSError as error:
        print(f"FAIL power figures: {error}", file=sys.stderr)
        return 1
    print(f"power figures: {top_cell} from {folder} in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
