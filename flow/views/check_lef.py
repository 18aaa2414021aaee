#!/usr/bin/env python3
import argparse
import re
import sys

# Pin layer by the direction of the edge, and the supply layer, from the floorplan
EDGE_LAYERS = {"vertical": "M4", "horizontal": "M5"}
SUPPLY_LAYER = "M9"
SUPPLY_USES = {"VDD": "POWER", "VSS": "GROUND"}

results = []


def report(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def run_check(name, function, *args):
    try:
        ok, detail = function(*args)
    except Exception as error:  # a check that cannot run fails
        ok, detail = False, f"could not run ({type(error).__name__}: {error})"
    report(name, ok, detail)


# LEF
def lef_statements(path):
    """Statements of a LEF file as lists of words. A statement ends at a semicolon or, for the
    block keywords (MACRO, PIN, PORT, OBS, END), at the end of its line."""
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0]
            for piece in line.split(";"):
                words = piece.split()
                if words:
                    yield words, number


def parse_lef(path):
    macros = {}
    macro = pin = None
    in_units = in_obs = in_port = False
    layer = None
    for statement, number in lef_statements(path):
        keyword = statement[0]
        where = f"line {number}"
        if in_units:
            if statement == ["END", "UNITS"]:
                in_units = False
            elif keyword != "DATABASE":
                raise ValueError(f"{where}: unknown UNITS statement {' '.join(statement)}")
            continue
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and macro is None:
            continue
        if keyword == "UNITS":
            in_units = True
            continue
        if statement == ["END", "LIBRARY"]:
            break
        if keyword == "MACRO":
            if macro is not None:
                raise ValueError(f"{where}: MACRO inside MACRO {macro['name']}")
            macro = {"name": statement[1], "pins": {}, "obs": [], "size": None, "origin": (0.0, 0.0)}
            continue
        if macro is None:
            raise ValueError(f"{where}: unknown statement {' '.join(statement)}")
        if in_port or in_obs:
            if keyword == "LAYER":
                layer = statement[1]
            elif keyword == "RECT":
                if layer is None or len(statement) != 5:
                    raise ValueError(f"{where}: RECT without a layer or with {len(statement) - 1} values")
                rect = (layer, *map(float, statement[1:]))
                (pin["shapes"] if in_port else macro["obs"]).append(rect)
            elif keyword == "END":
                in_port = in_obs = False
                layer = None
            else:
                raise ValueError(f"{where}: unknown geometry statement {' '.join(statement)}")
            continue
        if pin is not None:
            if keyword in ("DIRECTION", "USE", "SHAPE"):
                pin[keyword.lower()] = statement[1]
            elif keyword == "PORT":
                in_port = True
            elif statement == ["END", pin["name"]]:
                macro["pins"][pin["name"]] = pin
                pin = None
            else:
                raise ValueError(f"{where}: unknown PIN statement {' '.join(statement)}")
            continue
        if keyword == "PIN":
            if statement[1] in macro["pins"]:
                raise ValueError(f"{where}: pin {statement[1]} given twice")
            pin = {"name": statement[1], "shapes": []}
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "SIZE":
            if len(statement) != 4 or statement[2] != "BY":
                raise ValueError(f"{where}: SIZE is not 'SIZE w BY h'")
            macro["size"] = (float(statement[1]), float(statement[3]))
        elif keyword == "ORIGIN":
            macro["origin"] = (float(statement[1]), float(statement[2]))
        elif keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
            macro[keyword.lower()] = statement[1:]
        elif statement == ["END", macro["name"]]:
            macros[macro["name"]] = macro
            macro = None
        else:
            raise ValueError(f"{where}: unknown MACRO statement {' '.join(statement)}")
    if macro is not None or pin is not None:
        raise ValueError("the file ends inside a MACRO")
    return macros


# NETLIST AND OUTLINE
def netlist_ports(path, module):
    """Port bits of the module and their directions, from its declarations."""
    text = open(path).read()
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {module} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
        r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(1), re.M
    ):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"module {module} in {path} declares no ports")
    return ports


def def_outline(path):
    """Die corners in um from the DEF header."""
    units = None
    with open(path) as def_file:
        for line in def_file:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.strip().startswith("DIEAREA"):
                if units is None:
                    raise ValueError("DIEAREA comes before UNITS")
                points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                return points
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"no DIEAREA in {path}")


