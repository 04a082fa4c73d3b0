"""Stream the final layout to GDS."""

import argparse
import re
import sys

import klayout.db as db

def main():
    parser = argparse.ArgumentParser(description="Merge the final DEF with the cell GDS files.")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell GDS files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # The LEF files are given with absolute paths, because the technology file names them
    # relative to the DEF's folder and a DEF read from elsewhere then loses its vias.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()
    print(f"Read {args.def_file}: {layout.cells()} cells")

    # Replace the LEF views of the cells by their GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    for gds in args.gds:
        print(f"Merging {gds}")
        layout.read(gds)

    # Keep the top cell and what it instantiates
    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    # Check for empty and orphan cells
    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"Warning: cell {cell.name} has no GDS and stays empty, as allowed")
            else:
                print(f"Error: cell {cell.name} has no GDS")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"Error: orphan cell {cell.name}")
            errors += 1

    # Check that the routing kept its vias
    vias = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA"):
            vias[name] = vias.get(name, 0) + instance.size()
    print(f"Via instances in {args.top}: {sum(vias.values())} of {len(vias)} kinds")
    for name in sorted(vias):
        print(f"  {name} {vias[name]}")
    if not vias:
        print("Error: the layout has no vias")
        errors += 1

    merged.write(args.out)
    print(f"Wrote {args.out} with {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
