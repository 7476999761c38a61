"""Picture of the ECO's GDS with its new cells marked: the routed block in light colours, and a red box on every
cell that flow/eco1.tcl listed as its own."""
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

gds, definition, cells, image = sys.argv[1:5]
width, height = (int(sys.argv[5]), int(sys.argv[6])) if len(sys.argv) > 6 else (2400, 1560)

names = set(open(cells).read().split())
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
marks = layout.layer(999, 0)
units = layout.dbu
found = 0
with open(definition) as text:
    for line in text:
        match = re.match(r"\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match and match.group(1) in names:
            x, y = int(match.group(3)), int(match.group(4))
            # a box a little larger than a cell row, so that single cells show at the picture's scale
            box = db.DBox(x / 1000 - 0.6, y / 1000 - 0.4, x / 1000 + 0.9, y / 1000 + 0.7)
            top.shapes(marks).insert(box.to_itype(units))
            found += 1
if found != len(names):
    sys.exit(f"found {found} of {len(names)} ECO cells in {definition}")
marked = Path(tempfile.mkdtemp()) / "marked.gds"
layout.write(str(marked))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(str(marked), False)
view.clear_layers()
for source, color, pattern in [("19/0", "#e6e6e6", 0), ("20/0", "#c6d3e6", 0), ("30/0", "#d7e3c3", 0),
                               ("40/0", "#f2d9c0", 0), ("999/0", "#e00000", 0)]:
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, width, height)
print(f"wrote {image} with {found} ECO cells marked")
