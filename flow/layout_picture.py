"""Picture of the final GDS: metal layers M1 to M7 and the cells' outlines."""
import sys

import klayout.lay as lay

gds, image = sys.argv[1], sys.argv[2]
width, height = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) > 4 else (2400, 1560)

# GDS layer, colour and dither pattern (0 solid, 1 hollow), bottom layer first
styles = [
    ("235/0", "#808080", 1),
    ("19/0", "#c8c8c8", 0),
    ("20/0", "#4f81bd", 0),
    ("30/0", "#9bbb59", 0),
    ("40/0", "#f79646", 0),
    ("50/0", "#c0504d", 0),
    ("60/0", "#8064a2", 0),
    ("70/0", "#3d3d3d", 0),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for source, color, pattern in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, width, height)
print(f"wrote {image}")
