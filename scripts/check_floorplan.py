#!/usr/bin/env python3
"""Hold a placed cre database and the flow settings to the floorplan and scan targets.

Usage: scripts/check_floorplan.py [--db build/flow/results/asap7/cre/base/3_place.odb] [--config flow/config.mk]

Runs itself inside OpenROAD's Python. Prints one line per check and exits non-zero when any
check fails or cannot run.
"""

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

UTILIZATION_TARGET = 0.53
UTILIZATION_TOLERANCE = 0.05
MACRO_SPACING_UM = 10.0
MACRO_ORIENTATIONS = {"R0", "MY"}
PIN_LAYERS = {"M4", "M5"}
SIGNAL_LAYERS = ["M2", "M7"]
SUPPLY_LAYERS = {"M8", "M9"}

# Edge of the L for each port, by prefix or name, and its layer
PIN_SIDES = [
    (r"^(lookup_|victim_|clk_core$|rst_core_n$)", "notch_horizontal", "M5"),
    (r"^(dma_|fill_)", "notch_vertical", "M4"),
    (r"^(timer_|time_gray|clk_tb$|rst_tb_n$)", "west", "M4"),
    (r"^(s_axi_|clk_axi$|rst_axi_n$|scan_)", "south", "M5"),
]

# Scan chains: index and the clock port of their flops, balanced within each clock
CHAIN_CLOCKS = {index: "clk_core" for index in range(8)}
CHAIN_CLOCKS.update({8: "clk_axi", 9: "clk_tb"})

PASSED = []
FAILED = []


def report(name, ok, detail):
    (PASSED if ok else FAILED).append(name)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def run_check(name, function, *args):
    try:
        ok, detail = function(*args)
    except Exception as error:  # a check that cannot run fails
        ok, detail = False, f"could not run ({type(error).__name__}: {error})"
    report(name, ok, detail)


# GEOMETRY

class Outline:
    """The L: bounding box, inner corner and north-east notch, in DBU."""

    def __init__(self, polygon):
        points = simplify([(p.getX(), p.getY()) for p in polygon.getPoints()])
        if len(points) != 6:
            raise ValueError(f"outline has {len(points)} corners, an L has 6")
        self.points = points
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        self.x0, self.y0, self.x1, self.y1 = min(xs), min(ys), max(xs), max(ys)
        if (self.x1, self.y1) in points:
            raise ValueError("the notch is not at the north-east corner")
        self.nx = max(x for x, y in points if y == self.y1)
        self.ny = max(y for x, y in points if x == self.x1)
        self.notch = (self.nx, self.ny, self.x1, self.y1)
        self.edges = []
        for index, (xa, ya) in enumerate(points):
            xb, yb = points[(index + 1) % len(points)]
            self.edges.append((xa, ya, xb, yb))

    def area(self):
        return (self.x1 - self.x0) * (self.y1 - self.y0) - (self.x1 - self.nx) * (self.y1 - self.ny)

    def inside(self, box):
        """Box (x0 y0 x1 y1) lies within the L."""
        x0, y0, x1, y1 = box
        return (x0 >= self.x0 and y0 >= self.y0 and x1 <= self.x1 and y1 <= self.y1
                and not overlaps(box, self.notch))

    def flush_sides(self, box):
        """Sides of a box (west, east, south, north) that lie on an edge of the L."""
        x0, y0, x1, y1 = box
        sides = set()
        for xa, ya, xb, yb in self.edges:
            if xa == xb:
                low, high = sorted((ya, yb))
                if low <= y0 and y1 <= high:
                    if x0 == xa:
                        sides.add("west")
                    if x1 == xa:
                        sides.add("east")
            else:
                low, high = sorted((xa, xb))
                if low <= x0 and x1 <= high:
                    if y0 == ya:
                        sides.add("south")
                    if y1 == ya:
                        sides.add("north")
        return sides

    def edge_of(self, box):
        """Named edge of the L that a pin box touches, or None."""
        x0, y0, x1, y1 = box
        if x0 == self.x0:
            return "west"
        if y0 == self.y0:
            return "south"
        if y1 == self.ny and self.nx <= x0 and x1 <= self.x1:
            return "notch_horizontal"
        if x1 == self.nx and self.ny <= y0 and y1 <= self.y1:
            return "notch_vertical"
        if x1 == self.x1:
            return "east"
        if y1 == self.y1:
            return "north"
        return None


