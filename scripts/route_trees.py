#!/usr/bin/env python3
# ============================================================================
# route_trees.py
# Estimated wire trees against the routed ones
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from wire_environments import HORIZONTAL, read_guides  # noqa: E402

STEP_UM = 0.25
MANY_PINS = 8


def fail(message):
    sys.exit(f"route_trees: {message}")


# ----------------------------------------------------------------------------
# Net delays
# ----------------------------------------------------------------------------

def read_delays(path):
    delays = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or line.startswith("net\t") or not line:
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}: cannot read the line '{line}'")
        delays[fields[0]] = (float(fields[1]) if fields[1] else None, float(fields[2]), int(fields[3]))
    if not delays:
        fail(f"{path} holds no nets")
    return delays


def net_class(name, loads):
    if name.startswith("clknet_leaf"):
        return "clock leaf"
    if name.startswith("clknet"):
        return "clock trunk"
    if loads >= MANY_PINS:
        return "many-pin"
    if loads >= 2:
        return "few-pin"
    return "two-pin"


# ----------------------------------------------------------------------------
# Parasitic networks
# ----------------------------------------------------------------------------

# Each wanted net's driver, loads, ground and coupling capacitance by node
# (fF) and resistors (ohm). A coupling counts in full at this net's node, as
# the timer grounds it.
def read_networks(path, wanted):
    names = {}
    nets = {}
    section = None
    current = None
    scale_c = scale_r = None
    with path.open() as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                scale_c = {"PF": 1000.0, "FF": 1.0}[words[2]] * float(words[1])
            elif head == "*R_UNIT":
                scale_r = {"OHM": 1.0, "KOHM": 1000.0}[words[2]] * float(words[1])
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                name = names.get(words[1], words[1]).replace("\\", "")
                section = None
                current = None
                if name in wanted:
                    current = {"prefix": words[1], "driver": None, "loads": [], "pins": {},
                               "ground": defaultdict(float),
                               "coupling": defaultdict(float), "resistors": []}
                    nets[name] = current
            elif current is None:
                if section == "map" and head.startswith("*") and len(words) == 2:
                    names[head] = words[1]
                continue
            elif head == "*CONN":
                section = "conn"
            elif head == "*CAP":
                section = "cap"
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                current = None
                section = None
            elif section == "conn" and head in ("*I", "*P"):
                direction = words[2]
                instance, _, pin = words[1].rpartition(":")
                current["pins"][words[1]] = f"{names.get(instance, instance)}:{pin}" if instance else \
                    names.get(words[1], words[1])
                if (head == "*I" and direction == "O") or (head == "*P" and direction == "I"):
                    current["driver"] = words[1]
                else:
                    current["loads"].append(words[1])
            elif section == "cap" and len(words) == 3:
                current["ground"][words[1]] += float(words[2]) * scale_c
            elif section == "cap" and len(words) == 4:
                first, second = words[1], words[2]
                own = first if first.split(":")[0] == current["prefix"] or first in current["pins"] else second
                current["coupling"][own] += float(words[3]) * scale_c
            elif section == "res" and len(words) == 4:
                current["resistors"].append((words[1], words[2], float(words[3]) * scale_r))
    if scale_c is None or scale_r is None:
        fail(f"{path} gives no units")
    return nets


