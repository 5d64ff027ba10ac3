#!/usr/bin/env python3
# ============================================================================
# pin_table.py
# Top-level pin table from the final DEF
# ============================================================================
"""Usage: scripts/pin_table.py --def FILE --rtl FILE --top MODULE
       [--source TEXT] [--track-pitch UM] --rst FILE --csv FILE"""

import argparse
import hashlib
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

EDGE_ORDER = ("south", "west", "north", "east")
SHORTEST_RUN = 3
SUPPLY_USES = ("POWER", "GROUND")
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}

RTL_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")
BIT_NAME = re.compile(r"^(\w+)\[(\d+)\]$")
RECT = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# RTL ports
# ----------------------------------------------------------------------------

def rtl_ports(path, top):
    text = path.read_text()
    header = re.search(rf"\bmodule\s+{top}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        raise Failure(f"{path}: no port list of module {top}")
    ports = {}
    for line in header.group(1).splitlines():
        line = line.split("//")[0]
        if not re.search(r"\b(input|output|inout)\b", line):
            continue
        match = RTL_PORT.match(line)
        if not match:
            raise Failure(f"{path}: cannot read the port line '{line.strip()}'")
        direction, high, low, name = match.group(1, 2, 3, 4)
        if high is None:
            ports[name] = DIRECTIONS[direction]
            continue
        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            ports[f"{name}[{bit}]"] = DIRECTIONS[direction]
    if not ports:
        raise Failure(f"{path}: module {top} has no ports")
    return ports


# ----------------------------------------------------------------------------
# DEF pins
# ----------------------------------------------------------------------------

def transform(orient, x, y):
    table = {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
             "E": (-y, x), "W": (y, -x), "FE": (y, x), "FW": (-y, -x)}
    if orient not in table:
        raise Failure(f"unknown pin orientation {orient}")
    return table[orient]


def read_def(path):
    text = path.read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS line")
    if not die:
        raise Failure(f"{path}: no rectangular DIEAREA")
    if not section:
        raise Failure(f"{path}: no PINS section")
    scale = int(units.group(1))
    die_box = tuple(int(value) for value in die.groups())

    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise Failure(f"{path}: PINS gives {section.group(1)} pins, the section holds {len(entries)}")

    pins = {}
    for entry in entries:
        fields = entry.split()
        if fields[0] != "-" or len(fields) < 2:
            raise Failure(f"{path}: cannot read the pin entry '{entry[:60]}'")
        name = fields[1].replace("\\", "")
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)

        # One PORT a shape group, or the whole entry when it has no PORT
        shapes = []
        for port in re.split(r"\+\s*PORT\b", entry)[1:] or [entry]:
            rects = RECT.findall(port)
            places = PLACEMENT.findall(port)
            if len(places) != 1 or not rects:
                raise Failure(f"{path}: pin {name} has {len(rects)} shapes and {len(places)} placements in a port")
            _, origin_x, origin_y, orient = places[0]
            for layer, *corners in rects:
                x1, y1, x2, y2 = (int(value) for value in corners)
                ax, ay = transform(orient, x1, y1)
                bx, by = transform(orient, x2, y2)
                shapes.append((layer, int(origin_x) + min(ax, bx), int(origin_y) + min(ay, by),
                               int(origin_x) + max(ax, bx), int(origin_y) + max(ay, by)))
        pins[name] = {"direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return scale, die_box, pins


def edge_of(shape, die_box):
    _, x1, y1, x2, y2 = shape
    dx1, dy1, dx2, dy2 = die_box
    touching = [edge for edge, hit in (("south", y1 == dy1), ("north", y2 == dy2),
                                       ("west", x1 == dx1), ("east", x2 == dx2)) if hit]
    return touching[0] if len(touching) == 1 else None


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

def signal_pins(ports, pins, scale, die_box):
    problems = []
    placed = {}
    for name, direction in ports.items():
        if name not in pins:
            problems.append(f"port {name} has no pin in the DEF")
            continue
        pin = pins[name]
        if pin["direction"] != direction:
            problems.append(f"pin {name} is {pin['direction'] or 'undirected'} in the DEF, {direction} in the RTL")
        if len(pin["shapes"]) != 1:
            problems.append(f"pin {name} has {len(pin['shapes'])} shapes, not one")
            continue
        shape = pin["shapes"][0]
        edge = edge_of(shape, die_box)
        if edge is None:
            problems.append(f"pin {name} does not lie on exactly one die edge")
            continue
        layer, x1, y1, x2, y2 = shape
        along = (x1 + x2) / 2 if edge in ("south", "north") else (y1 + y2) / 2
        placed[name] = {"direction": direction, "edge": edge, "layer": layer,
                        "position": along / scale, "size": ((x2 - x1) / scale, (y2 - y1) / scale)}
    for name, pin in pins.items():
        if pin["use"] not in SUPPLY_USES and name not in ports:
            problems.append(f"DEF pin {name} is no port of the RTL")
    return placed, problems


def bus_rows(placed, spread):
    buses = defaultdict(list)
    for name, pin in placed.items():
        match = BIT_NAME.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses[base].append((bit, pin))

    rows = []
    for base, bits in buses.items():
        if bits[0][0] is None:
            pin = bits[0][1]
            rows.append((base, pin, pin["position"], None, None))
            continue
        bits.sort(key=lambda item: item[0])

        # A run grows while the pins stay on one edge and layer, in index
        # order, and every step is within the spread of the run's others.
        run = [bits[0]]
        for bit, pin in bits[1:] + [(None, None)]:
            if pin is not None and bit == run[-1][0] + 1 and pin["edge"] == run[0][1]["edge"] \
                    and pin["layer"] == run[0][1]["layer"] and pin["direction"] == run[0][1]["direction"]:
                positions = [item[1]["position"] for item in run] + [pin["position"]]
                steps = [b - a for a, b in zip(positions, positions[1:])]
                same_way = all(step > 0 for step in steps) or all(step < 0 for step in steps)
                if same_way and max(map(abs, steps)) - min(map(abs, steps)) <= spread + 1e-9:
                    run.append((bit, pin))
                    continue
            rows += run_rows(base, run)
            run = [(bit, pin)]
    return rows


# Two pins are evenly spaced by any step, so a shorter run is given pin by pin.
def run_rows(base, run):
    if len(run) < SHORTEST_RUN:
        return [(f"{base}[{bit}]", pin, pin["position"], None, None) for bit, pin in run]
    first_bit, first = run[0]
    last_bit, last = run[-1]
    steps = [abs(b[1]["position"] - a[1]["position"]) for a, b in zip(run, run[1:])]
    return [(f"{base}[{last_bit}:{first_bit}]", first, first["position"], last["position"], (min(steps), max(steps)))]


def sort_key(row):
    return (EDGE_ORDER.index(row[1]["edge"]), min(row[2], row[3] if row[3] is not None else row[2]))


def supply_rows(pins, scale):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in SUPPLY_USES:
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) / 2 / scale for shape in pin["shapes"])
        widths = sorted({(shape[3] - shape[1]) / scale for shape in pin["shapes"]})
        spans = sorted({((shape[2]) / scale, shape[4] / scale) for shape in pin["shapes"]})
        pitches = sorted({round(b - a, 4) for a, b in zip(centres, centres[1:])})
        rows.append((name, pin["use"], layers, len(centres), widths, pitches, centres, spans))
    return rows


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def format_um(value):
    return f"{value:.3f}"


