#!/usr/bin/env python3
# =============================================================================
# scan_sim.py  Scan chain flush of a stitched netlist
# =============================================================================
import argparse
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
SRAM_MODELS = sorted((ROOT / "tb" / "models").glob("fakeram*.v"))
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
CLAMP_CELL = re.compile(r"^(AND2|OR2)x")
BENCH_SIGNALS = {"clk", "cfg_clk", "rst_n", "cfg_rst_n", "scan_en", "test_mode",
                 "pwr_good", "pwr_en", "scan_in", "scan_out"}
SEED = 20261222


class CheckError(Exception):
    pass


# =============================================================================
# Netlist reading
# =============================================================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.plain = plain_name(name)
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def plain_name(text):
    """Name as the database spells it, without Verilog escapes."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return text


def bit_text(token):
    if token.startswith("\\"):
        return token + " "
    return token


def constant_bits(token):
    size, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        digits = format(int(digits, 16 if base == "h" else 10), "b")
    digits = digits.rjust(int(size), "0")[-int(size):]
    return [f"1'b{d}" for d in digits]


class Parser:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.at = 0

    def next(self):
        token = self.tokens[self.at]
        self.at += 1
        return token

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def expect(self, token):
        got = self.next()
        if got != token:
            raise CheckError(f"netlist: expected '{token}', found '{got}' at token {self.at}")

    def range(self):
        self.expect("[")
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def expression(self, module):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise CheckError(f"netlist: '{token}' in a concatenation")
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            low = high
            if self.peek() == ":":
                self.next()
                low = int(self.next())
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{token}[{i}]" for i in range(high, low + step, step)]
        if token in module.widths:
            msb, lsb = module.widths[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
        return [bit_text(token)]

    def module(self):
        module = Module(plain_name(self.next()))
        self.expect("(")
        while self.peek() != ")":
            token = self.next()
            if token != ",":
                module.ports.append(plain_name(token))
        self.expect(")")
        self.expect(";")
        while True:
            token = self.next()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = plain_name(self.next())
                    if width:
                        module.widths[name] = width
                    if token != "wire":
                        module.directions[name] = token
                    if self.next() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.expect("=")
                right = self.expression(module)
                self.expect(";")
                if len(left) != len(right):
                    raise CheckError(f"netlist: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                instance = Instance(token, self.next())
                self.expect("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.next()
                        continue
                    self.expect(".")
                    pin = self.next()
                    self.expect("(")
                    bits = [] if self.peek() == ")" else self.expression(module)
                    self.expect(")")
                    instance.pins[pin] = bits
                self.expect(")")
                self.expect(";")
                module.instances.append(instance)

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.next()
            if token != "module":
                raise CheckError(f"netlist: '{token}' outside a module")
            module = self.module()
            found[module.name] = module
        return found


def read_netlist(path):
    if not Path(path).is_file():
        raise CheckError(f"no netlist {path}")
    return Parser(Path(path).read_text()).modules()


def port_bits(module, port):
    if port in module.widths:
        msb, lsb = module.widths[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]
    return [port]


# =============================================================================
# Connectivity
# =============================================================================
class Graph:
    """Drivers and loads of every net bit of one module. passes gives the
    input pin and inversion of each buffer and inverter cell."""

    def __init__(self, module, directions, passes):
        self.module = module
        self.passes = passes
        self.driver = {}
        self.loads = {}
        self.instances = {i.plain: i for i in module.instances}
        for port, direction in module.directions.items():
            for bit in port_bits(module, port):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for left, right in module.assigns:
            self.driver[left] = ("assign", right)
            self.loads.setdefault(right, []).append(("assign", left))
        for instance in module.instances:
            pins = directions.get(instance.cell)
            if pins is None:
                raise CheckError(f"no pin directions for cell {instance.cell}")
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    direction = pins.get(pin)
                    if direction is None:
                        raise CheckError(f"{instance.cell} has no pin {pin}")
                    reference = (instance, pin, len(bits) - 1 - index)
                    if direction == "output":
                        self.driver[bit] = ("pin",) + reference
                    else:
                        self.loads.setdefault(bit, []).append(("pin",) + reference)

    def source(self, bit, through_clock_gates=False, passed=None):
        """The port or cell pin behind a net bit, through buffers, inverters
        and assigns, with the number of inversions on the way. The buffers
        and inverters met are added to passed."""
        inversions = 0
        for _ in range(10000):
            if bit.startswith("1'b"):
                return ("constant", bit), inversions
            driver = self.driver.get(bit)
            if driver is None:
                return ("undriven", bit), inversions
            if driver[0] == "port":
                return driver, inversions
            if driver[0] == "assign":
                bit = driver[1]
                continue
            instance = driver[1]
            through = self.passes.get(instance.cell)
            if through is not None:
                bits = instance.pins.get(through[0]) or []
                if not bits:
                    return ("undriven", f"{instance.plain}/{through[0]}"), inversions
                inversions += through[1]
                if passed is not None:
                    passed.append(instance)
                bit = bits[0]
                continue
            if through_clock_gates and CLOCK_GATE.match(instance.cell):
                bit = instance.pins["CLK"][0]
                continue
            return driver, inversions
        raise CheckError(f"net {bit} loops through buffers")


def describe(source):
    if source[0] == "pin":
        return f"{source[1].plain}/{source[2]}"
    return f"{source[0]} {source[1].strip()}"


# =============================================================================
# Chain reports
# =============================================================================
def read_chain_report(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no chain report {path}")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if fields[0] == "chain" and len(fields) == 5 and fields[3].isdigit() \
                and fields[4] in ("inverting", "non-inverting"):
            chains.append({"in": fields[1], "out": fields[2], "length": int(fields[3]),
                           "inverting": fields[4] == "inverting", "flops": []})
        elif line.startswith(" ") and len(fields) == 1 and chains:
            chains[-1]["flops"].append(re.sub(r"\\(.)", r"\1", fields[0]))
        else:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            raise CheckError(f"{path}: chain {chain['in']} states {chain['length']} flops and lists "
                             f"{len(chain['flops'])}")
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


# =============================================================================
# Structure against the report
# =============================================================================
def pin_bit(instance, pin):
    """The net bit on a pin; an open pin reads as an undriven net."""
    bits = instance.pins.get(pin) or [f"open {instance.plain}/{pin}"]
    return bits[0]


def clock_root(graph, instance, pin="CLK"):
    source, _ = graph.source(pin_bit(instance, pin), through_clock_gates=True)
    return source[1] if source[0] == "port" else describe(source)


def check_chain_structure(graph, chain):
    """Faults of one stitched chain: its flops and every link of its order."""
    faults = []
    flops = []
    for name in chain["flops"]:
        instance = graph.instances.get(name)
        if instance is None:
            faults.append(f"{name} is not in the netlist")
        elif not SCAN_FLOP.match(instance.cell):
            faults.append(f"{name} is a {instance.cell}, not a scan flop")
        else:
            flops.append(instance)
    if faults:
        return faults, [], 0

    inversions = 0
    passed = []
    previous = ("port", chain["in"])
    for flop in flops:
        source, flips = graph.source(pin_bit(flop, "SI"), passed=passed)
        inversions += flips
        if source[0] == "port" and previous[0] == "port":
            linked = source[1] == previous[1]
        else:
            linked = source[0] == "pin" and source[1] is previous[1] and source[2] == "QN"
        if not linked:
            faults.append(f"SI of {flop.plain} comes from {describe(source)}, not from "
                          f"{describe(previous) if previous[0] == 'port' else previous[1].plain + '/QN'}")
        enable, _ = graph.source(pin_bit(flop, "SE"))
        if enable[:2] != ("port", "scan_en"):
            faults.append(f"SE of {flop.plain} comes from {describe(enable)}")
        previous = ("pin", flop, "QN")
    source, flips = graph.source(chain["out"], passed=passed)
    inversions += flips
    chain["buffers"] = len(passed)
    if not (source[0] == "pin" and source[1] is flops[-1] and source[2] == "QN"):
        faults.append(f"{chain['out']} comes from {describe(source)}, not from {flops[-1].plain}/QN")
    if (len(flops) + inversions) % 2 != chain["inverting"]:
        faults.append(f"{len(flops)} flops and {inversions} inverters give the opposite polarity "
                      f"of the report")
    domains = [clock_root(graph, flop) for flop in flops]
    return faults, domains, inversions


def check_level_structure(graph, chains):
    """Per chain faults and clock domains, and the flops no chain holds."""
    results = []
    held = {}
    for chain in chains:
        faults, domains, _ = check_chain_structure(graph, chain)
        for name in chain["flops"]:
            if name in held:
                faults.append(f"{name} is also in the chain of {held[name]}")
            held[name] = chain["in"]
        if len(set(domains)) > 1:
            faults.append(f"flops on clocks {', '.join(sorted(set(domains)))}")
        results.append((faults, domains))
    loose = [i.plain for i in graph.module.instances if SCAN_FLOP.match(i.cell) and i.plain not in held]
    return results, loose


# =============================================================================
# Partition chains through the top
# =============================================================================
def partition_chain(graph, port_index, dec_chains):
    """The partition chain between scan_in[i] and scan_out[i] of the top,
    through the clamp on its output."""
    faults = []
    passed = []
    out_source, out_flips = graph.source(f"scan_out[{port_index}]", passed=passed)
    if out_source[0] != "pin" or not CLAMP_CELL.match(out_source[1].cell):
        return None, [f"scan_out[{port_index}] comes from {describe(out_source)}, not from a clamp"], None
    clamp = out_source[1]
    dec_source, dec_flips = graph.source(pin_bit(clamp, "A"), passed=passed)
    if dec_source[0] != "pin" or dec_source[1].cell != "wdb_dec" or dec_source[2] != "scan_out":
        return None, [f"clamp {clamp.plain} reads {describe(dec_source)}, not a partition scan output"], None
    partition, chain_index = dec_source[1], dec_source[3]
    scan_in = partition.pins["scan_in"]
    in_source, in_flips = graph.source(scan_in[len(scan_in) - 1 - chain_index], passed=passed)
    if in_source[:2] != ("port", f"scan_in[{port_index}]"):
        faults.append(f"{partition.plain}/scan_in[{chain_index}] comes from {describe(in_source)}")
    chain = dict(dec_chains[chain_index])
    inversions = out_flips + dec_flips + in_flips
    chain.update({"in": f"scan_in[{port_index}]", "out": f"scan_out[{port_index}]",
                  "inverting": (chain["length"] + inversions) % 2 == 1,
                  "buffers": chain.get("buffers", 0) + len(passed),
                  "partition": f"{partition.plain} chain {chain_index}"})
    if inversions:
        faults.append(f"{inversions} inverters between the partition and the top ports")
    return chain, faults, partition


# =============================================================================
# Stimulus and expected response
# =============================================================================
def stimulus(chains, count, domains):
    """Shift cycles as (clocks on, scan_in bits) and the segment bounds."""
    rng = random.Random(SEED)
    longest = max(c["length"] for c in chains)
    cycles = []
    segments = []

    def segment(name, clocks, length, pattern):
        start = len(cycles)
        for t in range(length):
            cycles.append((clocks, [pattern(t, c) for c in range(count)]))
        segments.append((name, clocks, start, len(cycles)))

    every = frozenset(domains)
    segment("alternating", every, longest + 8, lambda t, c: (t + c) & 1)
    segment("walking one", every, longest + count + 8, lambda t, c: int(t == c))
    segment("random", every, longest + 64, lambda t, c: rng.getrandbits(1))
    if len(domains) > 1:
        for domain in sorted(domains):
            own = max(c["length"] for c in chains if c["domain"] == domain)
            segment(f"{domain} alone", frozenset([domain]), own + 64, lambda t, c: rng.getrandbits(1))
    return cycles, segments


def expected_outputs(chain, index, cycles):
    """Expected scan_out bit before each cycle and after the last, or None
    while the chain still holds its unknown start state."""
    edges = []
    expected = []
    for clocks, bits in cycles + [(frozenset(), None)]:
        count = len(edges)
        if count >= chain["length"]:
            expected.append(edges[count - chain["length"]] ^ chain["inverting"])
        else:
            expected.append(None)
        if chain["domain"] in clocks:
            edges.append(bits[index])
    return expected


def diagnose(index, cycles, segments, observed):
    """The delay and polarity that the output follows in the random
    segment, for a failing chain."""
    _, _, start, end = next(s for s in segments if s[0] == "random")
    window_start = max(start, end - 256)
    inputs = "".join(str(cycles[t][1][index]) for t in range(end))
    seen = "".join(str(observed[t]) for t in range(window_start, end))
    for delay in range(1, window_start + 1):
        past = inputs[window_start - delay:end - delay]
        if past == seen:
            return f"output follows scan_in after {delay} cycles, non-inverting"
        if past.translate(str.maketrans("01", "10")) == seen:
            return f"output follows scan_in after {delay} cycles, inverting"
    return "output follows scan_in at no delay"


# =============================================================================
# Simulation
# =============================================================================
def write_netlist(odb, netlist, threads):
    if not Path(odb).is_file():
        raise CheckError(f"no database {odb}")
    environment = dict(os.environ, SCAN_ODB=str(odb), SCAN_NETLIST=str(netlist))
    run = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", str(threads),
                          str(HERE / "write_netlist.tcl")],
                         env=environment, capture_output=True, text=True)
    if run.returncode != 0 or not Path(netlist).is_file():
        raise CheckError(f"openroad could not write {netlist}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")


def sram_directions():
    directions = {}
    for path in SRAM_MODELS:
        text = path.read_text()
        name = re.search(r"^module\s+(\w+)", text, re.M).group(1)
        pins = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);",
                                           text, re.M):
            for pin in names.split(","):
                pins[pin.strip()] = direction
        directions[name] = pins
    return directions


def dut_include(module, clamps):
    lines = [f"{module.name} dut ("]
    connections = []
    for port in module.ports:
        if port in BENCH_SIGNALS:
            connections.append(f"  .{port} ({port})")
        elif module.directions[port] == "input":
            connections.append(f"  .{port} ('0)")
        else:
            connections.append(f"  .{port} ()")
    lines.append(",\n".join(connections))
    lines.append(");")
    lines.append("")

    def reference(bit):
        return bit if bit.startswith("1'b") else f"dut.{bit}"

    for index, (cell, control, data, output) in enumerate(clamps):
        level = "1'b0" if cell.startswith("OR") else "1'b1"
        lines.append(f"assign clamp_open[{index}] = ({reference(control)} == {level}) && "
                     f"({reference(output)} == {reference(data)});")
    lines.append(f"assign clamp_open[{len(clamps)}] = 1'b1;")
    return "\n".join(lines) + "\n"


def verilate(work, sources, threads, log, blocks=()):
    """Build the bench, unless the same inputs built it before. Each module
    in blocks is verilated once on its own, however often it is placed."""
    options = []
    if blocks:
        config = work / "blocks.vlt"
        config.write_text("`verilator_config\n" + "".join(f'hier_block -module "{b}"\n' for b in blocks))
        options = ["--hierarchical", str(config)]

    # Verilator's hierarchical makefile names a block's two outputs (its
    # wrapper and its makefile) in one ordinary rule, so a parallel make can
    # verilate the block twice at once; the second run rewrote the first
    # one's files while they compiled ("'Vwdb_dec' does not name a type").
    # The hierarchical build therefore runs its make one job at a time.
    build_jobs = 1 if blocks else threads
    # The bench runs for seconds, so the C++ is compiled without optimization
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--build-jobs", str(build_jobs),
               "--top-module", "scan_tb", "-Mdir", str(work / "obj"), "-o", "scan_sim",
               f"-I{work}", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "-Wno-LATCH", "-Wno-COMBDLY",
               "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O0"] + options \
        + [str(HERE / "scan_tb.sv")] + [str(s) for s in sources]

    # Rebuild only on new inputs
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    digest = hashlib.sha256((version + " ".join(command)).encode())
    for source in [HERE / "scan_tb.sv", work / "scan_sizes.svh", work / "scan_dut.svh"] + list(sources):
        digest.update(Path(source).read_bytes())
    stamp = work / "obj" / "inputs.sha256"
    binary = work / "obj" / "scan_sim"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"bench: reusing {binary}")
        return binary
    shutil.rmtree(work / "obj", ignore_errors=True)
    started = time.time()
    with open(log, "w") as out:
        run = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not binary.is_file():
        raise CheckError(f"verilator failed, see {log}:\n" + "".join(Path(log).read_text().splitlines(True)[-20:]))
    stamp.write_text(digest.hexdigest())
    print(f"bench: built in {time.time() - started:.0f} s")
    return binary


def simulate(binary, work, cycles, count, log, plusargs):
    stimulus_file = work / "stimulus.hex"
    response_file = work / "response.txt"
    domain_bits = {"clk": count, "cfg_clk": count + 1}
    with open(stimulus_file, "w") as out:
        for clocks, bits in cycles:
            value = sum(bit << i for i, bit in enumerate(bits))
            for domain in clocks:
                value |= 1 << domain_bits[domain]
            out.write(f"{value:x}\n")
    response_file.unlink(missing_ok=True)
    started = time.time()
    with open(log, "w") as out:
        run = subprocess.run([str(binary), f"+stimulus={stimulus_file}", f"+response={response_file}",
                              "+verilator+rand+reset+2", f"+verilator+seed+{SEED % 100000}"] + plusargs,
                             stdout=out, stderr=subprocess.STDOUT, timeout=1800)
    if run.returncode != 0 or not response_file.is_file():
        raise CheckError(f"simulation failed, see {log}")
    print(f"simulation: {len(cycles)} shift cycles in {time.time() - started:.0f} s")

    samples = []
    notes = []
    summary = None
    for line in response_file.read_text().splitlines():
        fields = line.split()
        if line.startswith("power drops"):
            summary = [int(v) for v in re.findall(r"\d+", line)]
        elif len(fields) == 3 and re.fullmatch(r"[0-9a-fA-Fx]+", fields[0]):
            if "x" in fields[0].lower():
                raise CheckError(f"unknown scan_out in response: {line}")
            value = int(fields[0], 16)
            samples.append(([(value >> i) & 1 for i in range(count)], fields[1] == "1", fields[2] == "1"))
        elif line.startswith("after edge"):
            notes.append(line)
        else:
            raise CheckError(f"unparsed response line '{line}'")
    if summary is None or summary[2] != len(cycles) or len(samples) != len(cycles) + 1:
        raise CheckError(f"response holds {len(samples)} samples for {len(cycles)} cycles")
    return samples, notes, summary


# =============================================================================
# Levels
# =============================================================================
class Level:
    """Chains of one level with their expected length, polarity and clock,
    the structural faults of each, and the clamp cells to watch."""

    def __init__(self, args, netlists):
        modules = {}
        for path in netlists:
            modules.update(read_netlist(path))
        self.top = modules.get(args.level)
        if self.top is None:
            raise CheckError(f"netlist has no module {args.level}")

        # Kit cells; those with no pin connected anywhere are physical only
        kit_cells = set()
        connected = set()
        for module in modules.values():
            for instance in module.instances:
                if instance.cell in modules or instance.cell.startswith("fakeram"):
                    continue
                kit_cells.add(instance.cell)
                if any(instance.pins.values()):
                    connected.add(instance.cell)
        self.library = cell_models.read_library(kit_cells, args.lib_dir, kit_cells - connected)
        passes = {name: cell_models.pass_through(cell) for name, cell in self.library.items()}
        passes = {name: through for name, through in passes.items() if through is not None}
        directions = {name: cell_models.pin_directions(cell) for name, cell in self.library.items()}
        directions.update(sram_directions())
        for module in modules.values():
            directions[module.name] = module.directions

        self.faults = []
        self.unchained = []
        self.clamps = []
        dec_chains = None
        if "wdb_dec" in modules:
            dec_graph = Graph(modules["wdb_dec"], directions, passes)
            dec_chains = read_chain_report(args.dec_chains if args.level == "wdb" else args.chains[0])
            self.check_reported(dec_graph, dec_chains, "partition")
            ports = sorted(port_bits(modules["wdb_dec"], "scan_in"), key=lambda b: int(b[8:-1]))
            if [c["in"] for c in dec_chains] != ports:
                self.faults.append("the partition report does not give each scan_in bit one chain, in order")

        self.graph = Graph(self.top, directions, passes)
        if "scan_in" not in self.top.directions or "scan_out" not in self.top.directions:
            raise CheckError(f"{self.top.name} has no scan_in or scan_out port")
        count = len(port_bits(self.top, "scan_in"))
        if count == 0 or count != len(port_bits(self.top, "scan_out")):
            raise CheckError(f"{self.top.name} has {count} scan inputs for "
                             f"{len(port_bits(self.top, 'scan_out'))} scan outputs")
        if args.level == "wdb_dec":
            self.chains = dec_chains
        else:
            own = []
            for report in args.chains:
                own += read_chain_report(report)
            self.check_reported(self.graph, own, "top")
            self.chains = self.top_chains(own, dec_chains, count)
            self.find_clamps(directions)
            if "pwr_en" not in self.top.directions:
                self.faults.append("the top has no pwr_en port")

        for index, chain in enumerate(self.chains):
            if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
                chain["faults"].append(f"the report pairs {chain['in']} with {chain['out']}")
        if all(c["length"] == 0 for c in self.chains):
            raise CheckError("no chains to check")

    def check_reported(self, graph, chains, where):
        results, loose = check_level_structure(graph, chains)
        for chain, (faults, domains) in zip(chains, results):
            chain["faults"] = faults
            chain["graph"] = graph
            # A chain across clocks is shifted on the clock of most of its flops
            chain["domain"] = max(set(domains), key=domains.count) if domains else "none"
        if loose:
            self.faults.append(f"{len(loose)} {where} scan flops in no chain, first {loose[0]}")
        plain = [i.plain for i in graph.module.instances
                 if cell_models.is_sequential(self.library.get(i.cell)) and not SCAN_FLOP.match(i.cell)
                 and not CLOCK_GATE.match(i.cell)]
        self.unchained.append((where, plain))

    def top_chains(self, own, dec_chains, count):
        by_port = {c["in"]: c for c in own}
        chains = []
        used = set()
        for index in range(count):
            port = f"scan_in[{index}]"
            if port in by_port:
                chains.append(by_port.pop(port))
                continue
            chain, faults, partition = partition_chain(self.graph, index, dec_chains)
            if chain is None:
                chains.append({"in": port, "out": f"scan_out[{index}]", "length": 0, "inverting": False,
                               "flops": [], "faults": faults, "domain": "none"})
                continue
            if chain["partition"] in used:
                faults.append(f"{chain['partition']} also ends at another port")
            used.add(chain["partition"])
            root = clock_root(self.graph, partition, "clk")
            if root != "clk":
                faults.append(f"the partition clock comes from {root}")
            chain["faults"] = chain["faults"] + faults
            chain["domain"] = root
            chains.append(chain)
        if by_port:
            self.faults.append(f"report chains on ports that the top lacks: {', '.join(by_port)}")
        return chains

    def find_clamps(self, directions):
        """Every load of a partition output must be the data input of an
        AND or OR clamp."""
        for instance in self.top.instances:
            if instance.cell != "wdb_dec":
                continue
            for pin, bits in instance.pins.items():
                if directions["wdb_dec"].get(pin) != "output":
                    continue
                for bit in bits:
                    for load in self.graph.loads.get(bit, []):
                        if load[0] != "pin" or not CLAMP_CELL.match(load[1].cell) or load[2] != "A":
                            self.faults.append(f"{instance.plain}/{pin} drives {describe(load)}, "
                                               f"not the A input of a clamp")
                            continue
                        clamp = load[1]
                        self.clamps.append((clamp.cell, clamp.pins["B"][0], clamp.pins["A"][0],
                                            clamp.pins["Y"][0]))
        if not self.clamps:
            self.faults.append("no clamp cells on the partition outputs")


class Mutation:
    """Copy of a netlist with chain links or flop clocks changed."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.text = Path(netlist).read_text()

    def block(self, name):
        escaped = "\\" + name if re.search(r"\W", name) else name
        match = re.search(r"^ \w+ " + re.escape(escaped) + r" +\(.*?\);", self.text, re.M | re.S)
        if not match:
            raise CheckError(f"self-test: {name} not found in {self.netlist}")
        return match

    def connect(self, name, pin, net):
        target = self.block(name)
        changed = re.sub(r"\." + pin + r"\([^)]*\)", lambda _: f".{pin}({net})", target.group(0))
        self.text = self.text[:target.start()] + changed + self.text[target.end():]

    def skip(self, chain):
        """The successor of the middle flop takes its SI from the flop before."""
        flops = chain["flops"]
        middle = len(flops) // 2
        qn = re.search(r"\.QN\(([^)]*)\)", self.block(flops[middle - 1]).group(0)).group(1)
        self.connect(flops[middle + 1], "SI", qn)
        return flops[middle]

    def reclock(self, chain, clock):
        flop = chain["flops"][len(chain["flops"]) // 2]
        self.connect(flop, "CLK", clock)
        return flop

    def write(self, path):
        Path(path).write_text(self.text)


# =============================================================================
# Check
# =============================================================================
def run_check(args, netlists, work, swap=None, test_mode_off=False):
    """Print one line a chain and the control results; return the verdict
    with the faults of each chain."""
    level = Level(args, netlists)
    chains = level.chains
    if swap is not None:
        flops = chains[swap]["flops"]
        middle = len(flops) // 2
        flops[middle], flops[middle + 1] = flops[middle + 1], flops[middle]
        print(f"self-test: the order of {chains[swap]['out']} lists {flops[middle]} and "
              f"{flops[middle + 1]} swapped")
        chains[swap]["faults"] = check_chain_structure(chains[swap]["graph"], chains[swap])[0]
    if test_mode_off:
        print("self-test: test_mode held low through the shift")

    cell_models.write_models(level.library, work / "cells.v",
                             "// Generated by tests/scan/cell_models.py from the kit's Liberty; do not edit")
    domains = {c["domain"] for c in chains if c["length"] > 0} & {"clk", "cfg_clk"}
    if not domains:
        for chain in chains:
            print(f"{chain['out']}: {'; '.join(chain['faults'][:3]) or 'no clock'}")
        raise CheckError("no chain is clocked from clk or cfg_clk")
    cycles, segments = stimulus([c for c in chains if c["domain"] in domains], len(chains), domains)
    (work / "scan_sizes.svh").write_text(
        "// Generated by tests/scan/scan_sim.py; do not edit\n"
        f"localparam int CHAINS      = {len(chains)};\n"
        f"localparam int CLAMPS      = {len(level.clamps)};\n"
        f"localparam int CYCLES      = {len(cycles)};\n"
        f"localparam bit CHECK_POWER = 1'b{int(args.level == 'wdb')};\n")
    (work / "scan_dut.svh").write_text("// Generated by tests/scan/scan_sim.py; do not edit\n"
                                       + dut_include(level.top, level.clamps))
    sources = [work / "cells.v"] + SRAM_MODELS + [Path(n) for n in netlists]
    blocks = ["wdb_dec"] if args.level == "wdb" else []
    binary = verilate(work, sources, args.threads, work / "verilator.log", blocks)
    plusargs = ["+test_mode_off"] if test_mode_off else []
    samples, notes, summary = simulate(binary, work, cycles, len(chains), work / "simulation.log", plusargs)

    # Chains
    print()
    print(f"{'chain':<13} {'length':>6} {'buffers':>7}  {'polarity':<13} {'clock':<8} {'checked':>7}  result")
    results = []
    for index, chain in enumerate(chains):
        observed = [s[0][index] for s in samples]
        faults = list(chain["faults"])
        checked = 0
        if chain["length"] > 0 and chain["domain"] in domains:
            expected = expected_outputs(chain, index, cycles)
            mismatches = [t for t, e in enumerate(expected) if e is not None and e != observed[t]]
            checked = sum(e is not None for e in expected)
            if checked < len(cycles) // 2:
                faults.append(f"only {checked} of {len(cycles)} cycles checked")
            if mismatches:
                segment = next(s[0] for s in segments if s[2] <= mismatches[0] <= s[3])
                faults.append(f"{len(mismatches)} wrong bits at scan_out, first in cycle {mismatches[0]} "
                              f"({segment}); with every clock running, "
                              + diagnose(index, cycles, segments, observed))
        else:
            faults.append("not simulated")
        results.append(faults)
        polarity = "inverting" if chain["inverting"] else "non-inverting"
        print(f"{chain['out']:<13} {chain['length']:>6} {chain.get('buffers', 0):>7}  {polarity:<13} "
              f"{chain['domain']:<8} {checked:>7}  "
              f"{'FAIL' if faults else 'PASS'}{'  ' + chain['partition'] if 'partition' in chain else ''}")
        for fault in faults[:6]:
            print(f"    {fault}")
        if len(faults) > 6:
            print(f"    ... {len(faults) - 6} more")

    # Rail request and clamps
    verdict = {"chains": results, "power": True, "clamps": True}
    if args.level == "wdb":
        low = sum(not s[1] for s in samples)
        shut = sum(not s[2] for s in samples)
        verdict["power"] = low == 0 and summary[0] == 0 and not any("pwr_en 0" in n for n in notes)
        verdict["clamps"] = shut == 0 and summary[1] == 0 and not any("clamps 0" in n for n in notes)
        print()
        print(f"pwr_en  {'PASS' if verdict['power'] else 'FAIL'}: low in {low} of {len(samples)} samples, "
              f"{summary[0]} falling edges")
        print(f"clamps  {'PASS' if verdict['clamps'] else 'FAIL'}: {len(level.clamps)} clamp cells, "
              f"shut or not passing in {shut} samples, {summary[1]} changes to shut")
        for note in notes[:5]:
            print(f"    {note}")

    # Flops outside the chains
    print()
    for where, flops in level.unchained:
        groups = {}
        for name in flops:
            group = re.split(r"[./]", name)[0]
            groups[group] = groups.get(group, 0) + 1
        listing = ", ".join(f"{g} {n}" for g, n in sorted(groups.items()))
        print(f"{where}: {len(flops)} flops outside the chains{': ' + listing if listing else ''}")
    for fault in level.faults:
        print(f"FAIL {fault}")

    passed = sum(not f for f in results)
    verdict["good"] = passed == len(chains) and verdict["power"] and verdict["clamps"] and not level.faults
    print()
    print(f"{level.top.name}: {passed} of {len(chains)} chains pass, {len(cycles)} shift cycles "
          f"at 10 ns: {'PASS' if verdict['good'] else 'FAIL'}")
    return verdict


def selftest(args, netlists, work):
    """Skip a flop of one chain in a copy of the netlist and, at the top,
    clock a flop of another chain from cfg_clk. Then swap two flops in the
    chain order, and at the top hold test_mode low. Each must fail, and only
    where it was made."""
    chains = Level(args, netlists).chains
    own = [i for i, c in enumerate(chains) if "partition" not in c and c["domain"] == "clk"]
    if len(own) < 2:
        raise CheckError("self-test: the level has fewer than two clk chains of its own")
    victim = own[1]
    crossed = own[2] if len(own) > 2 and args.level == "wdb" else None

    def only(verdict, expected):
        return not verdict["good"] and all(
            all(any(fault in f for f in verdict["chains"][i]) for fault in expected.get(i, []))
            and bool(verdict["chains"][i]) == (i in expected)
            for i in range(len(chains)))

    mutation = Mutation(netlists[-1])
    skipped = mutation.skip(chains[victim])
    print(f"self-test: {chains[victim]['out']} skips {skipped}")
    expected = {victim: ["SI of", "wrong bits"]}
    if crossed is not None:
        moved = mutation.reclock(chains[crossed], "cfg_clk")
        print(f"self-test: {moved} of {chains[crossed]['out']} is clocked from cfg_clk")
        expected[crossed] = ["flops on clocks cfg_clk, clk", "(clk alone)"]
    broken = work / "broken" / f"{Path(netlists[-1]).stem}_broken.v"
    mutation.write(broken)
    verdict = run_check(args, netlists[:-1] + [broken], work / "broken")
    found = {"broken chain": only(verdict, expected)}
    print()

    verdict = run_check(args, netlists, work / "sim", swap=victim)
    found["swapped order"] = only(verdict, {victim: ["SI of"]})
    print()

    if args.level == "wdb":
        verdict = run_check(args, netlists, work / "sim", test_mode_off=True)
        found["test_mode low"] = not verdict["good"] and not verdict["power"] and not verdict["clamps"]
        print()

    print("self-test: " + ", ".join(f"{case} {'found' if hit else 'MISSED'}" for case, hit in found.items()))
    return all(found.values())


def main():
    parser = argparse.ArgumentParser(description="Scan chain flush of a stitched netlist")
    parser.add_argument("--level", choices=("wdb_dec", "wdb"), required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", nargs="+", required=True)
    parser.add_argument("--dec-odb")
    parser.add_argument("--dec-chains")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib-dir", default=os.environ.get(
        "SCAN_LIB_DIR", "/opt/orfs/flow/platforms/asap7/lib/NLDM"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    work = Path(args.work)
    started = time.time()
    try:
        for sub in ("sim", "broken"):
            (work / sub).mkdir(parents=True, exist_ok=True)
        netlists = []
        if args.level == "wdb":
            if not args.dec_odb or not args.dec_chains:
                raise CheckError("the top needs --dec-odb and --dec-chains")
            write_netlist(args.dec_odb, work / "wdb_dec.v", args.threads)
            netlists.append(work / "wdb_dec.v")
        elif len(args.chains) != 1:
            raise CheckError("the partition has one chain report")
        write_netlist(args.odb, work / f"{args.level}.v", args.threads)
        netlists.append(work / f"{args.level}.v")

        if args.selftest:
            ok = selftest(args, netlists, work)
            print(f"self-test: {'PASS' if ok else 'FAIL'}")
        else:
            ok = run_check(args, netlists, work / "sim")["good"]
    except (CheckError, cell_models.ModelError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {error}")
        ok = False
    print(f"time {time.time() - started:.0f} s")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
