# ============================================================================
# layout_picture.py : PNG picture of a level's GDS
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 4:
    sys.exit('usage: layout_picture.py GDS PNG WIDTH')
gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

view = lay.LayoutView()
view.set_config('text-visible', 'false')
view.set_config('grid-visible', 'false')
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()

# Metal2, Metal3 and the two top metals, so the picture shows the
# routed logic, the SRAMs and the grid
kept = {(10, 0), (30, 0), (126, 0), (134, 0)}
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in kept

view.save_image(png, width, width)
print(f'{png} written from {gds}')
