#!/usr/bin/env python3
# ============================================================================
# scan_flop_table.py
# Chain place and polarity of every scan flop
# ============================================================================
"""Usage: scripts/scan_flop_table.py --top MODULE --netlist FILE... --library FILE...
       [--chain-clock RANGE=PORT]... [--chain-through RANGE=INSTANCE]...
       [--max-flops N] [--balanced RANGE,RANGE]... [--spare PREFIX]
       [--enable-netlist FILE] --header FILE --table FILE [--report FILE]

Writes the chain header of scan_chains.py and two testbench includes. The
flop table lists every chain flop with its chain, its place counted from
scan_out, the parity between its QN pin and scan_out and the clock gate in
front of it. Its task read_flop_pins reads the D, SI, QN and CLK pins of
every chain flop under the instance dut, and read_gate_enables reads the
functional enable of every clock gate at the cell that drives its ENA net,
so a wrong connection at the gate itself does not change what the bench
expects. With --enable-netlist those cells are found in that netlist, an
earlier release of the same top say, so that a wrong connection made in
the netlist under test is found as well. The macro include, scan_macros.svh
beside the table, fills the array mem of every macro with the bench's
macro_word(). Flops whose names begin with PREFIX may stay off the chains,
but only with SE tied low and QN open."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_chains as chains  # noqa: E402

ROW_WIDTH = 24


class Walker:
    """Walks each chain again from scan_out, after the tracer has passed it."""

    def __init__(self, design):
        self.design = design
        self.cache = {}

    def walk(self, module, bit):
        """Returns the flops of one chain from scan_out as (path, parity) and
        the inversions of the whole chain."""
        key = (module, bit)
        if key in self.cache:
            return self.cache[key]
        view = self.design.view(module)
        net = f"{chains.SCAN_OUT}[{bit}]"
        inversions = 0
        cells = []
        while True:
            net, instance, pin, count = view.back(net, through_gates=False)
            inversions += count
            if instance is None:
                break
            cell, base, pins = view.instances[instance]
            inner = re.fullmatch(rf"{chains.SCAN_OUT}\[(\d+)\]", pin or "")
            if chains.SCAN_FLOP.match(base) and pin == "QN":
                cells.append(((instance,), inversions % 2))
                inversions += 1
                net = pins["SI"]
            elif base in self.design.modules and inner:
                inner_cells, inner_inversions = self.walk(base, int(inner.group(1)))
                for path, parity in inner_cells:
                    cells.append(((instance,) + path, (inversions + parity) % 2))
                inversions += inner_inversions
                net = pins[f"{chains.SCAN_IN}[{inner.group(1)}]"]
            else:
                raise chains.Failure(f"{module} chain {bit} passes {instance}.{pin}")
        self.cache[key] = (cells, inversions)
        return cells, inversions


def drop_spares(modules, prefix):
    """Removes spare flops, after checking that each is tied off."""
    problems = []
    dropped = 0
    for module in modules.values():
        # A layout ties spare pins low through tie cells.
        low = {"'0"}
        for cell, name, pins in module.instances:
            if chains.base_name(cell).startswith("TIELO"):
                low.update(pins.get("L", []))
        kept = []
        for cell, name, pins in module.instances:
            base = chains.base_name(cell)
            if prefix and name.lstrip("\\").startswith(prefix) and chains.SCAN_FLOP.match(base):
                enable = " ".join(pins.get("SE", [])) or "open"
                output = " ".join(pins.get("QN", [])) or "open"
                if enable not in low or output != "open":
                    problems.append(f"{module.name}: spare flop {name} has SE on {enable.lstrip(chr(39))} "
                                    f"and QN on {output}, not SE low and QN open")
                dropped += 1
                continue
            kept.append((cell, name, pins))
        module.instances = kept
    return dropped, problems


def macro_paths(design, module, prefix=()):
    """Every instance of a model from the library that is not a standard cell."""
    paths = []
    for cell, name, _ in design.modules[module].instances:
        if cell in design.modules:
            paths += macro_paths(design, cell, prefix + (name,))
        elif cell in design.library and chains.base_name(cell) == cell:
            paths.append(prefix + (name,))
    return paths


def hierarchical(path):
    return ".".join(part + " " if part.startswith("\\") else part for part in path)


def plain(path):
    return ".".join(part.lstrip("\\") for part in path)


def module_views(design, top, path):
    """The views of the modules along an instance path, the top first."""
    views = [design.view(top)]
    for instance in path[:-1]:
        views.append(design.view(views[-1].instances[instance][0]))
    return views


def clock_gate(design, top, path):
    """The clock gate whose GCLK reaches the CLK pin of a flop, across
    module ports, or None for a flop on the ungated clock."""
    views = module_views(design, top, path)
    depth = len(path) - 1
    net = views[depth].pin(path[depth], "CLK")
    while net is not None:
        view = views[depth]
        net, instance, pin, _ = view.back(net, through_gates=False)
        if instance is not None:
            if chains.CLOCK_GATE.match(view.instances[instance][1]) and pin == "GCLK":
                return path[:depth] + (instance,)
            return None
        if depth == 0 or net is None or not view.is_input(net):
            return None
        depth -= 1
        net = views[depth].pin(path[depth], net)
    return None


def enable_source(design, reference, top, gate):
    """The signal on a gate's ENA pin in the reference, named at the output
    of the cell that drives the net, as a bench expression and a plain name.
    That cell must stand in the design under test as well."""
    try:
        view = module_views(reference, top, gate)[-1]
        net = view.pin(gate[-1], "ENA")
    except KeyError:
        raise chains.Failure(f"clock gate {plain(gate)} is not in the reference netlist")
    if net is None:
        raise chains.Failure(f"clock gate {plain(gate)} has ENA open")
    net = view.resolve(net)
    if net.startswith("'"):
        return f"1'b{net[1:]}", f"constant {net[1:]}"
    if net in view.driver:
        instance, pin = view.driver[net]
        source = gate[:-1] + (instance,)
        cell = view.instances[instance][0]
        try:
            found = module_views(design, top, source)[-1].instances[instance][0]
        except KeyError:
            found = None
        if found != cell:
            raise chains.Failure(f"clock gate {plain(gate)} takes its enable from {plain(source)} ({cell}), "
                                 f"which the netlist does not hold")
    elif view.is_input(net):
        source, pin = gate[:-1], net
    else:
        raise chains.Failure(f"clock gate {plain(gate)} has ENA on {net}, which nothing drives")
    expression = "dut." + "".join(hierarchical((part,)) + "." for part in source) + pin
    return expression, ".".join(filter(None, [plain(source), pin]))


def gate_table(design, top, flops):
    """Each chain flop's gate as an index into the gate list, or -1."""
    gates = []
    number = {}
    flop_gates = []
    for path in flops:
        gate = clock_gate(design, top, path)
        if gate is None:
            flop_gates.append(-1)
            continue
        if gate not in number:
            number[gate] = len(gates)
            gates.append(gate)
        flop_gates.append(number[gate])
    return gates, flop_gates


