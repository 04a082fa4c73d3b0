#!/usr/bin/env python3
"""Write the M2 tracks that a routed DEF's signal wires take, for placing ECO cells."""

import argparse
import collections
import re
import sys

# Half the reach of a wire or a via's landing along its track, spacing included (nm)
WIRE_HALF = 9
VIA_HALF = 45
SPACING = 18

# M2 tracks within each 270 nm row
ROW_HEIGHT = 270
TRACK_OFFSETS = (45, 81, 117, 153, 189, 225)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    taken = collections.defaultdict(list)
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
    segments = vias = 0
    in_nets = False
    layer = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            words = line.split()
            if not words:
                continue
            # A routing statement starts with ROUTED, FIXED or NEW and names its layer
            if words[0] in ("+", "NEW") and len(words) > 1:
                if words[0] == "+" and len(words) > 2 and words[1] in ("ROUTED", "FIXED", "COVER"):
                    layer = words[2]
                elif words[0] == "NEW":
                    layer = words[1]
                else:
                    continue
            elif words[0] in ("ROUTED", "FIXED"):
                layer = words[1]
            else:
                continue
            points = []
            last_x = last_y = None
            for match in point.finditer(line):
                x = last_x if match.group(1) == "*" else int(match.group(1))
                y = last_y if match.group(2) == "*" else int(match.group(2))
                extension = int(match.group(3)) if match.group(3) else WIRE_HALF
                points.append((x, y, extension))
                last_x, last_y = x, y
            if not points:
                continue
            rest = line.split(")")[-1].split()
            via = rest[0] if rest and rest[0] not in (";", "RECT", "VIRTUAL") else None
            if "RECT" in line:
                continue
            if layer == "M2" and len(points) >= 2:
                (x1, y1, e1), (x2, y2, e2) = points[0], points[1]
                if y1 == y2:
                    taken[y1].append((min(x1, x2) - max(e1, WIRE_HALF) - SPACING, max(x1, x2) + max(e2, WIRE_HALF) + SPACING))
                else:
                    for y in range(min(y1, y2) - SPACING, max(y1, y2) + SPACING + 1):
                        if y % ROW_HEIGHT in TRACK_OFFSETS:
                            taken[y].append((x1 - WIRE_HALF - SPACING, x1 + WIRE_HALF + SPACING))
                segments += 1
            if via and layer in ("M1", "M2"):
                x, y = points[-1][0], points[-1][1]
                taken[y].append((x - VIA_HALF, x + VIA_HALF))
                vias += 1

    with open(args.out, "w") as out:
        out.write(f"# M2 taken by signal wires of {args.def_file}, written by eco/m2_map.py: y then x intervals\n")
        for y in sorted(taken):
            intervals = sorted(taken[y])
            merged = [list(intervals[0])]
            for low, high in intervals[1:]:
                if low <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], high)
                else:
                    merged.append([low, high])
            out.write(f"{y} " + " ".join(f"{low} {high}" for low, high in merged) + "\n")
    print(f"m2_map: {segments} M2 segments and {vias} vias with an M2 landing on {len(taken)} tracks")
    if segments == 0:
        print("m2_map: no M2 wire found", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
