# ============================================================================
# gds_stream.py : stream a routed DEF to GDS with cell layouts
# ============================================================================

import argparse
import hashlib
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

# LEF paths are given whole, so no via or cell depends on the folder that
# the DEF was written to. Every macro comes in as an empty cell, to be
# filled from its layout below, so no LEF abstract ends up in the GDS.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Cells are copied by name, children first. A name that is already drawn
# with the same content is used as it stands, since the partition's GDS
# carries the kit's cells once more. The kit's SRAM layouts share subcell
# names whose content differs between sizes: such a cell is copied under a
# new name.
libraries = []
for gds in args.gds:
    library = db.Layout()
    library.read(gds)
    libraries.append(library)


def drawn(cell):
    return cell is not None and not cell.is_ghost_cell() and not cell.is_empty()


def signature(owner, cell):
    digest = hashlib.sha1()
    for layer in sorted(owner.layer_indexes(), key=lambda index: str(owner.get_info(index))):
        shapes = sorted(str(shape) for shape in cell.shapes(layer).each())
        if shapes:
            digest.update(str(owner.get_info(layer)).encode())
            digest.update("\n".join(shapes).encode())
    children = sorted(f"{owner.cell(inst.cell_index).name} {inst.cell_inst}" for inst in cell.each_inst())
    digest.update("\n".join(children).encode())
    return digest.hexdigest()


copied = {}


def copy_cell(library, index):
    key = (id(library), index)
    if key in copied:
        return copied[key]
    source = library.cell(index)
    target = layout.cell(source.name)
    if drawn(target) and signature(layout, target) == signature(library, source):
        copied[key] = target.cell_index()
        return copied[key]
    if target is None or drawn(target):
        target = layout.cell(layout.add_cell(source.name))
    children = {child: copy_cell(library, child) for child in source.each_child_cell()}
    for layer in library.layer_indexes():
        target.shapes(layout.layer(library.get_info(layer))).insert(source.shapes(layer))
    for inst in source.each_inst():
        array = inst.cell_inst.dup()
        array.cell_index = children[inst.cell_index]
        target.insert(array)
    copied[key] = target.cell_index()
    return copied[key]


missing = []
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if drawn(cell):
        continue
    for library in libraries:
        source = library.cell(cell.name)
        if source is not None:
            copy_cell(library, source.cell_index())
            break
    else:
        missing.append(cell.name)
if missing:
    print("gds_stream: no layout for " + " ".join(sorted(missing)), file=sys.stderr)
    sys.exit(1)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# No time stamps, so that the same layout always gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print(f"gds_stream: {top.name} with {len(list(top.each_child_cell()))} cell types to {args.out}")
