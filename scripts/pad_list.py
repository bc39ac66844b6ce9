#!/usr/bin/env python3
# ============================================================================
# pad_list.py : pad table of the die from its DEF
# ============================================================================

import argparse
import os
import re
import sys

PADS = 64
SIGNAL_PADS = 46
SUPPLY_PADS = 18

SIDES = ["west", "north", "east", "south"]
SIGNAL_CLASSES = {"PAD INPUT", "PAD OUTPUT", "PAD INOUT"}
SUPPLY_CLASS = "PAD POWER"
ROTATED = {"W", "E", "FW", "FE"}

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
IO_LEF = os.path.join(KIT, "sg13g2_io", "lef", "sg13g2_io.lef")

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"pad_list: {message}", file=sys.stderr)
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def statements(body):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].strip()


# ----------------------------------------------------------------------------
# Pad cells
# ----------------------------------------------------------------------------

def read_lef(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    masters = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None, "pins": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                masters[name]["pins"].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_def(path, masters):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as def_file:
        text = def_file.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        fail(f"{path} has no units or die area")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    pads = {}
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        master = masters.get(words[1])
        if master is None or not master["class"].startswith("PAD") or master["class"] == "PAD SPACER":
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            fail(f"pad {words[0]} is not placed")
        pads[words[0]] = {
            "master": words[1],
            "x": int(place.group(1)) / scale,
            "y": int(place.group(2)) / scale,
            "orient": place.group(3),
        }

    # Only the connections before the first option count, since routed
    # wires also hold parenthesised points.
    nets = {}
    wildcards = {}
    for name in ("SPECIALNETS", "NETS"):
        for statement in statements(section(text, name)):
            net, _, rest = statement.partition(" ")
            head = re.split(r"\s\+\s", " " + rest + " ", maxsplit=1)[0]
            for inst, pin in CONNECTION.findall(head):
                if inst == "*":
                    wildcards[pin] = net
                elif inst == "PIN":
                    nets.setdefault(("PIN", net), pin)
                elif inst in pads:
                    nets[(inst, pin)] = net
    return die_box, pads, nets, wildcards


# ----------------------------------------------------------------------------
# Sides and carried nets
# ----------------------------------------------------------------------------

def footprint(pad, masters):
    width, height = masters[pad["master"]]["size"]
    if pad["orient"] in ROTATED:
        width, height = height, width
    return pad["x"], pad["y"], pad["x"] + width, pad["y"] + height


def find_sides(pads, masters, die_box):
    x0, y0, x1, y1 = die_box
    gaps = {}
    for name, pad in pads.items():
        left, bottom, right, top = footprint(pad, masters)
        pad["centre"] = ((left + right) / 2, (bottom + top) / 2)
        pad["upright"] = top - bottom > right - left
        gaps[name] = {"west": left - x0, "east": x1 - right, "south": bottom - y0, "north": y1 - top}

    # Every pad of the ring stands at one offset from its die edge.
    ring_offset = min(min(gap.values()) for gap in gaps.values())
    for name, pad in pads.items():
        near = [side for side, gap in gaps[name].items() if abs(gap - ring_offset) < 1.0]
        side = near[0] if len(near) == 1 else None
        if side in ("north", "south") and not pad["upright"]:
            side = None
        if side in ("west", "east") and pad["upright"]:
            side = None
        if side is None:
            fail(f"the side of pad {unescape(name)} cannot be decided")
        pad["side"] = side


def find_carried(pads, masters, nets, wildcards):
    for name, pad in pads.items():
        master = masters[pad["master"]]
        if master["class"] == SUPPLY_CLASS:
            pin = pad["master"].split("IOPad", 1)[-1].lower()
            if pin not in master["pins"]:
                fail(f"supply pad {unescape(name)} has no pin {pin}")
            net = nets.get((name, pin), wildcards.get(pin))
            if net is None:
                fail(f"supply pin {pin} of pad {unescape(name)} is not connected")
            pad["carries"] = net
            pad["kind"] = "supply"
        else:
            net = nets.get((name, "pad"))
            if net is None:
                fail(f"pad {unescape(name)} carries no port")
            pad["carries"] = nets.get(("PIN", net), net)
            pad["kind"] = "signal"


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def write_table(pads, die_box, def_path, out_path):
    def order(item):
        pad = item[1]
        along = pad["centre"][1] if pad["side"] in ("west", "east") else pad["centre"][0]
        return SIDES.index(pad["side"]), along

    rows = [("Pad instance", "Cell", "Side", "x (um)", "y (um)", "Carries")]
    for name, pad in sorted(pads.items(), key=order):
        rows.append((f"``{unescape(name)}``", pad["master"], pad["side"],
                     f"{pad['centre'][0]:.3f}", f"{pad['centre'][1]:.3f}", f"``{pad['carries']}``"))

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, value in enumerate(row):
            if column in (3, 4):
                cells.append(value.rjust(widths[column]))
            else:
                cells.append(value.ljust(widths[column]))
        return "  ".join(cells).rstrip()

    die_width = die_box[2] - die_box[0]
    die_height = die_box[3] - die_box[1]
    text = [
        f".. Generated by scripts/pad_list.py from {def_path}. Do not edit.",
        ".. " + "=" * 75,
        ".. pads.rst : pad instances, sides and positions of the die",
        ".. " + "=" * 75,
        "",
        f"The die measures {die_width:.3f} x {die_height:.3f} um with its origin at the",
        "south-west corner. The pads are listed in this table by side, from south to",
        "north on the west and east sides and from west to east on the north and",
        "south sides, with the centre of each pad cell.",
        "",
        rule,
        line(rows[0]),
        rule,
    ]
    text += [line(row) for row in rows[1:]]
    text += [rule, ""]

    with open(out_path, "w") as out:
        out.write("\n".join(text))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the pad table of the die from its DEF.")
    parser.add_argument("def_path", nargs="?", default="build/iloilo/5_place.def")
    parser.add_argument("--lef", default=IO_LEF)
    parser.add_argument("--out", default="doc/pads.rst")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    die_box, pads, nets, wildcards = read_def(args.def_path, masters)

    signal = [name for name, pad in pads.items() if masters[pad["master"]]["class"] in SIGNAL_CLASSES]
    supply = [name for name, pad in pads.items() if masters[pad["master"]]["class"] == SUPPLY_CLASS]
    if len(pads) != PADS or len(signal) != SIGNAL_PADS or len(supply) != SUPPLY_PADS:
        fail(f"{args.def_path} has {len(pads)} pads ({len(signal)} signal, {len(supply)} supply), "
             f"expected {PADS} ({SIGNAL_PADS} signal, {SUPPLY_PADS} supply)")

    find_sides(pads, masters, die_box)
    find_carried(pads, masters, nets, wildcards)

    carried = [pad["carries"] for pad in pads.values() if pad["kind"] == "signal"]
    if len(set(carried)) != len(carried):
        fail("two signal pads carry the same port")

    write_table(pads, die_box, args.def_path, args.out)
    counts = {side: sum(pad["side"] == side for pad in pads.values()) for side in SIDES}
    print(f"pad_list: {len(pads)} pads ({len(signal)} signal, {len(supply)} supply), "
          + ", ".join(f"{side} {count}" for side, count in counts.items())
          + f", written to {args.out}")


if __name__ == "__main__":
    main()