def write_rst(path, args, digest, rows, supplies, sizes):
    signal = []
    for name, pin, first, last, steps in rows:
        position = format_um(first) if last is None else f"{format_um(first)} to {format_um(last)}"
        if steps is None:
            step = "n/a"
        elif steps[1] - steps[0] < 1e-9:
            step = format_um(steps[0])
        else:
            step = f"{format_um(steps[0])} to {format_um(steps[1])}"
        signal.append((f"``{name}``", pin["direction"].lower(), pin["edge"], pin["layer"], position, step))

    def paragraph(text):
        return textwrap.wrap(text, 78, break_on_hyphens=False) + [""]

    lines = [".. " + "=" * 76,
             f".. {path.name}",
             ".. Top-level pin table, generated",
             ".. " + "=" * 76,
             "",
             f".. Generated by scripts/pin_table.py from {args.defile}, do not edit.",
             ""]
    lines += paragraph(f"The tables below were generated by ``scripts/pin_table.py`` from "
                       f"``{args.defile}`` (SHA-256 ``{digest}``){args.source}. Every port of the RTL "
                       f"has exactly one pin shape on the die edge.")
    size_text = ", ".join(f"{layer} pins {' or '.join(f'{format_um(w)} by {format_um(h)}' for w, h in sorted(shapes))} um"
                          for layer, shapes in sorted(sizes.items()))
    lines += paragraph(f"The signal pins are given in the following table, edge by edge, from west to "
                       f"east along the south and north edges and from south to north along the west "
                       f"and east edges. The position is the centre of the pin along its edge, in um "
                       f"from the south-west corner of the die ({size_text}). A bus is given as one "
                       f"row where at least {SHORTEST_RUN} of its pins stand in bit order on one edge "
                       f"and layer and no two of their steps differ by more than "
                       f"{format_um(args.track_pitch)} um, one track. Such a row gives the position of "
                       f"the lowest bit first. The exact position of every pin is listed in "
                       f"``{args.csv.name}``.")
    lines += rst_table(("Port", "Dir", "Edge", "Layer", "Position (um)", "Step (um)"), signal)
    lines.append("")

    supply = []
    for name, use, layers, count, widths, pitches, centres, spans in supplies:
        span = ", ".join(f"{format_um(low)} to {format_um(high)}" for low, high in spans)
        supply.append((f"``{name}``", use.lower(), " ".join(layers), str(count),
                       " ".join(format_um(width) for width in widths),
                       " ".join(format_um(pitch) for pitch in pitches) or "n/a",
                       f"{format_um(centres[0])} to {format_um(centres[-1])}", span))
    lines += paragraph("The supply pins are straps across the whole height of the die, as the following "
                       "table gives them (x of the first and last strap centre, and the y extent).")
    lines += rst_table(("Net", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres x (um)",
                        "Extent y (um)"), supply)
    path.write_text("\n".join(lines) + "\n")


