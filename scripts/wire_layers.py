#!/usr/bin/env python3
# ============================================================================
# wire_layers.py : signal wire length and vias by layer, two DEFs
# ============================================================================
"""Usage: wire_layers.py START.def FINAL.def

Prints one row a layer: wire length in um and vias by cut layer in the
start and the final DEF's signal nets, and whether the layer changed. A
layer counts as changed when any of its wires or vias differs. Exits with 1
when a DEF holds no routed net or a routing statement can't be read."""

import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
VIA_LAYER = re.compile(r"^(Via\d|TopVia\d)")


def read(path):
    """Length by layer, vias by cut layer and the set of statements"""
    length = Counter()
    vias = Counter()
    statements = Counter()
    units = None
    in_nets = False
    text = ""
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if in_nets:
                text += line
    if units is None or not in_nets:
        sys.exit(f"wire_layers: {path} has no UNITS or no NETS section")

    routed = 0
    for net in re.split(r"\n\s*- ", "\n" + text)[1:]:
        parts = re.split(r"\+ ROUTED|\bNEW\b", net)
        if len(parts) < 2:
            continue
        routed += 1
        name = net.split()[0]
        for part in parts[1:]:
            part = part.split(";")[0].split("+ USE")[0].strip()
            words = part.split()
            if not words:
                sys.exit(f"wire_layers: {path}: empty statement in net {name}")
            layer = words[0]
            statements[(name, " ".join(words))] += 1
            rest = part[len(layer):]
            if "RECT" in rest:
                continue
            points = POINT.findall(rest)
            if not points:
                sys.exit(f"wire_layers: {path}: no point in '{part}' of net {name}")
            x, y = int(points[0][0]), int(points[0][1])
            for px, py in points[1:]:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                length[layer] += abs(nx - x) + abs(ny - y)
                x, y = nx, ny
            tail = rest[rest.rfind(")") + 1:].split()
            if tail:
                match = VIA_LAYER.match(tail[0])
                if not match:
                    sys.exit(f"wire_layers: {path}: unknown via '{tail[0]}' in net {name}")
                vias[match.group(1)] += 1
    if routed == 0:
        sys.exit(f"wire_layers: {path} has no routed net")
    return {layer: value / units for layer, value in length.items()}, vias, statements


# Metal above each cut layer
ABOVE = {"Via1": "Metal2", "Via2": "Metal3", "Via3": "Metal4", "Via4": "Metal5",
         "TopVia1": "TopMetal1", "TopVia2": "TopMetal2"}


def layers_of(words):
    """Layers that a routing statement draws on: its own, and for a via
    its cut and the metal above"""
    layers = {words[0]}
    match = VIA_LAYER.match(words[-1])
    if match:
        layers |= {match.group(1), ABOVE[match.group(1)]}
    return layers


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    start_length, start_vias, start_statements = read(sys.argv[1])
    final_length, final_vias, final_statements = read(sys.argv[2])
    differing = (start_statements - final_statements) + (final_statements - start_statements)
    changed_layers = Counter()
    for (net, words), count in differing.items():
        for layer in layers_of(words.split()):
            changed_layers[layer] += count
    changed_nets = {net for (net, words) in differing}

    print(f"{'layer':<10} {'wire_um_start':>14} {'wire_um_final':>14} {'delta_um':>10} "
          f"{'changed_statements':>18}")
    metals = {layer for layer in changed_layers if not VIA_LAYER.match(layer)}
    for layer in sorted(set(start_length) | set(final_length) | metals):
        before = start_length.get(layer, 0.0)
        after = final_length.get(layer, 0.0)
        print(f"{layer:<10} {before:14.1f} {after:14.1f} {after - before:10.1f} {changed_layers.get(layer, 0):18d}")
    print()
    print(f"{'cut':<10} {'vias_start':>14} {'vias_final':>14} {'delta':>10} {'changed_statements':>18}")
    for cut in sorted(set(start_vias) | set(final_vias)):
        before = start_vias.get(cut, 0)
        after = final_vias.get(cut, 0)
        print(f"{cut:<10} {before:14d} {after:14d} {after - before:10d} {changed_layers.get(cut, 0):18d}")
    print()
    print(f"nets_with_changed_wires {len(changed_nets)}")
    print(f"layers_changed {' '.join(sorted(layer for layer in changed_layers)) or 'none'}")


if __name__ == "__main__":
    main()
