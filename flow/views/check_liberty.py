#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_lef import netlist_ports  # noqa: E402

SUPPLY_PINS = {"VDD", "VSS"}
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")

results = []


def report(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


# LIBERTY
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
            return
        position = match.end()
        comment, string, punctuation, continuation, word = match.groups()
        if string is not None:
            yield string[1:-1]
        elif punctuation is not None or word is not None:
            yield punctuation or word


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def values(self):
        """Numbers of the values attribute of a table."""
        return [float(number) for argument in self.attributes.get("values", [[]])[0]
                for number in argument.split(",") if number.strip()]

    def index(self):
        return [float(number) for number in self.attributes["index_1"][0][0].split(",") if number.strip()]


def parse(text):
    """The library group: groups, simple attributes (name : value ;), complex ones (name (...) ;)."""
    stream = iter(tokens(text))

    def take():
        try:
            return next(stream)
        except StopIteration:
            raise ValueError("the file ends inside a group") from None

    def arguments():
        found = []
        while (word := take()) != ")":
            if word != ",":
                found.append(word)
        return found

    def body(group):
        while (name := take()) != "}":
            word = take()
            if word == ":":
                words = []
                while (word := take()) != ";":
                    words.append(word)
                group.attributes[name] = " ".join(words)
            elif word == "(":
                names = arguments()
                word = take()
                if word == "{":
                    child = Group(name, names)
                    body(child)
                    group.groups.append(child)
                elif word == ";":
                    group.attributes.setdefault(name, []).append(names)
                else:
                    raise ValueError(f"unexpected {word!r} after {name}(...) in {group.kind}")
            else:
                raise ValueError(f"unexpected {word!r} after {name} in {group.kind}")

    if take() != "library" or take() != "(":
        raise ValueError("the file does not start with a library group")
    library = Group("library", arguments())
    if take() != "{":
        raise ValueError("the library group has no body")
    body(library)
    if next(stream, None) is not None:
        raise ValueError("text after the library group")
    return library


def cell_timing(library, cell_name):
    """{(pin, related pin, timing type): timing group} and {pin: direction} of one cell."""
    cells = [cell for cell in library.children("cell") if cell.names == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named {cell_name}")
    pins = cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]
    arcs = {}
    directions = {}
    for pin in pins:
        name = pin.names[0]
        directions[name] = pin.attributes.get("direction")
        for timing in pin.children("timing"):
            key = (name, timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"))
            if key in arcs:
                raise ValueError(f"arc {'/'.join(key)} given twice")
            arcs[key] = timing
    return arcs, directions


def tables(timing):
    return {table.kind: table.values() for table in timing.groups}


def interpolate(index, values, at):
    """A one-dimensional table's value at a load, linear between points."""
    for x0, x1, y0, y1 in zip(index, index[1:], values, values[1:]):
        if x0 <= at <= x1:
            return y0 + (y1 - y0) * (at - x0) / (x1 - x0)
    raise ValueError(f"load {at} outside the table's {index[0]} to {index[-1]}")


# CHECKS
def check_pins(corner, directions, ports):
    signal = {name: direction for name, direction in directions.items() if name not in SUPPLY_PINS}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    wrong = sorted(name for name in set(ports) & set(signal) if signal[name] != ports[name])
    detail = f"{len(signal)} signal pins for {len(ports)} netlist port bits"
    for title, names in (("missing", missing), ("not in the netlist", extra), ("wrong direction", wrong)):
        if names:
            detail += f"; {title}: {', '.join(names[:5])} ({len(names)})"
    report(f"liberty_pins {corner}", not (missing or extra or wrong), detail)


# Every arc must change from one corner to the next, and each clock-to-output must fall from the
# slower corner to the faster one. A view written with several corners loaded fails here.
def check_corners(slower, faster, slow_arcs, fast_arcs):
    name = f"liberty_corners {slower} {faster}"
    if set(slow_arcs) != set(fast_arcs):
        report(name, False, f"the arc sets differ in {len(set(slow_arcs) ^ set(fast_arcs))} arcs")
        return
    unchanged = sorted(key for key in slow_arcs if tables(slow_arcs[key]) == tables(fast_arcs[key]))
    not_faster = []
    outputs = [key for key in slow_arcs if key[2] in CLOCK_TO_OUTPUT]
    for key in outputs:
        slow, fast = tables(slow_arcs[key]), tables(fast_arcs[key])
        for table in ("cell_rise", "cell_fall"):
            if any(f >= s for s, f in zip(slow.get(table, []), fast.get(table, []))):
                not_faster.append(f"{key[0]} {table}")
    detail = (f"{len(slow_arcs)} arcs, {len(slow_arcs) - len(unchanged)} changed; "
              f"{len(outputs)} clock-to-output arcs")
    if unchanged:
        detail += f"; unchanged at {faster}: {', '.join('/'.join(k) for k in unchanged[:4])} ({len(unchanged)})"
    if not_faster:
        detail += f"; not faster at {faster}: {', '.join(not_faster[:4])} ({len(not_faster)})"
    report(name, not unchanged and not not_faster and bool(outputs), detail)


def figures(corner, arcs, args):
    """Clock-to-output of one output at a load, setup and hold of one input, and the tree's latency."""
    delays = []
    for key, timing in arcs.items():
        if key[:2] == (args.output, args.clock) and key[2] in CLOCK_TO_OUTPUT:
            for table in timing.children("cell_rise") + timing.children("cell_fall"):
                delays.append(interpolate(table.index(), table.values(), args.load))
    row = [max(delays) if delays else None]
    for check in ("setup_rising", "hold_rising"):
        timing = arcs.get((args.input, args.clock, check))
        constraint = [v for t in ("rise_constraint", "fall_constraint") for v in tables(timing).get(t, [])] if timing else []
        row.append(max(constraint) if constraint else None)
    for check in ("min_clock_tree_path", "max_clock_tree_path"):
        timing = arcs.get((args.clock, "", check))
        latency = [v for t in ("cell_rise", "cell_fall") for v in tables(timing).get(t, [])] if timing else []
        row.append((min if check.startswith("min") else max)(latency) if latency else None)
    if None in row:
        report(f"liberty_figures {corner}", False, f"no arc for {args.output}, {args.input} or {args.clock}")
    return row


def main():
    parser = argparse.ArgumentParser(description="Check the corner timing models of the block.")
    parser.add_argument("--lib", nargs="+", required=True, help="CORNER=FILE, from the slowest corner")
    parser.add_argument("--cell", default="cre")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist, for the port list")
    parser.add_argument("--output", required=True, help="output port whose clock-to-output is reported")
    parser.add_argument("--input", required=True, help="input port whose setup and hold are reported")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--load", type=float, default=4.0, help="output load of the report, in fF")
    args = parser.parse_args()

    models = {}
    try:
        ports = netlist_ports(args.netlist, args.cell)
        for item in args.lib:
            corner, path = item.split("=", 1)
            with open(path) as lib:
                models[corner] = cell_timing(parse(lib.read()), args.cell)
    except Exception as error:
        report("liberty_parse", False, f"could not run ({type(error).__name__}: {error})")
        return 1
    corners = list(models)
    report("liberty_parse", True, ", ".join(f"{corner} {len(models[corner][0])} arcs" for corner in corners))

    for corner in corners:
        check_pins(corner, models[corner][1], ports)
    for slower, faster in zip(corners, corners[1:]):
        check_corners(slower, faster, models[slower][0], models[faster][0])

    rows = [(corner, figures(corner, models[corner][0], args)) for corner in corners]
    print()
    print(f"Port timing of the {args.cell} views in ps, clock-to-output at {args.load:g} fF")
    print(f"  {'corner':8s} {'clock-to-output ' + args.output:>30s} {'setup ' + args.input:>22s} "
          f"{'hold ' + args.input:>22s} {args.clock + ' tree min':>20s} {args.clock + ' tree max':>20s}")
    for corner, row in rows:
        cells = ["none" if value is None else f"{value:.1f}" for value in row]
        print(f"  {corner:8s} {cells[0]:>30s} {cells[1]:>22s} {cells[2]:>22s} {cells[3]:>20s} {cells[4]:>20s}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
