"""Picture of the merged block for the README, with the partitions' and SRAMs' contents.

Usage: python3 scripts/layout_picture.py GDS LAYER_PROPERTIES OUT.png WIDTH
"""
import sys

import klayout.lay as lay

# Metal2 to TopMetal2 carry the supply straps and the long wires, which hide the cells, so only
# the front end and Metal1 are drawn. The H-tree's TopMetal wires go with them.
HIDDEN = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)}

gds, properties, out, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(properties)
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if (node.source_layer, node.source_datatype) in HIDDEN or node.source_datatype != 0:
        node.visible = False
    layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(out, width, width)
