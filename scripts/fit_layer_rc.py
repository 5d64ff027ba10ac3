#!/usr/bin/env python3
# ============================================================================
# fit_layer_rc.py
# Layer RC table fitted to OpenRCX extraction
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

ROUTING = re.compile(r"^M(\d+)$")


def fail(message):
    sys.exit(f"fit_layer_rc: {message}")


# ----------------------------------------------------------------------------
# Layer table
# ----------------------------------------------------------------------------

def read_table(path):
    rows = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split(",")]
        if fields[0] == "layer":
            continue
        if len(fields) != 5:
            fail(f"{path}: cannot read the row '{line}'")
        layer, kind, resistance, capacitance, source = fields
        rows.append({
            "layer": layer,
            "kind": kind,
            "resistance": resistance,
            "capacitance": capacitance,
            "source": source,
        })
    if not rows:
        fail(f"{path} has no rows")
    return rows


def table_values(rows):
    resistance = {}
    capacitance = {}
    for row in rows:
        resistance[row["layer"]] = float(row["resistance"])
        if row["capacitance"]:
            capacitance[row["layer"]] = float(row["capacitance"])
    return resistance, capacitance


# ----------------------------------------------------------------------------
# Estimated wire
# ----------------------------------------------------------------------------

# scripts/estimate_layers.tcl writes one SPEF a signal layer, estimated with
# 1 kohm and 1 fF a micron on that layer alone, and rest.spef with the other
# rows of the table at their values. A net's capacitance in fF and its
# resistance in kohm in a layer's file are then the microns that the estimate
# prices on that layer.
def estimated_wire(folder, layers):
    per_layer = {}
    for layer in layers:
        path = folder / f"{layer}.spef"
        if not path.is_file():
            fail(f"cannot read {path}")
        per_layer[layer] = spef_nets(path)
    rest_path = folder / "rest.spef"
    if not rest_path.is_file():
        fail(f"cannot read {rest_path}")
    rest = spef_nets(rest_path)
    nets = {}
    for name, (capacitance, ohms) in rest.items():
        if not all(name in per_layer[layer] for layer in layers):
            fail(f"net {name} is missing from some layer files in {folder}")
        cap_microns = {layer: per_layer[layer][name][0] for layer in layers}
        res_microns = {layer: per_layer[layer][name][1] / 1000.0 for layer in layers}
        nets[name] = (cap_microns, res_microns, capacitance, ohms / 1000.0)
    return nets


# ----------------------------------------------------------------------------
# Extracted nets
# ----------------------------------------------------------------------------

def spef_nets(path):
    names = {}
    nets = {}
    section = None
    name = None
    total = 0.0
    resistance = 0.0
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        head = words[0]
        if head == "*C_UNIT":
            if words[1:] != ["1", "PF"]:
                fail(f"{path} gives capacitance in {' '.join(words[1:])}, not 1 PF")
        elif head == "*R_UNIT":
            if words[1:] != ["1", "OHM"]:
                fail(f"{path} gives resistance in {' '.join(words[1:])}, not 1 OHM")
        elif head == "*NAME_MAP":
            section = "map"
        elif head == "*D_NET":
            key = words[1]
            name = names.get(key, key).replace("\\", "")
            total = float(words[2])
            resistance = 0.0
            section = None
        elif head == "*RES":
            section = "res"
        elif head in ("*CAP", "*CONN"):
            section = None
        elif head == "*END":
            nets[name] = (total * 1000.0, resistance)
            name = None
            section = None
        elif section == "map" and head.startswith("*") and len(words) == 2:
            names[head] = words[1]
        elif section == "res" and len(words) == 4:
            resistance += float(words[3])
    if not nets:
        fail(f"{path} holds no nets")
    return nets


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[index]) + [vector[index]] for index in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-30:
            fail("the fit is singular")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                for index in range(column, size + 1):
                    rows[row][index] -= factor * rows[column][index]
    return [rows[index][size] / rows[index][index] for index in range(size)]


