#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist in Icarus Verilog, with each chain traced from the netlist."""

import argparse
import re
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

sys.dont_write_bytecode = True

from four_state_reset import icarus_sorries

BENCH_TOP = "scan_shift_tb"
BENCH = "tests/cases/scan_shift/scan_shift_tb.sv"
PACKAGE = "rtl/common/tif_pkg.sv"
SIGNATURE_BITS = 64
MARGIN = 16
TIMEOUT_S = 900

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


# netlist reading

def tokens(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, number, other = match.groups()
        if escaped is not None:
            yield "name", escaped if PLAIN.match(escaped) else "\\" + escaped
        elif name is not None:
            yield "name", name
        elif number is not None:
            yield "number", number
        else:
            yield "punct", other


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    if "'" not in text:
        return [f"const{bit}" for bit in format(int(text), "032b")]
    size, value = text.split("'")
    value = value.lstrip("sS").replace("_", "")
    width = int(size) if size else 32
    if value[0] in "bB":
        bits = value[1:].rjust(width, "0")
    else:
        base = {"o": 8, "d": 10, "h": 16}[value[0].lower()]
        bits = format(int(value[1:], base), f"0{width}b")
    return [f"const{bit}" for bit in bits[-width:]]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, found {value!r} at token {self.position}")
        self.position += 1
        return value

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if self.items[self.position][0] == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def modules(self):
        found = {}
        while self.position < len(self.items):
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                if self.peek() in ("wire", "reg"):
                    self.take()
                width = self.range()
                while True:
                    name = self.take()
                    if width:
                        module.widths[name] = width
                    if word in ("input", "output", "inout"):
                        module.ports[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            else:
                self.instance(module, word)

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                value = self.take()
                depth += value == "("
                depth -= value == ")"
                if value == ")" and depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))


def cell_directions(path):
    directions = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*module\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)^\s*endmodule", text,
                             re.MULTILINE | re.DOTALL):
        pins = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\s+([^;]*);", match.group(3), re.MULTILINE):
            for name in declaration.group(2).split(","):
                pins[name.strip()] = declaration.group(1)
        directions[match.group(1)] = pins
    return directions


# chain tracing

@dataclass
class Chain:
    scan_in: str
    scan_out: str = None
    flops: list = field(default_factory=list)
    flop_count: int = 0
    latches: int = 0
    inversions: int = 0
    errors: list = field(default_factory=list)
    blocks: list = field(default_factory=list)


