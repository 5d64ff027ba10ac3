#!/usr/bin/env python3
# ============================================================================
# check_spares.py
# Spare cell clusters of the top layout
# ============================================================================
"""Usage: scripts/check_spares.py --def FILE --lef FILE... --plan FILE
       --mix CELL=COUNT,... --clusters N [--radius UM] [--clock PORT] [--placed]
       [--used TABLE] --report FILE

--placed takes a layout before its clock tree, in which a spare flop's clock
pin may be on the clock port's own net.

--used takes the table of a metal change (instance, cell, cluster, computes,
pins), whose spares are held to their rows instead of being tied and open.
The radius is then no target, and the reach of the unused spare flops is
reported instead."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(\d{2})_(\d+)$")
TIE = re.compile(r"^spare_(\d{2})_tie_(\d+)$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TOP_FLOP = re.compile(r"^(SDFH|DFF)")
TIE_MASTER = re.compile(r"^TIE(HI|LO)x")
CLOCK_DRIVER = re.compile(r"^(BUF|ICG)")
CLOCK_PATH = re.compile(r"^(BUF|INV|CKINV|ICG)")
PLACEMENT = re.compile(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLAN_HEADER = ["instance", "cell", "x", "y", "orient", "cluster"]
USED_HEADER = ["instance", "cell", "cluster", "computes", "pins"]
TIED = "tie"
OPENDB_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                 "MY": "FN", "MX": "FS", "MYR90": "FE", "MXR90": "FW"}
SHOWN = 5


class Failure(Exception):
    pass


def kind(master):
    return VT_SUFFIX.sub("", master)


def shown(names):
    names = list(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lefs(paths):
    """Size and pins of every macro, pins as {name: (direction, use)}."""
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = masters.setdefault(words[1], {"size": None, "pins": {}})
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = macro["pins"].setdefault(words[1], [None, "SIGNAL"])
                elif pin is not None and words[0] == "DIRECTION":
                    pin[0] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin[1] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    pin = None
    if not masters:
        raise Failure(f"no macro in {', '.join(paths)}")
    return masters


def read_def(path, with_nets=True):
    """Units, components as {name: (master, status, x, y, orient)} and
    nets as {name: [(instance, pin)]}, with PIN for a port."""
    units = None
    components = {}
    nets = {}
    declared = {}
    closed = set()
    section = None
    statement = ""
    collecting = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "COMPONENTS" or (with_nets and words[0] == "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                closed.add(section)
                section = None
                continue

            if section == "COMPONENTS":
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                tokens = statement.split()
                if len(tokens) < 3 or tokens[0] != "-":
                    raise Failure(f"{path}: unparsed component {statement.strip()[:80]}")
                placed = PLACEMENT.search(statement)
                if placed:
                    status, x, y, orient = placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)
                else:
                    status, x, y, orient = "UNPLACED", None, None, None
                components[tokens[1]] = (tokens[2], status, x, y, orient)
                statement = ""
                continue

            # Connections come before the first option of a net.
            if words[0] == "-":
                net = nets.setdefault(words[1], [])
                line = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
                collecting = True
            if collecting:
                part = line.split("+", 1)[0]
                collecting = "+" not in line and not line.rstrip().endswith(";")
                net.extend(CONNECTION.findall(part))
    if units is None:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")

    # A count that differs from the header means a statement was not read.
    for section, found in (("COMPONENTS", components), ("NETS", nets)):
        if section not in declared and (section == "COMPONENTS" or with_nets):
            raise Failure(f"{path}: no {section} section")
        if section in declared and (section not in closed or len(found) != declared[section]):
            raise Failure(f"{path}: {len(found)} {section.lower()} read of the {declared[section]} declared")
    return units, components, nets


def spare_names(components):
    """Spares and ties by cluster, and names that follow neither pattern."""
    spares = defaultdict(list)
    ties = defaultdict(list)
    stray = []
    for name in components:
        if not name.startswith("spare_"):
            continue
        spare = SPARE.match(name)
        tie = TIE.match(name)
        if spare:
            spares[int(spare.group(1))].append(name)
        elif tie:
            ties[int(tie.group(1))].append(name)
        else:
            stray.append(name)
    return spares, ties, stray


def cluster_of(name):
    return int(name.split("_")[1])


def net_name(name):
    """DEF escapes bus brackets, a table need not."""
    return name.replace("\\", "")


def read_used(path):
    """Rows of a change's spare table as {instance: (cell, cluster, computes,
    {pin: net or TIED})}."""
    used = {}
    with open(path) as table:
        rows = [line.rstrip("\n").split("\t") for line in table if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != USED_HEADER:
        raise Failure(f"{path}: the header is not {' '.join(USED_HEADER)}")
    for row in rows[1:]:
        if len(row) != len(USED_HEADER) or not row[4].strip():
            raise Failure(f"{path}: unparsed row {' '.join(row)}")
        instance, cell, cluster, computes, pin_text = (field.strip() for field in row)
        pins = {}
        for item in pin_text.split():
            pin, _, net = item.partition("=")
            if not pin or not net or pin in pins:
                raise Failure(f"{path}: pin item '{item}' of {instance} is not PIN=NET or repeats a pin")
            pins[pin] = net
        if instance in used:
            raise Failure(f"{path}: {instance} has two rows")
        if not cluster.isdigit():
            raise Failure(f"{path}: cluster '{cluster}' of {instance} is not a number")
        used[instance] = (cell, int(cluster), computes, pins)
    if not used:
        raise Failure(f"{path}: no row")
    return used


def instance_order(name):
    return int(name.rsplit("_", 1)[1])


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Spares:
    def __init__(self, args):
        self.masters = read_lefs(args.lef)
        self.units, self.components, self.nets = read_def(args.def_file)
        self.spares, self.ties, self.stray = spare_names(self.components)
        self.pin_nets = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                self.pin_nets[(instance, pin)] = net
        self.fails = []
        self.notes = []
        self.centres = {}
        self.worst = None
        self.used = read_used(args.used) if args.used else None
        self.reach = None
        cells = {self.components[name][0] for group in (self.spares, self.ties) for names in group.values()
                 for name in names}
        missing = sorted(cell for cell in cells if cell not in self.masters)
        if missing:
            raise Failure(f"no LEF macro for {shown(missing)}")

    def fail(self, check, what, names):
        if names:
            self.fails.append(f"FAIL {check}: {what} ({len(names)}): {shown(names)}")

    def centre(self, name):
        master, status, x, y, orient = self.components[name]
        if x is None:
            raise Failure(f"{name} is not placed")
        if master not in self.masters:
            raise Failure(f"no LEF macro for {master}")
        width, height = self.masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.units + width / 2, y / self.units + height / 2

    def um(self, value):
        return f"{value / self.units:.4f}".rstrip("0").rstrip(".")

    def pin_direction(self, instance, pin):
        master = self.masters.get(self.components.get(instance, ("",))[0])
        if master is None or pin not in master["pins"]:
            return None
        return master["pins"][pin][0]

    def drivers(self, net):
        found = []
        for instance, pin in self.nets[net]:
            if instance == "PIN" or self.pin_direction(instance, pin) in ("OUTPUT", "INOUT"):
                found.append((instance, pin))
        return found

    # Count and mix
    def check_mix(self, mix, clusters):
        found = set(self.spares) | set(self.ties)
        expected = set(range(clusters))
        self.fail("count", "clusters missing", [f"{number:02d}" for number in sorted(expected - set(self.spares))])
        self.fail("count", f"clusters outside 00 to {clusters - 1:02d}",
                  [f"{number:02d}" for number in sorted(found - expected)])
        self.fail("names", "spare instances named outside the pattern", sorted(self.stray))
        ties = [name for names in self.ties.values() for name in names]
        self.fail("names", "ties that are not tie cells",
                  sorted(name for name in ties if not TIE_MASTER.match(self.components[name][0])))
        self.fail("count", "clusters without a tie cell",
                  [f"{number:02d}" for number in sorted(set(self.spares) - set(self.ties))])
        wrong = []
        for number in sorted(found & expected):
            counts = Counter(kind(self.components[name][0]) for name in self.spares.get(number, []))
            if counts != mix:
                differences = [f"{cell} {counts[cell]} of {mix[cell]}" for cell in sorted(set(counts) | set(mix))
                               if counts[cell] != mix[cell]]
                wrong.append(f"{number:02d} ({', '.join(differences)})")
        self.fail("mix", "clusters not holding the mix", wrong)

    # Coverage
    def check_coverage(self, mix, radius):
        for number, names in self.spares.items():
            placed = [self.centre(name) for name in names if self.components[name][2] is not None]
            if placed:
                self.centres[number] = tuple(sum(axis) / len(placed) for axis in zip(*placed))
        complete = [number for number, names in self.spares.items() if number in self.centres
                    and set(mix) <= {kind(self.components[name][0]) for name in names}]
        flops = [name for name, component in self.components.items()
                 if TOP_FLOP.match(component[0]) and not name.startswith("spare_")]
        if not flops:
            raise Failure("no top flop (SDFH* or DFF*) in the DEF")
        if not complete:
            self.fails.append("FAIL coverage: no cluster holds every kind in the mix")
            return
        distances = []
        for name in flops:
            x, y = self.centre(name)
            distance, number = min((math.hypot(x - self.centres[number][0], y - self.centres[number][1]), number)
                                   for number in complete)
            distances.append((distance, name, number))
        distances.sort(reverse=True)
        self.worst = distances[0]
        if self.used is not None:
            self.measure_reach(flops)
            return
        self.notes.append(f"coverage: {len(flops)} top flops, worst {self.worst[1]} at {self.worst[0]:.2f} um "
                          f"from cluster {self.worst[2]:02d}")
        self.fail("coverage", f"top flops farther than {radius:g} um from a complete cluster",
                  [f"{name} ({distance:.2f} um, cluster {number:02d})" for distance, name, number in distances
                   if distance > radius])

    # Reach of the unused spare flops, a figure only
    def measure_reach(self, flops):
        free = [name for names in self.spares.values() for name in names
                if name not in self.used and TOP_FLOP.match(self.components[name][0])]
        if not free:
            self.notes.append("reach: no unused spare flop")
            return
        centres = [(name, self.centre(name)) for name in free]
        farthest = None
        for flop in flops:
            x, y = self.centre(flop)
            distance, spare = min((math.hypot(x - spare_x, y - spare_y), name) for name, (spare_x, spare_y) in centres)
            if farthest is None or distance > farthest[0]:
                farthest = (distance, flop, spare)
        self.reach = farthest
        self.notes.append(f"reach: {len(free)} unused spare flops, farthest top flop {farthest[1]} at "
                          f"{farthest[0]:.2f} um from {farthest[2]}")

    # Placement
    def check_placement(self, plan_path):
        with open(plan_path) as plan:
            rows = [line.rstrip("\n").split("\t") for line in plan if line.strip()]
        if not rows or rows[0] != PLAN_HEADER:
            raise Failure(f"{plan_path}: the header is not {' '.join(PLAN_HEADER)}")
        planned = {}
        for row in rows[1:]:
            if len(row) != len(PLAN_HEADER):
                raise Failure(f"{plan_path}: unparsed row {' '.join(row)}")
            instance, cell, x, y, orient, cluster = row
            try:
                planned[instance] = (cell, round(float(x) * self.units), round(float(y) * self.units),
                                     OPENDB_ORIENT.get(orient, orient), int(cluster))
            except ValueError:
                raise Failure(f"{plan_path}: unparsed row {' '.join(row)}")

        in_def = [name for names in self.spares.values() for name in names]
        self.fail("plan", "planned spares missing from the DEF",
                  sorted(name for name in planned if name not in self.components))
        self.fail("plan", "spares not in the plan", sorted(name for name in in_def if name not in planned))
        moved, cells, loose, clusters = [], [], [], []
        for name in sorted(planned):
            if name not in self.components:
                continue
            cell, x, y, orient, cluster = planned[name]
            master, status, def_x, def_y, def_orient = self.components[name]
            if (def_x, def_y, def_orient) != (x, y, orient):
                where = "unplaced" if def_x is None else f"({self.um(def_x)}, {self.um(def_y)}) {def_orient}"
                moved.append(f"{name} at {where}, planned ({self.um(x)}, {self.um(y)}) {orient}")
            if master != cell:
                cells.append(f"{name} is {master}, planned {cell}")
            if status != "FIXED":
                loose.append(f"{name} {status}")
            if (SPARE.match(name) or TIE.match(name)) and cluster != cluster_of(name):
                clusters.append(f"{name} planned in cluster {cluster}")
        self.fail("placement", "spares away from their plan", moved)
        self.fail("placement", "spares of another cell than planned", cells)
        self.fail("placement", "spares not FIXED", loose)
        self.fail("plan", "plan rows of another cluster than the name", clusters)

    # Connections
    def check_connections(self, clock, placed):
        untied, unclocked, driven = [], [], []
        for number, names in sorted(self.spares.items()):
            for name in sorted(names, key=instance_order):
                if self.used and name in self.used:
                    continue
                for pin, (direction, use) in sorted(self.masters[self.components[name][0]]["pins"].items()):
                    if use in ("POWER", "GROUND"):
                        continue
                    net = self.pin_nets.get((name, pin))
                    if direction == "INPUT" and use == "CLOCK":
                        problem = self.clock_problem(net, clock, placed)
                        if problem:
                            unclocked.append(f"{name}/{pin} {problem}")
                    elif direction == "INPUT":
                        problem = self.tie_problem(net, number)
                        if problem:
                            untied.append(f"{name}/{pin} {problem}")
                    elif direction in ("OUTPUT", "INOUT"):
                        if net is not None and self.nets[net] != [(name, pin)]:
                            driven.append(f"{name}/{pin} on {net}")
                    else:
                        raise Failure(f"pin {pin} of {self.components[name][0]} has no direction in the LEF")
        self.fail("inputs", "spare inputs not tied to a tie cell of their cluster", untied)
        self.fail("clock", f"spare clock pins not on the {clock} tree", unclocked)
        self.fail("outputs", "spare outputs not open", driven)

    # Used spares against the change's table
    def check_used(self, clock):
        strangers, cells, clusters, unknown, tied_outputs, unlisted = [], [], [], [], [], []
        tied, moved, untied, unloaded, contended, undriven, unclocked = [], [], [], [], [], [], []
        for name, (cell, cluster, computes, pins) in sorted(self.used.items()):
            match = SPARE.match(name)
            if not match or name not in self.components:
                strangers.append(name)
                continue
            master = self.components[name][0]
            if cell != master:
                cells.append(f"{name} is {master}, the table says {cell}")
            number = int(match.group(1))
            if cluster != number:
                clusters.append(f"{name} in cluster {cluster:02d}")
            lef_pins = {pin: value for pin, value in self.masters[master]["pins"].items()
                        if value[1] not in ("POWER", "GROUND")}
            unknown += [f"{name}/{pin}" for pin in sorted(pins) if pin not in lef_pins]
            tied_outputs += [f"{name}/{pin}" for pin, net in sorted(pins.items())
                             if net == TIED and lef_pins.get(pin, ("INPUT",))[0] != "INPUT"]
            unlisted += [f"{name}/{pin}" for pin, (direction, use) in sorted(lef_pins.items())
                         if pin not in pins and use != "CLOCK"]

            # Left as built for 1.3, tied and open
            wired = [pin for pin, net in pins.items() if net != TIED and pin in lef_pins
                     and self.wired(name, pin, lef_pins[pin][0], number)]
            if not wired and any(net != TIED for net in pins.values()):
                tied.append(name)
                continue

            for pin, (direction, use) in sorted(lef_pins.items()):
                net = self.pin_nets.get((name, pin))
                if pin not in pins:
                    problem = self.clock_problem(net, clock, False) if use == "CLOCK" else None
                    if problem:
                        unclocked.append(f"{name}/{pin} {problem}")
                    continue
                if pins[pin] == TIED and direction != "INPUT":
                    continue
                if pins[pin] == TIED:
                    problem = self.tie_problem(net, number)
                    if problem:
                        untied.append(f"{name}/{pin} {problem}")
                    continue
                if net is None or net_name(net) != net_name(pins[pin]):
                    moved.append(f"{name}/{pin} on {net or 'no net'}, the table says {pins[pin]}")
                    continue
                if direction == "INPUT":
                    if not self.drivers(net):
                        undriven.append(f"{name}/{pin} on {net}")
                    continue
                others = [driver for driver in self.drivers(net) if driver != (name, pin) and driver[0] != "PIN"]
                if others:
                    contended.append(f"{name}/{pin} on {net} with {' '.join(others[0])}")
                loads = [(instance, load) for instance, load in self.nets[net] if (instance, load) != (name, pin)
                         and (instance == "PIN" or self.pin_direction(instance, load) in ("INPUT", "INOUT"))]
                if not loads:
                    unloaded.append(f"{name}/{pin} on {net}")

        self.fail("table", "table rows that are not spares of the layout", strangers)
        self.fail("table", "table rows of another cell than the layout", cells)
        self.fail("table", "table rows of another cluster than the name", clusters)
        self.fail("table", "table pins that the cell lacks", unknown)
        self.fail("table", f"output pins that the table marks {TIED}", tied_outputs)
        self.fail("table", "used spare pins that the table leaves out", unlisted)
        self.fail("used", "spares in the table that the layout leaves tied", tied)
        self.fail("used", "used spare pins on other nets than in the table", moved)
        self.fail("used", "used spare pins not tied to a tie cell of their cluster", untied)
        self.fail("used", "used spare outputs without a load", unloaded)
        self.fail("used", "used spare outputs on a net with another driver", contended)
        self.fail("used", "used spare inputs on a net without a driver", undriven)
        self.fail("clock", f"used spare clock pins not on the {clock} tree", unclocked)

    def wired(self, name, pin, direction, number):
        """A pin that the change has connected: an input off its tie net, or
        an output on a net of its own."""
        net = self.pin_nets.get((name, pin))
        if net is None:
            return False
        if direction == "INPUT":
            return self.tie_problem(net, number) is not None
        return self.nets[net] != [(name, pin)]

    def tie_problem(self, net, number):
        if net is None:
            return "is unconnected"
        drivers = self.drivers(net)
        if len(drivers) != 1:
            return f"on {net} with {len(drivers)} drivers"
        instance, pin = drivers[0]
        tie = TIE.match(instance)
        if not tie or int(tie.group(1)) != number or not TIE_MASTER.match(self.components.get(instance, ("",))[0]):
            return f"on {net} driven by {instance} {pin}"
        return None

    def clock_problem(self, net, clock, placed):
        if net is None:
            return "is unconnected"
        drivers = self.drivers(net)
        if len(drivers) != 1:
            return f"on {net} with {len(drivers)} drivers"
        instance, pin = drivers[0]
        if placed and drivers == [("PIN", clock)]:
            return None
        if instance == "PIN" or not CLOCK_DRIVER.match(self.components.get(instance, ("",))[0]):
            return f"on {net} driven by {instance} {pin}, not by a buffer or clock gate"

        # Walk up through buffers, inverters and gates to the clock port.
        for _ in range(100):
            master = self.components.get(instance, ("",))[0]
            if not CLOCK_PATH.match(master) or master not in self.masters:
                return f"on {net}, whose tree reaches {instance} ({master})"
            inputs = [(pin_use, name) for name, (direction, pin_use) in self.masters[master]["pins"].items()
                      if direction == "INPUT" and pin_use != "POWER"]
            clocks = [name for pin_use, name in inputs if pin_use == "CLOCK"] or [name for _, name in inputs]
            upstream = self.pin_nets.get((instance, clocks[0])) if len(clocks) == 1 else None
            if upstream is None:
                return f"on {net}, whose tree ends open at {instance}"
            drivers = self.drivers(upstream)
            if len(drivers) != 1:
                return f"on {net}, whose tree has {len(drivers)} drivers on {upstream}"
            instance, pin = drivers[0]
            if instance == "PIN":
                return None if pin == clock else f"on {net}, whose tree starts at port {pin}"
        return f"on {net}, whose tree is deeper than 100 cells"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def parse_mix(text):
    mix = Counter()
    for item in text.split(","):
        cell, _, count = item.partition("=")
        if not cell.strip() or not count.strip().isdigit() or int(count) < 1:
            raise Failure(f"--mix item '{item}' is not CELL=COUNT")
        mix[cell.strip()] += int(count)
    return mix


def write_report(path, def_path, spares, radius, verdict):
    used = spares.used
    with open(path, "w") as report:
        report.write(f"# Generated by scripts/check_spares.py from {def_path}.\n\n")
        report.write(f"{'Cluster':<9}{'Centre x (um)':>15}{'Centre y (um)':>15}{'Spares':>8}{'Ties':>6}")
        report.write(f"{'Used':>6}{'Free':>6}\n" if used is not None else "\n")
        for number in sorted(set(spares.spares) | set(spares.ties)):
            x, y = spares.centres.get(number, (math.nan, math.nan))
            names = spares.spares.get(number, [])
            report.write(f"{number:02d}{'':<7}{x:>15.3f}{y:>15.3f}{len(names):>8}"
                         f"{len(spares.ties.get(number, [])):>6}")
            if used is not None:
                taken = sum(1 for name in names if name in used)
                report.write(f"{taken:>6}{len(names) - taken:>6}\n")
            else:
                report.write("\n")
        spare_count = sum(len(names) for names in spares.spares.values())
        tie_count = sum(len(names) for names in spares.ties.values())
        if spares.worst:
            distance, flop, number = spares.worst
            worst = f"{distance:.2f} um ({flop}, cluster {number:02d})"
        else:
            worst = "none"
        report.write("\n")
        if used is None:
            figures = [("Worst flop distance", worst), ("Radius", f"{radius:g} um")]
        else:
            reach = "none"
            if spares.reach:
                reach = f"{spares.reach[0]:.2f} um ({spares.reach[1]}, {spares.reach[2]})"
            figures = [("Used spares", len(used)), ("Unused flop reach", reach)]
        for figure, value in [("Spare count", spare_count), ("Tie count", tie_count),
                              ("Cluster count", len(spares.spares))] + figures:
            report.write(f"{figure:<21}{value}\n")

        # Used spares
        if used:
            report.write(f"\n{'Instance':<14}{'Cell':<22}{'Computes'}\n")
            for name in sorted(used, key=lambda name: [int(part) if part.isdigit() else 0 for part in name.split("_")]):
                report.write(f"{name:<14}{used[name][0]:<22}{used[name][2]}\n")
        report.write("\n")
        for line in spares.fails:
            report.write(line + "\n")
        report.write(verdict + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--radius", type=float, default=30.0)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--placed", action="store_true")
    parser.add_argument("--used")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        mix = parse_mix(args.mix)
        spares = Spares(args)
        if not spares.spares:
            raise Failure(f"{args.def_file} holds no spare")
        spares.check_mix(mix, args.clusters)
        spares.check_coverage(mix, args.radius)
        spares.check_placement(args.plan)
        spares.check_connections(args.clock, args.placed)
        if spares.used is not None:
            spares.check_used(args.clock)
    except (Failure, OSError, ValueError, KeyError) as error:
        verdict = f"spares: FAIL cannot check: {error}"
        with open(args.report, "w") as report:
            report.write(f"# Generated by scripts/check_spares.py from {args.def_file}.\n\n{verdict}\n")
        print(verdict)
        return 1

    spare_count = sum(len(names) for names in spares.spares.values())
    tie_count = sum(len(names) for names in spares.ties.values())
    print(f"spares: {spare_count} spares and {tie_count} ties in {len(spares.spares)} clusters")
    for line in spares.notes + spares.fails:
        print(line)
    worst = f", worst flop {spares.worst[0]:.2f} um" if spares.worst else ""
    summary = f"{len(spares.spares)} clusters, {spare_count} spares, {tie_count} ties{worst}, radius {args.radius:g} um"
    if spares.used is not None:
        reach = f"{spares.reach[0]:.2f} um" if spares.reach else "none"
        summary = (f"{len(spares.spares)} clusters, {spare_count} spares of which {len(spares.used)} used, "
                   f"{tie_count} ties, unused flop reach {reach}")
    if spares.fails:
        verdict = f"spares: FAIL {len(spares.fails)} kind{'s' if len(spares.fails) > 1 else ''} of miss, {summary}"
    else:
        verdict = f"spares: PASS {summary}"
    write_report(args.report, args.def_file, spares, args.radius, verdict)
    print(verdict)
    return 1 if spares.fails else 0


if __name__ == "__main__":
    sys.exit(main())
