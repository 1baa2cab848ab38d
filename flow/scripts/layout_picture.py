# ============================================================================
# layout_picture.py : picture of the streamed GDS
# ============================================================================
# Run as: $PYTHON_EXE flow/scripts/layout_picture.py GDS PNG [WIDTH]
# Draws the routing layers of the final GDS seen from above: M2 to M7 signal
# and grid wiring filled, the M8 and M9 supply mesh as outlines, and the cell
# boundary layer as a thin frame, so that macros, the keep-out and the
# routing density show. Layer numbers are the kit's GDS map.

import sys

import klayout.lay as lay

if len(sys.argv) < 3:
    sys.exit("usage: layout_picture.py GDS PNG [WIDTH]")
gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# (GDS layer, fill colour, filled); drawn in this order
layers = [
    (20, 0x4575b4, True),   # M2
    (30, 0x74add1, True),   # M3
    (40, 0x66bd63, True),   # M4
    (50, 0xfdae61, True),   # M5
    (60, 0xf46d43, True),   # M6
    (70, 0xa50026, True),   # M7
    (80, 0x5e3c99, False),  # M8, supply only
    (90, 0x000000, False),  # M9, supply only
]

view = lay.LayoutView()
view.load_layout(gds, False)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.clear_layers()
for number, colour, filled in layers:
    node = lay.LayerProperties()
    node.source = "%d/0@1" % number
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if filled else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width()) + 1
view.zoom_box(box)
view.save_image(png, width, height)
print("layout_picture: %s, %d x %d pixels" % (png, width, height))
