#!/usr/bin/env python3
# ============================================================================
# pin_fault.py
# DEF copy with one pin moved along its edge
# ============================================================================
"""Usage: scripts/pin_fault.py DEF OUT --pin NAME [--tracks N]"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_table import Failure, edge_of, read_def  # noqa: E402

TRACKS = re.compile(r"^TRACKS\s+([XY])\s+-?\d+\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)\s*;", re.M)
PLACEMENT = re.compile(r"(\+\s*(?:FIXED|PLACED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defile", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--tracks", type=int, default=1)
    args = parser.parse_args()

    try:
        _, die_box, pins = read_def(args.defile)
        if args.pin not in pins or len(pins[args.pin]["shapes"]) != 1:
            raise Failure(f"{args.defile}: no pin {args.pin} with one shape")
        shape = pins[args.pin]["shapes"][0]
        edge = edge_of(shape, die_box)
        if edge is None:
            raise Failure(f"pin {args.pin} is on no die edge")
        text = args.defile.read_text()

        # Along a south or north edge the pin moves by the X tracks of its layer
        axis = "X" if edge in ("south", "north") else "Y"
        steps = {step for direction, step, layer in TRACKS.findall(text) if direction == axis and layer == shape[0]}
        if len(steps) != 1:
            raise Failure(f"{args.defile}: {len(steps)} {axis} track steps on {shape[0]}")
        offset = args.tracks * int(steps.pop())

        entry = re.search(rf"^\s*- {re.escape(args.pin)} \+ NET .*?;", text, re.M | re.S)
        if not entry:
            raise Failure(f"{args.defile}: no PINS entry of {args.pin}")
        places = list(PLACEMENT.finditer(entry.group(0)))
        if len(places) != 1:
            raise Failure(f"pin {args.pin} has {len(places)} placements")
        place = places[0]
        x, y = int(place.group(2)), int(place.group(4))
        if axis == "X":
            x += offset
        else:
            y += offset
        moved = (entry.group(0)[:place.start()] + f"{place.group(1)}{x}{place.group(3)}{y}{place.group(5)}"
                 + entry.group(0)[place.end():])
    except (Failure, OSError, ValueError) as failure:
        print(f"pin fault: FAIL {failure}")
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[:entry.start()] + moved + text[entry.end():])
    print(f"pin fault: {args.pin} on the {edge} edge moved by {args.tracks} {shape[0]} tracks "
          f"({offset} DEF units along {axis})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
