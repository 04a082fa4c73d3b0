# DRC windows of ECO content

import argparse
import glob
import json
import os
import re
import sys
import time

import klayout.db as db

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
TECH_LEF = "asap7_tech_1x_201209.lef"
MACRO_LEF_PATTERNS = (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram*.lef",
    "fakeregfile*.lef",
)

# DRC window grid of the die (um)
DIE_WIDTH = 161.784
DIE_HEIGHT = 115.560
COLUMNS = 17
ROWS = 12
COLUMN_WIDTH = 9.517
ROW_HEIGHT = 9.630
WINDOWS_PER_DRAW = 41

# Window naming test
TILE_GROWTH = 0.7
MINIMUM_SHARE = 0.99

SWAPPED_ORIENTATIONS = ("W", "E", "FW", "FE")
POINT = re.compile(r"^-?\d+$")
start_time = time.time()


def report(text):
    print(f"[drc_windows {time.time() - start_time:6.1f} s] {text}", flush=True)


class InputError(Exception):
    pass


def tile_name(column, row):
    return f"c{column:02d}r{row:02d}"


# Scale the grid to database units
# The grid must fall on whole units, so that a shape on a tile edge is judged exactly.
def grid_in_units(units_per_micron):
    values = []
    for microns in (COLUMN_WIDTH, ROW_HEIGHT, TILE_GROWTH, DIE_WIDTH, DIE_HEIGHT):
        scaled = microns * units_per_micron
        if abs(scaled - round(scaled)) > 1e-6:
            raise InputError(f"the window grid is not on the database grid of {1 / units_per_micron} um")
        values.append(round(scaled))
    return values


