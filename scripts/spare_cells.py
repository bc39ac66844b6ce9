#!/usr/bin/env python3
# ============================================================================
# spare_cells.py : spare-cell groups of the top and their map
# ============================================================================

import argparse
import collections
import math
import os
import re
import sys

MAX_DISTANCE = 100.0
SHARE_BAND = (0.5, 3.0)
SHARE_AIM = (1.0, 2.0)
TIE_FANOUT = 8

SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
FILLER_PREFIX = "sg13g2_fill_"
TIE_MASTERS = {"sg13g2_tielo", "sg13g2_tiehi"}
FLOP_KIND = "flop"
ROTATED = {"E", "W", "FE", "FW"}

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def plural(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


# ----------------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------------

# Returns {master: {"size": (w, h), "pins": {pin: direction}}}, signal pins only.
def read_lef(path):
    if not os.path.isfile(path):
        raise InputError("%s is missing" % path)
    masters = {}
    master = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "pins": {}}
                masters[words[1]] = master
                name = words[1]
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin and words[0] == "USE":
                pin["use"] = words[1]
            elif pin and words[:2] == ["END", pin["name"]]:
                if pin["use"] not in ("POWER", "GROUND"):
                    master["pins"][pin["name"]] = pin["direction"]
                pin = None
            elif words[:2] == ["END", name]:
                master = None
    return masters


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def section(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    if not start:
        return ""
    end = text.find("\nEND %s" % name, start.end())
    return text[start.end():end if end >= 0 else len(text)]


def statements(body):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].strip()


# Components with their box in um, and the connections of every net that
# touches a spare. Only the part of a net before its first option holds
# connections, since routed wires also hold parenthesised points.
def read_def(path, masters):
    if not os.path.isfile(path):
        raise InputError("%s is missing" % path)
    with open(path) as def_file:
        text = def_file.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise InputError("%s has no units" % path)
    scale = float(units.group(1))

    # A spare that is not placed or not a kit cell is kept aside, so that
    # the placement check can name it.
    cells = {}
    strays = []
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        if len(words) < 2:
            continue
        place = PLACEMENT.search(statement)
        if words[1] not in masters or not place:
            if SPARE_NAME.match(words[0]):
                strays.append("%s (%s, %s)" % (words[0], words[1], "placed" if place else "not placed"))
            continue
        width, height = masters[words[1]]["size"]
        if place.group(4) in ROTATED:
            width, height = height, width
        x = int(place.group(2)) / scale
        y = int(place.group(3)) / scale
        cells[words[0]] = {
            "master": words[1],
            "status": place.group(1),
            "x": x,
            "y": y,
            "orient": place.group(4),
            "box": (x, y, x + width, y + height),
            "centre": (x + width / 2, y + height / 2),
        }

    nets = {}
    for name in ("SPECIALNETS", "NETS"):
        for statement in statements(section(text, name)):
            if "spare_" not in statement:
                continue
            net, _, rest = statement.partition(" ")
            head = re.split(r"\s\+\s", " " + rest + " ", maxsplit=1)[0]
            pins = [(inst, pin) for inst, pin in CONNECTION.findall(head) if inst != "*"]
            if any(SPARE_NAME.match(inst) for inst, _ in pins):
                nets[net] = pins
    return cells, nets, strays


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def find_groups(cells):
    groups = collections.defaultdict(dict)
    for name, cell in cells.items():
        match = SPARE_NAME.match(name)
        if match:
            cell["group"] = int(match.group(1))
            cell["kind"] = match.group(2)
            groups[cell["group"]][name] = cell

    layout = {}
    for number, members in sorted(groups.items()):
        boxes = [cell["box"] for cell in members.values()]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes),
               max(b[2] for b in boxes), max(b[3] for b in boxes))
        layout[number] = {
            "cells": members,
            "box": box,
            "centre": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2),
        }
    return layout


def mix_of(group):
    return tuple(sorted((cell["kind"], cell["master"]) for cell in group["cells"].values()))


# ----------------------------------------------------------------------------
# Use
# ----------------------------------------------------------------------------

