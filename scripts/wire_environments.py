#!/usr/bin/env python3
# ============================================================================
# wire_environments.py
# Top wire over the lanes against wire over the core
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from fit_layer_rc import fit, read_table, spef_nets, table_values  # noqa: E402

HORIZONTAL = {"M2", "M4", "M6"}
ROUTING = ["M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    sys.exit(f"wire_environments: {message}")


# ----------------------------------------------------------------------------
# Lane outlines
# ----------------------------------------------------------------------------

def lane_size(lef, master):
    text = lef.read_text()
    match = re.search(rf"MACRO {master}\b.*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S)
    if not match:
        fail(f"{lef} has no size for {master}")
    return float(match.group(1)), float(match.group(2))


def lane_boxes(def_path, master, size):
    boxes = []
    units = None
    pattern = re.compile(rf"^\s*- (\S+) {master} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with def_path.open() as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match:
                if match.group(4) not in ("N", "FN", "S", "FS"):
                    fail(f"{match.group(1)} is turned ({match.group(4)}), which the boxes do not handle")
                x = int(match.group(2)) / units
                y = int(match.group(3)) / units
                boxes.append((x, y, x + size[0], y + size[1]))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or not boxes:
        fail(f"{def_path} has no units or no {master} instance")
    return units, sorted(boxes)


# Length of the segment from (x1, y1) to (x2, y2) that lies over a lane.
def over_lanes(boxes, x1, y1, x2, y2):
    if y1 == y2:
        low, high = sorted((x1, x2))
        return sum(max(0.0, min(high, box[2]) - max(low, box[0]))
                   for box in boxes if box[1] <= y1 <= box[3])
    low, high = sorted((y1, y2))
    return sum(max(0.0, min(high, box[3]) - max(low, box[1]))
               for box in boxes if box[0] <= x1 <= box[2])


# ----------------------------------------------------------------------------
# Global-route guides
# ----------------------------------------------------------------------------

# A guide box that spans more than one gcell along its layer carries wire
# from the first gcell's centre to the last one's. One-gcell boxes are pin
# stubs and via stacks.
def read_guides(path, units):
    nets = {}
    name = None
    boxes = []
    with path.open() as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "(":
                boxes = []
            elif words[0] == ")":
                nets[name] = boxes
            elif len(words) == 5:
                boxes.append((int(words[0]) / units, int(words[1]) / units,
                              int(words[2]) / units, int(words[3]) / units, words[4]))
            elif len(words) == 1:
                name = words[0].replace("\\", "")
            else:
                fail(f"{path}: cannot read the line '{line.strip()}'")
    if not nets:
        fail(f"{path} holds no guides")
    heights = {}
    for boxes in nets.values():
        for box in boxes:
            size = round(min(box[2] - box[0], box[3] - box[1]), 4)
            heights[size] = heights.get(size, 0) + 1
    gcell = max(heights, key=heights.get)
    return nets, gcell


def guide_wire(boxes, gcell, lanes):
    total = {}
    lane = {}
    for x1, y1, x2, y2, layer in boxes:
        if layer in HORIZONTAL:
            if x2 - x1 <= gcell * 1.01:
                continue
            y = (y1 + y2) / 2
            segment = (x1 + gcell / 2, y, x2 - gcell / 2, y)
        else:
            if y2 - y1 <= gcell * 1.01:
                continue
            x = (x1 + x2) / 2
            segment = (x, y1 + gcell / 2, x, y2 - gcell / 2)
        length = abs(segment[2] - segment[0]) + abs(segment[3] - segment[1])
        total[layer] = total.get(layer, 0.0) + length
        lane[layer] = lane.get(layer, 0.0) + over_lanes(lanes, *segment)
    return total, lane


# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------

WIRE = re.compile(r"(?:ROUTED|NEW) (M\d+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def routed_wire(def_path, units, lanes):
    nets = {}
    inside = False
    name = None
    with def_path.open() as lines:
        for line in lines:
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
                nets[name] = ({}, {})
            match = WIRE.search(line)
            if match and name:
                layer = match.group(1)
                x1, y1 = int(match.group(2)), int(match.group(3))
                x2 = x1 if match.group(4) == "*" else int(match.group(4))
                y2 = y1 if match.group(5) == "*" else int(match.group(5))
                segment = (x1 / units, y1 / units, x2 / units, y2 / units)
                length = abs(segment[2] - segment[0]) + abs(segment[3] - segment[1])
                total, lane = nets[name]
                total[layer] = total.get(layer, 0.0) + length
                lane[layer] = lane.get(layer, 0.0) + over_lanes(lanes, *segment)
    if not nets:
        fail(f"{def_path} has no routed nets")
    return nets


# ----------------------------------------------------------------------------
# Fits
# ----------------------------------------------------------------------------

# Splits the wire of the layers in split into a part over the lanes (name
# LAYER_lane) and one elsewhere (LAYER_core), by the share given for each.
def split_lengths(lengths, shares, split):
    out = {}
    for layer, length in lengths.items():
        if layer in split:
            share = shares.get(layer, 0.0)
            out[f"{layer}_lane"] = length * share
            out[f"{layer}_core"] = length * (1.0 - share)
        else:
            out[layer] = length
    return out


def rms(values):
    return math.sqrt(sum(value * value for value in values) / len(values)) if values else float("nan")


def fit_and_score(samples, layers):
    values = fit(samples, layers)
    errors = []
    for lengths, fixed, target in samples:
        estimate = fixed + sum(values[layer] * lengths.get(layer, 0.0) for layer in layers)
        errors.append(estimate / target - 1.0)
    return values, errors


# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------

def read_delays(path):
    delays = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or line.startswith("net\t") or not line:
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}: cannot read the line '{line}'")
        delays[fields[0]] = (float(fields[1]) if fields[1] else None, float(fields[2]))
    if not delays:
        fail(f"{path} holds no nets")
    return delays


# The wire delay is linear in each layer's capacitance, so two runs with one
# layer's value moved give each net's slope on that layer. The slope on M6 is
# shared between its lane and core parts by the share of the net's M6 guide
# wire over the lanes.
def delay_counts(options, rows, capacitance, fit_one, fit_two):
    base, moved_m6, moved_m7, extracted = (read_delays(path) for path in options.delays)
    shares = {row[0]: (row[3], row[7]) for row in rows}
    counts = {"table": [], "one": [], "two": []}
    for name, (length, delay) in extracted.items():
        if length is None or length < options.check_length:
            continue
        if name not in base or name not in moved_m6 or name not in moved_m7:
            fail(f"net {name} has no estimate")
        slope6 = (moved_m6[name][1] - base[name][1]) / (fit_two["M6_lane"] - capacitance["M6"])
        slope7 = (moved_m7[name][1] - base[name][1]) / (fit_two["M7_lane"] - capacitance["M7"])
        share6, share7 = shares.get(name, (0.0, 0.0))
        one = base[name][1] + slope6 * (fit_one["M6"] - capacitance["M6"]) + slope7 * (fit_one["M7"] - capacitance["M7"])
        two6 = share6 * fit_two["M6_lane"] + (1 - share6) * fit_two["M6_core"]
        two7 = share7 * fit_two["M7_lane"] + (1 - share7) * fit_two["M7_core"]
        two = base[name][1] + slope6 * (two6 - capacitance["M6"]) + slope7 * (two7 - capacitance["M7"])
        for key, value in (("table", base[name][1]), ("one", one), ("two", two)):
            counts[key].append(100.0 * (value / delay - 1.0))
    lines = [f"Wire delay of the {len(counts['table'])} nets of {options.check_length:g} um or more against extraction",
             f"{'Values':<10} {'Outside':>8} {'Mean':>8} {'RMS':>8}"]
    for key, label in (("table", "Table"), ("one", "One"), ("two", "Two")):
        errors = counts[key]
        outside = sum(1 for error in errors if abs(error) > options.tolerance)
        lines.append(f"{label:<10} {outside:>8} {sum(errors) / len(errors):>+7.1f}% {rms(errors) / 100:>8.1%}")
    return lines + [""]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="routed DEF of the top")
    parser.add_argument("--lane-lef", required=True, type=Path)
    parser.add_argument("--lane-master", default="cmp_lane")
    parser.add_argument("--guides", required=True, type=Path, help="guides written from the global-route database")
    parser.add_argument("--estimates", required=True, type=Path, help="folder of scripts/estimate_layers.tcl")
    parser.add_argument("--spef", required=True, type=Path, help="OpenRCX extraction of the routed top")
    parser.add_argument("--table", required=True, type=Path, help="layer table of the estimate")
    parser.add_argument("--min-length", type=float, default=10.0)
    parser.add_argument("--check-length", type=float, default=50.0)
    parser.add_argument("--nets", required=True, type=Path, help="per-net table written here")
    parser.add_argument("--rc", type=Path, help="layer values of the estimate as the set-up writes them")
    parser.add_argument("--moved", type=Path,
                        help="folder for copies of --rc with M6 or M7 at its fitted value over the lanes")
    parser.add_argument("--delays", nargs=4, metavar=("BASE", "M6_TSV", "M7_TSV", "EXTRACTED"), type=Path,
                        help="net_delays.tcl files: the estimate with --rc, with each copy in --moved, "
                             "and the extraction")
    parser.add_argument("--tolerance", type=float, default=10.0, help="percent, as the delay check")
    options = parser.parse_args()

    inputs = [options.def_path, options.lane_lef, options.guides, options.spef, options.table]
    inputs += [options.estimates / f"{layer}.spef" for layer in ROUTING + ["rest"]]
    inputs += list(options.delays or []) + ([options.rc] if options.rc else [])
    for path in inputs:
        if not path.is_file():
            fail(f"cannot read {path}")
    if options.moved and not options.rc:
        fail("--moved needs --rc")

    size = lane_size(options.lane_lef, options.lane_master)
    units, lanes = lane_boxes(options.def_path, options.lane_master, size)
    guides, gcell = read_guides(options.guides, units)
    routed = routed_wire(options.def_path, units, lanes)
    extracted = spef_nets(options.spef)
    _, capacitance = table_values(read_table(options.table))

    # Estimated wire a layer, as estimate_layers.tcl prices it
    per_layer = {layer: spef_nets(options.estimates / f"{layer}.spef") for layer in ROUTING}
    rest = spef_nets(options.estimates / "rest.spef")

    lines = [f"# Generated by scripts/wire_environments.py from {options.def_path} and {options.guides}.",
             f"lanes        {' '.join(f'{box[0]:.3f}-{box[2]:.3f}' for box in lanes)} um in x",
             f"gcell        {gcell:.3f} um", ""]

    # ------------------------------------------------------------------
    # Routed geometry
    # ------------------------------------------------------------------

    routed_samples_one = []
    routed_samples_two = []
    for name, (total, lane) in routed.items():
        wire = sum(total.values())
        if wire < options.min_length or name not in extracted:
            continue
        target = extracted[name][0]
        if target <= 0:
            continue
        shares = {layer: lane.get(layer, 0.0) / total[layer] for layer in total if total[layer] > 0}
        lengths = {layer: total.get(layer, 0.0) for layer in ROUTING}
        routed_samples_one.append((lengths, 0.0, target))
        routed_samples_two.append((split_lengths(lengths, shares, {"M6", "M7"}), 0.0, target))
    one_layers = ROUTING
    two_layers = ["M2", "M3", "M4", "M5", "M6_lane", "M6_core", "M7_lane", "M7_core"]
    routed_one, routed_one_errors = fit_and_score(routed_samples_one, one_layers)
    routed_two, routed_two_errors = fit_and_score(routed_samples_two, two_layers)
    lines += [f"Routed wire, {len(routed_samples_one)} nets of {options.min_length:g} um or more, "
              "capacitance fitted a layer (fF/um)",
              f"{'Value':<10} {'One':>10} {'Two':>10}"]
    for layer in two_layers:
        base = layer.split("_")[0]
        lines.append(f"{layer:<10} {routed_one[base]:>10.4f} {routed_two[layer]:>10.4f}")
    lines += [f"{'RMS':<10} {rms(routed_one_errors):>10.1%} {rms(routed_two_errors):>10.1%}", ""]

    # ------------------------------------------------------------------
    # Estimated geometry
    # ------------------------------------------------------------------

    rows = []
    estimate_one = []
    estimate_two = []
    for name, (rest_cap, _) in rest.items():
        microns = {layer: per_layer[layer].get(name, (0.0, 0.0))[0] for layer in ROUTING}
        wire = sum(microns.values())
        if wire < options.min_length or name not in extracted:
            continue
        target = extracted[name][0]
        if target <= 0:
            continue
        guide_total, guide_lane = guide_wire(guides.get(name, []), gcell, lanes)
        shares = {layer: guide_lane.get(layer, 0.0) / guide_total[layer]
                  for layer in guide_total if guide_total[layer] > 0}
        fixed = rest_cap + sum(capacitance[layer] * microns[layer] for layer in ROUTING if layer not in ("M6", "M7"))
        estimate_one.append(({"M6": microns["M6"], "M7": microns["M7"]}, fixed, target, name, wire))
        estimate_two.append((split_lengths({"M6": microns["M6"], "M7": microns["M7"]}, shares, {"M6", "M7"}),
                             fixed, target, name, wire))
        routed_total, routed_lane = routed.get(name, ({}, {}))
        rows.append((name, wire, microns["M6"], shares.get("M6", 0.0), routed_total.get("M6", 0.0),
                     routed_lane.get("M6", 0.0), microns["M7"], shares.get("M7", 0.0), target,
                     sum(routed_total.values())))

    samples_one = [item[:3] for item in estimate_one]
    samples_two = [item[:3] for item in estimate_two]
    fit_one, errors_one = fit_and_score(samples_one, ["M6", "M7"])
    fit_two, errors_two = fit_and_score(samples_two, ["M6_lane", "M6_core", "M7_lane", "M7_core"])
    long_one = [error for error, item in zip(errors_one, estimate_one) if item[4] >= options.check_length]
    long_two = [error for error, item in zip(errors_two, estimate_two) if item[4] >= options.check_length]
    table_one = [item[0]["M6"] * capacitance["M6"] + item[0]["M7"] * capacitance["M7"] + item[1] for item in estimate_one]
    errors_table = [value / item[2] - 1.0 for value, item in zip(table_one, estimate_one)]
    long_table = [error for error, item in zip(errors_table, estimate_one) if item[4] >= options.check_length]

    lines += [f"Estimated wire, {len(samples_one)} nets of {options.min_length:g} um or more, M6 and M7 "
              "fitted with the other layers held (fF/um)",
              f"{'Value':<10} {'Table':>10} {'One':>10} {'Two':>10}"]
    for layer in ("M6_lane", "M6_core", "M7_lane", "M7_core"):
        base = layer.split("_")[0]
        lines.append(f"{layer:<10} {capacitance[base]:>10.4f} {fit_one[base]:>10.4f} {fit_two[layer]:>10.4f}")
    lines += [f"{'RMS':<10} {rms(errors_table):>10.1%} {rms(errors_one):>10.1%} {rms(errors_two):>10.1%}",
              f"{'RMS 50um':<10} {rms(long_table):>10.1%} {rms(long_one):>10.1%} {rms(long_two):>10.1%}", ""]

    # ------------------------------------------------------------------
    # Where the M6 wire lies
    # ------------------------------------------------------------------

    with_m6 = [row for row in rows if row[2] > 1.0]
    lane_wire = sum(row[2] * row[3] for row in with_m6)
    all_wire = sum(row[2] for row in with_m6)
    pure_lane = sum(row[2] for row in with_m6 if row[3] >= 0.9)
    pure_core = sum(row[2] for row in with_m6 if row[3] <= 0.1)
    routed_m6 = sum(row[4] for row in with_m6)
    routed_m6_lane = sum(row[5] for row in with_m6)
    long_nets = [row for row in with_m6 if row[1] >= options.check_length]
    lines += ["M6 wire of the estimate, nets with 1 um or more of it",
              f"nets             {len(with_m6)} ({len(long_nets)} of {options.check_length:g} um or more)",
              f"wire             {all_wire:.0f} um, {lane_wire / all_wire:.1%} over the lanes",
              f"nets over 90%    {sum(1 for row in with_m6 if row[3] >= 0.9)} over the lanes "
              f"({pure_lane / all_wire:.1%} of the wire), "
              f"{sum(1 for row in with_m6 if row[3] <= 0.1)} over the core ({pure_core / all_wire:.1%})",
              f"mixed nets       {sum(1 for row in with_m6 if 0.1 < row[3] < 0.9)} "
              f"({1 - (pure_lane + pure_core) / all_wire:.1%} of the wire)",
              f"routed M6        {routed_m6:.0f} um on the same nets, {routed_m6_lane / max(routed_m6, 1e-9):.1%} "
              "over the lanes", ""]

    # Extracted capacitance a micron of the nets that are routed mostly on M6
    # in one environment
    lines += ["Extracted fF/um of nets with 40 um or more of routed M6 that carries 70% or more of their wire",
              f"{'Where':<10} {'Nets':>6} {'10%':>8} {'50%':>8} {'90%':>8}"]
    for label, keep in (("lanes", lambda share: share >= 0.9), ("core", lambda share: share <= 0.1)):
        values = sorted(row[8] / row[9] for row in rows
                        if row[4] >= 40 and row[4] >= 0.7 * row[9] and keep(row[5] / row[4]))
        if not values:
            fail(f"no net is routed mostly on M6 over the {label}")
        quantile = lambda share: values[int(share * (len(values) - 1))]
        lines.append(f"{label:<10} {len(values):>6} {quantile(0.1):>8.3f} {quantile(0.5):>8.3f} {quantile(0.9):>8.3f}")
    lines.append("")

    options.nets.parent.mkdir(parents=True, exist_ok=True)
    with options.nets.open("w") as out:
        out.write(f"# Generated by scripts/wire_environments.py from {options.def_path}.\n")
        out.write("net\testimated_um\tm6_um\tm6_lane_share\trouted_m6_um\trouted_m6_lane_um\tm7_um\t"
                  "m7_lane_share\textracted_ff\trouted_um\n")
        for row in rows:
            out.write("\t".join([row[0]] + [f"{value:.4f}" for value in row[1:]]) + "\n")

    if options.delays:
        lines += delay_counts(options, rows, capacitance, fit_one, fit_two)

    if options.moved:
        options.moved.mkdir(parents=True, exist_ok=True)
        text = options.rc.read_text()
        for layer in ("M6", "M7"):
            pattern = re.compile(rf"^(set_layer_rc -layer {layer} .*-capacitance )\S+", re.M)
            if not pattern.search(text):
                fail(f"{options.rc} sets no capacitance for {layer}")
            moved = pattern.sub(lambda match: f"{match.group(1)}{fit_two[layer + '_lane']:.6E}", text)
            (options.moved / f"rc_{layer}.tcl").write_text(moved)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
