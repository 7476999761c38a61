"""Picture of a placed or routed block with the standard cells coloured by unit and the macros named."""
import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Legend entries in drawing order, with the units of scripts/cell_units.tcl that each one takes
UNITS = [
    ("rx_ingress", "#1f77b4", ["rx_ingress"]),
    ("hazard_ctrl", "#ff7f0e", ["hazard_ctrl"]),
    ("context_table", "#2ca02c", ["context_table"]),
    ("acc_buffer", "#d62728", ["acc_buffer"]),
    ("lane pair 0", "#9467bd", ["g_pair[0]"]),
    ("lane pair 1", "#8c564b", ["g_pair[1]"]),
    ("lane pair 2", "#e377c2", ["g_pair[2]"]),
    ("lane pair 3", "#17becf", ["g_pair[3]"]),
    ("undo_log", "#bcbd22", ["undo_log"]),
    ("drain", "#a0640a", ["drain"]),
    ("tx_egress", "#f2d600", ["tx_egress"]),
    ("reg_bridge, reg_file", "#393b79", ["reg_bridge", "reg_file"]),
    ("other", "#c8c8c8", ["top"]),
    ("clock tree", "#000000", ["clock_tree"]),
]
PHYSICAL = "physical"
LEGEND_OF = {unit: label for label, _, units in UNITS for unit in units}

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("image")
parser.add_argument("--units", help="instance<TAB>unit table from scripts/cell_units.tcl")
parser.add_argument("--lef", action="append", help="LEF files with the cells' sizes (default: the platform's)")
parser.add_argument("--title", default="")
parser.add_argument("--size", default="640x416")
args = parser.parse_args()


def fail(text):
    print(f"FAIL unit_picture: {text}")
    sys.exit(1)


# Cell sizes
lef_files = args.lef or sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef")))
sizes = {}
for path in lef_files:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
if not sizes:
    fail(f"no cell sizes in {lef_files}")

# Components of the DEF, one statement at a time
die = None
units_per_micron = None
components = []
placement = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(args.def_file) as def_file:
    inside = False
    statement = ""
    for line in def_file:
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units_per_micron = int(text.split()[3])
        elif text.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", text)]
            die = numbers[:4]
        elif text.startswith("COMPONENTS"):
            inside = True
        elif text.startswith("END COMPONENTS"):
            break
        elif inside:
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            match = placement.match(statement)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name, master, int(x), int(y), orient))
            elif "UNPLACED" not in statement:
                fail(f"cannot read the component statement '{statement[:100]}'")
            statement = ""
if die is None or units_per_micron is None or not components:
    fail(f"{args.def_file} gives no die area, units or placed components")

# Units from the table, or from the instance names until there is one
table = {}
if args.units:
    with open(args.units) as units_file:
        for number, line in enumerate(units_file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{args.units} line {number} is not 'instance<TAB>unit'")
            if fields[1] != PHYSICAL and fields[1] not in LEGEND_OF:
                fail(f"{args.units} line {number}: no colour for unit '{fields[1]}'")
            table[fields[0]] = fields[1]

def name_unit(name):
    """The unit in an instance's RTL name (registers, clock gates), clock tree cells by the builder's names, else top."""
    plain = name.replace("\\", "")
    module = re.match(r"u_(rx_ingress|hazard_ctrl|context_table|acc_buffer|undo_log|drain|tx_egress|reg_bridge|reg_file)\.",
                      plain)
    if module:
        return module.group(1)
    pair = re.match(r"g_pair\[([0-3])\]\.", plain)
    if pair:
        return f"g_pair[{pair.group(1)}]"
    if re.match(r"(clkbuf|delaybuf|clkload)", plain):
        return "clock_tree"
    return "top"


def is_physical(master):
    return re.match(r"^(TAPCELL|FILLER|DECAP)", master) is not None


# Layout of boxes, one layer per legend entry
layout = db.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell("units")
layers = {label: layout.layer(index + 1, 0) for index, (label, _, _) in enumerate(UNITS)}
macro_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)

