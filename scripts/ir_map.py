# IR drop map

import argparse
import colorsys
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

NOMINAL = 0.7
RAILS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
STEPS = 16
WIDTH_PX = 1200
LEGEND_PX = 190
MARGIN_PX = 20
TEXT_PX = 15
CHAR_PX = 11
TERMINAL_PX = 4
MARKER_PX = 18


def fail(message):
    print(f"ir map: FAIL, {message}")
    sys.exit(1)


def millivolts(percent):
    return 10 * percent * NOMINAL


parser = argparse.ArgumentParser(description="Static IR drop map of a sign-off run")
parser.add_argument("run_dir")
parser.add_argument("def_path")
parser.add_argument("png_path")
parser.add_argument("lef_paths", nargs="+")
parser.add_argument("--max-pct", type=float, default=1.6,
                    help="top of the colour scale, in percent of 0.7 V (default 1.6)")
args = parser.parse_args()
if args.max_pct <= 0:
    fail(f"--max-pct {args.max_pct} is not above zero")
run_name = os.path.basename(os.path.normpath(args.run_dir))

# Read the terminal voltages of both rails
rails = {}
for rail in RAILS:
    path = os.path.join(args.run_dir, "ir", f"{rail}.voltage.csv")
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        fail(f"cannot read {path}: {error}")
    if not rows or [field.strip() for field in rows[0]] != HEADER:
        fail(f"{path} does not begin with the header {','.join(HEADER)}")
    points = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            if len(row) != len(HEADER) or row[1] != rail:
                raise ValueError
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
        except ValueError:
            fail(f"{path} line {number} not parsed: {','.join(row)}")
        drop = NOMINAL - volts if rail == "VDD" else volts
        points.append((100 * drop / NOMINAL, x, y, row[0]))
    if not points:
        fail(f"{path} holds no terminals")
    worst = max(points, key=lambda point: point[0])
    rails[rail] = (points, worst)
    print(f"ir map: {rail} {len(points)} rows from {path}")
    print(f"ir map: {rail} worst {millivolts(worst[0]):.2f} mV ({worst[0]:.3f}%) "
          f"at {worst[3]} ({worst[1]:.2f}, {worst[2]:.2f})")

# Read the macro sizes from the LEF files
sizes = {}
for path in args.lef_paths:
    macro = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# Read the die and the placed macros from the DEF
try:
    def_text = open(args.def_path).read()
except OSError as error:
    fail(f"cannot read {args.def_path}: {error}")
units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
die_match = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", def_text)
if not units_match or not die_match or "\nCOMPONENTS" not in def_text:
    fail(f"{args.def_path} has no units, die area or components")
