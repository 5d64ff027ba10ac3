#!/usr/bin/env python3
# ============================================================================
# spare_fault.py
# Layout copy with a spare cell fault or connected spares
# ============================================================================
"""Usage: scripts/spare_fault.py DEF OUT (--move UM | --join | --use TABLE
       [--load NET=INSTANCE/PIN]...)

--move shifts the first spare of the COMPONENTS section by UM in x. --join
takes the output pin Y of the first spare gate off its own net, if it has
one, and adds it to the first signal net of the NETS section that holds no
spare.

--use connects the spares of a change's table as its rows say, in the
connections alone, creating the nets that the layout lacks. Each --load
moves one more pin onto a net, such as the function pin that a new output
drives."""

import argparse
import re
import sys
from pathlib import Path

from check_spares import TIED, Failure, net_name, read_used

SPARE_LINE = re.compile(r"^(\s*- (spare_\d{2}_\d+) (\S+) .*\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$", re.M)
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;", re.M)
NET_START = re.compile(r"^(\s*- (\S+))( .*\+ USE SIGNAL.*)$", re.M)
NET_NAME = re.compile(r"^\s*- (\S+)", re.M)
NET_COUNT = re.compile(r"^NETS (\d+) ;", re.M)
COMPONENT_NAME = re.compile(r"^\s*- (\S+) \S+", re.M)


def rewire(text, moves):
    """Moves each (instance, pin) of a list onto its net, by the names that
    a table uses, and returns the new DEF text."""
    nets_at = text.index("\nNETS ")
    end_at = text.index("\nEND NETS", nets_at)
    head, nets, tail = text[:nets_at], text[nets_at:end_at], text[end_at:]
    components = head[head.index("\nCOMPONENTS "):head.index("\nEND COMPONENTS")]
    instances = {net_name(name): name for name in COMPONENT_NAME.findall(components)}
    existing = {net_name(name): name for name in NET_NAME.findall(nets)}
    created = {}
    for instance, pin, net in moves:
        if instance not in instances:
            raise Failure(f"no instance {instance}")
        raw = instances[instance]
        connection = f"( {raw} {pin} )"
        nets = re.sub(rf"\s*\(\s*{re.escape(raw)}\s+{re.escape(pin)}\s*\)", "", nets)
        if net in existing:
            start = re.search(rf"^\s*- {re.escape(existing[net])}(?=\s)", nets, re.M)
            nets = nets[:start.end()] + f" {connection}" + nets[start.end():]
        else:
            created.setdefault(net, []).append(connection)
    for net, connections in created.items():
        nets += f"\n    - {net} {' '.join(connections)} + USE SIGNAL ;"
    count = NET_COUNT.search(nets)
    nets = nets[:count.start(1)] + str(int(count.group(1)) + len(created)) + nets[count.end(1):]
    return head + nets + tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("out", type=Path)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--move", type=float, metavar="UM")
    fault.add_argument("--join", action="store_true")
    fault.add_argument("--use", type=Path, metavar="TABLE")
    parser.add_argument("--load", action="append", default=[], metavar="NET=INSTANCE/PIN")
    args = parser.parse_args()

    text = args.def_file.read_text()
    nets_at = text.index("\nNETS ")
    if args.use:
        try:
            moves = [(instance, pin, net) for instance, (_, _, _, pins) in read_used(args.use).items()
                     for pin, net in pins.items() if net != TIED]
            for item in args.load:
                net, _, target = item.partition("=")
                instance, _, pin = target.rpartition("/")
                moves.append((instance, pin, net))
            text = rewire(text, moves)
        except Failure as error:
            sys.exit(f"spare_fault: {error}")
        print(f"spare_fault: {len(moves) - len(args.load)} spare pins connected as {args.use} says, "
              f"{len(args.load)} load{'' if len(args.load) == 1 else 's'} moved")
    elif args.move is not None:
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
