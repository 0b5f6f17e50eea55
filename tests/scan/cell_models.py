# =============================================================================
# cell_models.py  Zero-delay cell models written from Liberty
# =============================================================================
"""The kit's Verilog cell models rest on UDP tables, which Verilator cannot
read, and exist for one threshold voltage only. The models here are written
from the Liberty functions of exactly the cells that a netlist uses."""
import gzip
import re
from pathlib import Path

VT_LIBRARY = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBRARY_GROUPS = ("SIMPLE", "INVBUF", "AO", "OA", "SEQ")
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")


class ModelError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty reading
# -----------------------------------------------------------------------------

def library_files(lib_dir, vts):
    files = []
    for vt in sorted(vts):
        for group in LIBRARY_GROUPS:
            found = sorted(Path(lib_dir).glob(f"asap7sc7p5t_{group}_{VT_LIBRARY[vt]}_TT_nldm_*.lib*"))
            if not found:
                raise ModelError(f"no {group} {VT_LIBRARY[vt]} TT library in {lib_dir}")
            files.append(found[-1])
    return files


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


GROUP_START = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_cells(path, wanted):
    """Pins, flops and latches of the wanted cells in one Liberty file."""
    cells = {}
    depth = 0
    cell = None
    group = None
    group_depth = 0
    with open_text(path) as text:
        for line in text:
            start = GROUP_START.match(line)
            if start and depth == 1 and start.group(1) == "cell":
                name = start.group(2).strip().strip('"')
                if name in wanted:
                    cell = {"name": name, "pins": {}, "ff": [], "latch": [], "icg": False}
                    cells[name] = cell
            elif cell is not None and start and depth == 2:
                kind, args = start.group(1), start.group(2)
                if kind == "pin":
                    group = {}
                    cell["pins"][args.strip().strip('"')] = group
                elif kind in ("ff", "latch"):
                    group = {"vars": [v.strip() for v in args.split(",")]}
                    cell[kind].append(group)
                else:
                    group = None
                group_depth = depth
            elif cell is not None and depth == 2:
                attribute = ATTRIBUTE.match(line)
                if attribute and attribute.group(1) == "clock_gating_integrated_cell":
                    cell["icg"] = attribute.group(2).strip()
            elif cell is not None and group is not None and depth == group_depth + 1:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    group[attribute.group(1)] = attribute.group(2).strip()

            depth += line.count("{") - line.count("}")
            if depth <= group_depth:
                group = None
            if depth <= 1:
                cell = None
                group = None
                group_depth = 0
    return cells


# -----------------------------------------------------------------------------
# Expressions
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def verilog_expression(function, names):
    """A Liberty function as a Verilog expression over the given names."""
    out = []
    previous = None
    for identifier, symbol in TOKEN.findall(function.strip()):
        if identifier:
            if previous in ("operand", ")"):
                out.append("&")
            if identifier in ("0", "1"):
                out.append(f"1'b{identifier}")
            elif identifier in names:
                out.append(identifier)
            else:
                raise ModelError(f"unknown name {identifier} in '{function}'")
            previous = "operand"
        elif symbol in ("!", "("):
            if previous in ("operand", ")"):
                out.append("&")
            out.append("~" if symbol == "!" else "(")
            previous = symbol
        elif symbol == ")":
            out.append(")")
            previous = ")"
        elif symbol in ("*", "&", "+", "|", "^"):
            out.append({"*": "&", "+": "|"}.get(symbol, symbol))
            previous = symbol
        else:
            raise ModelError(f"unsupported operator {symbol!r} in '{function}'")
    return " ".join(out)