class Outline:
    """The L: a bounding rectangle less its north-east notch."""

    def __init__(self, points):
        corners = sorted(set(points))
        if len(corners) != 6:
            raise ValueError(f"the die has {len(corners)} corners, not the six of an L")
        xs = [x for x, _ in corners]
        ys = [y for _, y in corners]
        self.x0, self.y0, self.x1, self.y1 = min(xs), min(ys), max(xs), max(ys)
        self.notch_x = max(x for x, y in corners if y == self.y1)
        self.notch_y = max(y for x, y in corners if x == self.x1)
        if not (self.x0 < self.notch_x < self.x1 and self.y0 < self.notch_y < self.y1):
            raise ValueError("the die is not an L with its notch at the north-east")
        self.legs = [(self.x0, self.y0, self.x1, self.notch_y), (self.x0, self.notch_y, self.notch_x, self.y1)]
        self.notch = (self.notch_x, self.notch_y, self.x1, self.y1)
        # Each edge: name, direction, fixed coordinate, span
        self.edges = [
            ("west", "vertical", self.x0, (self.y0, self.y1)),
            ("east", "vertical", self.x1, (self.y0, self.notch_y)),
            ("notch_vertical", "vertical", self.notch_x, (self.notch_y, self.y1)),
            ("south", "horizontal", self.y0, (self.x0, self.x1)),
            ("north", "horizontal", self.y1, (self.x0, self.notch_x)),
            ("notch_horizontal", "horizontal", self.notch_y, (self.notch_x, self.x1)),
        ]

    def inside(self, rect):
        return contains((self.x0, self.y0, self.x1, self.y1), rect) and overlap(rect, self.notch) == 0

    def edge_of(self, rect):
        x0, y0, x1, y1 = rect
        eps = 1e-6
        for name, direction, fixed, (low, high) in self.edges:
            if direction == "vertical":
                touches = min(abs(fixed - x0), abs(fixed - x1)) < eps and low - eps <= y0 and y1 <= high + eps
            else:
                touches = min(abs(fixed - y0), abs(fixed - y1)) < eps and low - eps <= x0 and x1 <= high + eps
            if touches:
                return name, direction
        return None


def area(rect):
    x0, y0, x1, y1 = rect
    return max(0.0, x1 - x0) * max(0.0, y1 - y0)


def overlap(a, b):
    return area((max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])))


def contains(outer, inner):
    eps = 1e-6
    return (outer[0] - eps <= inner[0] and outer[1] - eps <= inner[1]
            and inner[2] <= outer[2] + eps and inner[3] <= outer[3] + eps)


def union_area(rects):
    """Area covered by a set of rectangles, by coordinate compression."""
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    ys = sorted({y for r in rects for y in (r[1], r[3])})
    covered = 0.0
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            cell = (xa, ya, xb, yb)
            if any(contains(r, cell) for r in rects):
                covered += area(cell)
    return covered


# CHECKS
def check_size(macro, outline):
    size = macro["size"]
    if size is None:
        return False, "no SIZE"
    expected = (outline.x1 - outline.x0, outline.y1 - outline.y0)
    ok = all(abs(a - b) < 1e-6 for a, b in zip(size, expected)) and macro["origin"] == (0.0, 0.0)
    return ok, (f"SIZE {size[0]:.3f} BY {size[1]:.3f}, origin {macro['origin']}, "
                f"die bounding rectangle {expected[0]:.3f} x {expected[1]:.3f} um")


