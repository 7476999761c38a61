"""Picture of a placed inr_slice from a list of rectangles: kind x0 y0 x1 y1 in dbu."""
import sys

import klayout.db as db
import klayout.lay as lay

boxes, image = sys.argv[1], sys.argv[2]
styles = {
    "die": ("#000000", 1, 0),
    "cell": ("#9aa7b5", 0, 1),
    "flop": ("#2f6db5", 0, 2),
    "buffer": ("#e08a1e", 0, 3),
    "macro": ("#3a9a48", 5, 4),
    "blockage": ("#c03030", 9, 5),
    "pin": ("#d01818", 0, 6),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("inr_slice")
layers = {kind: layout.layer(number, 0) for kind, (_, _, number) in styles.items()}
with open(boxes) as listing:
    for line in listing:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
view.clear_layers()
for kind, (color, pattern, number) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1800, 1150)