# Sets each spare's "use": unused (output open, every input on a net of its
# own group's tie cells), used (output on a net, some input off the ties) or
# half (anything between). A tie cell is used when it drives a pin other than
# its own group's spare inputs. Pins of macros, the partition and ports count
# as loads, since the kit's LEF does not give their direction.
def classify(cells, groups, nets, masters):
    where = {}
    for net, pins in nets.items():
        for pin in pins:
            where[pin] = net

    def direction(inst, pin):
        cell = cells.get(inst)
        return masters[cell["master"]]["pins"].get(pin) if cell else None

    def own_input(inst, pin, number):
        return cells.get(inst, {}).get("group") == number and direction(inst, pin) == "INPUT"

    def own_tie(net, number):
        return any(cells.get(inst, {}).get("group") == number and cells[inst]["master"] in TIE_MASTERS
                   and direction(inst, pin) != "INPUT" for inst, pin in nets[net])

    for number, group in groups.items():
        for name, cell in group["cells"].items():
            cell["inputs"] = {}
            cell["outputs"] = {}
            cell["loads"] = {}
            cell["drivers"] = {}
            cell["logic"] = []
            for pin, pin_direction in sorted(masters[cell["master"]]["pins"].items()):
                net = where.get((name, pin))
                if pin_direction == "INPUT":
                    cell["inputs"][pin] = "open" if net is None else "tie" if own_tie(net, number) else "logic"
                    continue
                others = [(inst, other) for inst, other in nets.get(net, []) if (inst, other) != (name, pin)]
                loads = [(inst, other) for inst, other in others if direction(inst, other) in (None, "INPUT")]
                cell["outputs"][pin] = net
                cell["loads"][pin] = ["%s/%s" % (unescape(inst), other) for inst, other in loads]
                cell["drivers"][pin] = ["%s/%s" % (unescape(inst), other) for inst, other in others
                                        if (inst, other) not in loads]
                cell["logic"] += ["%s/%s" % (unescape(inst), other) for inst, other in loads
                                  if not own_input(inst, other, number)]

            if cell["master"] in TIE_MASTERS:
                cell["use"] = "used" if cell["logic"] else "unused"
                continue
            connected = any(net is not None for net in cell["outputs"].values())
            tied = all(state == "tie" for state in cell["inputs"].values())
            if connected:
                cell["use"] = "half" if tied else "used"
            else:
                cell["use"] = "unused" if tied else "half"


def used_spares(groups):
    return [(number, name, cell) for number, group in sorted(groups.items())
            for name, cell in sorted(group["cells"].items()) if cell["use"] == "used"]


def whole_groups(groups):
    return {number: group for number, group in groups.items()
            if all(cell["use"] == "unused" for cell in group["cells"].values())}


# Spares left by kind, with the number used where there are any
def kinds_left(groups):
    left = collections.Counter()
    used = collections.Counter()
    for group in groups.values():
        for cell in group["cells"].values():
            left[cell["kind"]] += cell["use"] == "unused"
            used[cell["kind"]] += cell["use"] == "used"
    return ", ".join("%s %d%s" % (kind, left[kind], " (%d used)" % used[kind] if used[kind] else "")
                     for kind in sorted(set(left) | set(used)))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The cell farthest from its nearest group centre, as (distance, text)
def farthest(cells, groups, limit):
    centres = [(number, group["centre"]) for number, group in groups.items()]
    worst = (-1.0, None, None)
    for name, cell in cells.items():
        if "group" in cell or cell["master"].startswith(FILLER_PREFIX):
            continue
        x, y = cell["centre"]
        nearest = min(centres, key=lambda item: (item[1][0] - x) ** 2 + (item[1][1] - y) ** 2)
        distance = math.hypot(nearest[1][0] - x, nearest[1][1] - y)
        if distance > worst[0]:
            worst = (distance, name, nearest[0])
    distance, name, number = worst
    cell = cells[name]
    centre = groups[number]["centre"]
    return distance, ("largest %.1f um%s from %s (%s, centre %.2f %.2f) to group %d (centre %.2f %.2f)"
                      % (distance, limit, unescape(name), cell["master"], cell["centre"][0], cell["centre"][1],
                         number, centre[0], centre[1]))