def check_pins(macro, ports):
    pins = {name: pin for name, pin in macro["pins"].items() if pin.get("use") not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    wrong = sorted(name for name in set(pins) & set(ports)
                   if pins[name].get("direction", "").lower() != ports[name])
    ok = not missing and not extra and not wrong
    detail = f"{len(pins)} signal pins for {len(ports)} netlist port bits"
    for title, names in (("missing", missing), ("not in the netlist", extra), ("wrong direction", wrong)):
        if names:
            detail += f"; {title}: {', '.join(names[:5])}{' ...' if len(names) > 5 else ''} ({len(names)})"
    return ok, detail


def check_pin_edges(macro, outline):
    bad = []
    edges = {}
    for name, pin in sorted(macro["pins"].items()):
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            bad.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        layer, *rect = pin["shapes"][0]
        if not outline.inside(rect):
            bad.append(f"{name} lies outside the L")
            continue
        edge = outline.edge_of(rect)
        if edge is None:
            bad.append(f"{name} at ({rect[0]:.3f}, {rect[1]:.3f}) does not touch the outline")
            continue
        if layer != EDGE_LAYERS[edge[1]]:
            bad.append(f"{name} on the {edge[0]} edge is on {layer}, not {EDGE_LAYERS[edge[1]]}")
            continue
        edges[edge[0]] = edges.get(edge[0], 0) + 1
    counts = ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items()))
    if bad:
        return False, f"{len(bad)} pins off their edge or layer: {'; '.join(bad[:5])}"
    return True, f"every signal pin touches the L on its edge's layer ({counts})"


def check_supply(macro, outline):
    problems = []
    counts = []
    for name, use in SUPPLY_USES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            problems.append(f"no pin {name}")
            continue
        if pin.get("use") != use:
            problems.append(f"{name} has USE {pin.get('use')}, not {use}")
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            problems.append(f"{name} has shapes on {', '.join(layers) or 'no layer'}, not only {SUPPLY_LAYER}")
        outside = [shape for shape in pin["shapes"] if not outline.inside(shape[1:])]
        if outside:
            problems.append(f"{name} has {len(outside)} straps outside the L")
        counts.append(f"{name} {len(pin['shapes'])}")
    if problems:
        return False, "; ".join(problems)
    return True, f"{SUPPLY_LAYER} straps: {', '.join(counts)}"


def check_notch(macro, outline):
    inside = [(layer, rect) for layer, *rect in macro["obs"] if overlap(rect, outline.notch) > 0]
    if inside:
        layers = sorted({layer for layer, _ in inside})
        return False, (f"{len(inside)} obstructions overlap the notch "
                       f"({outline.notch[0]:.3f} {outline.notch[1]:.3f} {outline.notch[2]:.3f} {outline.notch[3]:.3f}) "
                       f"on {', '.join(layers)}")
    return True, f"no obstruction overlaps the notch ({len(macro['obs'])} obstruction rectangles)"


def check_cover(macro, outline, layers):
    l_area = sum(area(leg) for leg in outline.legs)
    short = []
    for layer in layers:
        rects = [tuple(rect) for obs_layer, *rect in macro["obs"] if obs_layer == layer]
        clipped = []
        for leg in outline.legs:
            for r in rects:
                piece = (max(r[0], leg[0]), max(r[1], leg[1]), min(r[2], leg[2]), min(r[3], leg[3]))
                if area(piece) > 0:
                    clipped.append(piece)
        covered = union_area(clipped) if clipped else 0.0
        if covered < l_area - 1e-3:
            short.append(f"{layer} {100.0 * covered / l_area:.1f}%")
    if short:
        return False, f"obstructions do not cover the L on: {', '.join(short)}"
    return True, f"obstructions cover the L on {', '.join(layers)}"


def main():
    parser = argparse.ArgumentParser(description="Check the LEF abstract of the L-shaped block.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist, for the port list")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die outline")
    parser.add_argument("--module", default="cre")
    parser.add_argument("--layers", required=True, help="layers the obstructions must cover, comma separated")
    args = parser.parse_args()

    try:
        macros = parse_lef(args.lef)
        macro = macros[args.module]
        report("lef_parse", len(macros) == 1, f"{args.lef}: macros {', '.join(sorted(macros))}")
        outline = Outline(def_outline(args.def_file))
        ports = netlist_ports(args.netlist, args.module)
    except Exception as error:
        report("lef_parse", False, f"could not run ({type(error).__name__}: {error})")
        return 1

    run_check("lef_size", check_size, macro, outline)
    run_check("lef_pins", check_pins, macro, ports)
    run_check("lef_pin_edges", check_pin_edges, macro, outline)
    run_check("lef_supply", check_supply, macro, outline)
    run_check("lef_notch", check_notch, macro, outline)
    run_check("lef_cover", check_cover, macro, outline, args.layers.split(","))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
