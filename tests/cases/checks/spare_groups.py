#!/usr/bin/env python3
# ============================================================================
# spare_groups.py : test layouts with spare-cell groups added
# ============================================================================

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import spare_cells  # noqa: E402

GROUP = [
    ("flop", "sg13g2_sdfrbpq_1"),
    ("mux2", "sg13g2_mux2_1"),
    ("xor2", "sg13g2_xor2_1"),
    ("nand2_0", "sg13g2_nand2_1"),
    ("nand2_1", "sg13g2_nand2_1"),
    ("nor2_0", "sg13g2_nor2_1"),
    ("nor2_1", "sg13g2_nor2_1"),
    ("a21oi", "sg13g2_a21oi_1"),
    ("o21ai", "sg13g2_o21ai_1"),
    ("a22oi", "sg13g2_a22oi_1"),
    ("inv_0", "sg13g2_inv_1"),
    ("inv_1", "sg13g2_inv_1"),
    ("buf", "sg13g2_buf_1"),
    ("tiehi", "sg13g2_tiehi"),
    ("tielo_0", "sg13g2_tielo"),
    ("tielo_1", "sg13g2_tielo"),
    ("tielo_2", "sg13g2_tielo"),
    ("tielo_3", "sg13g2_tielo"),
]
TIE_LOADS = 8
SITE = 480
FILLERS = [(8, "sg13g2_fill_8"), (4, "sg13g2_fill_4"), (2, "sg13g2_fill_2"), (1, "sg13g2_fill_1")]
SEARCH_ROWS = 12

FAULTS = ["none", "open_input", "signal_input", "tie_overload", "output_connected", "placed", "mix",
          "missing_group", "flop_used", "tie_used", "output_unloaded", "half_used", "used_input_open",
          "output_shared"]

# Faults in the use of a spare of group 0. Each gives the spare, the inputs
# moved from their ties to the first signal net, the inputs left open, and
# the output with its net: a new net with a load taken from the second
# signal net ("load") or with none ("none"), or the second signal net itself
# ("shared"). A tie cell instead gets the load on its own tie net.
USED = {
    "flop_used": ("spare_0_flop", ["D"], [], ("Q", "load")),
    "tie_used": ("spare_0_tielo_0", [], [], None),
    "output_unloaded": ("spare_0_nand2_0", ["A", "B"], [], ("Y", "none")),
    "half_used": ("spare_0_nand2_0", [], [], ("Y", "load")),
    "used_input_open": ("spare_0_nand2_0", ["B"], ["A"], ("Y", "load")),
    "output_shared": ("spare_0_nand2_0", ["A", "B"], [], ("Y", "shared")),
}

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \) ?")
SPARE_CONNECTION = re.compile(r"\( spare_\d+_\w+ \S+ \) ?")


# ----------------------------------------------------------------------------
# Top without spares
# ----------------------------------------------------------------------------

# The widest fillers that cover the sites from left to right, as (x, width, master)
def filler_pieces(left, right):
    pieces = []
    x = left
    while x < right:
        sites, master = next((sites, master) for sites, master in FILLERS if x + sites * SITE <= right)
        pieces.append((x, sites * SITE, master))
        x += sites * SITE
    return pieces


# Removes every spare cell of the layout and puts fillers on its sites.
# Nets that join spares alone go with them, and a spare pin on a net that
# also holds logic is taken off that net. The section counts are rewritten.
def strip_groups(lines, masters):
    out = []
    section = None
    count_at = None
    statement = []
    removed = {"cells": 0, "nets": 0, "pins": 0}

    def spare_pin(pin):
        return bool(spare_cells.SPARE_NAME.match(pin[0]))

    # Returns 1 when the net stays
    def flush_net():
        head = re.split(r"\s\+\s", " ".join(statement) + " ", maxsplit=1)[0]
        pins = CONNECTION.findall(head)
        if pins and all(spare_pin(pin) for pin in pins):
            removed["nets"] += 1
            return 0
        for line in statement:
            trimmed = SPARE_CONNECTION.sub("", line)
            removed["pins"] += len(SPARE_CONNECTION.findall(line))
            out.append(trimmed)
        return 1

    for line in lines:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
            count_at = len(out)
            kept = 0
            out.append(line)
            continue
        if section == "NETS" and statement:
            statement.append(line)
            if line.rstrip().endswith(";"):
                kept += flush_net()
                statement = []
            continue
        if section and words[:2] == ["END", section]:
            out[count_at] = "%s %d ;" % (section, kept)
            section = None
        elif section == "COMPONENTS" and words[:1] == ["-"]:
            match = COMPONENT.match(line)
            if match and spare_cells.SPARE_NAME.match(match.group(1)):
                removed["cells"] += 1
                x, y = int(match.group(4)), int(match.group(5))
                width = round(masters[match.group(2)]["size"][0] * 1000)
                for left, _, master in filler_pieces(x, x + width):
                    out.append("    - FILLER_spare_strip_%d_%d %s + PLACED ( %d %d ) %s ;"
                               % (removed["cells"], left, master, left, y, match.group(6)))
                    kept += 1
                continue
            kept += 1
        elif section == "NETS" and words[:1] == ["-"]:
            statement = [line]
            if line.rstrip().endswith(";"):
                kept += flush_net()
                statement = []
            continue
        out.append(line)
    return out, removed


# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Runs of abutting filler cells, per row: {y: [[left, right, orient, [names]]]}
def filler_runs(lines, masters):
    rows = {}
    for line in lines:
        match = COMPONENT.match(line)
        if not match or not match.group(2).startswith(spare_cells.FILLER_PREFIX):
            continue
        x, y = int(match.group(4)), int(match.group(5))
        width = round(masters[match.group(2)]["size"][0] * 1000)
        rows.setdefault(y, []).append((x, x + width, match.group(6), match.group(1)))
    runs = {}
    for y, fillers in rows.items():
        fillers.sort()
        merged = []
        for left, right, orient, name in fillers:
            if merged and merged[-1][1] == left:
                merged[-1][1] = right
                merged[-1][3].append((left, right, name))
            else:
                merged.append([left, right, orient, [(left, right, name)]])
        runs[y] = merged
    return runs


class Placer:
    def __init__(self, runs):
        self.runs = runs
        self.rows = sorted(runs)
        self.removed = set()
        self.added = {}

    # Puts a cell of the given width in the free sites nearest the target,
    # removes the fillers under it and refills what is left of them.
    def place(self, target, width, rows=None):
        tx, ty = int(target[0]), int(target[1])
        start = min(range(len(self.rows)), key=lambda index: abs(self.rows[index] - ty))
        rows = rows or len(self.rows)
        best = None
        for index in range(max(0, start - rows), min(len(self.rows), start + rows + 1)):
            y = self.rows[index]
            for number, run in enumerate(self.runs[y]):
                left, right = run[0], run[1]
                if right - left < width:
                    continue
                x = min(max(tx - width // 2, left), right - width)
                x = left + (x - left) // SITE * SITE
                cost = math.hypot(x + width / 2 - tx, y - ty)
                if best is None or cost < best[0]:
                    best = (cost, y, number, x)
        if best is None:
            raise SystemExit("spare_groups: no free sites near %s" % (target,))
        _, y, number, x = best
        left, right, orient, fillers = self.runs[y][number]

        before = [filler for filler in fillers if filler[1] <= x]
        after = [filler for filler in fillers if filler[0] >= x + width]
        under = [filler for filler in fillers if filler not in before and filler not in after]
        self.removed.update(filler[2] for filler in under)
        cut_left = min(filler[0] for filler in under)
        cut_right = max(filler[1] for filler in under)
        before += self.fill(cut_left, x, y, orient)
        after = self.fill(x + width, cut_right, y, orient) + after

        pieces = []
        if before:
            pieces.append([left, x, orient, before])
        if after:
            pieces.append([x + width, right, orient, after])
        self.runs[y][number:number + 1] = pieces
        return x, y, orient

    def fill(self, left, right, y, orient):
        made = []
        for x, width, master in filler_pieces(left, right):
            name = "FILLER_spare_test_%d" % len(self.added)
            self.added[name] = "    - %s %s + PLACED ( %d %d ) %s ;" % (name, master, x, y, orient)
            made.append((x, x + width, name))
        return made


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def place_group(placer, masters, number, target):
    # The flop goes to the free sites nearest the target, and the rest of
    # the group around the flop.
    cells = []
    order = sorted(GROUP, key=lambda item: -masters[item[1]]["size"][0])
    for kind, master in order:
        width = round(masters[master]["size"][0] * 1000)
        x, y, orient = placer.place(target, width, SEARCH_ROWS if cells else None)
        if not cells:
            target = (x + width / 2, y)
        cells.append({"name": "spare_%d_%s" % (number, kind), "kind": kind, "master": master,
                      "x": x, "y": y, "orient": orient, "width": width})
    left = min(cell["x"] for cell in cells)
    right = max(cell["x"] + cell["width"] for cell in cells)
    bottom = min(cell["y"] for cell in cells)
    top = max(cell["y"] for cell in cells) + 3780
    return {"number": number, "cells": cells, "centre": ((left + right) / 2, (bottom + top) / 2)}


def tie_nets(group, masters):
    inputs = []
    for cell in group["cells"]:
        if cell["master"] in spare_cells.TIE_MASTERS:
            continue
        pins = masters[cell["master"]]["pins"]
        inputs += [(cell["name"], pin) for pin in sorted(pins) if pins[pin] == "INPUT"]
    ties = ["spare_%d_tielo_%d" % (group["number"], index) for index in range(4)]
    if len(inputs) > TIE_LOADS * len(ties):
        raise SystemExit("spare_groups: %d inputs for %d tie cells" % (len(inputs), len(ties)))
    nets = []
    for index, tie in enumerate(ties):
        loads = inputs[index * TIE_LOADS:(index + 1) * TIE_LOADS]
        if loads:
            nets.append(["spare_%d_tie_%d" % (group["number"], index), [(tie, "L_LO")] + loads])
    return nets


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Replace the spare-cell groups of a final DEF for testing.")
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--pitch", type=float, default=155.0, help="distance between group targets, um")
    parser.add_argument("--reach", type=float, default=95.0, help="cover every cell within this, um")
    parser.add_argument("--fault", choices=FAULTS, default="none")
    parser.add_argument("--without-groups", action="store_true",
                        help="only remove the layout's own spare groups")
    arguments = parser.parse_args()

    masters = spare_cells.read_lef(spare_cells.KIT_LEF)
    with open(arguments.def_in) as def_file:
        lines = def_file.read().split("\n")

    # The layout's own groups go first, so that the test groups are the only ones.
    lines, removed = strip_groups(lines, masters)
    print("spare_groups: %d spare cells, %d nets and %d pins of other nets removed from %s"
          % (removed["cells"], removed["nets"], removed["pins"], arguments.def_in))
    if arguments.without_groups:
        with open(arguments.def_out, "w") as def_file:
            def_file.write("\n".join(lines))
        print("spare_groups: top without spares written to %s" % arguments.def_out)
        return

    cells = []
    cell_masters = {}
    for line in lines:
        match = COMPONENT.match(line)
        if match:
            cell_masters[match.group(1)] = match.group(2)
        if match and match.group(2) in masters and not match.group(2).startswith(spare_cells.FILLER_PREFIX):
            width, height = masters[match.group(2)]["size"]
            cells.append((int(match.group(4)) + width * 500, int(match.group(5)) + height * 500))
    placer = Placer(filler_runs(lines, masters))

    # Targets on a hexagonal grid, kept where they are the nearest target of
    # some cell, then one more group at a time for whatever is out of reach.
    pitch = arguments.pitch * 1000
    spacing = pitch * math.sqrt(3) / 2
    left = min(x for x, _ in cells)
    right = max(x for x, _ in cells)
    bottom = min(y for _, y in cells)
    top = max(y for _, y in cells)
    targets = []
    for row in range(int((top - bottom) / spacing) + 2):
        offset = pitch / 2 if row % 2 else 0.0
        for column in range(int((right - left) / pitch) + 2):
            targets.append((left + offset + column * pitch, bottom + row * spacing))
    used = sorted({min(range(len(targets)), key=lambda index: (targets[index][0] - x) ** 2
                       + (targets[index][1] - y) ** 2) for x, y in cells})
    groups = []
    for index in used:
        groups.append(place_group(placer, masters, len(groups), targets[index]))

    reach = arguments.reach * 1000
    on_grid = len(groups)
    nearest = [min(math.hypot(x - g["centre"][0], y - g["centre"][1]) for g in groups) for x, y in cells]
    while max(nearest) > reach:
        far = next(cell for cell, distance in zip(cells, nearest) if distance > reach)
        group = place_group(placer, masters, len(groups), far)
        groups.append(group)
        nearest = [min(distance, math.hypot(x - group["centre"][0], y - group["centre"][1]))
                   for (x, y), distance in zip(cells, nearest)]

    # Faults, all in group 0 but the missing group. That is the group whose
    # absence leaves a cell farthest from the others, since a group near the
    # edge of the core can be left out with every cell still in reach.
    nets = [net for group in groups for net in tie_nets(group, masters)]
    if arguments.fault == "missing_group":
        worst = [0.0] * len(groups)
        for x, y in cells:
            distances = sorted((math.hypot(x - group["centre"][0], y - group["centre"][1]), index)
                               for index, group in enumerate(groups))
            nearest = distances[0][1]
            worst[nearest] = max(worst[nearest], distances[1][0])
        missing = max(range(len(groups)), key=lambda index: worst[index])
        print("spare_groups: group %d left out, which leaves a cell %.1f um from the nearest group"
              % (missing, worst[missing] / 1000))
        groups = groups[:missing] + groups[missing + 1:]
        nets = [net for net in nets if not net[0].startswith("spare_%d_" % missing)]
    if arguments.fault in ("open_input", "signal_input"):
        for net in nets:
            net[1] = [pin for pin in net[1] if pin != ("spare_0_nand2_0", "A")]
    if arguments.fault == "tie_overload":
        nets[2][1] += nets[3][1][1:]
        del nets[3]
    if arguments.fault == "mix":
        groups[0]["cells"] = [cell for cell in groups[0]["cells"] if cell["kind"] != "xor2"]
        for net in nets:
            net[1] = [pin for pin in net[1] if pin[0] != "spare_0_xor2"]
    stray = {"signal_input": "( spare_0_nand2_0 A )", "output_connected": "( spare_0_inv_0 Y )"}
    rewired = USED.get(arguments.fault)
    if rewired:
        spare, logic, opened, output = rewired
        moved = [(spare, pin) for pin in logic + opened]
        for net in nets:
            net[1] = [pin for pin in net[1] if pin not in moved]
        if logic:
            stray[arguments.fault] = " ".join("( %s %s )" % (spare, pin) for pin in logic)

    components = []
    for group in groups:
        for cell in group["cells"]:
            loose = arguments.fault == "placed" and cell["name"] == "spare_0_flop"
            status = "PLACED" if loose else "FIXED"
            components.append("    - %s %s + %s ( %d %d ) %s ;"
                              % (cell["name"], cell["master"], status, cell["x"], cell["y"], cell["orient"]))
    # Fillers made for one cell can be taken again by a later one.
    components += [line for name, line in placer.added.items() if name not in placer.removed]

    # The used spare's output net, or its load on the tie net of a tie cell.
    # The load is the first kit-cell input of the second signal net, taken
    # off that net.
    def used_nets(load):
        if not rewired:
            return []
        spare, _, _, output = rewired
        if output is None:
            next(net for net in nets if net[0] == "spare_0_tie_0")[1].append(load)
            return []
        if output[1] == "shared":
            return []
        return [["spare_test_%s" % arguments.fault, [(spare, output[0])] + ([load] if load else [])]]

    shared = rewired and rewired[3] and rewired[3][1] == "shared"
    wants_load = rewired and (rewired[3] is None or rewired[3][1] == "load")
    load = None
    out = []
    section = None
    kept = 0
    for line in lines:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
            out.append(None)
            count_at = len(out) - 1
            kept = 0
            continue
        if section == "COMPONENTS" and words[:1] == ["-"] and words[1] in placer.removed:
            continue
        if words[:1] == ["END"] and words[1:2] == [section]:
            added = components
            if section == "NETS":
                added = ["    - %s %s + USE SIGNAL ;" % (name, " ".join("( %s %s )" % pin for pin in pins))
                         for name, pins in nets + used_nets(load)]
            out += added
            out[count_at] = "%s %d ;" % (section, kept + len(added))
            section = None
        elif section and words[:1] == ["-"]:
            if section == "NETS" and kept == 0 and arguments.fault in stray:
                line = line.replace("- %s " % words[1], "- %s %s " % (words[1], stray[arguments.fault]), 1)
            if section == "NETS" and kept == 1 and shared:
                line = line.replace("- %s " % words[1], "- %s ( %s %s ) " % (words[1], spare, output[0]), 1)
            if section == "NETS" and kept == 1 and wants_load:
                match = next(match for match in CONNECTION.finditer(line)
                             if masters.get(cell_masters.get(match.group(1)), {}).get("pins", {}).get(match.group(2))
                             == "INPUT")
                load = match.groups()
                line = line[:match.start()] + line[match.end():]
            kept += 1
        out.append(line)

    with open(arguments.def_out, "w") as def_file:
        def_file.write("\n".join(out))
    spares = sum(len(group["cells"]) for group in groups)
    print("spare_groups: %d groups (%d on the grid), %d spares, fault %s, written to %s"
          % (len(groups), on_grid, spares, arguments.fault, arguments.def_out))

if __name__ == "__main__":
    main()