def edge(function, names):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", function)
    if not match or match.group(2) not in names:
        raise ModelError(f"clock or reset '{function}' is not a single pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2), \
        ("~" if match.group(1) else "") + match.group(2)


# -----------------------------------------------------------------------------
# Model text
# -----------------------------------------------------------------------------

def cell_model(cell):
    pins = cell["pins"]
    inputs = [p for p, a in pins.items() if a.get("direction") == "input"]
    outputs = [p for p, a in pins.items() if a.get("direction") == "output"]
    if not outputs and not inputs:
        return f"module {cell['name']} ();\nendmodule\n"
    lines = [f"module {cell['name']} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {p};" for p in inputs]
    lines += [f"  output {p};" for p in outputs]
    names = set(inputs)

    # Flops, with asynchronous clear and preset where the cell has them
    for ff in cell["ff"]:
        state, inverse = ff["vars"]
        names |= {state, inverse}
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        events = [edge(ff["clocked_on"], inputs)[0]]
        branches = []
        clear = ff.get("clear")
        preset = ff.get("preset")
        if clear and preset:
            both = ff.get("clear_preset_var1", "L")
            if both not in ("L", "H"):
                raise ModelError(f"{cell['name']}: clear and preset give {both}")
            level = "1'b1" if both == "H" else "1'b0"
            branches.append((f"{edge(clear, inputs)[1]} & {edge(preset, inputs)[1]}", level))
        if clear:
            events.append(edge(clear, inputs)[0])
            branches.append((edge(clear, inputs)[1], "1'b0"))
        if preset:
            events.append(edge(preset, inputs)[0])
            branches.append((edge(preset, inputs)[1], "1'b1"))
        next_state = verilog_expression(ff["next_state"], set(inputs))
        lines.append(f"  always @({' or '.join(events)})")
        keyword = "if"
        for condition, value in branches:
            lines.append(f"    {keyword} ({condition}) {state} <= {value};")
            keyword = "else if"
        lines.append(f"    {'else ' if branches else ''}{state} <= {next_state};")

    # Latches
    for latch in cell["latch"]:
        state, inverse = latch["vars"]
        names |= {state, inverse}
        if latch.get("clear") or latch.get("preset"):
            raise ModelError(f"{cell['name']}: latch with clear or preset")
        enable = verilog_expression(latch["enable"], set(inputs))
        data = verilog_expression(latch["data_in"], set(inputs))
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @* if ({enable}) {state} = {data};")

    # Clock gates hold their enable in a latch that is open while the clock
    # is low, as the Liberty state table of a posedge precontrol gate says.
    if cell["icg"]:
        if cell["icg"] != "latch_posedge_precontrol":
            raise ModelError(f"{cell['name']}: clock gate of type {cell['icg']}")
        role = {}
        for pin, attributes in pins.items():
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                        "clock_gate_test_pin", "clock_gate_out_pin"):
                if attributes.get(key) == "true":
                    role[key] = pin
        if len(role) != 4:
            raise ModelError(f"{cell['name']}: clock gate pins {role}")
        clock = role["clock_gate_clock_pin"]
        lines.append("  reg IQ;")
        lines.append(f"  always @* if (~{clock}) IQ = {role['clock_gate_enable_pin']} | "
                     f"{role['clock_gate_test_pin']};")
        lines.append(f"  assign {role['clock_gate_out_pin']} = {clock} & IQ;")

    for pin in outputs:
        if cell["icg"] and pin == role["clock_gate_out_pin"]:
            continue
        function = pins[pin].get("function")
        if function is None:
            raise ModelError(f"{cell['name']}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def read_library(cell_names, lib_dir, physical=()):
    """Liberty data of the named kit cells; raise on any cell not found.
    Cells named in physical (fillers, taps, decaps) have no Liberty entry and
    get a model without pins."""
    vts = set()
    for name in cell_names:
        match = CELL_NAME.match(name)
        if not match:
            raise ModelError(f"{name} is not a cell of the kit's libraries")
        vts.add(match.group(1))
    cells = {}
    for library in library_files(lib_dir, vts):
        cells.update(read_cells(library, set(cell_names) - set(cells)))
    for name in set(physical) - set(cells):
        cells[name] = {"name": name, "pins": {}, "ff": [], "latch": [], "icg": False}
    missing = sorted(set(cell_names) - set(cells))
    if missing:
        raise ModelError(f"no Liberty cell for {', '.join(missing)}")
    return cells


def is_sequential(cell):
    return bool(cell and (cell["ff"] or cell["latch"]))


def pass_through(cell):
    """Input pin and inversion (0 or 1) of a buffer or inverter, or None.
    The function decides, not the name, so that delay cells and clock
    inverters count as well."""
    if not cell or cell["ff"] or cell["latch"] or cell["icg"]:
        return None
    inputs = [p for p, a in cell["pins"].items() if a.get("direction") == "input"]
    outputs = [p for p, a in cell["pins"].items() if a.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = re.sub(r"[\s()]", "", cell["pins"][outputs[0]].get("function", ""))
    inversion = {inputs[0]: 0, "!" + inputs[0]: 1, inputs[0] + "'": 1}.get(function)
    return None if inversion is None else (inputs[0], inversion)


def pin_directions(cell):
    return {pin: attributes.get("direction") for pin, attributes in cell["pins"].items()}


def write_models(cells, path, banner):
    with open(path, "w") as out:
        out.write(banner + "\n")
        for name in sorted(cells):
            out.write(cell_model(cells[name]))
