#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain lengths and polarities traced from a netlist
# ============================================================================
"""Usage: scripts/scan_chains.py --top MODULE --netlist FILE... --library FILE...
       [--chain-clock RANGE=PORT]... [--chain-through RANGE=INSTANCE]...
       [--max-flops N] [--balanced RANGE,RANGE]... [--header FILE] [--report FILE]
       [--order FILE]"""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")
TYPES = ("wire", "logic", "reg", "tri", "signed", "unsigned", "supply0", "supply1")

SCAN_FLOP = re.compile(r"^SDF([HL])x")
OTHER_STATE = re.compile(r"^(DFF|DHL|DLL|SDF|ASYNC)")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"


class Failure(Exception):
    pass


def base_name(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


# ----------------------------------------------------------------------------
# Verilog reader
# ----------------------------------------------------------------------------

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.MULTILINE)
    return TOKEN.findall(text)


def identifier(token):
    return token.rstrip() if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_range(stream, position):
    """Reads [msb:lsb] at position and returns (msb, lsb) and the next position."""
    close = stream.index("]", position)
    text = stream[position + 1:close]
    if ":" not in text:
        raise Failure(f"unsupported range {' '.join(text)}")
    colon = text.index(":")
    return (int("".join(text[:colon])), int("".join(text[colon + 1:]))), close + 1