units = float(units_match.group(1))
die = [float(value) / units for value in die_match.groups()]
components = def_text[def_text.index("\nCOMPONENTS"):def_text.index("END COMPONENTS")]
macros = []
for name, master, x, y, orient in re.findall(
        r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", components):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((float(x) / units, float(y) / units, width, height))

# Place the panels
# Stack the panels of a die more than 1.5 times as wide as it is tall and
# put others side by side, so the picture stays short at 1200 px wide.
# Side by side, the gap must also leave room for the left panel's title.
titles = {rail: f"{run_name}  {rail}  worst {millivolts(worst[0]):.2f} mV ({worst[0]:.2f}%)"
          for rail, (points, worst) in rails.items()}
title_px = max(len(title) for title in titles.values()) * CHAR_PX
die_width = die[2] - die[0]
die_height = die[3] - die[1]
stacked = die_width > 1.5 * die_height
available_px = WIDTH_PX - LEGEND_PX - 2 * MARGIN_PX
if stacked:
    um_per_px = die_width / available_px
    gap = max(0.12 * die_height, 3 * TEXT_PX * um_per_px)
else:
    panel_px = min(available_px / 2.12, available_px - title_px - 2 * CHAR_PX)
    um_per_px = die_width / panel_px
    gap = (available_px - 2 * panel_px) * um_per_px
offsets = {}
for index, rail in enumerate(RAILS):
    if stacked:
        offsets[rail] = (-die[0], -die[1] - index * (die_height + gap))
    else:
        offsets[rail] = (-die[0] + index * (die_width + gap), -die[1])

# Set up the layout
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("MAP")
step = args.max_pct / STEPS
step_layers = [layout.layer(100 + index, 0) for index in range(STEPS + 1)]
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
backdrop_layer = layout.layer(3, 0)
text_layer = layout.layer(4, 0)
marker_layer = layout.layer(5, 0)

# Label in the viewer's bitmap font
# The vector font of the layout has capitals only, which would misspell the
# instance names. The bitmap font at size 2 is about 11 px a character and
# 15 px high. Texts add nothing to the cell's bounding box, so their extents
# are kept here for the picture's frame.
text_boxes = []


def write(string, x, y):
    text_boxes.append(db.DBox(x, y, x + len(string) * CHAR_PX * um_per_px, y + TEXT_PX * um_per_px))
    text = db.DText(string, db.DTrans(db.DVector(x, y)), TEXT_PX * um_per_px, 0)
    text.halign = db.HAlign.HAlignLeft
    text.valign = db.VAlign.VAlignBottom
    top.shapes(text_layer).insert(text)


def extents():
    box = top.dbbox()
    for text_box in text_boxes:
        box += text_box
    return box


def ring(x, y, outer, inner):
    return db.Region(db.DBox(x - outer, y - outer, x + outer, y + outer).to_itype(layout.dbu)) - \
        db.Region(db.DBox(x - inner, y - inner, x + inner, y + inner).to_itype(layout.dbu))


def step_of(percent):
    return min(max(int(percent / step), 0), STEPS)


# Colour the steps from blue through green and yellow to red
def ramp(index):
    if index == STEPS:
        return 0x800080
    red, green, blue = colorsys.hsv_to_rgb((2 / 3) * (1 - index / (STEPS - 1)), 1.0, 0.95)
    return (round(255 * red) << 16) | (round(255 * green) << 8) | round(255 * blue)


# Draw each rail's panel
half = TERMINAL_PX * um_per_px / 2
for rail in RAILS:
    points, worst = rails[rail]
    dx, dy = offsets[rail]
    top.shapes(die_layer).insert(db.DBox(die[0] + dx, die[1] + dy, die[2] + dx, die[3] + dy))
    for x, y, width, height in macros:
        top.shapes(macro_layer).insert(db.DBox(x + dx, y + dy, x + width + dx, y + height + dy))
    for percent, x, y, instance in points:
        top.shapes(step_layers[step_of(percent)]).insert(
            db.DBox(x + dx - half, y + dy - half, x + dx + half, y + dy + half))

    # Title above the panel
    write(titles[rail], die[0] + dx, die[3] + dy + 0.6 * TEXT_PX * um_per_px)

    # Mark the worst point with a ring and a label on a white backdrop
    percent, x, y, instance = worst
    x, y = x + dx, y + dy
    outer = MARKER_PX * um_per_px / 2
    top.shapes(marker_layer).insert(ring(x, y, outer, outer - 3 * um_per_px))
    label = f"{percent:.2f}% {instance}"
    label_width = len(label) * CHAR_PX * um_per_px
    pad = 3 * um_per_px
    label_x = min(max(x - label_width / 2, die[0] + dx + pad), die[2] + dx - pad - label_width)
    label_y = y + outer + pad
    if label_y + TEXT_PX * um_per_px + pad > die[3] + dy:
        label_y = y - outer - pad - TEXT_PX * um_per_px
    top.shapes(backdrop_layer).insert(db.DBox(label_x - pad, label_y - pad,
                                              label_x + label_width + pad, label_y + TEXT_PX * um_per_px + pad))
    write(label, label_x, label_y)

# Draw the legend right of the panels
panels_box = extents()
legend_x = panels_box.right + 2 * MARGIN_PX * um_per_px
row = 1.4 * TEXT_PX * um_per_px
box = TEXT_PX * um_per_px
legend_y = panels_box.top - TEXT_PX * um_per_px
write("drop, % of 0.7 V", legend_x, legend_y)
digits = 2 if abs(100 * step - round(100 * step)) < 1e-6 else 3
for index in reversed(range(STEPS + 1)):
    legend_y -= row
    top.shapes(step_layers[index]).insert(db.DBox(legend_x, legend_y, legend_x + 2 * box, legend_y + box))
    if index == STEPS:
        span = f"above {args.max_pct:.{digits}f}"
    else:
        span = f"{index * step:.{digits}f} to {(index + 1) * step:.{digits}f}"
    write(span, legend_x + 2.6 * box, legend_y)
legend_y -= 1.5 * row
top.shapes(macro_layer).insert(db.DBox(legend_x, legend_y, legend_x + 2 * box, legend_y + box))
write("macro", legend_x + 2.6 * box, legend_y)
legend_y -= row
top.shapes(marker_layer).insert(ring(legend_x + box, legend_y + box / 2, box / 2, box / 2 - 2 * um_per_px))
write("worst point", legend_x + 2.6 * box, legend_y)

# Style the layers, the hottest step on top
styles = [(layer, ramp(index), 0, 1) for index, layer in enumerate(step_layers)]
styles += [(die_layer, 0x000000, 1, 2), (macro_layer, 0x404040, 1, 2),
           (backdrop_layer, 0xffffff, 0, 1), (text_layer, 0x000000, 0, 1), (marker_layer, 0x000000, 0, 1)]

# Render at 1200 px wide
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", "2")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("MAP"), index)
for layer, colour, dither, width in styles:
    props = lay.LayerPropertiesNode()
    props.source_layer_index = layer
    props.source_cellview = index
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    props.width = width
    view.insert_layer(view.end_layers(), props)
view.max_hier()
frame = extents().enlarged(MARGIN_PX * um_per_px, MARGIN_PX * um_per_px)
height_px = round(WIDTH_PX * frame.height() / frame.width())
view.zoom_box(frame)
try:
    view.save_image(args.png_path, WIDTH_PX, height_px)
except RuntimeError as error:
    fail(f"cannot write {args.png_path}: {error}")
print(f"ir map: {len(macros)} macros, scale 0 to {args.max_pct:g}% in {STEPS} steps, "
      f"wrote {args.png_path} ({WIDTH_PX} x {height_px} px)")
