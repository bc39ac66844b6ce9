#!/usr/bin/env python3
# ============================================================================
# check_top_layer.py : signal routing layers of a routed DEF
# ============================================================================

import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
TECH_LEF = os.path.join(PLATFORM, "lef", "sg13g2_tech.lef")

SUPPLY_USES = {"POWER", "GROUND"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
ROUTE_OPTIONS = {"TAPERRULE", "STYLE", "SHAPE", "MASK"}


def fail(message):
    print(f"check_top_layer: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(path):
    layers = []
    vias = {}
    via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if via is None and keyword == "LAYER" and len(words) == 2:
                layers.append(words[1])
            elif keyword == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = set()
            elif via is not None and keyword == "LAYER":
                vias[via].add(words[1].rstrip(";"))
            elif via is not None and keyword == "END" and len(words) == 2 and words[1] == via:
                via = None
    return layers, vias


def statements(lines):
    for statement in " ".join(lines).split(";"):
        yield statement.split()


def read_def(path):
    sections = {}
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                sections[section] = []
            elif section is not None and words[:2] == ["END", section]:
                section = None
            elif section is not None:
                sections[section].append(line)
    return sections


def def_vias(lines):
    vias = {}
    for words in statements(lines):
        if not words or words[0] != "-":
            continue
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON"):
                layers.add(words[index + 1])
        vias[words[1]] = layers
    return vias


def route_layers(words, vias):
    """Yield (layer, what) for every wire and via of one net statement."""
    index = 0
    in_route = False
    while index < len(words):
        word = words[index]
        if word == "+":
            following = words[index + 1] if index + 1 < len(words) else ""
            if in_route and following in ROUTE_OPTIONS:
                index += 3
            elif following in ("RECT", "POLYGON") and index + 2 < len(words):
                yield words[index + 2], "shape"
                index += 3
            else:
                in_route = following in ROUTE_STARTS
                index += 1
            continue
        if word in ROUTE_STARTS and index + 1 < len(words):
            in_route = True
            yield words[index + 1], "wire"
            index += 2
            continue
        if not in_route:
            index += 1
            continue
        if word == "(":
            index = words.index(")", index) + 1
        elif word in ("RECT", "VIRTUAL", "TAPER"):
            index += 1
        elif word in ROUTE_OPTIONS:
            index += 2
        elif re.fullmatch(r"-?\d+", word):
            index += 1
        elif word in vias:
            for layer in vias[word]:
                yield layer, f"via {word}"
            index += 1
        else:
            fail(f"unknown word '{word}' in the route of {words[1]}")


def main():
    parser = argparse.ArgumentParser(description="no signal wire or via above a layer")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", default=TECH_LEF)
    parser.add_argument("--max-layer", default="Metal5")
    args = parser.parse_args()

    layers, vias = read_lef(args.lef)
    if args.max_layer not in layers:
        fail(f"{args.max_layer} is not a layer of {args.lef}")
    too_high = set(layers[layers.index(args.max_layer) + 1:])

    sections = read_def(args.def_path)
    if "NETS" not in sections:
        fail(f"{args.def_path} has no NETS section")
    vias.update(def_vias(sections.get("VIAS", [])))

    checked = 0
    faults = []
    for section in ("NETS", "SPECIALNETS"):
        for words in statements(sections.get(section, [])):
            if not words or words[0] != "-":
                continue
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            if use in SUPPLY_USES:
                continue
            checked += 1
            for layer, what in route_layers(words, vias):
                if layer in too_high:
                    faults.append(f"{words[1]}: {what} on {layer}")
                    break

    if checked == 0:
        fail(f"{args.def_path} has no signal nets")
    for fault in faults[:20]:
        print(f"check_top_layer: {fault}")
    print(f"check_top_layer: {len(faults)} of {checked} signal nets route above {args.max_layer}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
