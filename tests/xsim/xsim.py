#!/usr/bin/env python3
# =============================================================================
# xsim.py  Icarus four-state runs on the gate netlists
# =============================================================================
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
KIT_COMBINATIONAL = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
                     "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
OWN_CELLS = HERE / "cells.v"
MACRO_MODELS = sorted((ROOT / "tb" / "models").glob("*.v"))
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
BENCHES = {"reset": HERE / "reset_tb.sv", "power": HERE / "power_tb.sv"}

# The reset run starts every flop unknown. The power run starts them at random
# levels, so that its unknowns come from the partitions and the SRAMs alone.
DEFAULT_INIT = {"reset": "unknown", "power": "random"}


class RunError(Exception):
    pass


# =============================================================================
# Cell models
# =============================================================================
def model_files():
    kit = [nl.KIT_MODELS / name for name in KIT_COMBINATIONAL]
    missing = [str(path) for path in kit + [OWN_CELLS] + MACRO_MODELS if not path.is_file()]
    if missing:
        raise RunError("missing model files: " + ", ".join(missing))
    return kit


def write_vt_wrappers(masters, kit, out):
    """Threshold-voltage variants as thin wrappers of the RVT model, since the
    kit ships Verilog models for RVT cells only."""
    directions = nl.read_directions(kit + [OWN_CELLS])
    macros = nl.read_directions(MACRO_MODELS)
    lines = ["// Written by tests/xsim/xsim.py: LVT and SLVT cells as wrappers of the RVT models",
             "`timescale 1ns/1ps"]
    missing = []
    for master in sorted(masters):
        if master in macros or PHYSICAL.match(master):
            continue
        base = nl.kit_name(master)
        if base not in directions:
            missing.append(master)
            continue
        if master == base:
            continue
        ports = list(directions[base])
        declarations = " ".join(f"{kind} {port};" for port, (kind, _) in directions[base].items())
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"module {master} ({', '.join(ports)}); {declarations} "
                     f"{base} u_cell ({connections}); endmodule")
    if missing:
        raise RunError("no model for cells: " + ", ".join(missing))
    physical = sorted(m for m in masters if PHYSICAL.match(m))
    for master in physical:
        lines.append(f"module {master}; endmodule")
    out.write_text("\n".join(lines) + "\n")


# =============================================================================
# Netlists
# =============================================================================
def leaf_directions(kit, partition_module=None):
    directions = nl.read_directions(kit + [OWN_CELLS] + MACRO_MODELS)
    if partition_module is not None:
        directions["wdb_dec"] = {p: (partition_module.directions[p], partition_module.ranges.get(p))
                                 for p in partition_module.ports}
    return directions


INSTANCE_NAMES = {}


def instance_names(modules, module):
    key = (id(modules), module)
    if key not in INSTANCE_NAMES:
        INSTANCE_NAMES[key] = {inst.name: inst.master for inst in modules[module].instances}
    return INSTANCE_NAMES[key]


def verilog_path(path, modules, root):
    """A flat instance path as a Verilog hierarchical name.

    A flat netlist's instance names hold the hierarchy's slashes themselves,
    so each step takes the longest run of path parts that names an instance
    of the module it stands in.
    """
    parts = path.split("/")
    module = root
    names = []
    start = 0
    while start < len(parts):
        instances = instance_names(modules, module) if module else {}
        for end in range(len(parts), start, -1):
            name = "/".join(parts[start:end])
            if name in instances:
                break
        else:
            raise RunError(f"no instance {path} below {root}")
        names.append(name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} ")
        module = instances[name] if instances[name] in modules else None
        start = end
    return ".".join(names)


def top_probes(design):
    """Every flop of the top, as instance names for the bench."""
    flops = sorted(name for name, master in design.leaves.items() if FLOP.match(master))
    if not flops:
        raise RunError("no flops found in the top netlist")
    return flops


def partition_outputs(design):
    partitions = sorted(name for name, master in design.leaves.items() if master == "wdb_dec")
    if not partitions:
        raise RunError("no wdb_dec instance in the top netlist")
    ports = design.leaf_ports("wdb_dec")
    outputs = [(port, width) for port, (kind, width) in ports.items() if kind == "output"]
    return partitions, outputs


