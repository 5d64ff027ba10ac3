#!/usr/bin/env python3
# ============================================================================
# mask_layers.py
# Mask layers that differ between two GDS files
# ============================================================================
"""Usage: scripts/mask_layers.py --before GDS --after GDS --lyt FILE
       [--tile UM] [--threads N] --report FILE

Exit status 1 when a base layer differs or the files cannot be compared."""

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

ROUTING = re.compile(r"^[MV][1-9]\d*$")
NUMBERED_NAME = re.compile(r"^\s*\d+\s*/\s*\d+\s+")
SOURCE = re.compile(r"^\s*(\d+)/(\d+)")
MAP_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer table
# ----------------------------------------------------------------------------

def layer_names(lyt_path):
    """Names by (layer, datatype), from the layer properties that the
    technology file names, then from its LEF/DEF layer map."""
    technology = ElementTree.parse(lyt_path).getroot()
    names = {}
    properties_file = technology.findtext("layer-properties_file")
    if properties_file:
        for entry in ElementTree.parse(Path(lyt_path).parent / properties_file).getroot().iter("properties"):
            source = SOURCE.match(entry.findtext("source") or "")
            name = NUMBERED_NAME.sub("", entry.findtext("name") or "").strip()
            if source and name:
                names.setdefault((int(source.group(1)), int(source.group(2))), name)
    for layer_map in technology.iter("layer-map"):
        for name, layer, datatype in MAP_ENTRY.findall(layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise Failure(f"{lyt_path}: no layer names")
    return names


def kind(name):
    """Metal and via layers from M1 and V1 up are the metal mask set. The
    rest, V0 and every layer without a name included, counts as base."""
    if name and ROUTING.match(name.split()[0].split(".")[0]):
        return "metal"
    return "base"


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def read_layout(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise Failure(f"{path}: {len(tops)} top cells, not one")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


def xor_polygons(before, after, layers, tile, threads):
    """Shape XOR of every layer over the flattened tops, tile by tile, each
    piece clipped to its tile. The pieces are merged again afterwards, so the
    counts do not depend on the tiling."""
    processor = db.TilingProcessor()
    processor.dbu = before[0].dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    outputs = {}
    statements = []
    for number, key in enumerate(layers):
        for tag, (layout, top, indexes) in (("a", before), ("b", after)):
            if key in indexes:
                processor.input(f"{tag}{number}", layout, top.cell_index(), indexes[key])
            else:
                processor.input(f"{tag}{number}", db.Region())
        outputs[key] = db.Region()
        processor.output(f"x{number}", outputs[key])
        statements.append(f"_output(x{number}, a{number} ^ b{number}, true)")
    processor.queue("; ".join(statements))
    processor.execute("mask layer XOR")

    differences = {}
    for key, region in outputs.items():
        if region.is_empty():
            continue
        region.merge()
        differences[key] = (region.count(), region.area() * before[0].dbu ** 2)
    return differences


def text_differences(before, after, layers):
    """Texts missing from either side, by layer, with string and place."""
    counts = {}
    for key in layers:
        texts = []
        for layout, top, indexes in (before, after):
            found = Counter()
            if key in indexes:
                iterator = top.begin_shapes_rec(indexes[key])
                iterator.shape_flags = db.Shapes.STexts
                while not iterator.at_end():
                    text = iterator.shape().text.transformed(iterator.trans())
                    found[(text.string, text.x, text.y)] += 1
                    iterator.next()
            texts.append(found)
        missing = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
        if missing:
            counts[key] = missing
    return counts


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def write_report(path, args, rows, compared, verdict, seconds):
    with open(path, "w") as report:
        report.write(f"# Generated by scripts/mask_layers.py in {seconds:.0f} s.\n")
        report.write(f"# Before: {args.before}\n# After:  {args.after}\n\n")
        if rows:
            report.write(f"{'Layer':<9}{'Name':<18}{'Kind':<7}{'Polygons':>10}{'Area (um2)':>14}{'Texts':>8}\n")
            for key, name, layer_kind, polygons, area, texts in rows:
                report.write(f"{f'{key[0]}/{key[1]}':<9}{name or '-':<18}{layer_kind:<7}{polygons:>10}"
                             f"{area:>14.4f}{texts:>8}\n")
        else:
            report.write("No layer differs.\n")
        report.write(f"\nLayers compared  {compared}\n")
        report.write(f"Base differing   {sum(1 for row in rows if row[2] == 'base')}\n")
        report.write(f"Metal differing  {sum(1 for row in rows if row[2] == 'metal')}\n\n")
        report.write(verdict + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--tile", type=float, default=50.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = time.time()
    try:
        names = layer_names(args.lyt)
        before = read_layout(args.before)
        after = read_layout(args.after)
        if abs(before[0].dbu - after[0].dbu) > 1e-12:
            raise Failure(f"database units differ ({before[0].dbu} and {after[0].dbu} um)")
        layers = sorted(set(before[2]) | set(after[2]))
        polygons = xor_polygons(before, after, layers, args.tile, args.threads)
        texts = text_differences(before, after, layers)
    except (Failure, OSError, RuntimeError, ElementTree.ParseError) as error:
        verdict = f"mask-layers: FAIL cannot compare: {error}"
        with open(args.report, "w") as report:
            report.write(f"# Generated by scripts/mask_layers.py.\n\n{verdict}\n")
        print(verdict)
        return 1

    rows = []
    for key in sorted(set(polygons) | set(texts)):
        name = names.get(key)
        count, area = polygons.get(key, (0, 0.0))
        rows.append((key, name, kind(name), count, area, texts.get(key, 0)))
    base = [f"{row[1] or 'unnamed'} {row[0][0]}/{row[0][1]}" for row in rows if row[2] == "base"]
    metal = sum(1 for row in rows if row[2] == "metal")
    for key, name, layer_kind, count, area, text_count in rows:
        print(f"mask-layers: {key[0]}/{key[1]} {name or 'unnamed'} ({layer_kind}) differs: "
              f"{count} polygons, {area:.4f} um2, {text_count} texts")
    if base:
        verdict = f"mask-layers: FAIL {len(base)} base layers differ: {', '.join(base)}"
    else:
        verdict = (f"mask-layers: PASS no base layer differs, {metal} metal and via layers differ, "
                   f"{len(layers)} compared")
    seconds = time.time() - start
    write_report(args.report, args, rows, len(layers), verdict, seconds)
    print(verdict)
    return 1 if base else 0


if __name__ == "__main__":
    sys.exit(main())
