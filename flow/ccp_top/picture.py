# usage: picture.py DEF PNG LEF... [--area X0 Y0 X1 Y1] [--heat CSV] [--mark REGEX]
import re
import sys

import klayout.db as db
import klayout.lay as lay

args = sys.argv[1:]
area = None
heat = None
if "--heat" in args:
    index = args.index("--heat")
    heat = args[index + 1]
    del args[index:index + 2]
mark = None
if "--mark" in args:
    index = args.index("--mark")
    mark = re.compile(args[index + 1])
    del args[index:index + 2]
if "--area" in args:
    index = args.index("--area")
    area = [float(value) for value in args[index + 1:index + 5]]
    del args[index:index + 5]
def_file, png_file, lef_files = args[0], args[1], args[2:]

sizes = {}
for path in lef_files:
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S):
        sizes[name] = (float(width), float(height))

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))
die_points = [db.DPoint(int(x) / units, int(y) / units) for x, y in corners]
if len(die_points) == 2:
    die = db.DPolygon(db.DBox(die_points[0], die_points[1]))
else:
    die = db.DPolygon(die_points)

components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
placements = re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components)
pins = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
pin_points = re.findall(r"\+\s+LAYER\s+Metal\d[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ccp_top")
style = {
    "die": (1, 0x000000, 0x000000, 1),
    "heat0": (10, 0xc8ecc8, 0xc8ecc8, 0),
    "heat1": (11, 0x78d878, 0x78d878, 0),
    "heat2": (12, 0xf0e040, 0xf0e040, 0),
    "heat3": (13, 0xf09830, 0xf09830, 0),
    "heat4": (14, 0xe02818, 0xe02818, 0),
    "channel": (2, 0x9090a0, 0x303040, 2),
    "sram": (3, 0x5070d0, 0x203080, 2),
    "cell": (4, 0x207040, 0x207040, 0),
    "pin": (5, 0xd02020, 0xd02020, 0),
    "marked": (6, 0xe02020, 0xe02020, 0),
}
layers = {name: layout.layer(number, 0) for name, (number, _, _, _) in style.items()}
top.shapes(layers["die"]).insert(die)

for name, master, x, y, orientation in placements:
    if master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    if master == "ccp_channel":
        top.shapes(layers["channel"]).insert(box)
    elif master.startswith("RM_IHPSG13"):
        top.shapes(layers["sram"]).insert(box)
    elif mark and mark.search(name):
        top.shapes(layers["marked"]).insert(box.enlarged(4.0, 4.0))
    else:
        top.shapes(layers["cell"]).insert(box)

for x, y in pin_points:
    top.shapes(layers["pin"]).insert(db.DBox(int(x) / units - 3.0, int(y) / units - 3.0,
                                             int(x) / units + 3.0, int(y) / units + 3.0))

if heat:
    thresholds = [0.0, 50.0, 70.0, 85.0, 100.0]
    with open(heat) as file:
        for line in file:
            fields = line.strip().split(",")
            try:
                x0, y0, x1, y1, percent = (float(field) for field in fields[:5])
            except ValueError:
                continue
            level = max(number for number, threshold in enumerate(thresholds) if percent >= threshold)
            top.shapes(layers[f"heat{level}"]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for name, (number, fill, frame, pattern) in style.items():
    if name.startswith("heat") and not heat:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 2 if name == "die" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

width = 2400
if area:
    view.zoom_box(db.DBox(*area))
    height = int(width * (area[3] - area[1]) / (area[2] - area[0]))
else:
    bounds = die.bbox().enlarged(20.0, 20.0)
    view.zoom_box(bounds)
    height = int(width * bounds.height() / bounds.width())
view.save_image(png_file, width, max(height, 200))
