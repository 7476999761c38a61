"""Stream the final DEF to GDS with the platform's layer map, the cells kept as instances of their own GDS."""
import os
import re
import sys

import klayout.db as db

design, def_file, out_file = sys.argv[1:4]

# Platform paths, as the synthesis stage wrote them for the flow's Tcl stages
settings = {}
with open("build/flow/synth/settings.tcl") as listing:
    for line in listing:
        if match := re.fullmatch(r"set ::env\((\w+)\) \{(.*)\}\s*", line):
            settings[match[1]] = match[2]
platform = settings["PLATFORM_DIR"]
lefs = [settings["TECH_LEF"], settings["SC_LEF"], *settings["ADDITIONAL_LEFS"].split()]
cell_gds = [os.path.join(platform, "gds", name) for name in sorted(os.listdir(os.path.join(platform, "gds")))
            if re.fullmatch(r"asap7sc7p5t_28_(L|R|SL)_220121a\.gds", name)]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "fake.*"))

# The technology's reader options carry the layer map. Its LEF paths would count from the DEF's folder,
# so the absolute ones replace them.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# The DEF reader draws each cell from its LEF. Those drawings are cleared and the cells' GDS read over
# them, vias aside.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# Only the design's tree is kept
out = db.Layout()
out.dbu = layout.dbu
top = out.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in out.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"empty cell {cell.name} allowed (GDS_ALLOW_EMPTY)")
        else:
            print(f"error: cell {cell.name} has no GDS")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
options = db.SaveLayoutOptions()
options.format = "GDS2"
out.write(out_file, options)
print(f"wrote {out_file}: {sum(1 for _ in out.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
