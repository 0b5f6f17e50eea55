# =============================================================================
# check_plan.py  Placed partition against its floorplan and scan targets
# =============================================================================
"""Run as: openroad -exit -no_splash -python scripts/check_plan.py DB CONFIG"""
import re
import sys

import odb

UTILIZATION_TARGET = 52.0
# CTS, hold and repair buffers still come after placement, so a placed
# database may lie up to 6 points under the final target.
PLACED_WINDOW = (UTILIZATION_TARGET - 6.0, UTILIZATION_TARGET + 2.0)
ASPECT_TARGET = 1.5
ASPECT_TOLERANCE = 0.05
SCAN_CHAINS = 4
# M3 carries only the jumpers along the straps that join the rails of the
# stacks taken off the SRAM pin tracks (flow/common/pin_tracks.tcl)
SUPPLY_LAYERS = {"M1", "M2", "M3", "M5", "M6"}
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_config(path):
    settings = {}
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)", line)
        if found:
            settings[found.group(1)] = " ".join(found.group(2).split("#")[0].split())
    return settings


def um(value, dbu):
    return value / dbu


def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF")


def scan_targets(net, seen=None):
    """SI pins of scan flops and ports that a net reaches through buffers."""
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith("SDFH"):
            found.append(("flop", inst))
        elif iterm.isInputSignal() and is_buffer(inst):
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    found += scan_targets(out.getNet())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm))
    return found


