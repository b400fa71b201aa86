# =============================================================================
# check_floorplan.py  Placed slice against its floorplan and scan targets
# =============================================================================
# Run as: openroad -python -exit check_floorplan.py --odb PLACED --config CONFIG

import argparse
import math
import re
import sys

import odb

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 2.0
PIN_EDGE = "north"
TOP_SIGNAL_LAYER = "M6"
SUPPLY_PIN_LAYER = "M7"
MAX_CHAIN_LENGTH = 300

CHAIN_BUFFER = re.compile(r"^(BUF|HB)[A-Za-z0-9]*_ASAP7")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PLAIN_STATE = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_")
TAP = re.compile(r"^TAPCELL_")


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, check, passed, text):
        verdict = "pass" if passed else "FAIL"
        if not passed:
            self.failures += 1
        print(f"{check:<22} {verdict:<5} {text}")


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    if name not in settings:
        raise SystemExit(f"check_floorplan: {name} is not set in the flow settings")
    return settings[name]


def layer_number(name):
    return int(name[1:])


def overlap(a, b):
    return (
        max(0, min(a[2], b[2]) - max(a[0], b[0]))
        * max(0, min(a[3], b[3]) - max(a[1], b[1]))
    )


# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

def check_outline(block, settings, report, um):
    die = block.getDieArea()
    width = die.dx() / um
    height = die.dy() / um
    wanted_width = float(setting(settings, "SLICE_WIDTH"))
    wanted_height = float(setting(settings, "SLICE_HEIGHT"))
    report.line(
        "outline",
        abs(width - wanted_width) < 0.001 and abs(height - wanted_height) < 0.001,
        f"{width:.3f} x {height:.3f} um, settings {wanted_width:.3f} x {wanted_height:.3f} um",
    )


def check_utilization(block, report, um):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / um**2
    macro_area = 0.0
    cell_area = 0.0
    tap_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / um**2
        if master.getType() == "BLOCK":
            macro_area += area
        elif TAP.match(master.getName()):
            tap_area += area
        elif master.getType().startswith("CORE"):
            cell_area += area
    utilization = 100.0 * (cell_area + tap_area + macro_area) / core_area
    density = 100.0 * (cell_area + tap_area) / (core_area - macro_area)
    report.line(
        "utilization",
        abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
        f"{utilization:.1f}% of {core_area:.0f} um2 (cells {cell_area:.0f}, taps {tap_area:.0f}, "
        f"macros {macro_area:.0f}), target {UTILIZATION_TARGET:.0f} +/- {UTILIZATION_TOLERANCE:.0f}",
    )
    print(f"{'':<22} {'':<5} standard-cell density outside the memories {density:.1f}%")


# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

def pin_side(inst):
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) / 2
    total = 0.0
    count = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            total += x
            count += 1
    if count == 0:
        return None
    return "east" if total / count > centre else "west"


def check_memories(block, settings, report, um):
    core = block.getCoreArea()
    die_centre = (block.getDieArea().xMin() + block.getDieArea().xMax()) / 2
    pin_halo = round(float(setting(settings, "MACRO_PIN_HALO")) * um)
    edge_halo = round(float(setting(settings, "MACRO_EDGE_HALO")) * um)
    memories = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]

    cells = []
    for inst in block.getInsts():
        if inst.getMaster().getType().startswith("CORE") and inst.isPlaced():
            box = inst.getBBox()
            cells.append((inst.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))

    west = sum(1 for inst in memories if inst.getBBox().xMin() == core.xMin())
    east = sum(1 for inst in memories if inst.getBBox().xMax() == core.xMax())
    report.line(
        "memory columns",
        west + east == len(memories) and west == 5 and east == 4,
        f"{west} flush west, {east} flush east, {len(memories)} memories",
    )

    wrong_side = []
    intruders = []
    for inst in memories:
        box = inst.getBBox()
        facing = "east" if (box.xMin() + box.xMax()) / 2 < die_centre else "west"
        side = pin_side(inst)
        if side != facing:
            wrong_side.append(f"{inst.getName()} ({inst.getOrient()}, pins {side})")

        left = pin_halo if facing == "west" else edge_halo
        right = pin_halo if facing == "east" else edge_halo
        keep_out = (
            box.xMin() - left,
            box.yMin() - edge_halo,
            box.xMax() + right,
            box.yMax() + edge_halo,
        )
        for name, cell in cells:
            if overlap(cell, keep_out) > 0:
                intruders.append(f"{name} in the keep-out of {inst.getName()}")

    report.line(
        "memory orientation",
        not wrong_side,
        "pins face the centre" if not wrong_side else "; ".join(wrong_side),
    )
    report.line(
        "memory keep-outs",
        not intruders,
        f"no cell within {pin_halo / um:.2f} um of a pin edge or {edge_halo / um:.2f} um elsewhere"
        if not intruders
        else f"{len(intruders)} cells, first {intruders[0]}",
    )


# -----------------------------------------------------------------------------
# Pins and layers
# -----------------------------------------------------------------------------