def check_reach(cells, groups):
    if not groups:
        return False, "no group to measure from"
    distance, text = farthest(cells, groups, " (limit %.0f)" % MAX_DISTANCE)
    return distance <= MAX_DISTANCE, text


def check_area(cells, groups):
    def area(cell):
        box = cell["box"]
        return (box[2] - box[0]) * (box[3] - box[1])

    total = sum(area(cell) for cell in cells.values() if not cell["master"].startswith(FILLER_PREFIX))
    spare = sum(area(cell) for group in groups.values() for cell in group["cells"].values())
    share = 100.0 * spare / total if total else 0.0
    text = ("%.1f um2 of spares in %.1f um2 of standard cells (spares in, fillers out), %.2f%%"
            " (band %.1f to %.1f%%)" % (spare, total, share, *SHARE_BAND))
    return SHARE_BAND[0] <= share <= SHARE_BAND[1], text, share


# Every input of a spare other than a tie cell sits on a net whose only
# other pins are its own group's spare inputs and one tie cell of the group.
# A used spare is held to this on its tied inputs alone.
def check_inputs(cells, groups, nets, masters):
    if not groups:
        return False, "no spare to check"
    where = {}
    for net, pins in nets.items():
        for pin in pins:
            where[pin] = net

    faults = []
    loads = collections.Counter()
    inputs = 0
    logic = 0
    for number, group in groups.items():
        for name, cell in sorted(group["cells"].items()):
            if cell["master"] in TIE_MASTERS:
                continue
            for pin, direction in sorted(masters[cell["master"]]["pins"].items()):
                if direction != "INPUT":
                    continue
                if cell["use"] == "used" and cell["inputs"][pin] != "tie":
                    logic += 1
                    continue
                inputs += 1
                net = where.get((name, pin))
                if net is None:
                    faults.append("%s/%s is open" % (name, pin))
                    continue
                ties = []
                others = []
                for inst, other in nets[net]:
                    member = cells.get(inst, {})
                    own = member.get("group") == number
                    if own and member["master"] in TIE_MASTERS:
                        ties.append(inst)
                    elif not own or masters[member["master"]]["pins"].get(other) != "INPUT":
                        others.append("%s/%s" % (unescape(inst), other))
                if len(ties) != 1 or others:
                    driver = ", ".join(others) if others else "%d tie cells of group %d" % (len(ties), number)
                    faults.append("%s/%s is on net %s with %s" % (name, pin, unescape(net), driver))
                else:
                    loads[ties[0]] += 1

    faults += ["%s drives %d inputs" % (tie, count)
               for tie, count in sorted(loads.items()) if count > TIE_FANOUT]
    most = max(loads.values()) if loads else 0
    if faults:
        return False, "%d %s in the ties of %d inputs (at most %d on a tie cell): %s" % (
            len(faults), "fault" if len(faults) == 1 else "faults", inputs, TIE_FANOUT,
            "; ".join(faults[:5]) + (" ..." if len(faults) > 5 else ""))
    text = "%d inputs tied to their own group's tie cells, at most %d on a tie cell (limit %d)" % (
        inputs, most, TIE_FANOUT)
    if logic:
        text += ", %s of used spares on logic" % plural(logic, "input")
    return True, text


def check_outputs(groups, nets, masters):
    if not groups:
        return False, "no spare to check"
    connected = {}
    for net, pins in nets.items():
        for pin in pins:
            connected[pin] = net
    outputs = 0
    faults = []
    used = 0
    for group in groups.values():
        for name, cell in sorted(group["cells"].items()):
            if cell["master"] in TIE_MASTERS:
                continue
            if cell["use"] == "used":
                used += 1
                continue
            for pin, direction in sorted(masters[cell["master"]]["pins"].items()):
                if direction == "INPUT":
                    continue
                outputs += 1
                if (name, pin) in connected:
                    faults.append("%s/%s on net %s" % (name, pin, unescape(connected[(name, pin)])))
    if faults:
        return False, "%d of %d outputs connected: %s" % (
            len(faults), outputs, "; ".join(faults[:5]) + (" ..." if len(faults) > 5 else ""))
    return True, "none of %d outputs connected (tie cells%s aside)" % (
        outputs, " and %s" % plural(used, "used spare") if used else "")


