#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
EXTRA_CYCLES = 64

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


class CheckError(Exception):
    pass


def tokenize(text, source):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{source}:{line}: unparsed text '{text[position:position + 20].strip()}'")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            tokens.append((kind, match.group()))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.declarations = []
        self.instances = []
        self.aliases = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.connections = {}


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.source = source
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None)
        return self.tokens[self.index]

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CheckError(f"{self.source}: unexpected end of file")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.source}: expected '{expected}' near token {self.index}, found '{token[1]}'")
        self.index += 1
        return token

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise CheckError(f"{self.source}: expected a name, found '{value}'")
        return value

    def modules(self):
        modules = {}
        while self.peek()[0] is not None:
            self.take("module")
            module = self.module(self.identifier())
            modules[module.name] = module
        return modules

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return (msb, lsb)

    def module(self, name):
        module = Module(name)
        self.take("(")
        while self.peek()[1] != ")":
            module.port_order.append(self.identifier())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.take()
                bits = self.range()
                names = [self.identifier()]
                while self.peek()[1] == ",":
                    self.take(",")
                    names.append(self.identifier())
                self.take(";")
                for net in names:
                    module.declarations.append((value, bits, net))
                    if bits is not None:
                        module.vectors[net] = bits
                    if value != "wire":
                        module.ports[net] = value
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.source}: assign of unequal widths in {name}")
                module.aliases.extend(zip(left, right))
            elif kind in ("name", "escaped"):
                module.instances.append(self.instance(module))
            else:
                raise CheckError(f"{self.source}: unparsed statement '{value}' in module {name}")

    def instance(self, module):
        instance = Instance(self.identifier(), self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.connections[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return instance

    # a net bit is its name, with the index for a bit of a vector
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        net = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                return [f"{net}[{i}]" for i in bit_order(msb, lsb)]
            self.take("]")
            return [f"{net}[{msb}]"]
        if net in module.vectors:
            return [f"{net}[{i}]" for i in bit_order(*module.vectors[net])]
        return [net]


# a constant bit is kept as a quote and its value, 'b0 for example
def constant_bits(text):
    width, value = text.lower().split("'")
    value = value.lstrip("s")
    base = {"b": 1, "o": 3, "h": 4}.get(value[0])
    digits = value[1:].replace("_", "")
    if base is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * base if digit in "xz" else format(int(digit, 16), f"0{base}b") for digit in digits)
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"'b{bit}" for bit in bits]


def is_net(bit):
    return not bit.startswith("'")


