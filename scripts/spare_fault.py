#!/usr/bin/env python3
# ============================================================================
# spare_fault.py
# Layout copy with one spare cell fault
# ============================================================================
"""Usage: scripts/spare_fault.py DEF OUT (--move UM | --join)

--move shifts the first spare of the COMPONENTS section by UM in x. --join
takes the output pin Y of the first spare gate off its own net, if it has
one, and adds it to the first signal net of the NETS section that holds no
spare."""

import argparse
import re
import sys
from pathlib import Path

SPARE_LINE = re.compile(r"^(\s*- (spare_\d{2}_\d+) (\S+) .*\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$", re.M)
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;", re.M)
NET_START = re.compile(r"^(\s*- (\S+))( .*\+ USE SIGNAL.*)$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("out", type=Path)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--move", type=float, metavar="UM")
    fault.add_argument("--join", action="store_true")
    args = parser.parse_args()

    text = args.def_file.read_text()
    nets_at = text.index("\nNETS ")
    if args.move is not None:
        spare = SPARE_LINE.search(text)
        if not spare:
            sys.exit(f"spare_fault: no spare in {args.def_file}")
        shift = round(args.move * int(UNITS.search(text).group(1)))
        text = text[:spare.start(4)] + str(int(spare.group(4)) + shift) + text[spare.end(4):]
        print(f"spare_fault: {spare.group(2)} moved by {args.move:g} um in x")
    else:
        gate = next((match for match in SPARE_LINE.finditer(text) if not match.group(3).startswith(("SDFH", "DFF"))),
                    None)
        if not gate:
            sys.exit(f"spare_fault: no spare gate in {args.def_file}")
        pin = f"( {gate.group(2)} Y )"
        head, nets = text[:nets_at], re.sub(rf"\s*\(\s*{gate.group(2)}\s+Y\s*\)", "", text[nets_at:])
        target = next((match for match in NET_START.finditer(nets) if "spare_" not in match.group(0)), None)
        if not target:
            sys.exit(f"spare_fault: no signal net without spares in {args.def_file}")
        nets = nets[:target.end(1)] + f" {pin}" + nets[target.end(1):]
        text = head + nets
        print(f"spare_fault: {gate.group(2)} Y added to net {target.group(2)}")
    args.out.write_text(text)


if __name__ == "__main__":
    main()