def partition_memories(modules):
    """Paths inside a partition of every SRAM model instance."""
    found = []

    def walk(module, path):
        for inst in module.instances:
            name = f"{path}/{inst.name}" if path else inst.name
            if inst.master in modules:
                walk(modules[inst.master], name)
            elif inst.master.startswith("fakeram"):
                found.append((name, inst.master))
    walk(modules["wdb_dec"], "")
    return found


def clamp_cells(design, partitions, outputs):
    """The clamp behind every partition output bit, with its clamp value."""
    clamps = []
    for inst in partitions:
        for port, width in outputs:
            for key in design.port_bits(port, width, ("pin", inst)):
                _, loads = design.drivers_and_loads(key)
                cells = [load[1] for load in loads if load[0] == "pin"]
                if len(cells) != 1:
                    raise RunError(f"{inst}/{port}: no single clamp cell, run the clamp proof")
                master = design.leaves[cells[0]]
                output = [p for p, (d, _) in design.leaf_ports(master).items() if d == "output"][0]
                clamps.append((cells[0], output, "1" if master.startswith("OR") else "0"))
    return clamps


def master_memories(design):
    found = {}
    for name, master in design.leaves.items():
        for index in (0, 1):
            if master == "fakeram_256x64" and f"master{index}" in name:
                found[index] = name
    if sorted(found) != [0, 1]:
        raise RunError("master codebook SRAMs not found in the top netlist")
    return found


def reset_branches(dec_design, dec_modules):
    """Every reset branch register of the partition as (name, path, pin,
    inverted). A register is found as a flop instance of its RTL name, with
    the suffix that synthesis adds, or else as a net of that name."""
    module = dec_modules["wdb_dec"]
    width = module.ranges.get("lane_busy")
    lanes = 1 if width is None else abs(width[0] - width[1]) + 1
    names = [f"g_lane_reset[{lane}].branch_q" for lane in range(lanes)] + ["pack_rst_n", "port_rst_n"]
    found = []
    missing = []
    for name in names:
        pattern = re.compile(re.escape(name) + r"(\$.*)?")
        flops = [path for path, master in dec_design.leaves.items()
                 if FLOP.match(master) and pattern.fullmatch(path.replace("\\", ""))]
        if len(flops) > 1:
            raise RunError(f"reset register {name} matches {len(flops)} flops: {', '.join(flops)}")
        if flops:
            ports = dec_design.leaf_ports(dec_design.leaves[flops[0]])
            outputs = [pin for pin, (kind, _) in ports.items() if kind == "output"]
            if outputs not in (["Q"], ["QN"]):
                raise RunError(f"reset register {name}: flop {flops[0]} has outputs {outputs}")
            found.append((name, flops[0], outputs[0], outputs[0] == "QN"))
        elif name in module.ranges and module.ranges[name] is None:
            found.append((name, None, name, False))
        else:
            missing.append(name)
    if missing:
        raise RunError("reset registers not found in the partition netlist: " + ", ".join(missing))
    return found


