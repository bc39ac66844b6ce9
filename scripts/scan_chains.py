#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through the final netlists
# ============================================================================

import argparse
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")

CHAINS = 4
BALANCE_LIMIT = 1.0
SYNCHRONIZER_FIRST = "*first_stage*"


class TraceError(Exception):
    pass


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def pattern_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            value = " ".join(tokens[position + 2:end]).strip('"')
            stack[-1]["attrs"][token] = value
            position = end
        elif following == "(":
            end = tokens.index(")", position + 2)
            args = [arg.strip('"') for arg in tokens[position + 2:end] if arg != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"type": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 1
        else:
            position += 1
    return root


def bare_function(function):
    return function.replace(" ", "").replace("(", "").replace(")", "")


# Value of a Liberty function for 0/1 inputs
def evaluate(function, values):
    expression = function.strip('"')
    for old, new in (("!", " not "), ("*", " and "), ("&", " and "), ("+", " or "), ("|", " or "),
                     ("^", " != ")):
        expression = expression.replace(old, new)
    names = {name: bool(value) for name, value in values.items()}
    try:
        return bool(eval(expression, {"__builtins__": {}}, names))
    except Exception as error:
        raise TraceError(f"cannot evaluate the function {function}: {error}")


def read_liberty(path):
    with open(path) as liberty:
        root = liberty_groups(liberty.read())
    cells = {}
    for library in root["groups"]:
        for group in library["groups"]:
            if group["type"] != "cell":
                continue
            cell = {"inputs": [], "outputs": {}, "state": None, "gate": False,
                    "scan_in": None, "inverted_outputs": set(), "pass": None, "functions": {}}
            cell["gate"] = "clock_gating_integrated_cell" in group["attrs"]
            for member in group["groups"]:
                if member["type"] in ("ff", "latch"):
                    cell["state"] = (member["type"], member["args"])
                elif member["type"] == "pin":
                    direction = member["attrs"].get("direction")
                    for pin in member["args"]:
                        if direction == "input":
                            cell["inputs"].append(pin)
                        elif direction == "output":
                            cell["outputs"][pin] = bare_function(member["attrs"].get("function", ""))
                            cell["functions"][pin] = member["attrs"].get("function", "")
                elif member["type"] == "test_cell":
                    for pin_group in member["groups"]:
                        signal = pin_group["attrs"].get("signal_type", "")
                        if pin_group["type"] != "pin":
                            continue
                        if signal == "test_scan_in":
                            cell["scan_in"] = pin_group["args"][0]
                        elif signal == "test_scan_out_inverted":
                            cell["inverted_outputs"].add(pin_group["args"][0])

            # Buffers, delay cells and inverters
            if cell["state"] is None and len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1:
                source = cell["inputs"][0]
                output, function = next(iter(cell["outputs"].items()))
                if function == source:
                    cell["pass"] = (source, output, False)
                elif function in ("!" + source, source + "'"):
                    cell["pass"] = (source, output, True)

            if cell["state"] is not None:
                inverted_state = cell["state"][1][1] if len(cell["state"][1]) > 1 else None
                for pin, function in cell["outputs"].items():
                    if inverted_state and function == inverted_state:
                        cell["inverted_outputs"].add(pin)
            cells[group["args"][0]] = cell
    if not cells:
        raise TraceError(f"no cells in {path}")
    return cells


# ============================================================================
# Netlist
# ============================================================================

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}().,:;]")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


def net_name(tokens, position):
    token = tokens[position]
    if token.startswith("\\"):
        return token[1:], position + 1
    if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
        return f"{token}[{tokens[position + 2]}]", position + 4
    return token, position + 1


