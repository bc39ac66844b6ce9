# ============================================================================
# layout_picture.py : floorplan picture of the die from GDS and DEF
# ============================================================================

import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("width", type=int)
parser.add_argument("--partition", action="append", default=[], help="final DEF of a hardened partition")
parser.add_argument("--lef", required=True, help="standard-cell LEF, for pin directions")
args = parser.parse_args()

ROTATED = {"E", "W", "FE", "FW"}
SRAM = re.compile(r"^RM_IHPSG13_1P_(\d+x\d+)_")
PAD_RING = re.compile(r"^sg13g2_(IOPad|Corner|Filler\d)")
SIGNAL_PAD = re.compile(r"^sg13g2_IOPad(In|Out)")
SUPPLY_PAD = re.compile(r"^sg13g2_IOPad(IO)?V(dd|ss)$")
SPARE = re.compile(r"^spare_(\d+)_")
SPARE_TIE = re.compile(r"^spare_\d+_tie_")
TIE_CELLS = {"sg13g2_tielo", "sg13g2_tiehi"}

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
ROW = re.compile(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", re.M)
PLACEMENT_BLOCKAGE = re.compile(r"^\s*- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", re.M)
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

gds = db.Layout()
gds.read(args.gds)
boundary = gds.layer(189, 4)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


# Boxes come from the DEF places and the cell boundaries in the GDS. Only
# nets that touch a spare are kept, with the connections ahead of their wiring.
def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    components = []
    for name, master, x, y, orient in COMPONENT.findall(section(text, "COMPONENTS")):
        outline = gds.cell(master).bbox_per_layer(boundary)
        width, height = outline.width(), outline.height()
        if orient in ROTATED:
            width, height = height, width
        components.append((name.replace("\\", ""), master, db.Box(int(x), int(y), int(x) + width, int(y) + height)))
    nets = {}
    for statement in section(text, "NETS").split(";"):
        if "spare_" in statement:
            net, _, rest = statement.strip()[1:].strip().partition(" ")
            for instance, pin in CONNECTION.findall(rest.split(" + ")[0]):
                nets[(instance, pin)] = net
    return text, components, nets


def read_inputs(path):
    inputs = collections.defaultdict(set)
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "INPUT"]:
                inputs[master].add(pin)
    return inputs


top_text, components, spare_nets = read_def(args.def_file)
inputs = read_inputs(args.lef)

# ----------------------------------------------------------------------------
# Picture layout
# ----------------------------------------------------------------------------

# layer: fill colour, frame colour, dither pattern, line width, from the
# bottom of the stack. The text layer's frame is white because the view
# marks every text origin with a dot in that colour.
STYLES = {
    "seal":      (0x909090, 0x909090, 0, 1),
    "ring":      (0xececec, 0xd0d0d0, 0, 1),
    "supply":    (0xa8a8a8, 0x707070, 0, 1),
    "signal":    (0x6f9fd8, 0x3a6aa8, 0, 1),
    "cells":     (0xccd6e2, 0xccd6e2, 0, 0),
    "notch":     (0xd4b577, 0xb08d4a, 5, 1),
    "core":      (0xffffff, 0x404040, 1, 2),
    "sram":      (0xa6d3a0, 0x2e6b2c, 0, 2),
    "partition": (0xffffff, 0x7b3fa0, 1, 3),
    "unused":    (0xf5a623, 0x8a5000, 0, 1),
    "used":      (0xe0202c, 0x700010, 0, 1),
    "text":      (0x000000, 0xffffff, 0, 1),
}

picture = db.Layout()
top = picture.create_cell("picture")
shapes = {name: top.shapes(picture.layer(number + 1, 0)) for number, name in enumerate(STYLES)}


# Text sizes are in um. A character of the view's sans-serif font is about
# 0.8 of the text size wide, and an underscore hangs a third below the line.
CHARACTER = 0.8


def label(text, box, height=36000):
    lines = [text] if CHARACTER * height * len(text) < 0.9 * box.width() else text.rsplit(" ", 1)
    height = min(height, int(0.9 * box.width() / (CHARACTER * max(map(len, lines)))),
                 int(box.height() / (1.8 * len(lines))))
    for number, line in enumerate(lines):
        y = box.center().y + int((len(lines) / 2 - number - 0.5) * 1.8 * height)
        glyphs = db.Text(line, db.Trans(db.Point(box.center().x, y)), height, -1)
        glyphs.halign = db.Text.HAlignCenter
        glyphs.valign = db.Text.VAlignCenter
        shapes["text"].insert(glyphs)


# ----------------------------------------------------------------------------
# Seal and pad rings
# ----------------------------------------------------------------------------