# A used spare must be combinational, have no open input and drive at least
# one load with no other driver on its net. The tie cells and flops stay
# spares. A half-used cell fails, whether its output or an input was wired.
def check_use(groups):
    if not groups:
        return False, "no spare to check"
    faults = []
    half = 0
    for number, group in sorted(groups.items()):
        for name, cell in sorted(group["cells"].items()):
            if cell["use"] == "unused":
                continue
            if cell["master"] in TIE_MASTERS:
                faults.append("%s drives logic (%s)" % (name, ", ".join(cell["logic"][:3])))
                continue
            off = [pin for pin, state in cell["inputs"].items() if state != "tie"]
            wired = ["%s on net %s" % (pin, unescape(net)) for pin, net in cell["outputs"].items() if net]
            if cell["use"] == "half":
                half += 1
                if wired:
                    faults.append("%s is half used (%s, every input on its ties)" % (name, ", ".join(wired)))
                else:
                    faults.append("%s is half used (output open, %s off its ties)" % (name, " ".join(off)))
                continue
            if cell["kind"] == FLOP_KIND:
                faults.append("%s is a used flop (%s)" % (name, ", ".join(wired)))
            faults += ["%s/%s of a used spare is open" % (name, pin)
                       for pin, state in cell["inputs"].items() if state == "open"]
            for pin, net in cell["outputs"].items():
                if net and not cell["loads"][pin]:
                    faults.append("%s/%s drives net %s, which has no load" % (name, pin, unescape(net)))
                if net and cell["drivers"][pin]:
                    faults.append("%s/%s shares net %s with %s" % (
                        name, pin, unescape(net), ", ".join(cell["drivers"][pin][:3])))

    used = used_spares(groups)
    whole = len(whole_groups(groups))
    if faults:
        return False, "%d %s among %d used and %d half-used spares: %s" % (
            len(faults), "fault" if len(faults) == 1 else "faults", len(used), half,
            "; ".join(faults[:5]) + (" ..." if len(faults) > 5 else ""))
    if not used:
        return True, "no spare used, all %d groups whole" % whole
    loads = sum(len(loads) for _, _, cell in used for loads in cell["loads"].values())
    return True, ("%d combinational spares used in %d groups with %d loads and no open input,"
                  " %d of %d groups whole" % (len(used), len({number for number, _, _ in used}), loads,
                                              whole, len(groups)))


def check_fixed(groups, strays):
    if not groups:
        return False, "no spare to check"
    spares = [(name, cell) for group in groups.values() for name, cell in group["cells"].items()]
    loose = sorted("%s %s" % (name, cell["status"]) for name, cell in spares if cell["status"] != "FIXED")
    loose += strays
    if loose:
        return False, "%d of %d spares not FIXED kit cells: %s" % (
            len(loose), len(spares) + len(strays), ", ".join(loose[:5]))
    return True, "all %d spares FIXED" % len(spares)


def check_mix(groups):
    if not groups:
        return False, "no group to compare", None
    mixes = collections.Counter(mix_of(group) for group in groups.values())
    common = mixes.most_common(1)[0][0]
    odd = [number for number, group in groups.items() if mix_of(group) != common]
    listed = ", ".join("%s %s" % pair for pair in common)
    if odd:
        return False, "%d of %d groups differ from the usual mix (groups %s)" % (
            len(odd), len(groups), " ".join(str(number) for number in odd[:10])), listed
    return True, "all %d groups hold the same %d cells" % (len(groups), len(common)), listed


# ----------------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------------

