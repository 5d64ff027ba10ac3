#!/usr/bin/env python3
# ============================================================================
# scan_flop_table.py
# Chain place and polarity of every scan flop
# ============================================================================
"""Usage: scripts/scan_flop_table.py --top MODULE --netlist FILE... --library FILE...
       [--chain-clock RANGE=PORT]... [--chain-through RANGE=INSTANCE]...
       [--max-flops N] [--balanced RANGE,RANGE]... [--spare PREFIX]
       --header FILE --table FILE [--report FILE]

Writes the chain header of scan_chains.py and a testbench include. The
include lists every chain flop with its chain, its place counted from
scan_out and the parity between its QN pin and scan_out. Its task
read_flop_pins reads the D, QN and CLK pins of every chain flop under the
instance dut, and fill_macros fills the array mem of every macro with the
bench's macro_word(). Flops whose names begin with PREFIX may stay off the
chains, but only with SE tied low and QN open."""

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


def rows(name, kind, values):
    lines = [f"localparam {kind} {name} [SCAN_FLOPS] = '{{"]
    for start in range(0, len(values), ROW_WIDTH):
        tail = "," if start + ROW_WIDTH < len(values) else ""
        lines.append("    " + ", ".join(values[start:start + ROW_WIDTH]) + tail)
    lines.append("};")
    return lines


def write_table(path, top, traced, clocks, macros):
    flops = [(number, place, cell) for number, cells in enumerate(traced)
             for place, cell in enumerate(cells)]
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
    lines += rows("FLOP_NAME", "string",
                  ['"' + ".".join(part.lstrip("\\") for part in cell[0]) + '"' for _, _, cell in flops])
    lines += ["",
              "task automatic read_flop_pins(output logic [SCAN_FLOPS-1:0] d,",
              "                              output logic [SCAN_FLOPS-1:0] qn,",
              "                              output logic [SCAN_FLOPS-1:0] clock);"]
    for index, (_, _, cell) in enumerate(flops):
        name = "dut." + hierarchical(cell[0])
        lines.append(f"    d[{index}] = {name}.D; qn[{index}] = {name}.QN; clock[{index}] = {name}.CLK;")
    lines += ["endtask", "",
              "task automatic fill_macros();"]
    for macro in macros:
        name = "dut." + hierarchical(macro) + ".mem"
        lines.append(f"    for (int word = 0; word < $size({name}); word++) {name}[word] = macro_word();")
    lines += ["endtask", ""]
    path.parent.mkdir(parents=True, exist_ok=True)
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
    write_table(args.table, args.top, cells, clocks, macro_paths(design, args.top))
    return 0


if __name__ == "__main__":
    sys.exit(main())
