#!/usr/bin/env python3
# ============================================================================
# scan_fault.py
# Netlist copy with one scan chain fault
# ============================================================================
"""Usage: scripts/scan_fault.py NETLIST OUT (--cut N | --swap N M | --reclock N PORT
                                            | --move FLOP NEXT BEFORE | --enable FLOP SOURCE
                                            | --connect INSTANCE PIN SOURCE)

Flops are counted from 0 in the order of their SI pins in the file. --move
takes instance names: FLOP leaves its chain, whose next flop NEXT (towards
scan_out) then reads FLOP's scan input, and joins the chain of BEFORE just
ahead of it, so one chain loses a flop and another gains one. --enable moves
the SE pin of the flop named FLOP onto SOURCE, which is a net, a constant
such as 1'b1, or qn:OTHER for the net on the QN pin of flop OTHER.
--connect moves one scalar pin of any instance, a clock gate's ENA or a
lane's scan_en say, onto SOURCE, which is a net, a constant or PIN:OTHER
for the net on pin PIN of instance OTHER. An escaped instance name may be
given without its backslash."""

import argparse
import re
import sys
from pathlib import Path

SI_PIN = re.compile(r"\.SI\((\\\S+ |[^()\s]+)\)")
CLK_PIN = re.compile(r"\.CLK\((\\\S+ |[^()\s]+)\)")
OPEN_NET = "scan_fault_open"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut", type=int, metavar="N")
    fault.add_argument("--swap", type=int, nargs=2, metavar=("N", "M"))
    fault.add_argument("--reclock", nargs=2, metavar=("N", "PORT"))
    fault.add_argument("--move", nargs=3, metavar=("FLOP", "NEXT", "BEFORE"))
    fault.add_argument("--enable", nargs=2, metavar=("FLOP", "SOURCE"))
    fault.add_argument("--connect", nargs=3, metavar=("INSTANCE", "PIN", "SOURCE"))
    args = parser.parse_args()

    text = args.netlist.read_text()
    if args.move:
        move(args, text)
        return
    if args.enable:
        enable(args, text)
        return
    if args.connect:
        connect(args, text)
        return
    pins = list(SI_PIN.finditer(text))
    if args.reclock:
        reclock(args, text, pins)
        return
    picked = [args.cut] if args.cut is not None else args.swap
    if any(index < 0 or index >= len(pins) for index in picked) or len(set(picked)) != len(picked):
        sys.exit(f"scan_fault: flops {picked} are not distinct flops of the {len(pins)} in {args.netlist}")

    # The cut SI pin joins a net that nothing drives.
    nets = {index: pins[index].group(1) for index in picked}
    if args.cut is not None:
        nets[args.cut] = OPEN_NET
    else:
        first, second = args.swap
        nets[first], nets[second] = nets[second], nets[first]

    pieces = []
    last = 0
    for index in sorted(picked):
        match = pins[index]
        pieces.append(text[last:match.start()])
        pieces.append(f".SI({nets[index]})")
        last = match.end()
    pieces.append(text[last:])

    write(args, "".join(pieces))
    for index in picked:
        print(f"scan_fault: flop {index}: SI {pins[index].group(1).strip()} -> {nets[index].strip()}")


def reclock(args, text, pins):
    """Moves the clock pin of one flop to another clock port."""
    index = int(args.reclock[0])
    port = args.reclock[1]
    if index < 0 or index >= len(pins):
        sys.exit(f"scan_fault: flop {index} is not one of the {len(pins)} in {args.netlist}")
    start = text.rfind(";", 0, pins[index].start()) + 1
    end = text.index(";", pins[index].end())
    clock = CLK_PIN.search(text, start, end)
    if clock is None:
        sys.exit(f"scan_fault: flop {index} has no CLK pin")
    if clock.group(1).strip() == port:
        sys.exit(f"scan_fault: flop {index} is already on {port}")
    write(args, text[:clock.start()] + f".CLK({port})" + text[clock.end():])
    print(f"scan_fault: flop {index}: CLK {clock.group(1).strip()} -> {port}")


def si_pin(text, name):
    """The SI pin match of one instance, found by its name."""
    declared = re.search(rf"\s{re.escape(name)}\s*\(", text)
    if declared is None:
        sys.exit(f"scan_fault: no instance {name}")
    end = text.index(";", declared.end())
    pin = SI_PIN.search(text, declared.end(), end)
    if pin is None:
        sys.exit(f"scan_fault: {name} has no SI pin")
    return pin


def move(args, text):
    flop, following, before = args.move
    pins = {name: si_pin(text, name) for name in (flop, following, before)}
    if len({pin.start() for pin in pins.values()}) != 3:
        sys.exit(f"scan_fault: {flop}, {following} and {before} are not three flops")
    nets = {name: pin.group(1) for name, pin in pins.items()}
    new = {following: nets[flop], flop: nets[before], before: nets[following]}
    pieces = []
    last = 0
    for name in sorted(new, key=lambda name: pins[name].start()):
        pieces.append(text[last:pins[name].start()])
        pieces.append(f".SI({new[name]})")
        last = pins[name].end()
    pieces.append(text[last:])
    write(args, "".join(pieces))
    for name in (following, flop, before):
        print(f"scan_fault: {name}: SI {nets[name].strip()} -> {new[name].strip()}")


def instance_pin(text, name, pin_name):
    """The match of one pin of an instance, found by the instance's name."""
    pattern = re.compile(rf"\.{re.escape(pin_name)}\((\\\S+ |[^()\s]+)\)")
    bare = name.lstrip("\\")
    declared = re.search(rf"\s\\?{re.escape(bare)}\s*\(", text)
    if declared is None:
        sys.exit(f"scan_fault: no instance {name}")
    end = text.index(";", declared.end())
    pin = pattern.search(text, declared.end(), end)
    if pin is None:
        sys.exit(f"scan_fault: {name} has no {pin_name} pin")
    return pin


def enable(args, text):
    """Moves the SE pin of one flop onto another net."""
    flop, source = args.enable
    pin = instance_pin(text, flop, "SE")
    if source.startswith("qn:"):
        other = source[3:]
        if other == flop:
            sys.exit(f"scan_fault: {flop} cannot take its own QN")
        source = instance_pin(text, other, "QN").group(1)
    if source.strip() == pin.group(1).strip():
        sys.exit(f"scan_fault: the SE pin of {flop} is already on {source.strip()}")
    write(args, text[:pin.start()] + f".SE({source})" + text[pin.end():])
    print(f"scan_fault: {flop}: SE {pin.group(1).strip()} -> {source.strip()}")


def connect(args, text):
    """Moves one pin of an instance onto another net or a constant."""
    instance, pin_name, source = args.connect
    pin = instance_pin(text, instance, pin_name)
    other = re.fullmatch(r"(\w+):(.+)", source)
    if other:
        if other.group(2).lstrip("\\") == instance.lstrip("\\"):
            sys.exit(f"scan_fault: {instance} cannot take its own {other.group(1)}")
        source = instance_pin(text, other.group(2), other.group(1)).group(1)
    if source.strip() == pin.group(1).strip():
        sys.exit(f"scan_fault: {instance}.{pin_name} is already on {source.strip()}")
    write(args, text[:pin.start()] + f".{pin_name}({source})" + text[pin.end():])
    print(f"scan_fault: {instance}: {pin_name} {pin.group(1).strip()} -> {source.strip()}")


def write(args, text):
    header = f"// Generated by scripts/scan_fault.py from {args.netlist}, {' '.join(sys.argv[3:])}\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(header + text)


if __name__ == "__main__":
    main()