def write_csv(path, args, digest, placed):
    lines = ["# " + "=" * 76,
             f"# {path.name}",
             "# Position of every top-level signal pin, generated",
             "# " + "=" * 76,
             f"# Generated by scripts/pin_table.py from {args.defile} (SHA-256 {digest}).",
             "port,direction,edge,layer,position_um"]
    for name, pin in sorted(placed.items(), key=lambda item: (EDGE_ORDER.index(item[1]["edge"]),
                                                              item[1]["position"])):
        lines.append(f"{name},{pin['direction'].lower()},{pin['edge']},{pin['layer']},{format_um(pin['position'])}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defile", required=True, type=Path)
    parser.add_argument("--rtl", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--source", default="")
    parser.add_argument("--track-pitch", type=float, default=0.048)
    parser.add_argument("--rst", required=True, type=Path)
    parser.add_argument("--csv", required=True, type=Path)
    args = parser.parse_args()
    if args.source:
        args.source = f", {args.source}"

    try:
        digest = hashlib.sha256(args.defile.read_bytes()).hexdigest()
        ports = rtl_ports(args.rtl, args.top)
        scale, die_box, pins = read_def(args.defile)
        placed, problems = signal_pins(ports, pins, scale, die_box)
        supplies = supply_rows(pins, scale)
        if not supplies:
            problems.append("the DEF has no supply pins")
    except (Failure, OSError, ValueError) as failure:
        print(f"pin table: FAIL cannot read: {failure}")
        return 1
    if problems:
        for problem in problems[:20]:
            print(f"FAIL {problem}")
        print(f"pin table: FAIL {len(problems)} problems in {args.defile}")
        return 1

    rows = sorted(bus_rows(placed, args.track_pitch), key=sort_key)
    sizes = defaultdict(set)
    for pin in placed.values():
        sizes[pin["layer"]].add(pin["size"])
    args.rst.parent.mkdir(parents=True, exist_ok=True)
    write_rst(args.rst, args, digest, rows, supplies, sizes)
    write_csv(args.csv, args, digest, placed)
    print(f"pin table: PASS {len(placed)} signal pins in {len(rows)} rows, "
          f"{len(supplies)} supply nets, DEF SHA-256 {digest[:16]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