def write_probes(out, design, dec_modules, dec_design):
    def top_path(path):
        return verilog_path(path, design.modules, "wdb")

    def dec_path(path):
        return verilog_path(path, dec_modules, "wdb_dec")

    flops = top_probes(design)
    partitions, outputs = partition_outputs(design)
    clamps = clamp_cells(design, partitions, outputs)
    memories = partition_memories(dec_modules)
    masters = master_memories(design)
    branches = reset_branches(dec_design, dec_modules)
    if not memories:
        raise RunError("no SRAM instance found in the partition netlist")
    lines = ["// Written by tests/xsim/xsim.py from the netlists of this run"]

    # Top flop outputs
    refs = []
    for name in flops:
        pins = design.leaf_ports(design.leaves[name])
        output = [pin for pin, (kind, _) in pins.items() if kind == "output"][0]
        refs.append(f"dut.{top_path(name)}.{output}")
    labels = [name.replace("\\", "") for name in flops]
    lines.append(f"localparam int TOP_FLOPS = {len(flops)};")
    lines.append("function automatic logic [TOP_FLOPS-1:0] top_unknown();")
    lines.append("  logic [TOP_FLOPS-1:0] unknown;")
    for index, ref in enumerate(refs):
        lines.append(f"  unknown[{index}] = {ref} !== 1'b0 && {ref} !== 1'b1;")
    lines.append("  return unknown;")
    lines.append("endfunction")
    lines.append("function automatic void report_unknown(input logic [TOP_FLOPS-1:0] unknown);")
    for index, label in enumerate(labels):
        lines.append(f"  if (unknown[{index}]) $display(\"  unknown flop {label}\");")
    lines.append("endfunction")
    lines.append("function automatic int top_flops_unknown(input bit report);")
    lines.append("  logic [TOP_FLOPS-1:0] unknown;")
    lines.append("  unknown = top_unknown();")
    lines.append("  if (report) report_unknown(unknown);")
    lines.append("  return $countones(unknown);")
    lines.append("endfunction")

    # Partition outputs forced unknown and released
    bits = sum(1 if width is None else abs(width[0] - width[1]) + 1 for _, width in outputs)
    lines.append(f"localparam int PARTITION_OUTPUTS = {bits * len(partitions)};")
    for action in ("force", "release"):
        lines.append(f"task automatic partition_outputs_{action}();")
        for inst in partitions:
            for port, width in outputs:
                ref = f"dut.{top_path(inst)}.{port}"
                if action == "force":
                    size = 1 if width is None else abs(width[0] - width[1]) + 1
                    lines.append(f"  force {ref} = {{{size}{{1'bx}}}};")
                else:
                    lines.append(f"  release {ref};")
        lines.append("endtask")

    # Clamp outputs against their clamp values
    lines.append(f"localparam int CLAMPS = {len(clamps)};")
    lines.append("function automatic int clamp_outputs_wrong(input bit report);")
    lines.append("  int count;")
    lines.append("  count = 0;")
    for cell, pin, value in clamps:
        ref = f"dut.{top_path(cell)}.{pin}"
        label = cell.replace("\\", "")
        lines.append(f"  if ({ref} !== 1'b{value}) begin count++; "
                     f"if (report) $display(\"  clamp {label} output %b\", {ref}); end")
    lines.append("  return count;")
    lines.append("endfunction")

    # Partition SRAM contents lost with the rail
    lines.append(f"localparam int PARTITION_MEMORIES = {len(memories) * len(partitions)};")
    lines.append("task automatic partition_memories_lost();")
    for inst in partitions:
        for path, master in memories:
            ref = f"dut.{top_path(inst)}.{dec_path(path)}"
            lines.append(f"  for (int a = 0; a < 256; a++) {ref}.mem[a] = 'x;")
            lines.append(f"  {ref}.rd_out = 'x;")
    lines.append("endtask")

    # Reset branch registers, high while out of reset
    lines.append(f"localparam int RESET_BRANCHES = {len(branches) * len(partitions)};")
    lines.append("function automatic logic [RESET_BRANCHES-1:0] reset_branch_levels();")
    lines.append("  logic [RESET_BRANCHES-1:0] level;")
    labels = []
    for inst in partitions:
        instance = inst.replace("\\", "")
        for name, path, pin, inverted in branches:
            inner = nl.verilog_name(pin) if path is None else f"{dec_path(path)}.{pin}"
            ref = f"dut.{top_path(inst)}.{inner}"
            lines.append(f"  level[{len(labels)}] = {'~' if inverted else ''}{ref};")
            labels.append(f"{instance} {name}")
    lines.append("  return level;")
    lines.append("endfunction")
    lines.append("function automatic string reset_branch_label(input int index);")
    lines.append("  case (index)")
    for index, label in enumerate(labels):
        lines.append(f"    {index}: return \"{label}\";")
    lines.append("    default: return \"\";")
    lines.append("  endcase")
    lines.append("endfunction")

    # Master codebook words
    lines.append("task automatic master_write(input int addr, input logic [63:0] word);")
    lines.append(f"  if (addr < 256) dut.{top_path(masters[0])}.mem[addr] = word;")
    lines.append(f"  else dut.{top_path(masters[1])}.mem[addr - 256] = word;")
    lines.append("endtask")
    out.write_text("\n".join(lines) + "\n")
    return (len(flops), bits * len(partitions), len(memories) * len(partitions),
            len(branches) * len(partitions))


