#!/usr/bin/env python3
"""Port timing tables of the hand-off models"""
import argparse
import bisect
import math
import re
import sys
from pathlib import Path

CORNERS = ["SS", "FF"]
CLOCKS = ["clk", "hclk"]

# External load on every output, fF
PIN_LOAD = 5.0

# Interfaces with their clock and budget in ps
INPUTS = [
    ("Muon streams", "clk", 400, r"mu_.*"),
    ("Calorimeter stream", "clk", 500, r"calo_.*"),
    ("``ro_in``", "clk", 350, r"ro_in\[\d+\]"),
    ("AHB-Lite", "hclk", 2250, r"h(?!clk$).*"),
    ("``scan_in[14:0]``", "clk", 400, r"scan_in\[([0-9]|1[0-4])\]"),
    ("``scan_in[15]``", "hclk", 2250, r"scan_in\[15\]"),
]
OUTPUTS = [
    ("``ro_out``", "clk", 350, r"ro_out\[\d+\]"),
    ("Sorted muons", "clk", 450, r"gm_.*"),
    ("AHB-Lite", "hclk", 2250, r"h.*"),
    ("``scan_out``", "clk", 450, r"scan_out\[\d+\]"),
]
APART = r"clk|hclk|rst_n|scan_en|VDD|VSS"


def say(text):
    print(f"port_timing: {text.replace('``', '')}", file=sys.stderr, flush=True)


def fail(text):
    sys.exit(f"port_timing: FAIL {text.replace('``', '')}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a number")
    return value