# Find the tile range touched by a box
# Edges count as touching. Boxes are in database units, with the tiles grown by growth.
def tile_range(box, column_width, row_height, growth):
    left, bottom, right, top = box
    return (max(0, -((growth - left) // column_width) - 1),
            min(COLUMNS - 1, (right + growth) // column_width),
            max(0, -((growth - bottom) // row_height) - 1),
            min(ROWS - 1, (top + growth) // row_height))


def range_tiles(first_column, last_column, first_row, last_row):
    return [(column, row)
            for column in range(first_column, last_column + 1)
            for row in range(first_row, last_row + 1)]


def touched_tiles(box, column_width, row_height, growth):
    return range_tiles(*tile_range(box, column_width, row_height, growth))


def read_names(path):
    try:
        with open(path) as name_file:
            names = [line.strip() for line in name_file]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    return [name for name in names if name and not name.startswith("#")]


# Drop escapes from a name
# DEF writes brackets in names as \[ and \], and the lists may carry either form.
def plain_name(name):
    return name.replace("\\", "")


# Read master sizes
def read_macro_sizes(lef_dir):
    sizes = {}
    paths = []
    for pattern in MACRO_LEF_PATTERNS:
        found = sorted(glob.glob(os.path.join(lef_dir, pattern)))
        if not found:
            raise InputError(f"no LEF file {pattern} in {lef_dir}")
        paths.extend(found)
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                elif fields[0] == "SIZE" and macro and len(fields) >= 4:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = None
    report(f"read the sizes of {len(sizes)} masters from {len(paths)} LEF files")
    return sizes


# Read default wire widths
# The first WIDTH of a routing layer is its default width. Later ones belong to spacing tables.
def read_layer_widths(lef_dir):
    path = os.path.join(lef_dir, TECH_LEF)
    widths = {}
    layer = None
    layer_type = None
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "LAYER" and len(fields) > 1:
                layer = fields[1]
                layer_type = None
            elif fields[0] == "TYPE" and layer:
                layer_type = fields[1]
            elif fields[0] == "WIDTH" and layer and layer_type == "ROUTING" and layer not in widths:
                widths[layer] = float(fields[1])
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == layer:
                layer = None
    report(f"read the widths of {len(widths)} routing layers from {TECH_LEF}")
    return widths


# Collect one DEF statement
def statement(lines, first_fields):
    fields = first_fields
    while fields[-1] != ";":
        fields = fields + next(lines).split()
    return fields


# Find a cell's placement box
def placement_box(fields, units, sizes):
    name, master = fields[1], fields[2]
    for status in ("PLACED", "FIXED", "COVER"):
        if status in fields:
            index = fields.index(status)
            break
    else:
        raise InputError("not placed")
    x, y = int(fields[index + 2]), int(fields[index + 3])
    orientation = fields[index + 5]
    if master not in sizes:
        raise InputError(f"master {master} is in none of the LEF files read")
    width, height = sizes[master]
    if orientation in SWAPPED_ORIENTATIONS:
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


# Find the boxes of a net's wiring
# A segment reaches past each end point by the point's extension, or by half its width if the
# point gives none, as DEF defines for regular wiring. A via is taken as its point only.
def wiring_boxes(name, fields, units, default_widths, rules):
    boxes = []
    widths = dict(default_widths)
    if "NONDEFAULTRULE" in fields:
        rule = fields[fields.index("NONDEFAULTRULE") + 1]
        if rule not in rules:
            raise InputError(f"net {name}: rule {rule} is not in the DEF's NONDEFAULTRULES")
        widths.update(rules[rule])
    index = 0
    count = len(fields)
    layer = None
    previous = None
    half_width = 0
    while index < count:
        field = fields[index]

        # Start a wiring statement
        if field in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and fields[index - 1] == "+" or field == "NEW":
            layer = fields[index + 1]
            previous = None
            if layer not in widths:
                raise InputError(f"net {name}: layer {layer} has no width in the technology LEF")
            half_width = widths[layer] * units / 2
            index += 2
            continue
        if field == "+":
            layer = None
        if layer is None:
            index += 1
            continue

        # Step over style and mask fields
        if field == "TAPER":
            half_width = default_widths[layer] * units / 2
            index += 1
            continue
        if field in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue

        # Add a patch around the last point
        if field == "RECT":
            if previous is None:
                raise InputError(f"net {name}: RECT before any point")
            left, bottom, right, top = (int(value) for value in fields[index + 2:index + 6])
            boxes.append((previous[0] + left, previous[1] + bottom, previous[0] + right, previous[1] + top))
            index += 7
            continue

        # Add a segment from the last point
        if field in ("(", "VIRTUAL"):
            virtual = field == "VIRTUAL"
            if virtual:
                index += 1
            closing = fields.index(")", index)
            values = fields[index + 1:closing]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else half_width
            point = (x, y, extension)
            if previous is None and "*" in values[:2]:
                raise InputError(f"net {name}: '*' in the first point of a wiring statement")
            if previous is not None and not virtual:
                boxes.append(segment_box(previous, point, half_width))
            elif previous is None:
                boxes.append((x, y, x, y))
            previous = point
            index = closing + 1
            continue

        # Stop at the statement's end
        if field == ";":
            break

        # Add a via at the last point
        if previous is None:
            raise InputError(f"net {name}: via {field} before any point")
        boxes.append((previous[0], previous[1], previous[0], previous[1]))
        index += 1
    return [tuple(round(value) for value in box) for box in boxes]


# Grow a segment by its width and extensions
def segment_box(start, end, half_width):
    (x1, y1, extension1), (x2, y2, extension2) = start, end
    if y1 == y2:
        if x1 > x2:
            (x1, extension1), (x2, extension2) = (x2, extension2), (x1, extension1)
        return (x1 - extension1, y1 - half_width, x2 + extension2, y1 + half_width)
    if x1 == x2:
        if y1 > y2:
            (y1, extension1), (y2, extension2) = (y2, extension2), (y1, extension1)
        return (x1 - half_width, y1 - extension1, x1 + half_width, y2 + extension2)
    reach = max(half_width, extension1, extension2)
    return (min(x1, x2) - reach, min(y1, y2) - reach, max(x1, x2) + reach, max(y1, y2) + reach)


# Read the ECO's cells and nets from the DEF
def read_def(path, cell_names, net_names, sizes, default_widths, errors):
    wanted_cells = {plain_name(name) for name in cell_names}
    wanted_nets = {plain_name(name) for name in net_names}
    cell_tiles = {}
    net_tiles = {}
    rules = {}
    units = None
    die = None
    section = None
    line_count = 0
    next_report = 500000
    column_width = row_height = 0

    def counted(handle):
        nonlocal line_count
        for line in handle:
            line_count += 1
            yield line

    # Stream the file
    with open(path) as def_file:
        lines = counted(def_file)
        for line in lines:
            if line_count >= next_report:
                report(f"  {line_count} lines of the DEF read")
                next_report += 500000
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]

            # Read the header
            if keyword == "UNITS" and fields[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(fields[3])
                column_width, row_height, _, die_width, die_height = grid_in_units(units)
                continue
            if keyword == "DIEAREA":
                die = tuple(int(value) for value in fields if POINT.match(value))
                if units is None or die != (0, 0, die_width, die_height):
                    raise InputError(f"die {die} of {path} is not the die of the window grid")
                continue
            if keyword in ("NONDEFAULTRULES", "COMPONENTS", "NETS", "SPECIALNETS"):
                section = keyword
                report(f"reading {keyword}")
                continue
            if keyword == "END":
                section = None
                continue
            if keyword != "-" or section is None or section == "SPECIALNETS":
                continue

            # Read rule widths
            if section == "NONDEFAULTRULES":
                fields = statement(lines, fields)
                rule_widths = {}
                for index, field in enumerate(fields):
                    if field == "LAYER" and fields[index + 2] == "WIDTH":
                        rule_widths[fields[index + 1]] = int(fields[index + 3]) / units
                rules[fields[1]] = rule_widths
                continue

            # Map listed cells
            name = plain_name(fields[1])
            if section == "COMPONENTS":
                if name in wanted_cells:
                    fields = statement(lines, fields)
                    cell_tiles[name] = None
                    try:
                        box = placement_box(fields, units, sizes)
                    except (InputError, ValueError, IndexError) as error:
                        errors.append(f"cell {name}: {error}")
                        continue
                    cell_tiles[name] = touched_tiles(box, column_width, row_height, 0)
                continue

            # Trace listed nets
            if section == "NETS" and name in wanted_nets:
                fields = statement(lines, fields)
                net_tiles[name] = None
                try:
                    boxes = wiring_boxes(name, fields, units, default_widths, rules)
                except (InputError, ValueError, IndexError) as error:
                    errors.append(f"net {name}: cannot read its wiring: {error}")
                    continue
                tiles = set()
                for box in boxes:
                    tiles.update(touched_tiles(box, column_width, row_height, 0))
                net_tiles[name] = sorted(tiles)

    if units is None or die is None:
        raise InputError(f"{path} has no UNITS or DIEAREA line")
    report(f"read {line_count} lines: {len(cell_tiles)} of {len(wanted_cells)} cells, "
           f"{len(net_tiles)} of {len(wanted_nets)} nets")
    return cell_tiles, net_tiles


# Count the clip's shapes that touch each grown tile
# Boxes are judged by their extent and counted by tile range first, for speed. Other shapes
# are tested exactly against each tile that their extent reaches.
def window_tile(path):
    layout = db.Layout()
    layout.read(path)
    column_width, row_height, growth, die_width, die_height = grid_in_units(1 / layout.dbu)
    ranges = {}
    counts = {}
    total = 0
    for cell in layout.top_cells():
        layout.flatten(cell.cell_index(), -1, True)
        for layer in layout.layer_indexes():
            for shape in cell.shapes(layer).each():
                total += 1
                extent = shape.bbox()
                key = tile_range((extent.left, extent.bottom, extent.right, extent.top),
                                 column_width, row_height, growth)
                polygon = None
                if not shape.is_box() and (key[0] != key[1] or key[2] != key[3]):
                    polygon = shape.polygon
                if polygon is None:
                    ranges[key] = ranges.get(key, 0) + 1
                    continue
                for column, row in range_tiles(*key):
                    grown = db.Box(column * column_width - growth, row * row_height - growth,
                                   (column + 1) * column_width + growth, (row + 1) * row_height + growth)
                    if polygon.touches(grown):
                        counts[(column, row)] = counts.get((column, row), 0) + 1
    for key, count in ranges.items():
        for tile in range_tiles(*key):
            counts[tile] = counts.get(tile, 0) + count
    ranked = sorted(counts.items(), key=lambda item: -item[1])
    die = db.Box(-growth, -growth, die_width + growth, die_height + growth)
    inside = all(cell.bbox().empty() or cell.bbox().inside(die) for cell in layout.top_cells())
    return total, ranked, inside


# Read one draw's window clips
def read_draw(name, folder, errors, preview=False):
    tiles = []
    report_path = os.path.join(folder, "report.json")

    # Check the run's drc verdict
    # A preview is a run still going, read only for the windows that it draws.
    if not preview:
        try:
            with open(report_path) as report_file:
                run = json.load(report_file)
        except (OSError, ValueError) as error:
            errors.append(f"draw {name}: cannot read {report_path}: {error}")
            return tiles
        checks = run.get("checks", {})
        if isinstance(checks, list):
            checks = {check.get("name"): check for check in checks}
        status = checks.get("drc", {}).get("status", "missing")
        if status != "pass":
            errors.append(f"draw {name}: the drc check of {report_path} is '{status}', not 'pass'")
            return tiles

    # Find the clips
    clip_folder = os.path.join(folder, "drc")
    numbers = sorted(int(match.group(1)) for match in
                     (re.fullmatch(r"window(\d+)\.gds", entry) for entry in
                      (os.listdir(clip_folder) if os.path.isdir(clip_folder) else []))
                     if match)
    if numbers != list(range(WINDOWS_PER_DRAW)):
        errors.append(f"draw {name}: {clip_folder} holds {len(numbers)} window clips, "
                      f"not window0 to window{WINDOWS_PER_DRAW - 1}")
        return tiles

    # Name each window by its tile
    for number in numbers:
        path = os.path.join(clip_folder, f"window{number}.gds")
        try:
            total, ranked, inside = window_tile(path)
        except (RuntimeError, InputError) as error:
            errors.append(f"draw {name}: cannot read {path}: {error}")
            tiles.append((number, None, 0.0, 0.0, 0))
            continue
        shares = [count / total for _, count in ranked[:2]] + [0.0, 0.0]
        best_share, next_share = shares[0], shares[1]
        tile = ranked[0][0] if ranked else None
        if best_share < MINIMUM_SHARE or next_share == best_share:
            errors.append(f"draw {name}: window{number} is unresolved: {total} shapes, "
                          f"best tile touched by {100 * best_share:.1f}%, next by {100 * next_share:.1f}%")
            tile = None
        if not inside:
            errors.append(f"draw {name}: window{number} has shapes outside the die")
            tile = None
        tiles.append((number, tile, best_share, next_share, total))
        label = tile_name(*tile) if tile else "unresolved"
        report(f"  {name} window{number}: {label}, {total} shapes, {100 * best_share:.1f}% "
               f"(next {100 * next_share:.1f}%)")

    # Check that the windows are different tiles
    resolved = [entry[1] for entry in tiles if entry[1]]
    for tile in sorted(set(resolved)):
        if resolved.count(tile) > 1:
            errors.append(f"draw {name}: {resolved.count(tile)} windows resolve to {tile_name(*tile)}")
    return tiles


def main():
    parser = argparse.ArgumentParser(description="Tiles of an ECO's added cells and rerouted nets, "
                                     "and the DRC draws that checked them")
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO's final DEF")
    parser.add_argument("--cells", required=True, help="added cells, one name a line")
    parser.add_argument("--nets", action="append", default=[], help="rerouted nets, one name a line")
    parser.add_argument("--draw", action="append", default=[], metavar="NAME=FOLDER",
                        help="a sign-off output folder with window clips in drc/")
    parser.add_argument("--preview", action="append", default=[], metavar="NAME=FOLDER",
                        help="a sign-off run still going, read only for the ECO tiles that it would add")
    parser.add_argument("--out", required=True, help="the text report")
    parser.add_argument("--lef-dir", default=LEF_DIR, help="folder of the kit's LEF files")
    args = parser.parse_args()
    errors = []

    # Read the lists
    cell_names = []
    net_names = []
    try:
        cell_names = read_names(args.cells)
    except InputError as error:
        errors.append(str(error))
    for path in args.nets:
        try:
            net_names.extend(read_names(path))
        except InputError as error:
            errors.append(str(error))
    cell_names = sorted(set(plain_name(name) for name in cell_names))
    net_names = sorted(set(plain_name(name) for name in net_names))
    report(f"{len(cell_names)} added cells, {len(net_names)} rerouted nets listed")
    if not args.draw and not args.preview:
        errors.append("no --draw given")

    # Find the ECO's tiles
    cell_tiles = {}
    net_tiles = {}
    try:
        sizes = read_macro_sizes(args.lef_dir)
        widths = read_layer_widths(args.lef_dir)
        report(f"reading {args.def_path}")
        cell_tiles, net_tiles = read_def(args.def_path, cell_names, net_names, sizes, widths, errors)
    except (OSError, InputError) as error:
        errors.append(f"DEF or LEF: {error}")
    else:
        for name in cell_names:
            if name not in cell_tiles:
                errors.append(f"cell {name} is not in the DEF")
        for name in net_names:
            if name not in net_tiles:
                errors.append(f"net {name} is not in the DEF's NETS")
            elif net_tiles[name] == []:
                errors.append(f"net {name} has no routed wiring in the DEF")

    # Name the windows of each draw
    draws = {}
    for entry in args.draw:
        name, separator, folder = entry.partition("=")
        if not separator or not name or not folder:
            errors.append(f"--draw {entry} is not NAME=FOLDER")
            continue
        if name in draws:
            errors.append(f"draw {name} is given twice")
            continue
        report(f"reading draw {name} from {folder}")
        draws[name] = (folder, read_draw(name, folder, errors))

    # Read the previews
    previews = {}
    for entry in args.preview:
        name, separator, folder = entry.partition("=")
        if not separator or not name or not folder or name in draws or name in previews:
            errors.append(f"--preview {entry} is not a new NAME=FOLDER")
            continue
        report(f"reading preview {name} from {folder}")
        previews[name] = read_draw(name, folder, errors, preview=True)

    # Gather each tile's content
    content = {}
    for name, tiles in cell_tiles.items():
        for tile in tiles or []:
            content.setdefault(tile, [0, 0])[0] += 1
    for name, tiles in net_tiles.items():
        for tile in tiles or []:
            content.setdefault(tile, [0, 0])[1] += 1
    checked_by = {}
    for name, (folder, tiles) in draws.items():
        for number, tile, best_share, next_share, total in tiles:
            if tile:
                checked_by.setdefault(tile, []).append(name)

    # Write the report
    lines = ["DRC windows of ECO content", ""]
    lines.append(f"Verdict: {f'FAIL, {len(errors)} errors listed at the end' if errors else 'PASS'}")
    lines.append(f"DEF: {args.def_path}")
    lines.append(f"Cells: {args.cells} ({len(cell_names)} names)")
    for path in args.nets:
        lines.append(f"Nets: {path}")
    lines.append(f"Rerouted nets: {len(net_names)} names")
    for name, (folder, tiles) in draws.items():
        lines.append(f"Draw {name}: {folder}")
    lines.append(f"Grid: {COLUMNS} columns of {COLUMN_WIDTH} um, {ROWS} rows of {ROW_HEIGHT} um, "
                 "cCCrRR counted from the south-west corner")
    lines += ["", "Tiles with ECO content", "", f"{'tile':8} {'cells':>6} {'nets':>6}  checked by"]
    not_checked = []
    for tile in sorted(content, key=lambda tile: (tile[1], tile[0])):
        cells, nets = content[tile]
        checkers = checked_by.get(tile)
        if not checkers:
            not_checked.append(tile_name(*tile))
        lines.append(f"{tile_name(*tile):8} {cells:6} {nets:6}  {', '.join(checkers) if checkers else 'not checked'}")
    lines += ["", "Totals", ""]
    lines.append(f"tiles with ECO content: {len(content)}")
    lines.append(f"tiles checked: {len(content) - len(not_checked)}")
    lines.append(f"tiles not checked: {len(not_checked)}")
    lines.append(f"not checked: {' '.join(not_checked) if not_checked else 'none'}")
    for name, (folder, tiles) in draws.items():
        lines += ["", f"Draw {name}", "", f"{'window':8} {'tile':10} {'shapes':>7} {'best':>7} {'next':>7}"]
        for number, tile, best_share, next_share, total in tiles:
            label = tile_name(*tile) if tile else "unresolved"
            lines.append(f"{number:<8} {label:10} {total:7} {100 * best_share:6.1f}% {100 * next_share:6.1f}%")
        drawn = sorted((tile for _, tile, _, _, _ in tiles if tile), key=lambda tile: (tile[1], tile[0]))
        lines.append(f"tiles ({len(drawn)}): {' '.join(tile_name(*tile) for tile in drawn)}")
    for name, tiles in previews.items():
        new_tiles = sorted({tile for _, tile, _, _, _ in tiles if tile and tile in content and tile not in checked_by},
                           key=lambda tile: (tile[1], tile[0]))
        lines.append("")
        lines.append(f"Preview {name} adds {len(new_tiles)}: {' '.join(tile_name(*tile) for tile in new_tiles)}")
        report(f"preview {name} adds {len(new_tiles)} tiles: {' '.join(tile_name(*tile) for tile in new_tiles)}")
    lines += ["", "Errors", ""]
    lines += errors if errors else ["none"]
    with open(args.out, "w") as out_file:
        out_file.write("\n".join(lines) + "\n")

    # Close with the verdict
    report(f"{len(content)} tiles with ECO content, {len(content) - len(not_checked)} checked, "
           f"{len(not_checked)} not checked: {' '.join(not_checked) if not_checked else 'none'}")
    report(f"report in {args.out}")
    for error in errors:
        print(f"drc_windows: error: {error}", file=sys.stderr)
    if errors:
        report(f"FAIL: {len(errors)} errors")
        return 1
    report("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
