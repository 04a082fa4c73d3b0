#!/usr/bin/env python3
"""Layout picture with the ECO's cells marked"""
import re
import sys
import klayout.db as db
import klayout.lay as lay

# Read the arguments and the ECO's cell names
def_path, cells_path, png_path, *lef_paths = sys.argv[1:]
print(f"mask_image: {def_path} -> {png_path}")
eco_cells = {line.strip() for line in open(cells_path) if line.strip()}
sizes = {}
for lef_path in lef_paths:
    macro = None
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# Read the die and the placed components
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.findall(r"^\s*- (\S+) (\S+) [^;\n]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)

# Draw the release's cells faintly and the ECO's cells grown by 1 um, registers apart
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("gms")
kinds = {"die": 0, "macro": 1, "cell": 2, "eco_logic": 3, "eco_register": 4}
layers = {kind: layout.layer(number, 0) for kind, number in kinds.items()}
top.shapes(layers["die"]).insert(db.Box(*die))
grow = int(1.0 * units)
found = 0
for name, master, x, y, orient in components:
    if master.startswith(("FILL", "TAP")):
        continue
    width, height = sizes.get(master, (0.0, 0.0))
    box = db.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units))
    if name in eco_cells:
        found += 1
        kind = "eco_register" if master.startswith("SDF") else "eco_logic"
        box = box.enlarged(grow, grow)
    elif master.startswith("fake"):
        kind = "macro"
    else:
        kind = "cell"
    top.shapes(layers[kind]).insert(box)
print(f"mask_image: {found} of {len(eco_cells)} ECO cells found among {len(components)} components")
if found != len(eco_cells):
    sys.exit("mask_image: an ECO cell is missing from the DEF")

# Render with one colour a kind
view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "gms"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colours = {"die": 0x000000, "macro": 0x90a0d0, "cell": 0xd8d8d8, "eco_logic": 0xd02020, "eco_register": 0x1040c0}
for kind, number in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    properties.width = 2 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1600, 1160)
print("mask_image: done")
