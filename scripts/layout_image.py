#!/usr/bin/env python3
"""Layout picture"""
import re
import sys
import klayout.db as db
import klayout.lay as lay

# Read the cell sizes from the LEF views
def_path, png_path, *lef_paths = sys.argv[1:]
print(f"layout_image: {def_path} -> {png_path}")
sizes = {}
for lef_path in lef_paths:
    macro = None
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# Read the die, placed components, regions and pins from the DEF
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.findall(r"^\s*- (\S+) (\S+) [^;\n]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
regions = re.findall(r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text.split("REGIONS")[1].split("END REGIONS")[0], re.M) if "REGIONS" in text else []
pins = re.findall(r"\+ LAYER (M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)

# Draw each kind of object on its own layer
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("gms")
kinds = {"die": 0, "macro": 1, "flop": 2, "buffer": 3, "logic": 4, "tap": 5, "region": 6, "pin": 7}
layers = {kind: layout.layer(number, 0) for kind, number in kinds.items()}
top.shapes(layers["die"]).insert(db.Box(*die))
for name, master, x, y, orient in components:
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units))
    if master.startswith("fake"):
        kind = "macro"
    elif master.startswith(("SDF", "DFF", "DLL", "ICG")):
        kind = "flop"
    elif master.startswith(("BUF", "INV", "HB")):
        kind = "buffer"
    elif master.startswith(("TAP", "FILL", "DECAP")):
        kind = "tap"
    else:
        kind = "logic"
    top.shapes(layers[kind]).insert(box)
for name, x0, y0, x1, y1 in regions:
    top.shapes(layers["region"]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))
for layer_name, x0, y0, x1, y1, x, y in pins:
    grow = int(0.6 * units)
    top.shapes(layers["pin"]).insert(db.Box(int(x) - grow, int(y) - grow, int(x) + grow, int(y) + grow))
print(f"layout_image: {len(components)} components, {len(regions)} region boxes, {len(pins)} pins")

# Render with one colour a kind
view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "gms"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colours = {"die": 0x000000, "macro": 0x4060c0, "flop": 0xd04040, "buffer": 0x40a040,
           "logic": 0xa0a0a0, "tap": 0xe0c000, "region": 0x8000ff, "pin": 0x000000}
for kind, number in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 1 if kind in ("die", "region") else 0
    properties.width = 2 if kind in ("die", "region") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1600, 1160)
print("layout_image: done")