def simplify(points):
    """Corners of a rectilinear polygon, without repeated or collinear points."""
    if points and points[0] == points[-1]:
        points = points[:-1]
    unique = [p for index, p in enumerate(points) if p != points[index - 1]]
    corners = []
    for index, (x, y) in enumerate(unique):
        (xa, ya), (xb, yb) = unique[index - 1], unique[(index + 1) % len(unique)]
        if not ((xa == x == xb) or (ya == y == yb)):
            corners.append((x, y))
    return corners


def overlaps(a, b):
    """Boxes share area (touching edges do not count)."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside_open(x, y, box):
    return box[0] < x < box[2] and box[1] < y < box[3]


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def distance(a, b):
    dx = max(0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    return (dx * dx + dy * dy) ** 0.5


# CHECKS

def check_utilization(block, outline, core):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        area += master.getWidth() * master.getHeight()
    utilization = area / core.area()
    ok = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    return ok, f"{100 * utilization:.1f}% of the core's L ({core.area() / 1e6:.0f} um2), target {100 * UTILIZATION_TARGET:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}"


def check_notch_instances(block, outline):
    inside = [inst.getName() for inst in block.getInsts()
              if inst.isPlaced() and overlaps(box_of(inst.getBBox()), outline.notch)]
    rows = [row.getName() for row in block.getRows() if overlaps(box_of(row.getBBox()), outline.notch)]
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    ok = not inside and not rows and not unplaced
    return ok, f"{len(inside)} instances and {len(rows)} rows in the notch, {len(unplaced)} unplaced" + (
        f" (first: {(inside + rows + unplaced)[0]})" if not ok else "")


def check_notch_wires(block, outline):
    found = []
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if overlaps(box_of(shape), outline.notch):
                    found.append(f"{net.getName()} supply on {shape.getTechLayer().getName()}")
        wire = net.getWire()
        if wire is not None:
            _, points = decode_wire(wire)
            if any(overlaps((x, y, x, y), outline.notch) or inside_open(x, y, outline.notch) for x, y in points):
                found.append(f"{net.getName()} signal")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if overlaps(box_of(shape), outline.notch):
                    found.append(f"pin {bterm.getName()}")
    return not found, f"{len(found)} wires or pins in the notch" + (f" (first: {found[0]})" if found else "")


def check_notch_blockages(block, outline):
    hard = [b for b in block.getBlockages() if not b.isSoft() and box_of(b.getBBox()) == outline.notch]
    covered = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
               if box_of(o.getBBox()) == outline.notch}
    routing = [layer.getName() for layer in block.getDataBase().getTech().getLayers()
               if layer.getType() == "ROUTING"]
    missing = [name for name in routing if name not in covered]
    ok = bool(hard) and not missing
    return ok, f"{'a' if hard else 'no'} hard placement blockage, obstructions missing on {missing or 'no layer'}"


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_macro_orientation(block, outline):
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in macros(block)
             if inst.getOrient() not in MACRO_ORIENTATIONS]
    return not wrong, f"{len(macros(block))} macros, {len(wrong)} not in R0 or MY" + (f" ({wrong[0]})" if wrong else "")


def check_macro_flush(block, outline, core):
    problems = []
    for inst in macros(block):
        box = box_of(inst.getBBox())
        sides = core.flush_sides(box)
        pin_side = "west" if inst.getOrient() == "R0" else "east"
        if not sides:
            problems.append(f"{inst.getName()} touches no core edge")
        elif pin_side in sides:
            problems.append(f"{inst.getName()} faces its pins to the {pin_side} edge")
        if not core.inside(box):
            problems.append(f"{inst.getName()} lies outside the core")
    return not problems, f"{len(problems)} macros off a core edge or facing it" + (f" ({problems[0]})" if problems else "")


def check_macro_spacing(block, outline):
    dbu = block.getDbUnitsPerMicron()
    boxes = [(inst.getName(), box_of(inst.getBBox())) for inst in macros(block)]
    closest = None
    for index, (name_a, box_a) in enumerate(boxes):
        for name_b, box_b in boxes[index + 1:]:
            gap = distance(box_a, box_b) / dbu
            if closest is None or gap < closest[0]:
                closest = (gap, name_a, name_b)
    if closest is None:
        return False, "no macros"
    ok = closest[0] >= MACRO_SPACING_UM - 1e-6
    return ok, f"closest pair {closest[0]:.3f} um apart ({closest[1]}, {closest[2]}), least {MACRO_SPACING_UM} um"


def check_macro_grid(block, outline):
    """Every macro pin shape sits on a track of its layer, across the layer's direction."""
    tech = block.getDataBase().getTech()
    off = []
    tracks = {}
    for inst in macros(block):
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            layer = iterm.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer()
            if layer.getName() not in tracks:
                grid = block.findTrackGrid(layer)
                if grid is None:
                    raise ValueError(f"no tracks on {layer.getName()}")
                horizontal = layer.getDirection() == "HORIZONTAL"
                tracks[layer.getName()] = (horizontal, set(grid.getGridY() if horizontal else grid.getGridX()))
            horizontal, grid = tracks[layer.getName()]
            bbox = iterm.getBBox()
            if horizontal:
                centre = (bbox.yMin() + bbox.yMax()) // 2
            else:
                centre = (bbox.xMin() + bbox.xMax()) // 2
            if centre not in grid:
                off.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    return not off, f"{len(off)} macro pins off their layer's tracks" + (f" (first: {off[0]})" if off else "")