# Fits estimate = fixed + sum of per-layer value times length, where fixed is
# what the layers outside the fit contribute. Each net weighs by the inverse
# square of its extracted value, so that the fit holds the relative error of
# short and long nets alike.
def fit(samples, layers):
    matrix = [[0.0] * len(layers) for _ in layers]
    vector = [0.0] * len(layers)
    for lengths, fixed, target in samples:
        weight = 1.0 / (target * target)
        for row, first in enumerate(layers):
            vector[row] += weight * lengths.get(first, 0.0) * (target - fixed)
            for column, second in enumerate(layers):
                matrix[row][column] += weight * lengths.get(first, 0.0) * lengths.get(second, 0.0)
    return dict(zip(layers, solve(matrix, vector)))


def errors(samples, per_layer, offsets=None):
    values = []
    for index, (lengths, target) in enumerate(samples):
        estimate = sum(per_layer[layer] * length for layer, length in lengths.items())
        if offsets:
            estimate += offsets[index]
        values.append(estimate / target - 1.0)
    mean = sum(values) / len(values)
    rms = math.sqrt(sum(value * value for value in values) / len(values))
    worst = max(values, key=abs)
    return mean, rms, worst


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--estimates", required=True, type=Path,
                        help="folder of scripts/estimate_layers.tcl for the global-route database")
    parser.add_argument("--spef", required=True, type=Path, help="OpenRCX extraction of the routed level")
    parser.add_argument("--table", required=True, type=Path, help="table the flow uses now")
    parser.add_argument("--out", required=True, type=Path, help="fitted table")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--min-length", type=float, default=50.0, help="um of estimated wire a net needs to count")
    parser.add_argument("--min-share", type=float, default=0.02,
                        help="share of the counted wire a layer needs to be fitted")
    parser.add_argument("--layers", nargs="+", help="routing layers to fit; by default all that carry enough wire")
    options = parser.parse_args()

    for path in (options.spef, options.table):
        if not path.is_file():
            fail(f"cannot read {path}")
    if not options.estimates.is_dir():
        fail(f"cannot read {options.estimates}")

    rows = read_table(options.table)
    resistance, capacitance = table_values(rows)
    signal_layers = sorted((path.stem for path in options.estimates.glob("M*.spef") if ROUTING.match(path.stem)),
                           key=lambda layer: int(layer[1:]))
    if not signal_layers:
        fail(f"{options.estimates} holds no layer estimates")
    for layer in signal_layers:
        if layer not in resistance or layer not in capacitance:
            fail(f"{options.table} has no resistance and capacitance for {layer}")

    estimated = estimated_wire(options.estimates, signal_layers)
    extracted = spef_nets(options.spef)

    # Nets of the population
    chosen = []
    unmatched = 0
    for name, (cap_microns, res_microns, rest_cap, rest_res) in sorted(estimated.items()):
        if sum(cap_microns.values()) < options.min_length:
            continue
        if name not in extracted:
            unmatched += 1
            continue
        total, ohms = extracted[name]
        if total <= 0 or ohms <= 0:
            fail(f"net {name} has no extracted capacitance or resistance")
        chosen.append((name, cap_microns, res_microns, rest_cap, rest_res, total, ohms / 1000.0))
    if unmatched:
        fail(f"{unmatched} estimated nets over {options.min_length:g} um are missing from {options.spef}")
    if len(chosen) < 20:
        fail(f"only {len(chosen)} nets over {options.min_length:g} um, too few to fit")

    total_length = {layer: sum(item[1][layer] for item in chosen) for layer in signal_layers}
    counted = sum(total_length.values())
    fitted_layers = [layer for layer in signal_layers
                     if total_length[layer] >= options.min_share * counted
                     and (not options.layers or layer in options.layers)]
    if options.layers and sorted(options.layers) != sorted(fitted_layers):
        fail(f"{' '.join(sorted(set(options.layers) - set(fitted_layers)))} carry too little wire to fit")

    # Capacitance and resistance, with the held layers, vias and other rows
    # at their table values. Only nets with wire on a fitted layer take part.
    cap_samples = []
    res_samples = []
    for _, cap_microns, res_microns, rest_cap, rest_res, total, kohms in chosen:
        if not any(cap_microns[layer] > 0 for layer in fitted_layers):
            continue
        fixed_cap = rest_cap + sum(capacitance[layer] * cap_microns[layer]
                                   for layer in signal_layers if layer not in fitted_layers)
        fixed_res = rest_res + sum(resistance[layer] * res_microns[layer]
                                   for layer in signal_layers if layer not in fitted_layers)
        cap_samples.append(({layer: cap_microns[layer] for layer in fitted_layers}, fixed_cap, total))
        res_samples.append(({layer: res_microns[layer] for layer in fitted_layers}, fixed_res, kohms))
    new_capacitance = fit(cap_samples, fitted_layers)
    new_resistance = fit(res_samples, fitted_layers)

    for layer in fitted_layers:
        if new_capacitance[layer] <= 0 or new_resistance[layer] <= 0:
            fail(f"the fit gives {layer} a value of zero or less")

    # Errors before and after, over the whole net
    whole_cap = [(item[1], item[5]) for item in chosen]
    whole_res = [(item[2], item[6]) for item in chosen]
    rest_cap = [item[3] for item in chosen]
    rest_res = [item[4] for item in chosen]
    after_capacitance = dict(capacitance, **new_capacitance)
    after_resistance = dict(resistance, **new_resistance)
    cap_before = errors(whole_cap, capacitance, rest_cap)
    cap_after = errors(whole_cap, after_capacitance, rest_cap)
    res_before = errors(whole_res, resistance, rest_res)
    res_after = errors(whole_res, after_resistance, rest_res)

    # Table
    source = f"OpenRCX fit on {options.design}"
    out_rows = []
    for row in rows:
        row = dict(row)
        if row["layer"] in fitted_layers:
            row["resistance"] = f"{new_resistance[row['layer']]:.5E}"
            row["capacitance"] = f"{new_capacitance[row['layer']]:.5E}"
            row["source"] = source
        out_rows.append(row)
    rule = "# " + "=" * 76
    lines = [
        rule,
        f"# {options.out.name}",
        "# Layer RC before extraction, per um",
        rule,
        "# Generated by scripts/fit_layer_rc.py from the global-route estimate and",
        "# the OpenRCX extraction of each routed level. A row whose source is an",
        "# OpenRCX fit is fitted net by net, on the wire that the estimate prices",
        f"# on each layer, over nets of {options.min_length:g} um or more. Other rows keep the",
        "# seed of flow/tech/make_tech.tcl -seed_rc. Resistance is in kohm/um",
        "# (kohm a cut for vias) and capacitance in fF/um.",
        f"{'layer':<6}, {'kind':<8}, {'resistance':<12}, {'capacitance':<12}, source",
    ]
    for row in out_rows:
        lines.append(f"{row['layer']:<6}, {row['kind']:<8}, {row['resistance']:<12}, "
                     f"{row['capacitance']:<12}, {row['source']}".rstrip())
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(lines) + "\n")

    # Report
    report = [
        f"# Generated by scripts/fit_layer_rc.py.",
        f"design       {options.design}",
        f"estimates    {options.estimates}",
        f"extraction   {options.spef}",
        f"table in     {options.table}",
        f"table out    {options.out}",
        f"nets         {len(chosen)} of {len(estimated)} estimated nets, {options.min_length:g} um or more",
        "",
        f"{'Layer':<6} {'Wire um':>10} {'R before':>12} {'R after':>12} {'C before':>12} {'C after':>12}",
    ]
    for layer in signal_layers:
        if layer in fitted_layers:
            report.append(f"{layer:<6} {total_length[layer]:>10.1f} {resistance[layer]:>12.5E} "
                          f"{new_resistance[layer]:>12.5E} {capacitance[layer]:>12.5E} "
                          f"{new_capacitance[layer]:>12.5E}")
        else:
            report.append(f"{layer:<6} {total_length[layer]:>10.1f} {resistance[layer]:>12.5E} {'kept':>12} "
                          f"{capacitance[layer]:>12.5E} {'kept':>12}")
    report += [
        "",
        "Net totals of the estimate against extraction (estimate / extracted - 1)",
        f"{'Value':<14} {'Mean':>8} {'RMS':>8} {'Worst':>8}",
    ]
    for label, values in (("C before", cap_before), ("C after", cap_after),
                          ("R before", res_before), ("R after", res_after)):
        report.append(f"{label:<14} {values[0]:>8.1%} {values[1]:>8.1%} {values[2]:>8.1%}")
    options.report.parent.mkdir(parents=True, exist_ok=True)
    options.report.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