def read_netlist(path):
    if not os.path.isfile(path):
        raise TraceError(f"{path} is missing")
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = {}
    module = None
    for statement in text.split(";"):
        tokens = VERILOG_TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
        if tokens[0] == "module":
            module = {"name": tokens[1], "ports": {}, "cells": {}, "pins": {}, "assigns": []}
            modules[tokens[1]] = module
            continue
        if module is None:
            continue
        if tokens[0] in DECLARATIONS:
            if tokens[0] not in ("input", "output", "inout"):
                continue
            bits = None
            names = tokens[1:]
            if names and names[0] == "[":
                high, low = int(names[1]), int(names[3])
                bits = range(min(high, low), max(high, low) + 1)
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                for full in ([name] if bits is None else [f"{name}[{bit}]" for bit in bits]):
                    module["ports"][full] = tokens[0]
            continue
        if tokens[0] == "assign":
            target, position = net_name(tokens, 1)
            source, _ = net_name(tokens, position + 1)
            module["assigns"].append((target, source))
            continue

        # Instance: CELL NAME ( .PIN ( NET ) , ... )
        cell = tokens[0]
        instance = tokens[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            nets = []
            while tokens[position] != ")":
                token = tokens[position]
                if token in ("{", "}", ","):
                    position += 1
                    continue
                name, position = net_name(tokens, position)
                nets.append(name)
            pins[pin] = nets
            position += 1
        module["cells"][instance] = cell
        module["pins"][instance] = pins
    if not modules:
        raise TraceError(f"no module in {path}")
    return modules


# ============================================================================
# One level of the hierarchy
# ============================================================================

class Level:

    def __init__(self, module, prefix, liberty, blocks):
        self.name = module["name"]
        self.prefix = prefix
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.pins = module["pins"]
        self.liberty = liberty
        self.blocks = blocks
        self.registers = sorted(name for name, cell in self.cells.items()
                                if cell in liberty and liberty[cell]["state"] is not None)
        self.clock_gates = sum(1 for cell in self.cells.values() if cell in liberty and liberty[cell]["gate"])
        self.unknown = {}
        for cell in self.cells.values():
            if cell not in liberty and cell not in blocks:
                self.unknown[cell] = self.unknown.get(cell, 0) + 1

        # A plain assign joins two names of one net.
        self.alias = {}
        for target, source in module["assigns"]:
            self.alias[target] = self.canonical(source)

        self.loads = {}
        for instance, pins in self.pins.items():
            for pin, nets in pins.items():
                if self.direction(self.cells[instance], pin) == "output":
                    continue
                for net in nets:
                    self.loads.setdefault(self.canonical(net), []).append((instance, pin))

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def direction(self, cell, pin):
        if cell in self.liberty:
            if pin in self.liberty[cell]["outputs"]:
                return "output"
            return "input"
        if cell in self.blocks:
            return self.blocks[cell].ports.get(pin)
        if pin == "p2c":
            return "output"
        return None

    def net(self, instance, pin):
        nets = self.pins[instance].get(pin, [])
        if len(nets) != 1 or re.match(r"\d+'", nets[0]):
            return None
        return self.canonical(nets[0])

    def full(self, instance):
        return self.prefix + instance

    def pad_on_port(self, port):
        for instance, pin in self.loads.get(self.canonical(port), []):
            if pin == "pad":
                return instance
        return None


# ============================================================================
# Tracing
# ============================================================================

class Tracer:

    def __init__(self, top, partition, partition_instance, liberty):
        self.top = top
        self.partition = partition
        self.partition_instance = partition_instance
        self.liberty = liberty
        self.pads_out = {}
        for chain in range(CHAINS):
            pad = top.pad_on_port(f"scan_out[{chain}]")
            if pad is not None:
                self.pads_out[pad] = chain
        self.chain_of = {}
        self.partition_used = None
        self.shift_values = self.scan_enable_nets()

    # Nets of the top that are fixed in shift: tie cells' outputs, and
    # scan_en through buffers and inverters from its pad. A gate whose other
    # inputs are all fixed passes the chain, as the scan outputs' gates and
    # the hold delays of release 2.1 do.
    def scan_enable_nets(self):
        top = self.top
        values = {}
        for instance, cell in top.cells.items():
            view = self.liberty.get(cell)
            if view is None or view["inputs"] or len(view["outputs"]) != 1:
                continue
            output, function = next(iter(view["outputs"].items()))
            net = top.net(instance, output)
            if function in ("0", "1") and net is not None:
                values[net] = function == "1"
        pad = top.pad_on_port("scan_en")
        if pad is None:
            return values
        pending = [(top.net(pad, "p2c"), True)]
        while pending:
            net, value = pending.pop()
            if net is None or net in values:
                continue
            values[net] = value
            for instance, pin in top.loads.get(net, []):
                view = self.liberty.get(top.cells[instance])
                if view is not None and view["pass"] is not None and pin == view["pass"][0]:
                    pending.append((top.net(instance, view["pass"][1]), value ^ view["pass"][2]))
        return values

    # (output pin, inverting) of a gate that the shift values of its other
    # inputs open for the chain, or None
    def held_pass(self, level, instance, pin):
        if level is not self.top:
            return None
        view = self.liberty.get(level.cells[instance])
        if view is None or view["state"] is not None or len(view["inputs"]) < 2 or len(view["outputs"]) != 1:
            return None
        if pin not in view["inputs"]:
            return None
        fixed = {}
        for other in view["inputs"]:
            if other == pin:
                continue
            other_net = level.net(instance, other)
            if other_net not in self.shift_values:
                return None
            fixed[other] = self.shift_values[other_net]
        output = next(iter(view["outputs"]))
        function = view["functions"][output]
        low = evaluate(function, {**fixed, pin: 0})
        high = evaluate(function, {**fixed, pin: 1})
        if low == high:
            return None
        return output, low

    # Scan inputs, port and pad pins reached from a net through buffers,
    # delay cells and inverters, each with the cells passed on the way.
    def reach(self, level, starts):
        ends = []
        pending = list(starts)
        seen = set()
        while pending:
            net, path, inverted = pending.pop()
            if level is self.partition and net == level.canonical("scan_out"):
                ends.append(("port", None, path, inverted))
            for instance, pin in level.loads.get(net, []):
                cell = level.cells[instance]
                view = self.liberty.get(cell)
                if view is not None and view["scan_in"] == pin and view["state"] is not None:
                    ends.append(("register", instance, path, inverted))
                elif level is self.top and instance == self.partition_instance and pin == "scan_in":
                    ends.append(("partition", instance, path, inverted))
                elif level is self.top and instance in self.pads_out and pin == "c2p":
                    ends.append(("pad", instance, path, inverted))
                elif view is not None and view["pass"] is not None and pin == view["pass"][0]:
                    if instance in seen:
                        raise TraceError(f"loop of buffers through {level.full(instance)}")
                    seen.add(instance)
                    output = level.net(instance, view["pass"][1])
                    if output is not None:
                        step = {"instance": level.full(instance), "cell": cell, "inverting": view["pass"][2]}
                        pending.append((output, path + [step], inverted ^ view["pass"][2]))
                elif self.held_pass(level, instance, pin) is not None:
                    if instance in seen:
                        raise TraceError(f"loop of gates through {level.full(instance)}")
                    seen.add(instance)
                    output_pin, inverting = self.held_pass(level, instance, pin)
                    output = level.net(instance, output_pin)
                    if output is not None:
                        step = {"instance": level.full(instance), "cell": cell, "inverting": inverting}
                        pending.append((output, path + [step], inverted ^ inverting))
        return ends

    def describe(self, end, level):
        kind, instance = end[0], end[1]
        if kind == "register":
            return f"SCD of {level.full(instance)}"
        if kind == "partition":
            return f"{instance}/scan_in"
        if kind == "port":
            return f"{level.prefix}scan_out"
        return f"{instance}/c2p"

    def chain(self, index):
        top = self.top
        pad_in = top.pad_on_port(f"scan_in[{index}]")
        if pad_in is None:
            raise TraceError(f"no pad on scan_in[{index}]")
        start = top.net(pad_in, "p2c")
        if start is None:
            raise TraceError(f"{pad_in} has no p2c net")
        chain = {"index": index, "scan_in": f"scan_in[{index}]", "pad_in": pad_in,
                 "elements": [], "inversions": 0, "partition": None}
        level = top
        starts = [(start, [], False)]
        polarity = False
        after = pad_in
        limit = len(top.registers) + (len(self.partition.registers) if self.partition else 0) + 2
        for _ in range(limit):
            ends = self.reach(level, starts)
            if not ends:
                raise TraceError(f"trace of chain {index}: stops after {after}: no scan input follows")
            if len(ends) > 1:
                targets = ", ".join(sorted(self.describe(end, level) for end in ends))
                raise TraceError(f"trace of chain {index}: forks after {after} to {targets}")
            kind, instance, path, inverted = ends[0]
            polarity ^= inverted

            if kind == "register":
                name = level.full(instance)
                if name in self.chain_of:
                    raise TraceError(f"trace of chain {index}: reaches {name} again, already on chain {self.chain_of[name]}")
                self.chain_of[name] = index
                chain["inversions"] += sum(1 for step in path if step["inverting"])
                chain["elements"].append({"register": name, "cell": level.cells[instance],
                                          "path": path, "inverted": polarity})
                view = self.liberty[level.cells[instance]]
                starts = []
                for pin in view["outputs"]:
                    net = level.net(instance, pin)
                    if net is None:
                        continue
                    if pin in view["inverted_outputs"]:
                        step = {"instance": f"{name}/{pin}", "cell": "inverted output", "inverting": True}
                        starts.append((net, [step], True))
                    else:
                        starts.append((net, [], False))
                after = name

            elif kind == "partition":
                if self.partition is None:
                    raise TraceError(f"trace of chain {index}: enters {instance}, but no partition netlist was given")
                if self.partition_used is not None:
                    raise TraceError(f"trace of chain {index}: enters {instance}, already on chain {self.partition_used}")
                self.partition_used = index
                chain["partition"] = [len(chain["elements"]), None]
                level = self.partition
                port = {"instance": f"{instance}/scan_in", "cell": "port", "inverting": False}
                starts = [(level.canonical("scan_in"), path + [port], False)]

            elif kind == "port":
                chain["partition"][1] = len(chain["elements"]) - 1
                level = top
                net = top.net(self.partition_instance, "scan_out")
                if net is None:
                    raise TraceError(f"{self.partition_instance}/scan_out is not connected")
                port = {"instance": f"{self.partition_instance}/scan_out", "cell": "port", "inverting": False}
                starts = [(net, path + [port], False)]

            else:
                chain["inversions"] += sum(1 for step in path if step["inverting"])
                chain["pad_out"] = instance
                chain["pad_cell"] = top.cells[instance]
                chain["scan_out"] = f"scan_out[{self.pads_out[instance]}]"
                chain["tail"] = path
                chain["tail_inverted"] = polarity
                if self.pads_out[instance] != index:
                    raise TraceError(f"trace of chain {index}: from scan_in[{index}] ends at {chain['scan_out']}")
                return chain
        raise TraceError(f"trace of chain {index}: does not end after {limit} steps")


# ============================================================================
# Checks
# ============================================================================

def read_exceptions(path):
    exceptions = []
    problems = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if [field.strip() for field in fields] == ["pattern", "reason"]:
                continue
            if len(fields) < 2 or not fields[0].strip() or not fields[1].strip():
                problems.append(f"{path}:{number}: a pattern and a reason, separated by a tab, are needed")
                continue
            exceptions.append({"pattern": fields[0].strip(), "reason": fields[1].strip(),
                               "regex": pattern_regex(fields[0].strip())})
    return exceptions, problems


def write_description(path, arguments, chains_top, chains, lengths):
    with open(path, "w") as out:
        out.write(f"# scan chains of {chains_top}\n")
        out.write(f"# top netlist        {arguments.top}\n")
        if arguments.partition:
            out.write(f"# partition netlist  {arguments.partition} (instance {arguments.partition_instance})\n")
        out.write("# Position 1 is next to the scan input, and position out is the scan-out pad.\n")
        out.write("# Polarity - marks a register that holds the scan input's bit inverted. Cells\n")
        out.write("# lists the cells between the previous register (or the scan-in pad) and this\n")
        out.write("# one, in signal order, with the partition's ports as (port).\n")
        out.write("\n")
        out.write("chain\tscan_in\tscan_in_pad\tscan_out\tscan_out_pad\tlength\tinversions\n")
        for chain in chains:
            out.write(f"{chain['index']}\t{chain['scan_in']}\t{chain['pad_in']}\t{chain['scan_out']}\t"
                      f"{chain['pad_out']}\t{lengths[chain['index']]}\t{chain['inversions']}\n")
        out.write("\n")
        out.write("chain\tposition\tregister\tcell\tpolarity\tcells\n")
        for chain in chains:
            rows = [(str(position), element["register"], element["cell"],
                     "-" if element["inverted"] else "+", element["path"])
                    for position, element in enumerate(chain["elements"], 1)]
            rows.append(("out", chain["pad_out"], chain["pad_cell"], "-" if chain["tail_inverted"] else "+",
                         chain["tail"]))
            for position, name, cell, polarity, path in rows:
                cells = " ".join(f"{step['instance']}({step['cell']})" for step in path) or "-"
                out.write(f"{chain['index']}\t{position}\t{name}\t{cell}\t{polarity}\t{cells}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="final netlist of the top")
    parser.add_argument("--partition", help="final netlist of the hardened partition")
    parser.add_argument("--partition-instance", default="u_training")
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--exceptions", help="pattern<TAB>reason per line, * as wildcard")
    parser.add_argument("--description", help="chain description to write (TSV)")
    parser.add_argument("--lengths", help="simulator plusargs of the chain lengths to write")
    arguments = parser.parse_args()

    failures = []

    def report(passed, message):
        print(("PASS " if passed else "FAIL ") + message)
        if not passed:
            failures.append(message)

    for stale in (arguments.description, arguments.lengths):
        if stale and os.path.exists(stale):
            os.remove(stale)

    # Netlists and cells
    try:
        liberty = read_liberty(arguments.liberty)
        top_modules = read_netlist(arguments.top)
        blocks = {}
        partition = None
        if arguments.partition:
            partition_modules = read_netlist(arguments.partition)
            partition_module = next(iter(partition_modules.values()))
            partition = Level(partition_module, arguments.partition_instance + "/", liberty, {})
            blocks[partition.name] = partition
        top_module = next(module for module in top_modules.values()
                          if partition is None or module["name"] != partition.name)
        top = Level(top_module, "", liberty, blocks)
        if partition is not None and top.cells.get(arguments.partition_instance) != partition.name:
            raise TraceError(f"{arguments.partition_instance} is not an instance of {partition.name} in {arguments.top}")
    except (OSError, TraceError) as error:
        print(f"FAIL scan chains: {error}")
        return 2

    levels = [top] + ([partition] if partition else [])
    print(f"INFO scan chains: top {top.name} from {arguments.top}"
          + (f", partition {partition.name} as {arguments.partition_instance} from {arguments.partition}"
             if partition else ""))
    for level in levels:
        label = level.prefix.rstrip("/") or level.name
        print(f"INFO {label}: {len(level.registers)} registers, {level.clock_gates} integrated clock gates "
              f"(not registers)")
        if level.unknown:
            cells = ", ".join(f"{cell} ({count})" for cell, count in sorted(level.unknown.items()))
            print(f"INFO {label}: cells without a Liberty view, not registers: {cells}")

    # Chains
    tracer = Tracer(top, partition, arguments.partition_instance, liberty)
    chains = []
    for index in range(CHAINS):
        try:
            chain = tracer.chain(index)
        except TraceError as error:
            report(False, str(error))
            continue
        chains.append(chain)
        steps = [step for element in chain["elements"] for step in element["path"]] + chain["tail"]
        cells = sum(1 for step in steps if step["cell"] in liberty)
        inversions = [step["instance"] for step in steps if step["inverting"]]
        inverters = f"{len(inversions)} inversions" if inversions else "no inversion"
        inside = ""
        if chain["partition"] is not None:
            first, last = chain["partition"]
            inside = f" ({last - first + 1} in {arguments.partition_instance})"
        report(True, f"trace of chain {index}: {chain['scan_in']} ({chain['pad_in']}) to {chain['scan_out']} "
                     f"({chain['pad_out']}), {len(chain['elements'])} registers{inside}, {cells} cells between, "
                     f"{inverters}")
        if inversions:
            parity = "inverted" if chain["tail_inverted"] else "not inverted"
            where = " in the description" if arguments.description else ": " + " ".join(inversions)
            print(f"INFO chain {index}: {len(inversions)} inverting cells, so scan-out is {parity}; "
                  f"they are listed{where}")
    if partition is not None and tracer.partition_used is None and len(chains) == CHAINS:
        report(False, f"no chain passes through {arguments.partition_instance}")
    traced = len(chains) == CHAINS

    # Exceptions
    exceptions = []
    if arguments.exceptions:
        try:
            exceptions, problems = read_exceptions(arguments.exceptions)
        except OSError as error:
            exceptions, problems = [], [str(error)]
        for problem in problems:
            report(False, f"exceptions: {problem}")
    else:
        print("INFO exceptions: no list given")

    every = [(level, level.full(name)) for level in levels for name in level.registers]
    excepted = set()
    for exception in exceptions:
        matched = [name for _, name in every if exception["regex"].match(name)]
        chained = sorted(name for name in matched if name in tracer.chain_of)
        if not matched:
            report(False, f"exception {exception['pattern']}: matches no register")
        elif chained:
            report(False, f"exception {exception['pattern']}: matches {count(len(chained), 'register')} on chains, "
                          f"the first {chained[0]} on chain {tracer.chain_of[chained[0]]}")
        else:
            print(f"PASS exception {exception['pattern']}: {count(len(matched), 'register')} off the chains "
                  f"({exception['reason']})")
        excepted.update(name for name in matched if name not in tracer.chain_of)

    # Every register on a chain or excepted
    unchained = []
    for level in levels:
        label = level.prefix.rstrip("/") or level.name
        names = [level.full(name) for name in level.registers]
        on_chain = sum(1 for name in names if name in tracer.chain_of)
        off_chain = sum(1 for name in names if name in excepted)
        missing = sorted(name for name in names if name not in tracer.chain_of and name not in excepted)
        unchained += missing
        summary = f"{on_chain} on chains + {off_chain} exceptions = {on_chain + off_chain}"
        if missing:
            report(False, f"registers {label}: {summary} of {len(names)} registers, {len(missing)} on no chain")
        else:
            report(True, f"registers {label}: {summary} of {len(names)} registers")

    # Lengths
    lengths = {chain["index"]: len(chain["elements"]) for chain in chains}
    if traced:
        longest, shortest = max(lengths.values()), min(lengths.values())
        spread = 100.0 * (longest - shortest) / shortest if shortest else float("inf")
        report(spread <= BALANCE_LIMIT,
               f"balance: (longest - shortest) / shortest = ({longest} - {shortest}) / {shortest} "
               f"= {spread:.2f}%, limit {BALANCE_LIMIT:g}%")
    else:
        report(False, "balance: not every chain could be traced")

    # Chain ends
    first_stage = pattern_regex(SYNCHRONIZER_FIRST)
    ends = []
    for chain in chains:
        if chain["elements"]:
            ends.append((f"chain {chain['index']}", chain["elements"][-1]["register"]))
        if chain["partition"] is not None:
            first, last = chain["partition"]
            if last >= first:
                ends.append((f"{arguments.partition_instance}/scan_out", chain["elements"][last]["register"]))
    bad_ends = [(where, name) for where, name in ends if first_stage.match(name)]
    for where, name in bad_ends:
        report(False, f"chain end: {where} ends on the synchronizer stage {name}")
    if traced and not bad_ends:
        report(True, f"chain ends: no chain or partition scan output ends on a register named {SYNCHRONIZER_FIRST}")

    if unchained:
        print(f"FAIL unchained: {len(unchained)} registers on no chain and in no exception:")
        for name in sorted(unchained):
            print(f"  {name}")

    # Outputs
    if traced:
        if arguments.lengths:
            with open(arguments.lengths, "w") as out:
                out.write(" ".join(f"+chain{index}={lengths[index]}" for index in range(CHAINS)) + "\n")
        if arguments.description:
            write_description(arguments.description, arguments, top.name, chains, lengths)
            print(f"INFO description: {arguments.description}")

    if not traced:
        print(f"scan chains: FAIL, {count(len(failures), 'check')} failed and the chains could not all be traced")
        return 2
    if failures:
        print(f"scan chains: FAIL, {count(len(failures), 'check')} failed")
        return 1
    print("scan chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