# =============================================================================
# Run
# =============================================================================
def run(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in (args.netlist, args.partition):
        if not Path(path).is_file():
            raise RunError(f"missing netlist {path}")
    bench = BENCHES[args.bench]
    if args.bench == "power" and (args.case is None or not (Path(args.case) / "meta.hex").is_file()):
        raise RunError(f"missing case folder {args.case}")
    kit = model_files()

    started = time.time()
    dec_modules = nl.read_modules(args.partition)
    if "wdb_dec" not in dec_modules:
        raise RunError(f"{args.partition} holds no module wdb_dec")
    top_modules = nl.read_modules(args.netlist)
    directions = leaf_directions(kit, dec_modules["wdb_dec"])
    design = nl.Design(top_modules, "wdb", directions)
    dec_design = nl.Design(dec_modules, "wdb_dec", directions)
    masters = set(design.leaves.values()) | set(dec_design.leaves.values())
    masters.discard("wdb_dec")
    write_vt_wrappers(masters, kit, work / "vt_cells.v")
    flops, outputs, memories, branches = write_probes(work / "probes.svh", design, dec_modules, dec_design)
    print(f"xsim {args.bench}: {flops} top flops, {outputs} partition outputs, "
          f"{memories} partition SRAMs, {branches} partition reset registers, {len(design.leaves)} top and "
          f"{len(dec_design.leaves)} partition cells ({time.time() - started:.0f} s)")

    # Compile
    binary = work / f"{args.bench}.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", bench.stem, "-I", str(work),
               "-I", str(HERE), f"-DCASE_DIR=\"{Path(args.case).resolve()}/\"" if args.case else "-DNO_CASE",
               str(ROOT / "rtl" / "wdb_pkg.sv"), str(bench), args.netlist, args.partition,
               str(OWN_CELLS), str(work / "vt_cells.v")] + [str(p) for p in kit + MACRO_MODELS]
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    log = work / f"{args.bench}.compile.log"
    log.write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if "error" in line.lower() or "syntax" in line.lower()]
    if result.returncode != 0 or errors:
        print("\n".join(errors[:20]))
        raise RunError(f"iverilog failed, see {log}")
    print(f"xsim {args.bench}: compiled in {time.time() - started:.0f} s")

    # Simulate
    started = time.time()
    log = work / f"{args.bench}.log"
    init = args.init or DEFAULT_INIT[args.bench]
    plusargs = (["+random_init"] if init == "random" else []) + [f"+{item}" for item in args.plusargs]
    print(f"xsim {args.bench}: flops start {init}")
    with open(log, "w") as stream:
        process = subprocess.Popen(["vvp", "-n", str(binary)] + plusargs, stdout=stream,
                                   stderr=subprocess.STDOUT, text=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            raise RunError(f"simulation ran past {args.timeout} s, see {log}")
    output = log.read_text()
    listed = [line for line in output.splitlines() if line.startswith("  unknown flop")]
    for line in output.splitlines():
        if not line.startswith("  unknown flop"):
            print(line)
    if listed:
        print(f"({len(listed)} unknown flops listed in {log})")
    print(f"xsim {args.bench}: simulated in {time.time() - started:.0f} s")
    verdicts = [line for line in output.splitlines() if line.startswith("XSIM ")]
    if status != 0 or verdicts != ["XSIM PASS"]:
        raise RunError(f"bench did not pass, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench", choices=sorted(BENCHES))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", default=None)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--init", choices=["unknown", "random"], default=None,
                        help="power-up state of the flops (default: unknown for reset, random for power)")
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_args()
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        print("xsim: iverilog or vvp not found")
        return 1
    try:
        run(args)
    except (RunError, nl.NetlistError) as error:
        print(f"xsim {args.bench}: {error}")
        print(f"XSIM {args.bench.upper()} FAIL")
        return 1
    print(f"XSIM {args.bench.upper()} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
