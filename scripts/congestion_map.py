# Congestion map from the global router's report
#
# Draws the die, the macros and every gcell edge that the router's last
# report lists over its adjusted capacity, and writes a PNG.
# Usage: congestion_map.py DEF REPORT|none PNG LEF [LEF ...]

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, report_path, png_path = sys.argv[1:4]
lef_paths = sys.argv[4:]

# Read the macro sizes from the LEF files
sizes = {}
for path in lef_paths:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# Read the die and the placed macros from the DEF
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
macros = []
for name, master, x, y, orient in re.findall(
        r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", components):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((float(x) / units, float(y) / units, width, height))

# Read the overflowing gcell edges; the router writes no report when none
# is over, so "none" stands for an empty one
boxes = []
if report_path != "none":
    boxes = [tuple(float(v) for v in match) for match in re.findall(
        r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", open(report_path).read())]

# Draw them on three layers
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("MAP")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
edge_layer = layout.layer(3, 0)
top.shapes(die_layer).insert(db.DBox(*die))
for x, y, width, height in macros:
    top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
grow = (die[2] - die[0]) / 300
for x1, y1, x2, y2 in boxes:
    top.shapes(edge_layer).insert(db.DBox(x1 - grow, y1 - grow, x2 + grow, y2 + grow))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout_from_layout = None
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("MAP"), index)
for layer, colour, dither in ((die_layer, 0x000000, 1), (macro_layer, 0x8080c0, 2), (edge_layer, 0xe00000, 0)):
    props = lay.LayerPropertiesNode()
    props.source_layer_index = layer
    props.source_cellview = index
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1200, int(1200 * (die[3] - die[1]) / (die[2] - die[0])))
print(f"congestion map: {len(boxes)} edges over capacity, {len(macros)} macros, wrote {png_path}")