class Tracer:
    def __init__(self, module, modules, cells, child_chains):
        self.module = module
        self.child_chains = child_chains
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.union(target, source)

        # loads and drivers of each net
        self.loads = {}
        self.drivers = {}
        self.bit_nets = {}
        for name, direction in module.ports.items():
            for bit in module.bits(name):
                net = self.find(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for instance in module.instances:
            if instance.cell in modules:
                child = modules[instance.cell]
                directions = child.ports
                pin_bits = {pin: child.bits(pin) for pin in instance.pins}
            elif instance.cell in cells:
                directions = cells[instance.cell]
                pin_bits = {pin: [pin] for pin in instance.pins}
            else:
                raise KeyError(f"no model for cell {instance.cell} ({instance.name})")
            nets = self.bit_nets.setdefault(id(instance), {})
            for pin, pin_nets in instance.pins.items():
                if len(pin_nets) != len(pin_bits[pin]):
                    raise ValueError(f"{instance.name}.{pin} connects {len(pin_nets)} bits to {len(pin_bits[pin])}")
                for bit, net in zip(pin_bits[pin], pin_nets):
                    nets[bit] = net
                    target = self.drivers if directions.get(pin) == "output" else self.loads
                    target.setdefault(self.find(net), []).append((instance, bit))

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        self.alias[net] = root
        return root

    def union(self, target, source):
        target, source = self.find(target), self.find(source)
        if target != source:
            self.alias[source] = target

    def output_net(self, instance, bit):
        net = self.bit_nets[id(instance)].get(bit)
        return None if net is None else self.find(net)

    def successors(self, net):
        """Scan elements fed by a net, through buffers and inverters."""
        found = []
        stack = [(self.find(net), 0, ())]
        seen = set()
        while stack:
            net, inversions, path = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            path = path + (net,)
            for load, bit in self.loads.get(net, []):
                if load == "port":
                    if bit.startswith("scan_out"):
                        found.append(("port", bit, inversions, path))
                    continue
                cell = load.cell
                if cell in self.child_chains:
                    if bit.startswith("scan_in"):
                        found.append(("block", (load, bit), inversions, path))
                elif cell.startswith("SDFH") and bit == "SI":
                    found.append(("flop", load, inversions, path))
                elif cell.startswith("DLL") and bit == "D":
                    found.append(("latch", load, inversions, path))
                elif cell.startswith(("BUF", "HB")) and bit == "A":
                    stack.append((self.output_net(load, "Y"), inversions, path))
                elif cell.startswith("INV") and bit == "A":
                    stack.append((self.output_net(load, "Y"), inversions ^ 1, path))
        return found

    def driver_error(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) == 1:
            return None
        names = ", ".join(bit if load == "port" else f"{load.cell} {load.name}" for load, bit in drivers)
        return f"net {net} has {len(drivers)} drivers ({names or 'none'})"

    def trace(self, scan_in):
        chain = Chain(scan_in)
        net = self.find(scan_in)
        visited = set()
        while True:
            found = self.successors(net)
            if len(found) != 1:
                where = chain.flops[-1] if chain.flops else scan_in
                names = ", ".join(self.describe(kind, element) for kind, element, _, _ in found)
                chain.errors.append(f"{len(found)} scan loads after {where}" + (f" ({names})" if names else ""))
                return chain
            kind, element, inversions, path = found[0]
            chain.inversions ^= inversions
            for step in path:
                error = self.driver_error(step)
                if error:
                    chain.errors.append(error)
            if kind == "port":
                chain.scan_out = element
                return chain
            instance = element[0] if kind == "block" else element
            if id(instance) in visited:
                chain.errors.append(f"loop at {instance.name}")
                return chain
            visited.add(id(instance))
            if kind == "flop":
                chain.flops.append(instance.name)
                chain.flop_count += 1
                chain.inversions ^= 1
                net = self.output_net(instance, "QN")
            elif kind == "latch":
                chain.latches += 1
                net = self.output_net(instance, "Q")
            else:
                child = self.child_chains[instance.cell][element[1]]
                chain.blocks.append(instance.name)
                chain.flop_count += child.flop_count
                chain.latches += child.latches
                chain.inversions ^= child.inversions
                chain.errors += [f"{instance.name}: {error}" for error in child.errors]
                net = self.output_net(instance, child.scan_out) if child.scan_out else None
            if net is None:
                chain.errors.append(f"no output net after {instance.name}")
                return chain

    @staticmethod
    def describe(kind, element):
        if kind == "port":
            return element
        if kind == "block":
            return f"{element[0].name}.{element[1]}"
        return element.name


def trace_module(name, modules, cells, cache):
    if name in cache:
        return cache[name]
    module = modules[name]
    children = {}
    for instance in module.instances:
        child = modules.get(instance.cell)
        if child and "scan_in" in child.ports and instance.cell not in children:
            children[instance.cell] = trace_module(instance.cell, modules, cells, cache)
    tracer = Tracer(module, modules, cells, children)
    cache[name] = {bit: tracer.trace(bit) for bit in module.bits("scan_in")}
    return cache[name]


def flow_report(path):
    report = {}
    if path and Path(path).is_file():
        pattern = re.compile(r"chain\s+\d+\s+(\d+)\s+flops\s+(\d+)\s+lockup latches\s+(\S+)\s+to\s+(\S+)")
        for line in Path(path).read_text().splitlines():
            match = pattern.search(line)
            if match:
                report[match.group(3)] = (int(match.group(1)), int(match.group(2)), match.group(4))
    return report


# stimulus

def lfsr_bits(seed, count):
    state = seed & 0xFFFF or 1
    for _ in range(count):
        bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        yield state & 1


def pattern(chain, cycles):
    alternating = [(index + 1) % 2 for index in range(16)]
    signature = [int(bit) for bit in format(chain & 0xFF, "08b") + format(~chain & 0xFF, "08b")]
    walking = [int(index == chain % 32) for index in range(32)]
    bits = alternating + signature + walking
    return bits + list(lfsr_bits(0xACE1 ^ (chain * 0x9E37), cycles - len(bits)))


def tile_chains():
    text = Path(PACKAGE).read_text()
    return int(re.search(r"TILE_SCAN_CHAINS\s*=\s*(\d+)", text).group(1))


def chain_clocks(level, chains):
    if level != "tif_top":
        return [0] * chains
    per_tile = tile_chains()
    return [(chain // per_tile) // 2 if chain < 8 * per_tile else 0 for chain in range(chains)]


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["tif_tile", "tif_top"])
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the level's own first")
    parser.add_argument("--report", help="the flow's scan chain report, to compare against")
    parser.add_argument("--cells", required=True, help="kit cell models under the _L names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in args.netlist + [args.cells, BENCH]:
        if not Path(path).is_file():
            sys.exit(f"FAIL scan_shift {args.level}: missing {path}")
    start = time.monotonic()

    # trace
    cells = cell_directions(args.cells)
    modules = {}
    for path in args.netlist:
        modules.update(Parser(Path(path).read_text()).modules())
    if args.level not in modules:
        sys.exit(f"FAIL scan_shift {args.level}: no module {args.level} in {' '.join(args.netlist)}")
    chains = list(trace_module(args.level, modules, cells, {}).values())
    chains.sort(key=lambda chain: int(re.search(r"\[(\d+)\]", chain.scan_in).group(1)))

    # A chain that runs through a hardened block is held to that block's own trace, since the
    # level's flow report lists only the chains that it stitched.
    report = flow_report(args.report)
    if args.report and not report:
        sys.exit(f"FAIL scan_shift {args.level}: no chain lines in {args.report}")
    if not report:
        print(f"note: no flow report, so the lengths come from the trace alone")

    failed = set()
    lengths = []
    parities = []
    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'inversions':>10}  end")
    for index, chain in enumerate(chains):
        expected_out = f"scan_out[{index}]"
        if chain.scan_out not in (None, expected_out):
            chain.errors.append(f"ends at {chain.scan_out}, not {expected_out}")
        if chain.scan_in in report:
            flops, latches, scan_out = report[chain.scan_in]
            if (chain.flop_count, chain.latches) != (flops, latches) or chain.scan_out != scan_out:
                chain.errors.append(f"the flow reports {flops} flops and {latches} lockup latches to {scan_out}")
        elif report and not chain.blocks:
            chain.errors.append(f"{chain.scan_in} is missing from the flow report")
        length = report[chain.scan_in][0] if chain.scan_in in report else chain.flop_count
        lengths.append(length)
        parities.append(chain.inversions % 2 if not chain.errors else length % 2)
        print(f"{index:>5} {chain.flop_count:>6} {chain.latches:>7} {chain.inversions % 2:>10}  {chain.scan_out or '-'}")
        for error in chain.errors:
            print(f"FAIL scan_shift chain {index}: {error}")
            failed.add(index)

    # stimulus and expected scan_out, one line a shift cycle with chain 0 rightmost
    count = len(chains)
    cycles = max(lengths) + SIGNATURE_BITS + MARGIN
    stimulus = [pattern(index, cycles) for index in range(count)]
    expected = [["x"] * cycles for _ in range(count)]
    for index in range(count):
        for cycle in range(lengths[index], cycles):
            expected[index][cycle] = str(stimulus[index][cycle - lengths[index]] ^ parities[index])
    with open(out / "stimulus.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stimulus[index][cycle]) for index in reversed(range(count))) + "\n")
    with open(out / "expected.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(expected[index][cycle] for index in reversed(range(count))) + "\n")
    with open(out / "clocks.mem", "w") as handle:
        handle.write("\n".join(str(clock) for clock in chain_clocks(args.level, count)) + "\n")
    print(f"scan_shift {args.level}: {count} chains traced in {time.monotonic() - start:.1f} s, "
          f"{cycles} shift cycles")

    # simulate
    defines = ["-DLEVEL_TIF_TOP"] if args.level == "tif_top" else []
    compile_log = out / "compile.log"
    status = run([args.iverilog, "-g2012", *defines, "-s", BENCH_TOP, "-o", str(out / "sim.vvp"),
                  f"-P{BENCH_TOP}.CHAINS={count}", f"-P{BENCH_TOP}.CYCLES={cycles}",
                  BENCH, *args.netlist, args.cells], compile_log, TIMEOUT_S)
    messages = compile_log.read_text().splitlines()
    if status != 0:
        print("\n".join(messages[-20:]))
        sys.exit(f"FAIL scan_shift {args.level}: iverilog {'timed out' if status is None else f'exit {status}'}")
    notes, unknown = icarus_sorries(messages)
    for note in notes:
        print(f"note: iverilog: {note} (see {compile_log})")
    if unknown:
        print("\n".join(unknown[:10]))
        sys.exit(f"FAIL scan_shift {args.level}: iverilog cannot handle every construct")
    sim_log = out / "sim.log"
    status = run([args.vvp, "-n", str(out / "sim.vvp"), f"+stimulus={out / 'stimulus.mem'}",
                  f"+expected={out / 'expected.mem'}", f"+clocks={out / 'clocks.mem'}"], sim_log, TIMEOUT_S)
    elapsed = time.monotonic() - start

    lines = sim_log.read_text().splitlines()
    for line in lines:
        if line.startswith(("FAIL", "PASS", "note:")):
            print(line)
        match = re.match(r"FAIL scan_shift chain (\d+)", line)
        if match:
            failed.add(int(match.group(1)))
    bench_passed = status == 0 and any(line.startswith("PASS") for line in lines) \
        and not any(line.startswith("FAIL") for line in lines)
    if status is None:
        print(f"FAIL scan_shift {args.level}: vvp timed out after {TIMEOUT_S} s")
    elif not bench_passed and not any(line.startswith("FAIL") for line in lines):
        print("\n".join(lines[-20:]))
        print(f"FAIL scan_shift {args.level}: vvp exit {status} without a verdict")
    passed = bench_passed and not failed
    summary = "PASS" if passed else f"FAIL ({len(failed)} of {count} chains)" if failed else "FAIL"
    print(f"scan_shift {args.level}: {summary} in {elapsed:.1f} s, log {sim_log}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