def parse_liberty(path):
    """Group tree of a Liberty file, one statement a line as the timer writes it"""
    if not path.is_file():
        fail(f"{path} is missing")
    say(f"reading {path}")
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S).replace("\\\n", " ")
    root = {"kind": "file", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    for line_number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        group = re.fullmatch(r"(\w+)\s*\(([^()]*)\)\s*\{", line)
        simple = re.fullmatch(r"(\w+)\s*:\s*([^;{}]*?)\s*;?", line)
        complex_ = re.fullmatch(r"(\w+)\s*\(([^()]*)\)\s*;?", line)
        if group:
            child = {"kind": group.group(1), "args": split_args(group.group(2)), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(child)
            stack.append(child)
        elif line == "}" and len(stack) > 1:
            stack.pop()
        elif simple:
            stack[-1]["attributes"][simple.group(1)] = simple.group(2).strip('"')
        elif complex_:
            stack[-1]["attributes"][complex_.group(1)] = split_args(complex_.group(2))
        else:
            fail(f"{path}:{line_number}: cannot parse '{line}'")
    if len(stack) != 1 or len(root["groups"]) != 1 or root["groups"][0]["kind"] != "library":
        fail(f"{path}: not one closed library group")
    return root["groups"][0]


def split_args(text):
    return [quoted or bare for quoted, bare in re.findall(r'"([^"]*)"|([^,\s]+)', text)]


def read_table(group, templates, where):
    """Index and values of a one-dimensional table (no index for a scalar)"""
    values = group["attributes"].get("values")
    if not values or len(values) != 1 or not group["args"]:
        fail(f"{where}: {group['kind']} has no single row of values")
    values = [number(value, where) for value in values[0].split(",")]
    if group["args"][0] == "scalar":
        if len(values) != 1:
            fail(f"{where}: scalar {group['kind']} has {len(values)} values")
        return None, values
    template = templates.get(group["args"][0])
    if template is None:
        fail(f"{where}: {group['kind']} uses the unknown template {group['args'][0]}")
    if template["attributes"].get("variable_1") != "total_output_net_capacitance" or \
            "variable_2" in template["attributes"]:
        fail(f"{where}: {group['kind']} is not indexed by the total output capacitance alone")
    index = group["attributes"].get("index_1") or template["attributes"].get("index_1")
    if not index or len(index) != 1:
        fail(f"{where}: {group['kind']} has no index")
    index = [number(value, where) for value in index[0].split(",")]
    if len(index) != len(values) or len(index) < 2 or index != sorted(index):
        fail(f"{where}: {group['kind']} index and values do not match")
    return index, values


def read_model(path):
    """Arcs of every pin: {pin: {"direction", "capacitance", "arcs": {(clock, type): {table: (index, values)}}}}"""
    library = parse_liberty(path)
    attributes = library["attributes"]
    if attributes.get("time_unit") != "1ps" or attributes.get("capacitive_load_unit") != ["1", "fF"]:
        fail(f"{path}: units are not ps and fF")
    templates = {group["args"][0]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
    widths = {group["args"][0]: group["attributes"].get("bit_width")
              for group in library["groups"] if group["kind"] == "type"}
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells instead of one")

    # Collect the pins, those of each bus included
    pins = {}
    pending = [cells[0]]
    while pending:
        group = pending.pop()
        for child in group["groups"]:
            if child["kind"] == "bus":
                width = widths.get(child["attributes"].get("bus_type"))
                bits = [pin for pin in child["groups"] if pin["kind"] == "pin"]
                if width is None or number(width, f"{path} bus {child['args']}") != len(bits):
                    fail(f"{path}: bus {child['args'][0]} has {len(bits)} pins, its type {width}")
                pending.append(child)
            if child["kind"] != "pin":
                continue
            for name in child["args"]:
                where = f"{path} pin {name}"
                arcs = {}
                for timing in child["groups"]:
                    if timing["kind"] != "timing":
                        continue
                    key = (timing["attributes"].get("related_pin"), timing["attributes"].get("timing_type"))
                    if key[1] is None or key in arcs:
                        fail(f"{where}: timing group without a type or repeated ({key})")
                    arcs[key] = {table["kind"]: read_table(table, templates, where) for table in timing["groups"]
                                 if table["kind"] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")}
                pins[name] = {"direction": child["attributes"].get("direction"),
                              "capacitance": number(child["attributes"].get("capacitance", ""), where), "arcs": arcs}
    say(f"{path.name}: {len(pins)} pins")
    return pins


def interpolate(table, load):
    index, values = table
    if index is None:
        return values[0]
    upper = min(max(bisect.bisect(index, load), 1), len(index) - 1)
    slope = (values[upper] - values[upper - 1]) / (index[upper] - index[upper - 1])
    return values[upper - 1] + slope * (load - index[upper - 1])


def interface_ports(pins, path, label, pattern, direction):
    """Ports of an interface that the model times"""
    names = [name for name, pin in pins.items() if pin["direction"] == direction and re.fullmatch(pattern, name)]

    # Skip the ports that the design leaves unconnected, which load nothing and so get no arc
    timed = [name for name in names if pins[name]["arcs"] or pins[name]["capacitance"] > 0]
    if not timed:
        fail(f"{path}: no timed {direction} of {label}")
    say(f"{path.name} {label}: {len(timed)} {direction}s, {len(names) - len(timed)} unconnected")
    return timed


def arc_values(pins, path, names, clock, timing_type, tables, load=0.0):
    """Every value of one arc type over the given ports, rise and fall"""
    values = []
    for name in names:
        arcs = pins[name]["arcs"]
        arc = arcs.get((clock, timing_type))
        if arc is None:
            fail(f"{path}: {name} has no {timing_type} arc to {clock}")
        if not set(arcs) <= {(clock, "setup_rising"), (clock, "hold_rising"), (clock, "rising_edge")}:
            fail(f"{path}: {name} has arcs other than to the rising edge of {clock}")
        for table in tables:
            if table not in arc:
                fail(f"{path}: {name} has no {table} in its {timing_type} arc to {clock}")
            values.append(interpolate(arc[table], load + pins[name]["capacitance"]))
    return values


def check_ports(pins, path):
    """Every signal port must belong to exactly one interface, so that none is left out"""
    for name, pin in pins.items():
        interfaces = INPUTS if pin["direction"] == "input" else OUTPUTS
        matches = [label for label, _, _, pattern in interfaces if re.fullmatch(pattern, name)]
        if len(matches) + bool(re.fullmatch(APART, name)) != 1:
            fail(f"{path}: {pin['direction']} {name} belongs to {len(matches)} interfaces")


def read_arrivals(paths):
    arrivals = {}
    for path in paths:
        if not path.is_file():
            fail(f"{path} is missing")
        say(f"reading {path}")
        for line in path.read_text().splitlines():
            match = re.search(r"\b(SS|FF) (clk|hclk) mean register clock arrival (\S+) ps", line)
            if match:
                key = match.group(1, 2)
                value = number(match.group(3), path)
                if arrivals.setdefault(key, value) != value:
                    fail(f"{path}: {key[1]} at {key[0]} arrives at {value} ps and elsewhere {arrivals[key]} ps")
    for corner in CORNERS:
        for clock in CLOCKS:
            if (corner, clock) not in arrivals:
                fail(f"no mean register arrival of {clock} at {corner} in {' '.join(map(str, paths))}")
    return arrivals


def ps(value):
    text = f"{value:.1f}"
    return "0.0" if text == "-0.0" else text


def list_table(caption, header, rows):
    print(f".. list-table:: {caption}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print("\n".join(("   * - " if column == 0 else "     - ") + cell for column, cell in enumerate(row)))
    print()


def main():
    parser = argparse.ArgumentParser(description="Port timing tables of the integration notes from the timing models")
    parser.add_argument("--views", required=True, type=Path,
                        help="folder of gms_ss.lib, gms_ff.lib and their early libraries")
    parser.add_argument("--arrivals", required=True, type=Path, nargs="+",
                        help="views logs with the mean register arrivals")
    parser.add_argument("--run", required=True, help="run that made the models")
    parser.add_argument("--late-only", action="store_true",
                        help="read no early library and leave the earliest clock-to-output out")
    args = parser.parse_args()

    # Read the arrivals and the models of each corner
    arrivals = read_arrivals(args.arrivals)
    late = {}
    early = {}
    for corner in CORNERS:
        path = args.views / f"gms_{corner.lower()}.lib"
        late[corner] = (path, read_model(path))
        check_ports(late[corner][1], path)
        if not args.late_only:
            path = args.views / f"gms_{corner.lower()}_early.lib"
            early[corner] = (path, read_model(path))
            check_ports(early[corner][1], path)

    # Clock arrival and register range
    # Every arc of the block is on the rising edge, so the range is that of the clock's rise.
    clock_rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            path, pins = late[corner]
            paths = {}
            for kind in ("min", "max"):
                arc = pins.get(clock, {"arcs": {}})["arcs"].get((None, f"{kind}_clock_tree_path"))
                if arc is None or "cell_rise" not in arc:
                    fail(f"{path}: {clock} has no {kind}_clock_tree_path rise")
                paths[kind] = interpolate(arc["cell_rise"], 0.0)
            mean = arrivals[corner, clock]
            if not paths["min"] <= mean <= paths["max"]:
                fail(f"{clock} at {corner}: mean arrival {mean} ps is outside the models' "
                     f"{paths['min']:.1f} to {paths['max']:.1f} ps, so it is not of the same run")
            clock_rows.append([f"``{clock}``", corner, ps(mean), f"{ps(paths['min'])} to {ps(paths['max'])}"])
            say(f"{clock} at {corner}: mean {mean} ps, registers {paths['min']:.1f} to {paths['max']:.1f} ps")

    # Convert every arc to the mean register arrival
    # The arcs count from the edge at the clock pin, which reaches the registers the insertion delay
    # later. Counted from the mean arrival, a setup time grows by that delay, and a hold time and a
    # clock-to-output shrink by it.
    constraints = ("rise_constraint", "fall_constraint")
    delays = ("cell_rise", "cell_fall")
    input_rows = []
    for label, clock, budget, pattern in INPUTS:
        row = [label, f"``{clock}``", f"{budget:,}"]
        for corner in CORNERS:
            path, pins = late[corner]
            mean = arrivals[corner, clock]
            names = interface_ports(pins, path, label, pattern, "input")
            setup = max(arc_values(pins, path, names, clock, "setup_rising", constraints)) + mean
            hold = max(arc_values(pins, path, names, clock, "hold_rising", constraints)) - mean
            row += [ps(setup), ps(hold)]
            say(f"{label} at {corner}: setup {setup:.1f} ps, hold {hold:.1f} ps")
        input_rows.append(row)

    # Take the reset's setup time alone, since it has no hold arc
    reset_row = ["``rst_n``", "``clk``"]
    for corner in CORNERS:
        path, pins = late[corner]
        names = interface_ports(pins, path, "rst_n", "rst_n", "input")
        setup = max(arc_values(pins, path, names, "clk", "setup_rising", constraints)) + arrivals[corner, "clk"]
        reset_row.append(ps(setup))
    say(f"rst_n: setup {reset_row[2]} ps at SS, {reset_row[3]} ps at FF")

    output_rows = []
    for label, clock, budget, pattern in OUTPUTS:
        row = [label, f"``{clock}``", f"{budget:,}"]
        for corner in CORNERS:
            mean = arrivals[corner, clock]
            for kind, models, pick in (("earliest", early, min), ("latest", late, max)):
                if corner not in models:
                    continue
                path, pins = models[corner]
                names = interface_ports(pins, path, label, pattern, "output")
                value = pick(arc_values(pins, path, names, clock, "rising_edge", delays, PIN_LOAD)) - mean
                row.append(ps(value))
                say(f"{label} at {corner}: {kind} {value:.1f} ps")
        output_rows.append(row)

    # Print the tables
    print(f".. Written by scripts/port_timing.py from the models of run {args.run}")
    print()
    list_table(f"Clock arrival, run {args.run}",
               ["Clock", "Corner", "Mean register arrival, ps", "Earliest to latest register, ps"], clock_rows)
    header = ["Interface", "Clock", "Budget, ps"]
    list_table(f"Inputs, run {args.run}",
               header + [f"{kind} at {corner}, ps" for corner in CORNERS for kind in ("Setup", "Hold")], input_rows)
    kinds = ["Latest"] if args.late_only else ["Earliest", "Latest"]
    list_table(f"Outputs, run {args.run}",
               header + [f"{kind} at {corner}, ps" for corner in CORNERS for kind in kinds], output_rows)
    list_table(f"Asynchronous reset, run {args.run}",
               ["Port", "Clock", "Setup at SS, ps", "Setup at FF, ps"], [reset_row])


if __name__ == "__main__":
    main()
