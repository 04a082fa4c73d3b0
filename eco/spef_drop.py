#!/usr/bin/env python3
"""Copy a SPEF without the nets that an ECO changed."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("nets", help="file of net names, one a line")
    parser.add_argument("out")
    args = parser.parse_args()

    # The SPEF escapes every character that its name grammar reserves, '.' among them, while the
    # database escapes only brackets, so names are compared without their escapes.
    def bare(name):
        return name.replace("\\", "")

    with open(args.nets) as handle:
        dropped_names = {bare(line.strip()) for line in handle if line.strip()}

    # Map the dropped names to their indices
    indices = set()
    found = set()
    kept = dropped = 0
    with open(args.spef) as source, open(args.out, "w") as out:
        section = None
        skipping = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = "nets"
            if section == "map" and line.startswith("*") and " " in line:
                index, name = line.split(None, 1)
                if bare(name.strip()) in dropped_names:
                    indices.add(index)
                    found.add(bare(name.strip()))
            if line.startswith("*D_NET"):
                skipping = line.split()[1] in indices
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False

    # New nets have no parasitics yet, and the supplies none in this SPEF. Any other listed net
    # must be found, or the release's parasitics would stand for a net whose pins changed.
    missing = sorted(name for name in dropped_names - found
                     if not name.startswith("eco_mask_") and name not in ("VDD", "VSS"))
    print(f"spef_drop: {kept} nets kept, {dropped} dropped, {len(dropped_names) - len(found)} listed nets not in the SPEF")
    if missing:
        print(f"spef_drop: {len(missing)} changed release nets not found in the SPEF, first {missing[0]}", file=sys.stderr)
        return 1
    if dropped != len(found):
        print("spef_drop: a listed net in the name map has no D_NET", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