def bit_order(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    return Parser(tokenize(text, path), path).modules()


def pin_bits(instance, pin, sub_modules):
    bits = instance.connections.get(pin, [])
    if instance.master in sub_modules:
        declared = sub_modules[instance.master].vectors.get(pin)
        if declared is not None:
            indices = bit_order(*declared)
            if len(indices) != len(bits):
                raise CheckError(f"{instance.name}: {len(bits)} nets on {pin}, which has {len(indices)} bits")
            return {f"{pin}[{i}]": net for i, net in zip(indices, bits)}
    if len(bits) == 1:
        return {pin: bits[0]}
    return {f"{pin}[{i}]": net for i, net in zip(bit_order(len(bits) - 1, 0), bits)}


def is_scan_flop(master):
    return re.match(r"SDF[HL]x\d+_ASAP7", master) is not None


def is_buffer(master):
    return re.match(r"(BUF|HB)\w*_ASAP7", master) is not None


def is_inverter(master):
    return re.match(r"(CK)?INV\w*_ASAP7", master) is not None


class Connectivity:
    def __init__(self, module, sub_modules):
        self.module = module
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            if is_net(left) and is_net(right):
                parent[find(left)] = find(right)
        self.find = find
        self.pins = []
        self.loads = {}
        for instance in module.instances:
            pins = {}
            for pin_name in instance.connections:
                for pin, net in pin_bits(instance, pin_name, sub_modules).items():
                    if is_net(net):
                        pins[pin] = find(net)
            self.pins.append(pins)
        for number, instance in enumerate(module.instances):
            for pin, net in self.pins[number].items():
                self.loads.setdefault(net, []).append((number, pin))
        self.outputs = {}
        for port, direction in module.ports.items():
            if direction != "output":
                continue
            if port in module.vectors:
                names = [f"{port}[{i}]" for i in bit_order(*module.vectors[port])]
            else:
                names = [port]
            for name in names:
                self.outputs.setdefault(find(name), []).append(name)


class Chain:
    def __init__(self):
        self.flops = []
        self.inversions = 0
        self.ending = None
        self.blocks = []


# chain tracing
# From a net the next stop is the one scan input, sub-block chain input or output port that it
# reaches, looking through buffers and inverters that placement and repair may have added.
def next_stops(connectivity, net, inverted, sub_chains, seen):
    stops = []
    if net in seen:
        return stops
    seen.add(net)
    module = connectivity.module
    for number, pin in connectivity.loads.get(net, []):
        master = module.instances[number].master
        pins = connectivity.pins[number]
        if is_scan_flop(master) and pin == "SI":
            stops.append(("flop", number, inverted))
        elif (is_buffer(master) or is_inverter(master)) and pin == "A" and "Y" in pins:
            stops += next_stops(connectivity, pins["Y"], inverted ^ is_inverter(master), sub_chains, seen)
        elif master in sub_chains and pin.startswith("scan_in["):
            stops.append(("block", number, inverted, pin))
    for port in connectivity.outputs.get(net, []):
        if port.startswith("scan_out"):
            stops.append(("port", port, inverted))
    return stops


def trace_chain(connectivity, start, sub_chains):
    module = connectivity.module
    chain = Chain()
    net = connectivity.find(start)
    inverted = 0
    visited = set()
    while True:
        stops = next_stops(connectivity, net, inverted, sub_chains, set())
        if len(stops) != 1:
            where = chain.flops[-1][0] if chain.flops else start
            chain.ending = f"{len(stops)} next stops after {'.'.join(where) if isinstance(where, tuple) else where}"
            return chain
        stop = stops[0]
        if stop[0] == "port":
            chain.ending = stop[1]
            chain.inversions = stop[2]
            return chain
        number = stop[1]
        if number in visited:
            chain.ending = f"a loop at {module.instances[number].name}"
            return chain
        visited.add(number)
        instance = module.instances[number]
        pins = connectivity.pins[number]
        if stop[0] == "flop":
            inverted = stop[2] ^ 1
            chain.flops.append(((instance.name,), inverted))
            net = pins.get("QN")
        else:
            inner = sub_chains[instance.master].get(stop[3])
            if inner is None:
                chain.ending = f"no chain behind {instance.name}.{stop[3]}"
                return chain
            chain.blocks.append(f"{instance.name}.{stop[3]}")
            for path, parity in inner.flops:
                chain.flops.append(((instance.name,) + path, stop[2] ^ parity))
            inverted = stop[2] ^ inner.inversions
            net = pins.get(stop[3].replace("scan_in", "scan_out"))
        if net is None:
            chain.ending = f"an open output on {instance.name}"
            return chain


def scan_ports(module):
    if module.ports.get("scan_in") != "input" or module.ports.get("scan_out") != "output":
        raise CheckError(f"module {module.name} has no scan_in and scan_out ports")
    inputs = module.vectors.get("scan_in")
    outputs = module.vectors.get("scan_out")
    if inputs is None or inputs[1] != 0 or outputs != inputs:
        raise CheckError(f"module {module.name}: scan_in and scan_out must both be vectors [N-1:0]")
    return list(range(inputs[0] + 1))


def port_bit(port, index):
    return f"{port}[{index}]"


def trace_module(module, sub_modules, sub_chains):
    connectivity = Connectivity(module, sub_modules)
    chains = {}
    for index in scan_ports(module):
        chains[port_bit("scan_in", index)] = trace_chain(connectivity, port_bit("scan_in", index), sub_chains)
    return chains


def count_scan_flops(modules, name, memo):
    if name in memo:
        return memo[name]
    total = 0
    for instance in modules[name].instances:
        if is_scan_flop(instance.master):
            total += 1
        elif instance.master in modules:
            total += count_scan_flops(modules, instance.master, memo)
    memo[name] = total
    return total


# simulation netlist
# The kit ships models of its RVT cells only, so LVT and SLVT masters are simulated with the RVT
# model of the same cell. Every scan input gets 100 ps of delay, which stands in for the
# clock-to-output delay: in a zero-delay simulation a flop further down a buffered or gated clock
# would otherwise take its neighbour's new value in the same edge. Each module also gathers the
# outputs of its scan flops on one bus, driven by a single concatenation. With one reference or
# driver per bit, Icarus had not finished elaborating the top after eight minutes; this way it
# takes under two.
STATE_BUS = "scan_shift_state"


def scan_flop_numbers(module):
    return {instance.name: position for position, instance in
            enumerate(instance for instance in module.instances if is_scan_flop(instance.master))}


def write_simulation_netlist(path, modules):
    lines = ["`timescale 1ns/10ps"]
    for module in modules:
        lines.append(f"module {module.name} ({', '.join(render([port]) for port in module.port_order)});")
        for kind, bits, net in module.declarations:
            width = f" [{bits[0]}:{bits[1]}]" if bits else ""
            lines.append(f" {kind}{width} {render([net])};")
        for left, right in module.aliases:
            lines.append(f" assign {render([left])} = {render([right])};")
        if any(net == STATE_BUS for _, _, net in module.declarations):
            raise CheckError(f"{module.name} already has a net named {STATE_BUS}")
        outputs = [instance.connections.get("QN") or ["'bx"] for instance in module.instances
                   if is_scan_flop(instance.master)]
        if outputs:
            lines.append(f" wire [{len(outputs) - 1}:0] {STATE_BUS} = {render(sum(reversed(outputs), []))};")
        for number, instance in enumerate(module.instances):
            master = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", instance.master)
            pins = []
            for pin, bits in instance.connections.items():
                if is_scan_flop(master) and pin == "SI" and bits:
                    delayed = f"\\scan_delay_{number} "
                    lines.append(f" wire {delayed};")
                    lines.append(f" assign #0.1 {delayed}= {render(bits)};")
                    bits = [delayed.strip()]
                pins.append(f".{pin}({render(bits)})")
            lines.append(f" {master} {render([instance.name])}({', '.join(pins)});")
        lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def render(bits):
    if not bits:
        return ""
    parts = [net if is_net(net) else "1" + net for net in bits]
    parts = [net + " " if net.startswith("\\") else net for net in parts]
    return parts[0] if len(parts) == 1 else "{" + ", ".join(parts) + "}"


def write_wrapper(path, top, modules, clocks, chains_in_order, source):
    connections = []
    for port in top.port_order:
        direction = top.ports[port]
        if port in clocks:
            connections.append(f".{port}(shift_clock)")
        elif port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    width = len(chains_in_order)
    flops = sum(len(chain.flops) for chain in chains_in_order)
    lines = [
        f"// generated by scripts/scan_shift.py from {source}",
        "module scan_shift_dut (",
        "  input  logic shift_clock,",
        "  input  logic scan_en,",
        f"  input  logic [{width - 1}:0] scan_in,",
        f"  output logic [{width - 1}:0] scan_out,",
        f"  output logic [{flops - 1}:0] state",
        ");",
        f"  {top.name} dut ({', '.join(connections)});",
    ]
    buses = {}
    bits = []
    for chain in chains_in_order:
        for flop, _ in chain.flops:
            scope = flop[:-1]
            if scope not in buses:
                module = top
                for name in scope:
                    module = modules[next(instance.master for instance in module.instances if instance.name == name)]
                buses[scope] = (f"state_{len(buses)}", scan_flop_numbers(module))
                lines.append(f"  wire [{len(buses[scope][1]) - 1}:0] {buses[scope][0]} = "
                             f"dut.{'.'.join(render([name]) for name in scope + (STATE_BUS,))};")
            bus, numbers = buses[scope]
            bits.append(f"{bus}[{numbers[flop[-1]]}]")
    lines.append("  assign state = {")
    lines.append(",\n".join(f"    {bit}" for bit in reversed(bits)))
    lines.append("  };")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def write_description(path, chains_in_order):
    lines = [str(len(chains_in_order))]
    offset = 0
    for chain in chains_in_order:
        lines.append(f"{len(chain.flops)} {chain.inversions} {offset}")
        offset += len(chain.flops)
    for chain in chains_in_order:
        for _, parity in chain.flops:
            lines.append(str(parity))
    Path(path).write_text("\n".join(lines) + "\n")


def write_handoff(path, top, source, chains_in_order, clocks):
    """The chain description for the chip's test program: each chain's ports, length and flops
    in shift order from scan_in, with the polarity of the bit at each flop against scan_in."""
    lines = [f"# generated by scripts/scan_shift.py from {source}; do not edit",
             f"# {top.name}: {len(chains_in_order)} chains, shift with scan_en high, clocks {' '.join(clocks)}",
             "# chain <n> <scan_in> <scan_out> <flops> <inversions from scan_in to scan_out>",
             "#   <position> <flop instance, hierarchical> <polarity: 0 same as scan_in, 1 inverted>"]
    for index, chain in enumerate(chains_in_order):
        lines.append(f"chain {index} scan_in[{index}] scan_out[{index}] {len(chain.flops)} {chain.inversions}")
        for position, (names, parity) in enumerate(chain.flops):
            lines.append(f"  {position} {'/'.join(names)} {parity}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def run(command, log, timeout, what):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} ran past {timeout} s")
    except OSError as error:
        raise CheckError(f"cannot run {command[0]}: {error.strerror}")
    if result.returncode != 0:
        tail = Path(log).read_text().strip().splitlines()[-3:]
        raise CheckError(f"{what} failed ({'; '.join(tail)})")


def netlist_from(path, out, name, timeout):
    if not path:
        raise CheckError("no database or netlist given")
    if not path.endswith(".odb"):
        return path
    if not Path(path).is_file():
        raise CheckError(f"no database {path}")
    netlist = out / f"{name}.v"
    netlist.unlink(missing_ok=True)
    environment = dict(os.environ, SCAN_ODB=path, SCAN_NETLIST=str(netlist))
    command = ["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "scan_shift.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad ran past {timeout} s on {path}")
    if result.returncode != 0 or not netlist.is_file():
        raise CheckError(f"openroad could not write the netlist of {path}")
    print(f"netlist of {path} written to {netlist}")
    return str(netlist)


def check(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    flow_home = Path(args.flow_home)
    models = [flow_home / "platforms" / "asap7" / "verilog" / "stdcell" / name for name in KIT_MODELS]
    for model in models + [BENCH] + [Path(library) for library in args.library]:
        if not model.is_file():
            raise CheckError(f"missing model or bench {model}")

    # netlists
    top_path = netlist_from(args.netlist, out, "top", args.timeout)
    top_modules = read_netlist(top_path)
    sub_modules = {}
    for number, block in enumerate(args.block):
        for module in read_netlist(netlist_from(block, out, f"block{number}", args.timeout)).values():
            sub_modules[module.name] = module
    top_names = [name for name in top_modules if name not in sub_modules]
    if len(top_names) != 1:
        raise CheckError(f"{top_path} holds {len(top_names)} modules, one was expected")
    top = top_modules[top_names[0]]
    level = args.level
    for clock in args.clock:
        if top.ports.get(clock) != "input":
            raise CheckError(f"{top.name} has no clock input {clock}")

    # chains of the sub-blocks, then of the top
    sub_chains = {}
    for module in sub_modules.values():
        chains = trace_module(module, {}, {})
        for pin, chain in chains.items():
            if chain.ending != pin.replace("scan_in", "scan_out"):
                raise CheckError(f"{module.name}: chain from {pin} ends at {chain.ending}")
        sub_chains[module.name] = chains
    for instance in top.instances:
        if "scan_in" in instance.connections and instance.master not in sub_modules:
            raise CheckError(f"no netlist for {instance.master} ({instance.name}); give it with --block")
    chains = trace_module(top, sub_modules, sub_chains)
    if not chains:
        raise CheckError(f"{top.name}: no scan chains found")

    problems = []
    for pin, chain in chains.items():
        if chain.ending != pin.replace("scan_in", "scan_out"):
            problems.append(f"{pin} ends at {chain.ending}")
        elif not chain.flops:
            problems.append(f"{pin} holds no flop")
    chained = sum(len(chain.flops) for chain in chains.values())
    all_modules = dict(sub_modules, **{top.name: top})
    total = count_scan_flops(all_modules, top.name, {})
    print(f"FIGURE {level}_scan_chains {len(chains)}")
    for pin, chain in chains.items():
        print(f"FIGURE {level}_scan_chain{pin[len('scan_in['):-1]}_length {len(chain.flops)}")
    for pin, chain in chains.items():
        if chain.blocks:
            print(f"chain {pin[len('scan_in['):-1]} runs through {', '.join(chain.blocks)}")
    print(f"FIGURE {level}_scan_flops {total}")
    print(f"FIGURE {level}_unchained_scan_flops {total - chained}")
    if problems:
        raise CheckError("; ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else ""))
    if total != chained:
        raise CheckError(f"{total - chained} scan flops lie on no chain")

    # simulation inputs
    netlist = out / "scan_netlist.v"
    write_simulation_netlist(netlist, [top] + list(sub_modules.values()))
    order = [chains[port_bit("scan_in", index)] for index in scan_ports(top)]
    wrapper = out / "scan_shift_dut.sv"
    write_wrapper(wrapper, top, sub_modules, args.clock, order, top_path)
    description = out / "chains.txt"
    write_description(description, order)

    # shift
    cycles = max(len(chain.flops) for chain in order) + EXTRA_CYCLES
    flops = sum(len(chain.flops) for chain in order)
    image = out / "scan_shift.vvp"
    image.unlink(missing_ok=True)
    run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb",
         f"-Pscan_shift_tb.CHAINS={len(order)}", f"-Pscan_shift_tb.FLOPS={flops}",
         f"-Pscan_shift_tb.CYCLES={cycles}",
         str(BENCH), str(wrapper), str(netlist)] + [str(model) for model in models] + args.library,
        out / "iverilog.log", args.timeout, "iverilog")
    log = out / "scan_shift.log"
    run(["vvp", "-n", str(image), f"+chains={description}"], log, args.timeout, "the shift simulation")

    # results
    results = {}
    for line in log.read_text().splitlines():
        match = re.match(r"chain (\d+) length (\d+) compared (\d+) wrong (\d+) early (\d+) state (\d+)$", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    failures = []
    for position, chain in enumerate(order):
        if position not in results:
            raise CheckError(f"the simulation gave no result for chain {position} ({log})")
        length, compared, wrong, early, state = results[position]
        if length != len(chain.flops) or compared != cycles - length:
            raise CheckError(f"the simulation read chain {position} as {length} flops over {compared} cycles")
        if wrong or early or state:
            failures.append(f"chain {position}: {wrong} wrong bits, {early} early, {state} flops wrong")
    if failures:
        raise CheckError("; ".join(failures[:4]) + (f" and {len(failures) - 4} more" if len(failures) > 4 else ""))
    lengths = sorted({len(chain.flops) for chain in order})
    if args.handoff:
        write_handoff(args.handoff, top, args.netlist, order, args.clock)
    return (f"{len(order)} chains of {lengths[0]} to {lengths[-1]} flops ({flops} in all) shifted "
            f"{cycles} cycles, every bit out after exactly its chain length with the traced inversions")


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist and shift a pattern through them")
    parser.add_argument("netlist", help="a placed or routed database (.odb) or its netlist (.v)")
    parser.add_argument("--block", action="append", default=[], help="database or netlist of a hardened sub-block")
    parser.add_argument("--clock", action="append", default=[], help="clock input driven in shift")
    parser.add_argument("--library", action="append", default=[], help="model of a macro")
    parser.add_argument("--level", required=True, help="name used in the FIGURE and CHECK lines")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--handoff", help="write the chain description here once every chain has shifted")
    args = parser.parse_args()
    name = f"{args.level}_scan_shift"
    try:
        if not args.clock:
            raise CheckError("no clock given")
        reason = check(args)
    except CheckError as error:
        print(f"CHECK {name} FAIL {error}")
        return 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"CHECK {name} FAIL could not finish: {error!r}")
        return 1
    print(f"CHECK {name} PASS {reason}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