# Elmore delay (ps) from the driver to each load over the resistor tree, with
# capacitance at each node. Resistors that close a loop are left out.
def elmore(network, capacitance):
    neighbours = defaultdict(list)
    for first, second, ohms in network["resistors"]:
        neighbours[first].append((second, ohms))
        neighbours[second].append((first, ohms))
    root = network["driver"]
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, ohms in neighbours[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    downstream = defaultdict(float)
    for node in reversed(order):
        downstream[node] += capacitance.get(node, 0.0)
        up = parent[node][0]
        if up is not None:
            downstream[up] += downstream[node]
    delay = {root: 0.0}
    resistance = {root: 0.0}
    for node in order[1:]:
        up, ohms = parent[node]
        delay[node] = delay[up] + ohms * downstream[node] * 1e-3
        resistance[node] = resistance[up] + ohms
    loads = {load: (delay.get(load), resistance.get(load)) for load in network["loads"]}
    return loads, len(network["resistors"]) - (len(order) - 1)


# Moves half of each node's coupling to the far end of the largest resistor
# at that node, as if it were spread along that piece of wire.
def spread_coupling(network):
    largest = {}
    for first, second, ohms in network["resistors"]:
        for node, other in ((first, second), (second, first)):
            if node not in largest or ohms > largest[node][1]:
                largest[node] = (other, ohms)
    capacitance = defaultdict(float, network["ground"])
    for node, value in network["coupling"].items():
        if node in largest:
            capacitance[node] += value / 2
            capacitance[largest[node][0]] += value / 2
        else:
            capacitance[node] += value
    return capacitance


def lumped(network):
    capacitance = defaultdict(float, network["ground"])
    for node, value in network["coupling"].items():
        capacitance[node] += value
    return capacitance


# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------

WIRE = re.compile(r"(?:ROUTED|NEW) (M\d+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def routed_segments(def_path, wanted):
    nets = {}
    units = None
    inside = False
    name = None
    with def_path.open() as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                if name in wanted:
                    nets[name] = []
            if name not in wanted:
                continue
            match = WIRE.search(line)
            if match:
                x1, y1 = int(match.group(2)), int(match.group(3))
                x2 = x1 if match.group(4) == "*" else int(match.group(4))
                y2 = y1 if match.group(5) == "*" else int(match.group(5))
                nets[name].append((match.group(1), x1 / units, y1 / units, x2 / units, y2 / units))
    if units is None:
        fail(f"{def_path} gives no units")
    return units, nets


# Routed wire by where it lies against the net's guides: inside a guide of
# its own layer, inside one of another layer only, outside every guide but
# within a gcell of a pin's gcell, within two gcells of some guide, or
# farther off.
def coverage(segments, boxes, gcell):
    by_layer = defaultdict(list)
    pins = []
    beside = []
    for x1, y1, x2, y2, layer in boxes:
        by_layer[layer].append((x1, y1, x2, y2))
        beside.append((x1 - 2 * gcell, y1 - 2 * gcell, x2 + 2 * gcell, y2 + 2 * gcell))
        if layer == "M1":
            pins.append((x1 - gcell, y1 - gcell, x2 + gcell, y2 + gcell))
    every = [box for layer_boxes in by_layer.values() for box in layer_boxes]
    result = defaultdict(float)
    routed = defaultdict(float)
    for layer, x1, y1, x2, y2 in segments:
        length = abs(x2 - x1) + abs(y2 - y1)
        routed[layer] += length
        steps = max(1, int(length / STEP_UM))
        piece = length / steps
        for index in range(steps):
            share = (index + 0.5) / steps
            x = x1 + (x2 - x1) * share
            y = y1 + (y2 - y1) * share
            if any(a <= x <= c and b <= y <= d for a, b, c, d in by_layer.get(layer, ())):
                result["guide"] += piece
            elif any(a <= x <= c and b <= y <= d for a, b, c, d in every):
                result["layer"] += piece
            elif any(a <= x <= c and b <= y <= d for a, b, c, d in pins):
                result["pin"] += piece
            elif any(a <= x <= c and b <= y <= d for a, b, c, d in beside):
                result["beside"] += piece
            else:
                result["outside"] += piece
    return result, routed


# Share of the wire that the routes put on other layers than the guides, and
# the mean layer number of the routes less that of the guides.
def layer_change(routed, guided):
    routed_total = sum(length for layer, length in routed.items() if layer != "M1")
    guided_total = sum(length for layer, length in guided.items() if layer != "M1")
    if routed_total <= 0 or guided_total <= 0:
        return 0.0, 0.0
    layers = (set(routed) | set(guided)) - {"M1"}
    moved = 0.5 * sum(abs(routed.get(layer, 0.0) / routed_total - guided.get(layer, 0.0) / guided_total)
                      for layer in layers)
    level = lambda wire, total: sum(int(layer[1:]) * length for layer, length in wire.items() if layer != "M1") / total
    return moved, level(routed, routed_total) - level(guided, guided_total)


def guide_layers(boxes, gcell):
    wire = defaultdict(float)
    for x1, y1, x2, y2, layer in boxes:
        span = (x2 - x1) if layer in HORIZONTAL else (y2 - y1)
        if span > gcell * 1.01:
            wire[layer] += span - gcell
    return wire


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="routed DEF")
    parser.add_argument("--guides", required=True, type=Path, help="guides of the global-route database")
    parser.add_argument("--estimate-spef", required=True, type=Path, help="SPEF of the global-route estimate")
    parser.add_argument("--spef", required=True, type=Path, help="OpenRCX extraction")
    parser.add_argument("--estimated", required=True, type=Path, help="net_delays.tcl on the estimate")
    parser.add_argument("--extracted", required=True, type=Path, help="net_delays.tcl on the extraction")
    parser.add_argument("--min-length", type=float, default=50.0)
    parser.add_argument("--tolerance", type=float, default=10.0)
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--report", required=True, type=Path)
    options = parser.parse_args()

    for path in (options.def_path, options.guides, options.estimate_spef, options.spef,
                 options.estimated, options.extracted):
        if not path.is_file():
            fail(f"cannot read {path}")

    estimated = read_delays(options.estimated)
    extracted = read_delays(options.extracted)
    compared = []
    for name, (length, delay, loads) in extracted.items():
        if length is None or length < options.min_length:
            continue
        if name not in estimated:
            fail(f"net {name} has no estimate")
        error = 100.0 * (estimated[name][1] / delay - 1.0)
        compared.append((name, length, loads, delay, estimated[name][1], error))
    if not compared:
        fail(f"no net of {options.min_length:g} um or more")
    wanted = {item[0] for item in compared}
    worst = sorted(compared, key=lambda item: -abs(item[5]))[:options.worst]

    units, segments = routed_segments(options.def_path, wanted)
    guides, gcell = read_guides(options.guides, units)
    estimate_networks = read_networks(options.estimate_spef, wanted)
    extract_networks = read_networks(options.spef, wanted)

    rows = {}
    for name, length, loads, delay, estimate, error in compared:
        if name not in guides or name not in segments:
            fail(f"net {name} has no guides or no routed wire")
        if name not in estimate_networks or name not in extract_networks:
            fail(f"net {name} is missing from a SPEF")
        place, routed = coverage(segments[name], guides[name], gcell)
        guided = guide_layers(guides[name], gcell)
        estimate_loads, _ = elmore(estimate_networks[name], lumped(estimate_networks[name]))
        extract_loads, loops = elmore(extract_networks[name], lumped(extract_networks[name]))
        spread_loads, _ = elmore(extract_networks[name], spread_coupling(extract_networks[name]))
        far_estimate = max(estimate_loads, key=lambda load: estimate_loads[load][0] or 0.0)
        far_extract = max(extract_loads, key=lambda load: extract_loads[load][0] or 0.0)
        rows[name] = {
            "class": net_class(name, loads),
            "length": length, "loads": loads, "delay": delay, "estimate": estimate, "error": error,
            "place": place, "routed": routed, "guided": guided,
            "elmore_estimate": estimate_loads[far_estimate][0], "elmore_extract": extract_loads[far_extract][0],
            "elmore_spread": max(value[0] or 0.0 for value in spread_loads.values()),
            "ohms_estimate": estimate_loads[far_estimate][1], "ohms_extract": extract_loads[far_extract][1],
            "same_far": estimate_networks[name]["pins"][far_estimate] == extract_networks[name]["pins"][far_extract],
            "cap_estimate": sum(lumped(estimate_networks[name]).values()),
            "cap_extract": sum(lumped(extract_networks[name]).values()),
            "coupling_share": sum(extract_networks[name]["coupling"].values()) /
                              max(1e-9, sum(lumped(extract_networks[name]).values())),
            "loops": loops,
            "layer_change": layer_change(routed, guided),
        }

    looped = sum(1 for row in rows.values() if row["loops"] > 0)
    lines = [f"# Generated by scripts/route_trees.py for {options.level}.",
             f"nets         {len(rows)} of {options.min_length:g} um or more",
             f"loops        {looped} extracted nets close a loop, whose closing resistors the Elmore delays leave out",
             ""]

    # Worst nets
    lines += [f"The {len(worst)} nets with the largest delay error (ps, ohm, fF, um; Cpl is the coupling share of",
              "the extracted capacitance; ElmX, ElmS and ElmE are the Elmore delays of the wire to the slowest load",
              "as extracted, with coupling spread, and as estimated; Far tells whether both find the same slowest",
              "load; routed wire by place in percent)",
              f"{'Net':<28} {'Class':<11} {'Loads':>5} {'Len':>6} {'Extr':>6} {'Est':>6} {'Err':>6} "
              f"{'Rfar ext':>8} {'Rfar est':>8} {'Cext':>6} {'Cest':>6} {'Cpl':>4} {'ElmX':>6} {'ElmS':>6} "
              f"{'ElmE':>6} {'Far':>4} {'In':>4} {'Lyr':>4} {'Pin':>4} {'Bes':>4} {'Out':>4} {'Layers routed / guided'}"]
    for name, *_ in worst:
        row = rows[name]
        wire = sum(row["place"].values())
        layers = " ".join(f"{layer}:{row['routed'].get(layer, 0):.0f}/{row['guided'].get(layer, 0):.0f}"
                          for layer in sorted(set(row["routed"]) | set(row["guided"])) if layer != "M1")
        lines.append(
            f"{name[:28]:<28} {row['class']:<11} {row['loads']:>5} {row['length']:>6.1f} {row['delay']:>6.2f} "
            f"{row['estimate']:>6.2f} {row['error']:>+6.1f} {row['ohms_extract']:>8.0f} {row['ohms_estimate']:>8.0f} "
            f"{row['cap_extract']:>6.1f} {row['cap_estimate']:>6.1f} {100 * row['coupling_share']:>4.0f} "
            f"{row['elmore_extract']:>6.2f} {row['elmore_spread']:>6.2f} {row['elmore_estimate']:>6.2f} "
            f"{'same' if row['same_far'] else 'diff':>4} {100 * row['place']['guide'] / wire:>4.0f} {100 * row['place']['layer'] / wire:>4.0f} "
            f"{100 * row['place']['pin'] / wire:>4.0f} {100 * row['place']['beside'] / wire:>4.0f} "
            f"{100 * row['place']['outside'] / wire:>4.0f} {layers}")
    lines.append("")

    # Classes
    groups = defaultdict(list)
    for row in rows.values():
        groups[row["class"]].append(row)
    groups["all"] = list(rows.values())
    classes = [key for key in ("two-pin", "few-pin", "many-pin", "clock leaf", "clock trunk", "all") if groups.get(key)]
    mean = lambda values: sum(values) / len(values) if values else float("nan")

    lines += ["Routed wire against the guides by class (percent of the routed wire; Far counts nets whose",
              "slowest load differs; Up is the mean layer number of the routes less that of the guides)",
              f"{'Class':<12} {'Nets':>5} {'Guide':>6} {'Layer':>6} {'Pin':>6} {'Beside':>6} {'Off':>6} "
              f"{'Moved':>6} {'Up':>6} {'Far':>5}"]
    for key in classes:
        members = groups[key]
        wire = sum(sum(row["place"].values()) for row in members)
        share = lambda place: 100 * sum(row["place"][place] for row in members) / wire
        lines.append(
            f"{key:<12} {len(members):>5} {share('guide'):>6.1f} {share('layer'):>6.1f} {share('pin'):>6.1f} "
            f"{share('beside'):>6.1f} {share('outside'):>6.1f} "
            f"{100 * mean([row['layer_change'][0] for row in members]):>6.1f} "
            f"{mean([row['layer_change'][1] for row in members]):>+6.2f} "
            f"{sum(1 for row in members if not row['same_far']):>5}")
    lines.append("")

    # The estimate's Elmore delay to its slowest load is corrected step by
    # step: each net's extracted capacitance, then its extracted resistance
    # to the slowest load, then against an extraction with its coupling
    # spread along each wire.
    lines += ["Delay error by class (percent; outside counts use the tolerance; the last four columns are",
              "Elmore delays of the wire alone, as estimated, with the extracted capacitance, with that and the",
              "extracted resistance to the slowest load, and with that against coupling spread along each wire)",
              f"{'Class':<12} {'Nets':>5} {'Outside':>7} {'Delay':>7} {'Rfar':>7} {'Cap':>7} "
              f"{'Elmore':>7} {'+C':>7} {'+C+R':>7} {'Spread':>7} {'RMS':>6}"]
    for key in classes:
        members = [row for row in groups[key] if row["elmore_extract"] > 0 and row["elmore_spread"] > 0
                   and row["ohms_estimate"] > 0 and row["cap_estimate"] > 0]
        steps = []
        for row in members:
            cap = row["cap_extract"] / row["cap_estimate"]
            ohms = row["ohms_extract"] / row["ohms_estimate"]
            steps.append((row["elmore_estimate"] / row["elmore_extract"] - 1,
                          row["elmore_estimate"] * cap / row["elmore_extract"] - 1,
                          row["elmore_estimate"] * cap * ohms / row["elmore_extract"] - 1,
                          row["elmore_estimate"] * cap * ohms / row["elmore_spread"] - 1))
        outside = lambda index: sum(1 for step in steps if abs(step[index]) > options.tolerance / 100)
        last_rms = 100 * math.sqrt(mean([step[3] ** 2 for step in steps]))
        lines.append(
            f"{key:<12} {len(groups[key]):>5} {sum(1 for row in groups[key] if abs(row['error']) > options.tolerance):>7} "
            f"{mean([row['error'] for row in groups[key]]):>+7.1f} "
            f"{mean([100.0 * (row['ohms_estimate'] / row['ohms_extract'] - 1.0) for row in members]):>+7.1f} "
            f"{mean([100.0 * (row['cap_estimate'] / row['cap_extract'] - 1.0) for row in members]):>+7.1f} "
            f"{outside(0):>7} {outside(1):>7} {outside(2):>7} {outside(3):>7} {last_rms:>6.1f}")
    lines.append("")

    options.report.parent.mkdir(parents=True, exist_ok=True)
    options.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