def parse_expression(module, stream, position):
    """Returns the bits of the expression at position, most significant first."""
    token = stream[position]
    if token == "{":
        bits = []
        position += 1
        while stream[position] != "}":
            part, position = parse_expression(module, stream, position)
            bits += part
            if stream[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        digits = value[1:].replace("_", "")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
        if re.search(r"[xXzZ?]", digits):
            return [f"'x"] * int(width), position + 1
        number = int(digits, base)
        return [f"'{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)], position + 1
    name = identifier(token)
    if position + 1 < len(stream) and stream[position + 1] == "[":
        close = stream.index("]", position + 1)
        text = stream[position + 2:close]
        if ":" in text:
            colon = text.index(":")
            msb, lsb = int("".join(text[:colon])), int("".join(text[colon + 1:]))
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], close + 1
        return [f"{name}[{''.join(text)}]"], close + 1
    return module.bits(name), position + 1


def parse_declaration(module, stream, position, direction):
    """Reads one declaration list up to ';' (non-ANSI) or to the next port (ANSI)."""
    span = None
    while stream[position] in TYPES:
        position += 1
    if stream[position] == "[":
        span, position = parse_range(stream, position)
    while True:
        name = identifier(stream[position])
        if direction:
            module.ports[name] = direction
        if span is not None:
            module.ranges[name] = span
        position += 1
        while stream[position] == "[":
            _, position = parse_range(stream, position)
        if stream[position] != ",":
            return position
        if stream[position + 1] in DIRECTIONS:
            return position + 1
        position += 1


def parse_modules(path, ports_only=False):
    stream = tokens(path.read_text())
    modules = {}
    position = 0
    while position < len(stream):
        if stream[position] == "primitive":
            position = stream.index("endprimitive", position) + 1
            continue
        if stream[position] != "module":
            position += 1
            continue
        module = Module(identifier(stream[position + 1]))
        position += 2
        if stream[position] == "#":
            depth = 0
            while True:
                depth += {"(": 1, ")": -1}.get(stream[position], 0)
                position += 1
                if depth == 0 and stream[position - 1] == ")":
                    break
        if stream[position] == "(":
            position += 1
            while stream[position] != ")":
                if stream[position] in DIRECTIONS:
                    position = parse_declaration(module, stream, position + 1, stream[position])
                else:
                    position += 1
            position += 1
        if stream[position] == ";":
            position += 1
        end = stream.index("endmodule", position)
        while position < end:
            token = stream[position]
            if token in DIRECTIONS and stream[position - 1] in (";", ")"):
                position = parse_declaration(module, stream, position + 1, token)
            elif ports_only:
                position += 1
            elif token in TYPES:
                position = parse_declaration(module, stream, position, None)
            elif token == "assign":
                left, position = parse_expression(module, stream, position + 1)
                right, position = parse_expression(module, stream, position + 1)
                module.assigns.append((left, right))
            elif re.match(r"[A-Za-z_\\]", token) and re.match(r"[A-Za-z_\\#]", stream[position + 1]):
                position = parse_instance(module, stream, position)
                continue
            else:
                raise Failure(f"{path}: {module.name}: cannot read the statement at {token}")
            position += 1
        modules[module.name] = module
        position = end + 1
    return modules


def parse_instance(module, stream, position):
    cell = identifier(stream[position])
    position += 1
    if stream[position] == "#":
        depth = 0
        position += 1
        while True:
            depth += {"(": 1, ")": -1}.get(stream[position], 0)
            position += 1
            if depth == 0:
                break
    name = identifier(stream[position])
    position += 1
    if stream[position] == "[":
        raise Failure(f"{module.name}: instance array {name} is not supported")
    if stream[position] != "(":
        raise Failure(f"{module.name}: cannot read instance {name} of {cell}")
    position += 1
    pins = {}
    while stream[position] != ")":
        if stream[position] == ".":
            pin = identifier(stream[position + 1])
            if stream[position + 3] == ")":
                pins[pin] = []
                position += 4
            else:
                bits, position = parse_expression(module, stream, position + 3)
                pins[pin] = bits
                position += 1
        elif stream[position] == ",":
            position += 1
        else:
            raise Failure(f"{module.name}: {name} connects by order, which is not supported")
    if stream[position + 1] != ";":
        raise Failure(f"{module.name}: no ';' after instance {name}")
    module.instances.append((cell, name, pins))
    return position + 2


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.views = {}

    def definition(self, cell):
        if cell in self.modules:
            return self.modules[cell]
        if cell in self.library:
            return self.library[cell]
        raise Failure(f"no model of cell {cell}")

    def view(self, name):
        if name not in self.views:
            self.views[name] = View(self, self.modules[name])
        return self.views[name]


class View:
    """Drivers and pins of one netlist module, with assigns folded."""

    def __init__(self, design, module):
        self.design = design
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise Failure(f"{module.name}: assign of unequal widths")
            for target, source in zip(left, right):
                self.alias[target] = source
        self.driver = {}
        self.instances = {}
        for cell, name, pins in module.instances:
            definition = design.definition(cell)
            bit_pins = {}
            for pin, bits in pins.items():
                if pin not in definition.ports:
                    raise Failure(f"{module.name}: {name} has no pin {pin} on {cell}")
                pin_bits = definition.bits(pin)
                if bits and len(bits) != len(pin_bits):
                    raise Failure(f"{module.name}: {name}.{pin} has {len(bits)} bits, not {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    net = self.resolve(net)
                    bit_pins[pin_bit] = net
                    if definition.ports[pin] == "output":
                        if net in self.driver:
                            raise Failure(f"{module.name}: net {net} has two drivers")
                        self.driver[net] = (name, pin_bit)
            self.instances[name] = (cell, base_name(cell), bit_pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                raise Failure(f"{self.module.name}: assign loop at {net}")
        return net

    def is_input(self, net):
        port = re.sub(r"\[\d+\]$", "", net)
        return self.module.ports.get(port) == "input"

    def pin(self, instance, pin):
        return self.instances[instance][2].get(pin)

    def back(self, net, through_gates):
        """Follows buffers and inverters back from net. Returns the first other
        driver as (net, instance or None, pin, inversions)."""
        inversions = 0
        for _ in range(10000):
            net = self.resolve(net)
            if net.startswith("'"):
                return net, None, None, inversions
            if net not in self.driver:
                return net, None, None, inversions
            instance, pin = self.driver[net]
            cell, base, pins = self.instances[instance]
            if BUFFER.match(base) or INVERTER.match(base):
                inversions += 1 if INVERTER.match(base) else 0
                net = pins.get("A")
                if net is None:
                    return net, instance, pin, inversions
                continue
            if through_gates and CLOCK_GATE.match(base):
                net = pins.get("CLK")
                if net is None:
                    return net, instance, pin, inversions
                continue
            return net, instance, pin, inversions
        raise Failure(f"{self.module.name}: buffer loop at {net}")


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

class Chain:
    def __init__(self, number):
        self.number = number
        self.flops = 0
        self.inversions = 0
        self.clocks = set()
        self.through = []
        self.order = []
        self.problem = None

    @property
    def inverts(self):
        return self.inversions % 2 == 1


class Tracer:
    def __init__(self, design, spare_prefix=None):
        self.design = design
        self.spare_prefix = spare_prefix
        self.spares = {}
        self.results = {}

    def clock_root(self, view, net):
        net, instance, pin, inversions = view.back(net, through_gates=True)
        if instance is None and view.is_input(net):
            return (net, inversions % 2)
        where = f"{instance}.{pin}" if instance else "nothing"
        return (f"<driven by {where}>", inversions % 2)

    def enable_problem(self, view, instance, pin):
        net = view.pin(instance, pin)
        if net is None:
            return f"{instance}.{pin} is open"
        root, driver, _, inversions = view.back(net, through_gates=False)
        if driver is not None or root != SCAN_ENABLE or inversions % 2:
            return f"{instance}.{pin} is not driven by {SCAN_ENABLE}"
        return None

    def module_chains(self, name):
        """Traces every chain of a module from scan_out back to scan_in."""
        if name in self.results:
            return self.results[name]
        view = self.design.view(name)
        module = view.module
        problems = []
        if module.ports.get(SCAN_OUT) != "output" or module.ports.get(SCAN_IN) != "input":
            raise Failure(f"{name} has no {SCAN_IN} and {SCAN_OUT} ports")
        outputs = module.bits(SCAN_OUT)
        chains = []
        owner = {}
        for number in range(len(outputs)):
            chain = Chain(number)
            chains.append(chain)
            try:
                self.trace(view, chain, f"{SCAN_OUT}[{number}]", owner)
            except Failure as failure:
                chain.problem = str(failure)
                problems.append(f"chain {number}: {failure}")

        # Every flop on one chain but the spares, and every clock gate open in
        # shift
        loose = []
        spares = self.spares.setdefault(name, [])
        for instance, (cell, base, pins) in view.instances.items():
            spare = self.spare_prefix is not None and instance.lstrip("\\").startswith(self.spare_prefix)
            if SCAN_FLOP.match(base) and spare:
                spares.append(instance)
                if instance in owner:
                    problems.append(f"spare {instance} is on chain {owner[instance]}")
            elif SCAN_FLOP.match(base):
                if instance not in owner:
                    loose.append(instance)
            elif OTHER_STATE.match(base):
                problems.append(f"{instance} is a {cell}, not a scan flop")
            elif CLOCK_GATE.match(base):
                problem = self.enable_problem(view, instance, "SE")
                if problem:
                    problems.append(f"clock gate {problem}")
            elif base in self.design.modules:
                for bit in range(len(self.design.modules[base].bits(SCAN_OUT))):
                    if (instance, bit) not in owner:
                        problems.append(f"chain {bit} of {instance} is on no chain of {name}")

        if loose:
            looped = self.closed_loops(view, loose)
            problems.append(f"{len(loose)} flops are on no chain, {looped} of them in closed loops "
                            f"(first {', '.join(sorted(loose)[:3])})")

        for chain in chains:
            if chain.problem is None and len(chain.clocks) > 1:
                clocks = ", ".join(sorted(f"{'~' if edge else ''}{port}" for port, edge in chain.clocks))
                chain.problem = f"mixes clocks {clocks}"
                problems.append(f"chain {chain.number}: {chain.problem}")
        self.results[name] = (chains, problems)
        return chains, problems

    def closed_loops(self, view, loose):
        """Counts the loose flops whose SI path comes back to itself."""
        loose = set(loose)
        looped = set()
        for start in loose:
            path = []
            instance = start
            while instance in loose and instance not in path and instance not in looped:
                path.append(instance)
                net, driver, pin, _ = view.back(view.instances[instance][2].get("SI", "'x"), through_gates=False)
                instance = driver if pin == "QN" else None
            if instance in path:
                looped.update(path[path.index(instance):])
        return len(looped)

    def trace(self, view, chain, net, owner):
        visited = set()
        while True:
            net, instance, pin, inversions = view.back(net, through_gates=False)
            chain.inversions += inversions
            if instance is None:
                if net is None:
                    raise Failure("broken at an open pin")
                if net.startswith("'"):
                    raise Failure(f"broken, tied to {net[1:]}")
                if not view.is_input(net):
                    raise Failure(f"broken at undriven net {net}")
                if net != f"{SCAN_IN}[{chain.number}]":
                    raise Failure(f"starts at {net}, not {SCAN_IN}[{chain.number}]")
                return

            cell, base, pins = view.instances[instance]
            if SCAN_FLOP.match(base) and pin == "QN":
                if instance in visited:
                    raise Failure(f"loops at flop {instance}")
                if instance in owner:
                    raise Failure(f"flop {instance} is also on chain {owner[instance]}")
                visited.add(instance)
                owner[instance] = chain.number
                chain.order.append(instance)
                chain.flops += 1
                chain.inversions += 1
                port, edge = self.clock_root(view, pins.get("CLK", "'x"))
                falling = 1 if SCAN_FLOP.match(base).group(1) == "L" else 0
                chain.clocks.add((port, edge ^ falling))
                problem = self.enable_problem(view, instance, "SE")
                if problem:
                    raise Failure(problem)
                net = pins.get("SI")
                if net is None:
                    raise Failure(f"flop {instance} has SI open")
                continue

            bit = re.fullmatch(rf"{SCAN_OUT}\[(\d+)\]", pin or "")
            if base in self.design.modules and bit:
                bit = int(bit.group(1))
                key = (instance, bit)
                if key in visited:
                    raise Failure(f"loops through {instance}")
                if key in owner:
                    raise Failure(f"chain {bit} of {instance} is also on chain {owner[key]}")
                visited.add(key)
                owner[key] = chain.number
                inner, problems = self.module_chains(base)
                if problems:
                    raise Failure(f"passes through {instance}, whose {base} has faults")
                chain.flops += inner[bit].flops
                chain.inversions += inner[bit].inversions
                chain.through.append(f"{instance}[{bit}]")
                for port, edge in inner[bit].clocks:
                    root, more = self.clock_root(view, pins.get(port, "'x"))
                    chain.clocks.add((root, edge ^ more))
                problem = self.enable_problem(view, instance, SCAN_ENABLE)
                if problem:
                    raise Failure(problem)
                net = pins.get(f"{SCAN_IN}[{bit}]")
                if net is None:
                    raise Failure(f"{instance}.{SCAN_IN}[{bit}] is open")
                continue

            raise Failure(f"passes through {instance} ({cell}.{pin})")


# ----------------------------------------------------------------------------
# Expectations
# ----------------------------------------------------------------------------

def chain_range(text):
    first, _, last = text.partition("-")
    return range(int(first), int(last or first) + 1)


def check_expectations(chains, clock_rules, through_rules):
    problems = []
    expected_clock = {}
    for rule in clock_rules:
        numbers, _, port = rule.partition("=")
        for number in chain_range(numbers):
            expected_clock[number] = port
    expected_through = {}
    for rule in through_rules:
        numbers, _, instance = rule.partition("=")
        for bit, number in enumerate(chain_range(numbers)):
            expected_through[number] = f"{instance}[{bit}]"

    for chain in chains:
        if chain.problem:
            continue
        if chain.number not in expected_clock:
            problems.append(f"chain {chain.number}: no expected clock given")
        elif chain.clocks != {(expected_clock[chain.number], 0)}:
            problems.append(f"chain {chain.number}: on {sorted(chain.clocks)}, "
                            f"not the rising edge of {expected_clock[chain.number]}")
        if chain.through != ([expected_through[chain.number]] if chain.number in expected_through else []):
            problems.append(f"chain {chain.number}: passes {chain.through or 'no instance'}, "
                            f"not {expected_through.get(chain.number, 'no instance')}")
        if chain.flops == 0:
            problems.append(f"chain {chain.number}: holds no flop")
    return problems


def check_lengths(chains, max_flops, balanced_sets):
    """A bound on every chain's flops, and sets of chains whose counts must
    lie within one flop of each other."""
    problems = []
    if max_flops is not None:
        for chain in chains:
            if not chain.problem and chain.flops > max_flops:
                problems.append(f"chain {chain.number}: {chain.flops} flops, more than {max_flops}")
    by_number = {chain.number: chain for chain in chains}
    for text in balanced_sets:
        numbers = [number for part in text.split(",") for number in chain_range(part)]
        missing = [number for number in numbers if number not in by_number or by_number[number].problem]
        if missing:
            problems.append(f"chains {text}: no traced chain {missing[0]}")
            continue
        counts = [by_number[number].flops for number in numbers]
        if max(counts) - min(counts) > 1:
            problems.append(f"chains {text}: {min(counts)} to {max(counts)} flops, not within one flop")
    return problems


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def write_header(path, top, netlists, chains):
    lengths = ", ".join(str(chain.flops) for chain in chains)
    inverts = ", ".join("1'b1" if chain.inverts else "1'b0" for chain in chains)
    lines = ["// Generated by scripts/scan_chains.py",
             f"// Top {top} from {' '.join(str(n) for n in netlists)}",
             "",
             f"localparam int SCAN_CHAINS = {len(chains)};",
             f"localparam int SCAN_LONGEST = {max(chain.flops for chain in chains)};",
             f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};",
             f"localparam bit SCAN_INVERTS [SCAN_CHAINS] = '{{{inverts}}};",
             ""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


def report_lines(top, chains, problems, spares=()):
    lines = [f"Scan chains of {top}", "",
             f"{'Chain':>5}  {'Flops':>6}  {'Inversions':>10}  {'Polarity':<9}  {'Clock':<6}  Through"]
    for chain in chains:
        if chain.problem:
            lines.append(f"{chain.number:>5}  {'-':>6}  {'-':>10}  {'-':<9}  {'-':<6}  {chain.problem}")
            continue
        clock = ",".join(sorted(port for port, _ in chain.clocks))
        polarity = "inverted" if chain.inverts else "true"
        lines.append(f"{chain.number:>5}  {chain.flops:>6}  {chain.inversions:>10}  {polarity:<9}  "
                     f"{clock:<6}  {' '.join(chain.through) or '-'}")
    lines.append("")
    if spares:
        lines.append(f"{len(spares)} spare flops are left out by name (first {', '.join(sorted(spares)[:3])})")
        lines.append("")
    lines += [f"FAIL {problem}" for problem in problems]
    total = sum(chain.flops for chain in chains if not chain.problem)
    verdict = "FAIL" if problems else "PASS"
    lines.append(f"scan chains: {verdict} {len(chains)} chains, {total} flops, {len(problems)} faults")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, type=Path)
    parser.add_argument("--library", action="append", required=True, type=Path)
    parser.add_argument("--chain-clock", action="append", default=[])
    parser.add_argument("--chain-through", action="append", default=[])
    parser.add_argument("--max-flops", type=int)
    parser.add_argument("--balanced", action="append", default=[])
    parser.add_argument("--header", type=Path)
    parser.add_argument("--report", type=Path)
    parser.add_argument("--order", type=Path)
    parser.add_argument("--spare", help="name prefix of spare flops, which join no chain")
    args = parser.parse_args()

    try:
        modules = {}
        for path in args.netlist:
            modules.update(parse_modules(path))
        library = {}
        for path in args.library:
            library.update(parse_modules(path, ports_only=True))
        if args.top not in modules:
            raise Failure(f"no module {args.top} in {' '.join(map(str, args.netlist))}")
        tracer = Tracer(Design(modules, library), args.spare)
        chains, problems = tracer.module_chains(args.top)
        problems = problems + check_expectations(chains, args.chain_clock, args.chain_through)
        problems = problems + check_lengths(chains, args.max_flops, args.balanced)
    except (Failure, OSError, ValueError, IndexError) as failure:
        print(f"scan chains: FAIL cannot trace: {failure}")
        return 1

    if args.order:
        # Each chain's own flops from scan_out back to scan_in, one a line
        args.order.parent.mkdir(parents=True, exist_ok=True)
        args.order.write_text("".join(f"{chain.number} {index} {instance}\n" for chain in chains
                                      for index, instance in enumerate(chain.order)))

    lines = report_lines(args.top, chains, problems, tracer.spares.get(args.top, []))
    print("\n".join(lines))
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(lines) + "\n")
    if problems:
        return 1
    if args.header:
        write_header(args.header, args.top, args.netlist, chains)
    return 0


if __name__ == "__main__":
    sys.exit(main())