def write_map(path, def_path, groups):
    lines = [
        "# Spare-cell groups of %s, written by scripts/spare_cells.py." % def_path,
        "# Lengths in um. The centre is that of the group's bounding box. The used",
        "# column gives each cell of the group that drives logic, by kind and output",
        "# net. Each cell is listed in contents as kind, cell, instance and the",
        "# lower-left corner and orientation of its placement.",
        "# Left by kind: %s" % kinds_left(groups),
        "\t".join(["group", "centre_x", "centre_y", "left", "bottom", "right", "top", "cells", "used",
                   "contents"]),
    ]
    for number, group in sorted(groups.items()):
        members = sorted(group["cells"].items(), key=lambda item: (item[1]["kind"], item[0]))
        used = ", ".join("%s %s" % (cell["kind"], " ".join(unescape(net) for net in cell["outputs"].values()
                                                           if net))
                         for name, cell in members if cell["use"] == "used")
        contents = "; ".join("%s %s %s (%.2f %.2f) %s" % (cell["kind"], cell["master"], name,
                                                          cell["x"], cell["y"], cell["orient"])
                             for name, cell in members)
        box = group["box"]
        lines.append("\t".join([str(number), "%.2f" % group["centre"][0], "%.2f" % group["centre"][1]]
                               + ["%.2f" % value for value in box]
                               + [str(len(members)), used or "none", contents]))
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell groups of the top's final DEF.")
    parser.add_argument("def_path")
    parser.add_argument("--lef", default=KIT_LEF)
    parser.add_argument("--map", help="write the spare map to this file")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        cells, nets, strays = read_def(arguments.def_path, masters)
    except InputError as error:
        print("FAIL spare cells: %s" % error)
        return 1

    groups = find_groups(cells)
    classify(cells, groups, nets, masters)
    counted = sum(1 for cell in cells.values()
                  if "group" not in cell and not cell["master"].startswith(FILLER_PREFIX))
    print("INFO spare cells: %s, %d standard cells, %d of them neither spare nor filler"
          % (arguments.def_path, len(cells), counted))

    results = []

    def report(name, passed, text):
        results.append(passed)
        print("%s spare %-10s %s" % ("PASS" if passed else "FAIL", name + ":", text))

    sizes = sorted(set(len(group["cells"]) for group in groups.values()))
    report("groups", bool(groups), "%d groups%s" % (
        len(groups), " of %s cells" % " or ".join(str(size) for size in sizes) if groups else ""))

    passed, text = check_reach(cells, groups)
    report("reach", passed, text)
    print("INFO spare reach: measured between cell centres and the centre of each group's bounding box,"
          " over every standard cell but spares and %s* fillers, antenna diodes included"
          " (the kit has no tap cell)" % FILLER_PREFIX)
    whole = whole_groups(groups)
    if whole:
        print("INFO spare reach: from the %d whole groups alone, %s"
              % (len(whole), farthest(cells, whole, "")[1]))
    elif groups:
        print("INFO spare reach: no whole group left")

    passed, text, share = check_area(cells, groups)
    report("area", passed, text)
    print("INFO spare area: aim %.0f to %.0f%%, %s" % (
        SHARE_AIM[0], SHARE_AIM[1], "met" if SHARE_AIM[0] <= share <= SHARE_AIM[1] else "not met"))

    report("inputs", *check_inputs(cells, groups, nets, masters))
    report("outputs", *check_outputs(groups, nets, masters))
    report("use", *check_use(groups))
    if groups:
        print("INFO spare left: %s" % kinds_left(groups))
    for number, name, cell in used_spares(groups):
        print("INFO spare used: group %d %s (%s), %s" % (number, cell["kind"], name, "; ".join(
            "%s drives %s, %s" % (pin, unescape(net), plural(len(cell["loads"][pin]), "load"))
            for pin, net in cell["outputs"].items() if net)))
    report("placement", *check_fixed(groups, strays))

    passed, text, mix = check_mix(groups)
    report("mix", passed, text)
    if mix:
        print("INFO spare mix: %s" % mix)

    if groups:
        widest = max(groups.items(), key=lambda item: max(item[1]["box"][2] - item[1]["box"][0],
                                                          item[1]["box"][3] - item[1]["box"][1]))
        box = widest[1]["box"]
        print("INFO spare groups: largest bounding box %.2f x %.2f um (group %d)"
              % (box[2] - box[0], box[3] - box[1], widest[0]))

    if arguments.map:
        write_map(arguments.map, arguments.def_path, groups)
        print("INFO spare map: %s" % arguments.map)

    failed = results.count(False)
    print("spare cells: %d passed, %d failed" % (results.count(True), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