def rows(name, kind, values):
    lines = [f"localparam {kind} {name} [SCAN_FLOPS] = '{{"]
    for start in range(0, len(values), ROW_WIDTH):
        tail = "," if start + ROW_WIDTH < len(values) else ""
        lines.append("    " + ", ".join(values[start:start + ROW_WIDTH]) + tail)
    lines.append("};")
    return lines


def write_table(path, design, reference, top, traced, clocks):
    flops = [(number, place, cell) for number, cells in enumerate(traced)
             for place, cell in enumerate(cells)]
    gates, flop_gates = gate_table(design, top, [cell[0] for _, _, cell in flops])
    if not gates:
        raise chains.Failure(f"{top} has no clock gate in front of a chain flop")
    sources = [enable_source(design, reference, top, gate) for gate in gates]
    lines = ["// Generated by scripts/scan_flop_table.py",
             f"// Top {top}, {len(flops)} chain flops",
             "",
             f"localparam int SCAN_FLOPS = {len(flops)};",
             "localparam string SCAN_CLOCK [{}] = '{{{}}};".format(
                 len(clocks), ", ".join(f'"{clock}"' for clock in clocks)),
             ""]
    lines += rows("FLOP_CHAIN", "int", [str(number) for number, _, _ in flops])
    lines += rows("FLOP_PLACE", "int", [str(place) for _, place, _ in flops])
    lines += rows("FLOP_PARITY", "bit", [f"1'b{cell[1]}" for _, _, cell in flops])
    lines += rows("FLOP_NAME", "string", [f'"{plain(cell[0])}"' for _, _, cell in flops])
    lines += rows("FLOP_GATE", "int", [str(gate) for gate in flop_gates])
    lines += ["",
              f"localparam int SCAN_GATES = {len(gates)};",
              "localparam string GATE_NAME [SCAN_GATES] = '{",
              ",\n".join(f'    "{plain(gate)}"' for gate in gates),
              "};",
              "localparam string GATE_ENABLE [SCAN_GATES] = '{",
              ",\n".join(f'    "{name}"' for _, name in sources),
              "};",
              "",
              "task automatic read_flop_pins(output logic [SCAN_FLOPS-1:0] d,",
              "                              output logic [SCAN_FLOPS-1:0] si,",
              "                              output logic [SCAN_FLOPS-1:0] qn,",
              "                              output logic [SCAN_FLOPS-1:0] clock);"]
    for index, (_, _, cell) in enumerate(flops):
        name = "dut." + hierarchical(cell[0])
        lines.append(f"    d[{index}] = {name}.D; si[{index}] = {name}.SI; qn[{index}] = {name}.QN; "
                     f"clock[{index}] = {name}.CLK;")
    lines += ["endtask", "",
              "task automatic read_gate_enables(output logic [SCAN_GATES-1:0] enable);"]
    lines += [f"    enable[{index}] = {expression};" for index, (expression, _) in enumerate(sources)]
    lines += ["endtask", ""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))
    return len(gates)