def check_pins(block, outline):
    problems = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        rule = next(((edge, layer) for pattern, edge, layer in PIN_SIDES if re.search(pattern, name)), None)
        if rule is None:
            problems.append(f"{name} has no side in the plan")
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            problems.append(f"{name} is not placed")
            continue
        for box in boxes:
            count += 1
            layer = box.getTechLayer().getName()
            edge = outline.edge_of(box_of(box))
            if layer not in PIN_LAYERS or layer != rule[1]:
                problems.append(f"{name} on {layer}, not {rule[1]}")
            if edge != rule[0]:
                problems.append(f"{name} on the {edge} edge, not {rule[0]}")
            if not outline.inside(box_of(box)):
                problems.append(f"{name} outside the L")
    return not problems, f"{count} pins, {len(problems)} off their side or layer" + (f" (first: {problems[0]})" if problems else "")


def flow_variable(config, name):
    command = ["make", "-s", "--no-print-directory", "-C", os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
               f"DESIGN_CONFIG={os.path.abspath(config)}", "WORK_HOME=/tmp", f"print-{name}"]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    match = re.search(rf"^{name}: ?(.*)$", output, re.M)
    if not match:
        raise ValueError(f"{name} not printed by the flow")
    return match.group(1).strip()


def check_layers(block, outline, config):
    problems = []
    low = flow_variable(config, "MIN_ROUTING_LAYER")
    high = flow_variable(config, "MAX_ROUTING_LAYER")
    if [low, high] != SIGNAL_LAYERS:
        problems.append(f"signals route {low} to {high}, not {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
    if flow_variable(config, "CORE_UTILIZATION"):
        problems.append("CORE_UTILIZATION is set, the outline must be explicit")
    die = [round(float(value) * block.getDbUnitsPerMicron()) for value in flow_variable(config, "DIE_AREA").split()]
    if list(zip(die[0::2], die[1::2])) != [outline.points[0], *reversed(outline.points[1:])] and \
            list(zip(die[0::2], die[1::2])) != outline.points:
        problems.append("DIE_AREA differs from the database's outline")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia():
                        supply_layers.add(shape.getTechLayer().getName())
        elif net.getWire() is not None:
            for layer in decode_wire(net.getWire())[0]:
                if layer in SUPPLY_LAYERS:
                    problems.append(f"signal {net.getName()} on {layer}")
    for layer in sorted(SUPPLY_LAYERS - supply_layers):
        problems.append(f"no supply strap on {layer}")
    return not problems, f"signals {low}..{high}, supply on {sorted(supply_layers)}" + (f"; {problems[0]}" if problems else "")


def decode_wire(wire):
    """Layers and path points of a routed signal wire."""
    layers = set()
    points = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            points.append((point[0], point[1]))
    return layers, points


# SCAN

def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm)
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return ("pin", iterm)
    return (None, None)


def is_flop(inst):
    return re.match(r"^(SDF|DFF)", inst.getMaster().getName()) is not None


def trace_back(net):
    """Port name or flop that drives a net through buffers, inverters and clock gates."""
    for _ in range(64):
        if net is None:
            return None
        kind, driver = driver_of(net)
        if kind == "port":
            return driver.getName()
        if kind is None:
            return None
        inst = driver.getInst()
        if is_flop(inst):
            return inst
        if not re.match(r"^(BUF|INV|HB|CKINV|ICG)", inst.getMaster().getName()):
            return None
        inputs = [it for it in inst.getITerms() if it.isInputSignal() and it.getMTerm().getName() in ("A", "CLK")]
        net = inputs[0].getNet() if inputs else None
    return None