die = gds.top_cell().bbox()
shapes["seal"].insert(db.Region(gds.top_cell().begin_shapes_rec(gds.layer(39, 0))).merged())

for name, master, box in components:
    if SIGNAL_PAD.match(master):
        shapes["signal"].insert(box)
    elif SUPPLY_PAD.match(master):
        shapes["supply"].insert(box)
    elif PAD_RING.match(master):
        shapes["ring"].insert(box)

# ----------------------------------------------------------------------------
# Core and notch
# ----------------------------------------------------------------------------

notch = db.Box(*map(int, PLACEMENT_BLOCKAGE.search(section(top_text, "BLOCKAGES")).groups()))
core = db.Box(notch)
for x, y, count, step in ROW.findall(top_text):
    core += db.Box(int(x), int(y), int(x) + int(count) * int(step), int(y))
shapes["core"].insert(db.Region(core) - db.Region(notch))
shapes["notch"].insert(notch)
label("core notch (empty)", notch)

# ----------------------------------------------------------------------------
# Standard cells, SRAMs and the partition
# ----------------------------------------------------------------------------


def short_name(instance):
    parts = [re.sub(r"^[ug]_", "", part) for part in instance.split(".") if part != "u_macro"]
    return next((part for part in parts if part.startswith(parts[-1] + "[")), parts[-1])


def draw_level(components, offset):
    cells = db.Region()
    for name, master, box in components:
        box = box.moved(offset)
        sram = SRAM.match(master)
        if sram:
            shapes["sram"].insert(box)
            label(f"{short_name(name)} {sram.group(1)}", box)
        elif master.startswith("sg13g2_") and not master.startswith("sg13g2_fill") and not PAD_RING.match(master):
            cells.insert(box)
    shapes["cells"].insert(cells.merged())


# The partition is placed unrotated (N), so its own DEF is only moved.
draw_level(components, db.Vector())
for path in args.partition:
    partition_text, partition_components, _ = read_def(path)
    design = re.search(r"^DESIGN (\S+)", partition_text, re.M).group(1)
    for name, master, box in components:
        if master == design:
            shapes["partition"].insert(box)
            draw_level(partition_components, box.p1 - db.Point())
            label(f"{short_name(name)} (partition)", box)

# ----------------------------------------------------------------------------
# Spare-cell groups
# ----------------------------------------------------------------------------

# A spare is in use once any of its inputs has left its group's tie nets.
groups = collections.defaultdict(lambda: {"box": db.Box(), "used": False})
for name, master, box in components:
    match = SPARE.match(name)
    if match and master not in TIE_CELLS:
        group = groups[match.group(1)]
        group["box"] += box
        nets = [spare_nets.get((name, pin), "") for pin in inputs[master]]
        group["used"] |= not all(SPARE_TIE.match(net) for net in nets)

for group in groups.values():
    centre = db.Box(group["box"].center(), group["box"].center())
    radius = 22000 if group["used"] else 16000
    shapes["used" if group["used"] else "unused"].insert(db.Polygon.ellipse(centre.enlarged(radius, radius), 24))

used = sum(group["used"] for group in groups.values())
print(f"{len(groups)} spare-cell groups, {used} in use")

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

LEGEND = [
    ("cells", "standard cells"),
    ("sram", "SRAM"),
    ("partition", "partition"),
    ("signal", "signal pad"),
    ("unused", "spare group, unused"),
    ("used", "spare group, in use"),
    ("notch", "core notch"),
    ("supply", "supply pad"),
]

row_height = 60000
column_width = die.width() // 4
for number, (style, description) in enumerate(LEGEND):
    x = die.left + (number % 4) * column_width + 20000
    y = die.bottom - (number // 4 + 1) * row_height
    swatch = db.Box(x, y - 15000, x + 30000, y + 15000)
    shapes[style].insert(db.Polygon.ellipse(swatch, 24) if style in ("used", "unused") else swatch)
    entry = db.Text(description, db.Trans(db.Point(x + 50000, y)), 30000, -1)
    entry.valign = db.Text.VAlignCenter
    shapes["text"].insert(entry)

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

view = lay.LayoutView()
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "2"),
                   ("apply-text-trans", "true"), ("text-color", "#000000")]:
    view.set_config(key, value)
view.show_layout(picture, False)
view.clear_layers()
for number, (name, (fill, frame, dither, width)) in enumerate(STYLES.items()):
    node = lay.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

side = die.height() + 3 * row_height + 20000
frame = db.DBox(die.center().x - side / 2, die.top + 20000 - side, die.center().x + side / 2, die.top + 20000) * 0.001
view.save_image_with_options(args.png, args.width, args.width, 0, 1, 0, frame, False)
print(f"{args.png} written from {args.gds} and {args.def_file}")