def main():
    database, config = sys.argv[1], sys.argv[2]
    settings = read_config(config)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]

    # Utilization and shape
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in insts
                    if not inst.getMaster().isBlock()
                    and not inst.getMaster().getName().startswith(NOT_LOGIC))
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
    core_area = core.dx() * core.dy()
    utilization = 100.0 * (cell_area + macro_area) / core_area
    low, high = PLACED_WINDOW
    check("utilization", low <= utilization <= high,
          f"{utilization:.1f}% of a {um(core.dx(), dbu):.2f} x {um(core.dy(), dbu):.2f} um core "
          f"(cells {cell_area / dbu ** 2:.0f} um2, macros {macro_area / dbu ** 2:.0f} um2), "
          f"placed window {low:.0f} to {high:.0f}% for a final {UTILIZATION_TARGET:.0f}%")
    aspect = core.dy() / core.dx()
    check("aspect", abs(aspect / ASPECT_TARGET - 1) <= ASPECT_TOLERANCE,
          f"height over width {aspect:.3f}, target {ASPECT_TARGET} within {ASPECT_TOLERANCE:.0%}")

    # Keep-outs: no row within the halo of a macro
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * dbu)
    intruders = 0
    for macro in macros:
        box = macro.getBBox()
        for row in block.getRows():
            r = row.getBBox()
            if (r.xMin() < box.xMax() + halo_x and r.xMax() > box.xMin() - halo_x
                    and r.yMin() < box.yMax() + halo_y and r.yMax() > box.yMin() - halo_y):
                intruders += 1
    check("keep-outs", len(macros) > 0 and intruders == 0,
          f"{len(macros)} macros, {intruders} rows inside a {settings['MACRO_ROWS_HALO_X']} x "
          f"{settings['MACRO_ROWS_HALO_Y']} um halo")

    # Macro orientation: the pin edge faces the core's centre line
    center = (core.xMin() + core.xMax()) / 2
    wrong = []
    for macro in macros:
        box = macro.getBBox()
        pins = [iterm.getBBox() for iterm in macro.getITerms()
                if iterm.getSigType() not in ("POWER", "GROUND")]
        pin_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
        pins_east = pin_x > (box.xMin() + box.xMax()) / 2
        core_east = (box.xMin() + box.xMax()) / 2 < center
        if pins_east != core_east:
            wrong.append(macro.getName())
    check("macro orientation", not wrong,
          f"{len(macros) - len(wrong)} of {len(macros)} macros have their pins towards the core"
          + (f"; away: {', '.join(wrong)}" if wrong else ""))

    # Macro spacing: stacked macros keep at least one row apart, so that the
    # router can reach the pins along their facing edges
    row_height = min(row.getSite().getHeight() for row in block.getRows())
    close = []
    for i, first in enumerate(macros):
        a = first.getBBox()
        for second in macros[i + 1:]:
            b = second.getBBox()
            gap_x = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
            gap_y = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
            if max(gap_x, gap_y) < row_height:
                close.append(f"{first.getName()} and {second.getName()} "
                             f"{um(max(gap_x, gap_y), dbu):.3f} um apart")
    check("macro spacing", len(macros) > 1 and not close,
          f"{len(macros)} macros, {len(close)} pairs closer than one row ({um(row_height, dbu):.3f} um)"
          + (f"; {'; '.join(close[:4])}" if close else ""))

    # Signal pins on the south edge
    off_edge = []
    signal_pins = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes or any(box.yMin() != die.yMin() for box in boxes):
            off_edge.append(bterm.getName())
    check("pins", signal_pins > 0 and not off_edge,
          f"{signal_pins - len(off_edge)} of {signal_pins} signal pins on the south edge"
          + (f"; elsewhere: {', '.join(off_edge[:8])}" if off_edge else ""))

    # Scan chains
    flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst for inst in insts if re.match(r"DFF|DHL|DLL", inst.getMaster().getName())]
    scan_in = sorted((b for b in block.getBTerms() if b.getName().startswith("scan_in[")),
                     key=lambda b: int(re.search(r"\d+", b.getName()).group()))
    on_chain = set()
    lengths = []
    broken = []
    for port in scan_in:
        net = port.getNet()
        length = 0
        while net is not None:
            targets = scan_targets(net)
            ports = [t for kind, t in targets if kind == "port" and t.getName().startswith("scan_out")]
            chain_flops = [t for kind, t in targets if kind == "flop"]
            if len(ports) + len(chain_flops) != 1:
                broken.append(f"{port.getName()} after {length} flops")
                break
            if ports:
                break
            flop = chain_flops[0]
            if flop.getId() in on_chain:
                broken.append(f"{port.getName()} loops at {flop.getName()}")
                break
            on_chain.add(flop.getId())
            length += 1
            net = flop.findITerm("QN").getNet()
        lengths.append(length)
    check("scan chains", len(scan_in) == SCAN_CHAINS and not broken,
          f"{len(scan_in)} chains of {', '.join(map(str, lengths))} flops, target {SCAN_CHAINS}"
          + (f"; broken: {', '.join(broken)}" if broken else ""))
    check("scan coverage", len(on_chain) == len(flops) and not plain,
          f"{len(on_chain)} of {len(flops)} scan flops on a chain, {len(plain)} flops without scan")

    # Routing layers and the M6 bands
    top = settings.get("MAX_ROUTING_LAYER")
    check("routing layers", settings.get("MIN_ROUTING_LAYER") in ("M1", "M2") and top == "M6",
          f"signal routing {settings.get('MIN_ROUTING_LAYER')} to {top}, target up to M6")
    supply_layers = set()
    pin_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getWireShapeType() != "DRCFILL":
                    supply_layers.add(box.getTechLayer().getName())
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            pin_layers |= {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
    check("grid layers", supply_layers == SUPPLY_LAYERS and pin_layers == {"M6"},
          f"straps on {', '.join(sorted(supply_layers))}, supply pins on {', '.join(sorted(pin_layers))}")

    bands = [o.getBBox() for o in block.getObstructions()
             if o.getBBox().getTechLayer().getName() == "M6"]
    band_height = sum(box.getDY() for box in bands)
    full_width = all(box.xMin() <= die.xMin() and box.xMax() >= die.xMax() for box in bands)
    share = band_height / core.dy()
    check("M6 bands", bands and full_width and abs(share * 3 - 1) <= 0.05,
          f"{len(bands)} bands over {share:.1%} of the core height, "
          f"{'across' if full_width else 'short of'} the full width")
    crossing = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "M6":
                    continue
                if any(box.yMin() < band.yMax() and box.yMax() > band.yMin() for band in bands):
                    crossing += 1
    check("M6 bands clear", crossing == 0, f"{crossing} M6 supply shapes inside a band")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) else 1)


main()