def loads_through_buffers(net):
    """Flop SI pins and scan outputs reached from a net through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_flop(inst) and iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()):
                outputs = [it for it in inst.getITerms() if it.isOutputSignal()]
                pending.extend(it.getNet() for it in outputs)
    return found


def check_chains(block, outline):
    clocks = {}

    def clock_of(flop):
        if flop.getName() not in clocks:
            source = trace_back(flop.findITerm("CLK").getNet())
            clocks[flop.getName()] = source if isinstance(source, str) else None
        return clocks[flop.getName()]

    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    if plain:
        return False, f"{len(plain)} flops have no scan input (first: {plain[0]})"

    problems = []
    members = {}
    lengths = {}
    for index, clock in CHAIN_CLOCKS.items():
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            problems.append(f"scan_in[{index}] is not connected")
            continue
        net = port.getNet()
        chain = []
        end = None
        while True:
            loads = loads_through_buffers(net)
            if len(loads) != 1:
                problems.append(f"chain {index} branches or stops after {len(chain)} flops")
                break
            kind, item = loads[0]
            if kind == "port":
                end = item
                break
            if item.getName() in members:
                problems.append(f"chain {index} meets chain {members[item.getName()]} at {item.getName()}")
                break
            members[item.getName()] = index
            chain.append(item)
            net = item.findITerm("QN").getNet()
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}, not scan_out[{index}]")
        wrong = [flop.getName() for flop in chain if clock_of(flop) != clock]
        if wrong:
            problems.append(f"chain {index} has {len(wrong)} flops off {clock} (first: {wrong[0]})")
        if chain:
            last = chain[-1]
            source = trace_back(last.findITerm("D").getNet())
            if isinstance(source, str) or (source is not None and clock_of(source) != clock_of(last)):
                problems.append(f"chain {index} ends on {last.getName()}, which captures a port or another clock")
        lengths[index] = len(chain)

    missing = [flop.getName() for flop in flops if flop.getName() not in members]
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain (first: {missing[0]})")
    for clock in sorted(set(CHAIN_CLOCKS.values())):
        sizes = [lengths.get(index, 0) for index, owner in CHAIN_CLOCKS.items() if owner == clock]
        if max(sizes) - min(sizes) > 1:
            problems.append(f"chains on {clock} are not balanced ({min(sizes)} to {max(sizes)} flops)")
    summary = ", ".join(f"{index}:{lengths.get(index, 0)}" for index in CHAIN_CLOCKS)
    return not problems, f"chain lengths {summary}" + (f"; {problems[0]}" if problems else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default=os.path.join(ROOT, "build/flow/results/asap7/cre/base/3_place.odb"))
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
    arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    if not os.path.isfile(arguments.db):
        report("database", False, f"{arguments.db} not found")
    else:
        db = odb.dbDatabase.create()
        odb.read_db(db, arguments.db)
        block = db.getChip().getBlock()
        try:
            outline = Outline(block.getDieAreaPolygon())
            core = Outline(block.getCoreAreaPolygon())
            report("outline", True, f"L of {(outline.x1 - outline.x0) / 1000:.3f} x {(outline.y1 - outline.y0) / 1000:.3f} um, "
                   f"notch {(outline.x1 - outline.nx) / 1000:.3f} x {(outline.y1 - outline.ny) / 1000:.3f} um")
        except Exception as error:
            report("outline", False, str(error))
            outline = None
        if outline is not None:
            run_check("utilization", check_utilization, block, outline, core)
            run_check("notch_instances", check_notch_instances, block, outline)
            run_check("notch_wires", check_notch_wires, block, outline)
            run_check("notch_blockages", check_notch_blockages, block, outline)
            run_check("macro_orientation", check_macro_orientation, block, outline)
            run_check("macro_flush", check_macro_flush, block, outline, core)
            run_check("macro_spacing", check_macro_spacing, block, outline)
            run_check("macro_grid", check_macro_grid, block, outline)
            run_check("pin_sides", check_pins, block, outline)
            run_check("layers", check_layers, block, outline, arguments.config)
            run_check("scan_chains", check_chains, block, outline)

    print(f"{len(PASSED)} passed, {len(FAILED)} failed")
    sys.exit(1 if FAILED else 0)


main()