def check_pins(block, settings, report):
    die = block.getDieArea()
    max_layer = setting(settings, "MAX_ROUTING_LAYER")
    report.line(
        "routing layers",
        layer_number(max_layer) <= layer_number(TOP_SIGNAL_LAYER),
        f"signals up to {max_layer}, limit {TOP_SIGNAL_LAYER}",
    )

    off_edge = []
    high = []
    supply_layers = set()
    signals = 0
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(layer)
                    continue
                signals += 1
                if box.yMax() != die.yMax():
                    off_edge.append(bterm.getName())
                if layer_number(layer) > layer_number(TOP_SIGNAL_LAYER):
                    high.append(f"{bterm.getName()} on {layer}")
        if bterm.getSigType() == "SIGNAL" and not bterm.getBPins():
            off_edge.append(f"{bterm.getName()} (unplaced)")

    report.line(
        "pin side",
        not off_edge and not high,
        f"{signals} signal pins on the {PIN_EDGE} edge"
        if not off_edge and not high
        else f"off the {PIN_EDGE} edge: {' '.join(off_edge[:8])} {' '.join(high[:8])}",
    )
    report.line(
        "supply pins",
        supply_layers == {SUPPLY_PIN_LAYER},
        f"on {', '.join(sorted(supply_layers)) or 'no layer'}, wanted {SUPPLY_PIN_LAYER}",
    )


# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

def clock_root(net):
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if net.getBTerms():
            return net.getName()
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
        if driver is None:
            return net.getName()
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if not (name.startswith("ICG") or name.startswith("BUF") or name.startswith("INV")):
            return net.getName()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        net = source.getNet() if source else None
    return None


def scan_sinks(net):
    """Scan inputs on a net, through the port buffer and repair buffers."""
    pending = [net]
    seen = set()
    while pending and len(seen) < 64:
        current = pending.pop(0)
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        sinks = [
            iterm for iterm in current.getITerms()
            if iterm.getMTerm().getName() == "SI" and SCAN_FLOP.match(iterm.getInst().getMaster().getName())
        ]
        if sinks:
            return sinks, current

        # A flop's output can feed its logic and the chain through separate
        # buffers, so every buffer on the net is followed.
        for iterm in current.getITerms():
            if not (iterm.isInputSignal() and CHAIN_BUFFER.match(iterm.getInst().getMaster().getName())):
                continue
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append(output.getNet())
    return [], net


def check_scan(block, settings, report):
    scan_flops = []
    plain = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if SCAN_FLOP.match(name):
            scan_flops.append(inst)
        elif PLAIN_STATE.match(name):
            plain.append(inst.getName())
    total = len(scan_flops) + len(plain)
    report.line(
        "scan flop share",
        not plain and total > 0,
        f"{len(scan_flops)} of {total} flops are scan flops"
        + (f", first plain {plain[0]}" if plain else ""),
    )

    scan_in_base = setting(settings, "SCAN_IN_PORTS")
    inputs = [
        bterm for bterm in block.getBTerms()
        if re.fullmatch(re.escape(scan_in_base) + r"(\[\d+\])?", bterm.getName())
    ]
    limit = int(setting(settings, "SCAN_MAX_LENGTH"))
    limit = min(limit, MAX_CHAIN_LENGTH)

    stitched = [inst for inst in scan_flops if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        planned = math.ceil(len(scan_flops) / max(1, len(inputs)))
        report.line(
            "scan chains",
            len(inputs) > 0 and planned <= limit,
            f"not stitched yet, {len(scan_flops)} flops over {len(inputs)} chains "
            f"plan {planned} a chain, limit {limit}",
        )
        return

    problems = []
    if len(stitched) != len(scan_flops):
        problems.append(f"{len(scan_flops) - len(stitched)} scan flops have no SI")
    lengths = []
    for bterm in inputs:
        net = bterm.getNet()
        length = 0
        roots = set()
        while net is not None:
            sinks, net = scan_sinks(net)
            if not sinks:
                break
            if len(sinks) > 1:
                problems.append(f"net {net.getName()} feeds {len(sinks)} scan inputs")
                break
            flop = sinks[0].getInst()
            length += 1
            roots.add(clock_root(flop.findITerm("CLK").getNet()))
            output = flop.findITerm("QN")
            net = output.getNet() if output else None
            if length > len(scan_flops):
                problems.append(f"chain from {bterm.getName()} loops")
                break
        lengths.append(length)
        if length > limit:
            problems.append(f"chain from {bterm.getName()} holds {length} flops")
        if len(roots) > 1:
            problems.append(f"chain from {bterm.getName()} mixes clocks {sorted(roots)}")
    if sum(lengths) != len(scan_flops):
        problems.append(f"chains hold {sum(lengths)} of {len(scan_flops)} scan flops")
    report.line(
        "scan chains",
        not problems,
        f"{len(lengths)} chains, {min(lengths)} to {max(lengths)} flops, limit {limit}"
        if not problems
        else "; ".join(problems[:6]),
    )


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    um = block.getDbUnitsPerMicron()

    print(f"check_floorplan {block.getName()} {args.odb}")
    report = Report()
    check_outline(block, settings, report, um)
    check_utilization(block, report, um)
    check_memories(block, settings, report, um)
    check_pins(block, settings, report)
    check_scan(block, settings, report)

    if report.failures:
        print(f"check_floorplan: {report.failures} checks failed")
        return 1
    print("check_floorplan: all checks pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
