#!/usr/bin/env python3
# ============================================================================
# dc_current.py : supply pad strap and via currents against EM limits
# ============================================================================

import argparse
import collections
import csv
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TECH_LEF = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")

# Node coordinates in the segment files carry four decimals.
TOLERANCE_UM = 0.001


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology limits
# ----------------------------------------------------------------------------

# The kit gives DCCURRENTDENSITY in mA per micron of width on metal layers
# and in mA per via on cut layers, as its process specification lists them
# (SG13G2 Process Specification, Maximum Current Densities). The LEF
# convention of mA per square micron would rate a TopVia2 cut at 8.1 mA
# instead of 10 mA.
def read_limits(path):
    if not os.path.isfile(path):
        raise InputError("cannot read the technology LEF %s" % path)
    with open(path) as stream:
        text = stream.read()
    layers = []
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)", body)
        if kind and kind.group(1) in ("ROUTING", "CUT"):
            layers.append((name, kind.group(1), float(density.group(1)) if density else None))
    if not layers:
        raise InputError("no routing or cut layer in %s" % path)
    limits = {name: density for name, _, density in layers}
    neighbours = {}
    for index, (name, kind, _) in enumerate(layers):
        if kind == "CUT" and 0 < index < len(layers) - 1:
            neighbours[name] = {layers[index - 1][0], layers[index + 1][0]}
    return limits, neighbours


# ----------------------------------------------------------------------------
# Straps and segments
# ----------------------------------------------------------------------------

Shape = collections.namedtuple("Shape", "pad net kind layer cuts box")


def read_straps(path):
    if not os.path.isfile(path):
        raise InputError("cannot read the strap table %s" % path)
    shapes = []
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
                shapes.append(Shape(row["pad"], row["net"], row["kind"], row["layer"], int(row["cuts"]), box))
            except (KeyError, TypeError, ValueError):
                raise InputError("cannot read the strap table line %s" % row)
    if not shapes:
        raise InputError("the strap table %s lists no supply pad" % path)
    return shapes


def read_segments(path):
    if not os.path.isfile(path):
        raise InputError("cannot read the segment currents %s" % path)
    segments = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7:
            raise InputError("%s does not start with the seven columns of a segment file" % path)
        for row in reader:
            try:
                segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                                 abs(float(row[6]))))
            except (IndexError, ValueError):
                raise InputError("cannot read the segment line %s in %s" % (",".join(row), path))
    if not segments:
        raise InputError("%s holds no segment" % path)
    return segments


def inside(x, y, box):
    return (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
            and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM)


# The strap carries its pad's whole current, so its largest segment gives
# it. A via array is several parallel segments between its two layers.
def strap_current(shape, segments):
    found = [current for layer0, x0, y0, layer1, x1, y1, current in segments
             if layer0 == shape.layer and layer1 == shape.layer
             and inside(x0, y0, shape.box) and inside(x1, y1, shape.box)]
    return max(found) if found else None


def via_current(shape, segments, layers):
    found = [current for layer0, x0, y0, layer1, x1, y1, current in segments
             if layer0 != layer1 and {layer0, layer1} == layers
             and inside(x0, y0, shape.box) and inside(x1, y1, shape.box)]
    return sum(found) if found else None


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--straps", required=True, help="strap table from dc_current.tcl")
    parser.add_argument("--currents", required=True, help="folder with NET.current.csv of each core supply")
    parser.add_argument("--lef", default=TECH_LEF)
    parser.add_argument("--source", default="segment currents")
    arguments = parser.parse_args()

    try:
        limits, neighbours = read_limits(arguments.lef)
        shapes = read_straps(arguments.straps)
        segments = {net: read_segments(os.path.join(arguments.currents, "%s.current.csv" % net))
                    for net in sorted({shape.net for shape in shapes})}
    except InputError as error:
        print("FAIL dc_current: %s" % error)
        return 1

    pads = collections.OrderedDict()
    for shape in sorted(shapes, key=lambda shape: (shape.net, shape.pad)):
        pads.setdefault(shape.pad, []).append(shape)

    failed = 0
    for pad, pieces in pads.items():
        net = pieces[0].net
        worst = {}
        problems = []
        for shape in pieces:
            if shape.kind == "strap":
                current = strap_current(shape, segments[net])
                width = min(shape.box[2] - shape.box[0], shape.box[3] - shape.box[1])
                limit = width * limits.get(shape.layer) if limits.get(shape.layer) else None
                what = "%s %.1f um" % (shape.layer, width)
            else:
                current = via_current(shape, segments[net], neighbours.get(shape.layer, set()))
                limit = shape.cuts * limits.get(shape.layer) if limits.get(shape.layer) else None
                what = "%s %d cuts" % (shape.layer, shape.cuts)
            if current is None:
                problems.append("no segment on its %s %s" % (shape.kind, what))
                continue
            if limit is None:
                problems.append("no limit for %s" % shape.layer)
                continue
            current_ma = current * 1e3
            if shape.kind not in worst or current_ma / limit > worst[shape.kind][0] / worst[shape.kind][1]:
                worst[shape.kind] = (current_ma, limit, what)
        for kind in ("strap", "via"):
            if kind not in worst and not problems:
                problems.append("no %s found" % kind)
        if problems:
            print("FAIL %-20s %s  %s" % (pad, net, "; ".join(problems)))
            failed += 1
            continue
        over = any(current > limit for current, limit, _ in worst.values())
        failed += over
        print("%s %-20s %s  strap %6.2f mA of %6.1f mA (%s)  via %6.2f mA of %6.1f mA (%s)" % (
            "FAIL" if over else "PASS", pad, net,
            worst["strap"][0], worst["strap"][1], worst["strap"][2],
            worst["via"][0], worst["via"][1], worst["via"][2]))

    print("dc_current: %d supply pads, %d over their limits or not measured, from %s"
          % (len(pads), failed, arguments.source))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