counts = {label: 0 for label, _, _ in UNITS}
missing = 0
macros = []
for name, master, x, y, orient in components:
    if master not in sizes:
        fail(f"no LEF size for {master} ({name})")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + round(width * units_per_micron), y + round(height * units_per_micron))
    if master.startswith("fake"):
        macros.append((name, box))
        continue
    if table:
        unit = table.get(name)
        if unit is None:
            missing += 1
            unit = PHYSICAL if is_physical(master) else name_unit(name)
    else:
        unit = PHYSICAL if is_physical(master) else name_unit(name)
    if unit == PHYSICAL:
        continue
    label = LEGEND_OF[unit]
    top.shapes(layers[label]).insert(box)
    counts[label] += 1
if table and missing:
    print(f"{missing} placed instances are not in {args.units}; they are coloured by their names")

# Macros, outlined and named: bank B of lane pair K for the buffer, half H for the undo log
for name, box in macros:
    plain = name.replace("\\", "")
    buffer_macro = re.search(r"g_bank\[(\d)\]\.g_macro\[(\d)\]", plain)
    undo_macro = re.search(r"g_undo\[(\d)\]", plain)
    if buffer_macro:
        label = f"b{buffer_macro.group(1)}\np{buffer_macro.group(2)}"
    elif undo_macro:
        label = f"undo\n{undo_macro.group(1)}"
    else:
        label = plain.split(".")[-2] if "." in plain else plain
    top.shapes(macro_layer).insert(box)
    text = db.Text(label, db.Trans(db.Vector(box.center().x, box.center().y)))
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)
if len(macros) != 10:
    print(f"note: {len(macros)} macros found, the block has ten")

# Outline and legend to the right of the die
width_px, height_px = (int(value) for value in args.size.split("x"))
die_box = db.Box(*die)
corners = [(die_box.left, die_box.bottom), (die_box.right, die_box.bottom), (die_box.right, die_box.top),
           (die_box.left, die_box.top), (die_box.left, die_box.bottom)]
top.shapes(outline_layer).insert(db.Path([db.Point(x, y) for x, y in corners], units_per_micron // 4))

# The picture's bitmap font takes about 8 pixels a character at any scale, so the legend's width is set in
# pixels and the die takes the rest.
margin = 3 * units_per_micron
notes = ["bB pK: buffer bank B", "  of lane pair K", "undo H: undo log", "  half H"]
legend_lines = list(counts) + notes + [args.title]
legend_px = 7.8 * max(len(text) for text in legend_lines) + 24
scale = (width_px - legend_px) / (die_box.width() + 3 * margin)
world_height = round(height_px / scale)
world = db.Box(die_box.left - margin, die_box.center().y - world_height // 2,
               die_box.left - margin + round(width_px / scale), die_box.center().y + world_height // 2)

line = round(13 / scale)
swatch = round(8 / scale)
x0 = die_box.right + 2 * margin
y = world.top - line
if args.title:
    title = db.Text(args.title, db.Trans(db.Vector(x0, y)))
    title.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(title)
    y -= round(1.5 * line)
for label, _, _ in UNITS:
    top.shapes(layers[label]).insert(db.Box(x0, y - swatch // 2, x0 + swatch, y + swatch // 2))
    entry = db.Text(label, db.Trans(db.Vector(x0 + swatch + round(4 / scale), y)))
    entry.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(entry)
    y -= line
y -= line // 2
top.shapes(macro_layer).insert(db.Box(x0, y - swatch // 2, x0 + swatch, y + swatch // 2))
note = db.Text("\n".join(notes), db.Trans(db.Vector(x0 + swatch + round(4 / scale), y + line // 2)))
note.valign = db.VAlign.VAlignTop
top.shapes(text_layer).insert(note)

# Drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()
styles = [(f"{index + 1}/0", color, 0) for index, (_, color, _) in enumerate(UNITS)]
styles += [("100/0", "#f2f2f2", 0), ("101/0", "#202020", 0), ("102/0", "#000000", 0)]
for source, color, pattern in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int("404040", 16) if source == "100/0" else int(color[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 1 if source == "100/0" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(args.image, width_px, height_px, 0, 3, 0, world.to_dtype(layout.dbu), False)
print("cells by legend entry: " + ", ".join(f"{label} {count}" for label, count in counts.items()))
print(f"wrote {args.image} ({width_px} x {height_px}, units from {args.units or 'instance names'})")