def write_macros(path, top, macros):
    lines = ["// Generated by scripts/scan_flop_table.py",
             f"// Macros of {top}",
             "",
             "task automatic fill_macros();"]
    for macro in macros:
        name = "dut." + hierarchical(macro) + ".mem"
        lines.append(f"    for (int word = 0; word < $size({name}); word++) {name}[word] = macro_word();")
    lines += ["endtask", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, type=Path)
    parser.add_argument("--library", action="append", required=True, type=Path)
    parser.add_argument("--chain-clock", action="append", default=[])
    parser.add_argument("--chain-through", action="append", default=[])
    parser.add_argument("--max-flops", type=int)
    parser.add_argument("--balanced", action="append", default=[])
    parser.add_argument("--spare")
    parser.add_argument("--enable-netlist", type=Path)
    parser.add_argument("--header", type=Path, required=True)
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    try:
        modules = {}
        for path in args.netlist:
            modules.update(chains.parse_modules(path))
        library = {}
        for path in args.library:
            library.update(chains.parse_modules(path, ports_only=True))
        if args.top not in modules:
            raise chains.Failure(f"no module {args.top} in {' '.join(map(str, args.netlist))}")
        spares, problems = drop_spares(modules, args.spare)
        design = chains.Design(modules, library)
        tracer = chains.Tracer(design)
        traced, found = tracer.module_chains(args.top)
        problems += found
        problems += chains.check_expectations(traced, args.chain_clock, args.chain_through)
        problems += chains.check_lengths(traced, args.max_flops, args.balanced)
        walker = Walker(design)
        cells = []
        if not problems:
            for chain in traced:
                found_cells, inversions = walker.walk(args.top, chain.number)
                if len(found_cells) != chain.flops or inversions != chain.inversions:
                    raise chains.Failure(f"chain {chain.number}: walked {len(found_cells)} flops and "
                                         f"{inversions} inversions, traced {chain.flops} and {chain.inversions}")
                cells.append(found_cells)
    except (chains.Failure, OSError, ValueError, IndexError, KeyError) as failure:
        print(f"scan chains: FAIL cannot trace: {failure}")
        return 1

    lines = chains.report_lines(args.top, traced, problems)
    lines.insert(-1, f"{spares} spare flops left off the chains")
    print("\n".join(lines))
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(lines) + "\n")
    if problems:
        return 1
    chains.write_header(args.header, args.top, args.netlist, traced)
    clocks = [sorted(port for port, _ in chain.clocks)[0] for chain in traced]
    try:
        reference = design
        if args.enable_netlist:
            reference = chains.Design({**modules, **chains.parse_modules(args.enable_netlist)}, library)
        gates = write_table(args.table, design, reference, args.top, cells, clocks)
    except (chains.Failure, OSError) as failure:
        print(f"scan chains: FAIL cannot find the clock gates: {failure}")
        return 1
    write_macros(args.table.parent / "scan_macros.svh", args.top, macro_paths(design, args.top))
    print(f"{gates} clock gates in front of chain flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
