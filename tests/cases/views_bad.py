"""Bad hand-off views: an obstruction over a reserved track, a moved pin, an arc off and a missing cell"""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# Shift of the bad arc, well beyond the check's 1 ps
ARC_SHIFT_PS = 5.0
PIN_SHIFT_UM = 0.192


def say(text):
    print(f"views_bad: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--rules", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # Link the views that stay good
    for view in sorted(args.views.iterdir()):
        if view.name in ("gms.lef", "gms_ss.lib", "gms.gds"):
            continue
        link = args.out / view.name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(view.resolve())

    # Put an obstruction over the middle reserved M6 track
    rules = args.rules.read_text()
    period = int(re.search(r"set track_period (\d+)", rules).group(1))
    phase = int(re.search(r"set reserved_phase (\d+)", rules).group(1))
    m6 = re.search(r"M6 \{axis y origin (\d+) pitch (\d+) count (\d+)", rules)
    origin, pitch, count = (int(value) for value in m6.groups())
    index = (count // 2) // period * period + phase
    centre = origin + index * pitch
    lines = (args.views / "gms.lef").read_text().splitlines()
    bad = []
    pin = None
    moved = False
    placed = False
    for line in lines:
        if match := re.match(r"\s*PIN (\S+)", line):
            pin = match.group(1)
        if pin == "ro_in[100]" and not moved and (match := re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)", line)):
            x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
            line = f"{match.group(1)}{x0 + PIN_SHIFT_UM:.3f} {y0:.3f} {x1 + PIN_SHIFT_UM:.3f} {y1:.3f}{match.group(6)}"
            moved = True
            say(f"pin ro_in[100] moved by {PIN_SHIFT_UM} um in x")
        bad.append(line)
        if re.match(r"\s*LAYER M6 DESIGNRULEWIDTH", line) and not placed:
            bad.append(f"     RECT  80.000 {(centre - 16) / 1000:.3f} 81.000 {(centre + 16) / 1000:.3f} ;")
            placed = True
            say(f"M6 obstruction over reserved track {index} at y {centre / 1000:.3f}")
    if not (moved and placed):
        say("the abstract has no pin ro_in[100] or no M6 obstruction")
        return 1
    (args.out / "gms.lef").write_text("\n".join(bad) + "\n")

    # Move the rising setup arc of calo_valid in the slow model
    lines = (args.views / "gms_ss.lib").read_text().splitlines()
    pin = None
    kind = None
    table = None
    shifted = False
    for number, line in enumerate(lines):
        if match := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin = match.group(1)
        if match := re.match(r"\s*timing_type\s*:\s*(\w+)", line):
            kind = match.group(1)
        if match := re.match(r"\s*(\w+)\(scalar\)", line):
            table = match.group(1)
        if (pin == "calo_valid" and kind == "setup_rising" and table == "rise_constraint" and not shifted
                and (match := re.match(r'(\s*values\(")([-0-9.]+)("\);)', line))):
            value = float(match.group(2))
            lines[number] = f"{match.group(1)}{value + ARC_SHIFT_PS:.5f}{match.group(3)}"
            shifted = True
            say(f"calo_valid rising setup arc moved from {value:.2f} to {value + ARC_SHIFT_PS:.2f} ps")
    if not shifted:
        say("the slow model has no rising setup arc on calo_valid")
        return 1
    (args.out / "gms_ss.lib").write_text("\n".join(lines) + "\n")

    # Remove one standard cell from the GDS
    layout = db.Layout()
    layout.read(str(args.views / "gms.gds"))
    top = layout.cell("gms")
    used = sorted({instance.cell.name for instance in top.each_inst()})
    name = next(name for name in used if name.endswith("_ASAP7_75t_R") and not layout.cell(name).is_empty())
    layout.delete_cell(layout.cell(name).cell_index())
    layout.write(str(args.out / "gms.gds"))
    say(f"cell {name} removed from the GDS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
