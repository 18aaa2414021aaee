#!/usr/bin/env python3
"""Hold a gate-level Verilog netlist to the approved cell list and the SLVT share limit."""

import argparse
import collections
import fnmatch
import json
import re
import sys
from pathlib import Path

MAX_SLVT_PCT = 28.0
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Fill, tap and decap cells carry no logic and their number follows the free area, not the design.
# They stay on the approved list, but the SLVT share counts logic instances only, which is the
# stricter reading of "share of instances" since every one of them would dilute the share.
PHYSICAL_ONLY = ("TAPCELL*", "FILLER*", "DECAP*")

# The SRAM macros are no part of the standard-cell library that the yield list covers. Only the
# ones that design.json names pass, and they count neither way in the SLVT share.
MACRO_PATTERNS = ("fakeram*", "fakeregfile*")

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "wand", "wor", "genvar",
}


BEHAVIOUR = {
    "always", "always_ff", "always_comb", "always_latch", "initial", "generate", "function", "task",
    "if", "for", "case", "begin", "end",
}


def fail(message):
    print(f"check_cells: {message}", file=sys.stderr)
    sys.exit(1)


# NETLIST

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<symbol>[()\[\]{},;:.#=+\-*/~&|^?!<>@])
""", re.VERBOSE)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"cannot read the netlist at line {line}: {text[position:position + 40]!r}")
        if match.lastgroup != "space":
            value = match.group()
            if match.lastgroup == "escaped":
                value = value[1:]
            found.append(value)
        position = match.end()
    return found


def skip_group(words, index):
    """Index after the bracketed group that opens at words[index]."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    stack = [pairs[words[index]]]
    index += 1
    while stack:
        if index >= len(words):
            fail("unbalanced brackets in the netlist")
        word = words[index]
        if word in pairs:
            stack.append(pairs[word])
        elif word == stack[-1]:
            stack.pop()
        elif word in (")", "]", "}"):
            fail(f"unbalanced bracket {word} in the netlist")
        index += 1
    return index


def read_modules(words):
    """{module: [(cell, instance)]}"""
    modules = {}
    index = 0
    while index < len(words):
        if words[index] != "module":
            fail(f"expected a module, found {words[index]!r}")
        name = words[index + 1]
        index += 2
        while words[index] != ";":
            index = skip_group(words, index) if words[index] in "([{" else index + 1
        index += 1
        instances = []
        while True:
            if index >= len(words):
                fail(f"module {name} has no endmodule")
            word = words[index]
            if word == "endmodule":
                index += 1
                break
            if word in DECLARATIONS:
                while words[index] != ";":
                    index = skip_group(words, index) if words[index] in "([{" else index + 1
                index += 1
                continue
            if word in BEHAVIOUR or not re.match(r"[A-Za-z_]", word):
                fail(f"module {name}: {word!r} has no place in a gate-level netlist")
            cell = word
            index += 1
            if words[index] == "#":
                index = skip_group(words, index + 1)
            while True:
                instance = words[index]
                index += 1
                if words[index] == "[":
                    index = skip_group(words, index)
                if words[index] != "(":
                    fail(f"module {name}: cannot read the instance {instance} of {cell}")
                index = skip_group(words, index)
                instances.append((cell, instance))
                if words[index] == ",":
                    index += 1
                    continue
                if words[index] != ";":
                    fail(f"module {name}: expected ';' after the instance {instance} of {cell}")
                index += 1
                break
        modules[name] = instances
    return modules


def leaf_cells(modules, top):
    """Counter of leaf cells under top, and a few instance paths for each."""
    counts = {}
    examples = collections.defaultdict(list)

    def walk(module, path, active):
        if module in active:
            fail(f"module {module} instantiates itself")
        if module in counts:
            return counts[module]
        total = collections.Counter()
        for cell, instance in modules[module]:
            where = f"{path}/{instance}" if path else instance
            if cell in modules:
                total.update(walk(cell, where, active | {module}))
            else:
                total[cell] += 1
                if len(examples[cell]) < 5:
                    examples[cell].append(where)
        counts[module] = total
        return total

    return walk(top, "", set()), examples


# CHECK

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--approved", default="build/cells/approved.txt")
    parser.add_argument("--design", default="design.json", help="gives the top and the macros")
    parser.add_argument("--top", help="top module, by default the design's")
    args = parser.parse_args()

    approved_path = Path(args.approved)
    if not approved_path.exists():
        fail(f"missing {approved_path} (make cells)")
    approved = {line.strip() for line in approved_path.read_text().splitlines()
                if line.strip() and not line.startswith("#")}
    if not approved:
        fail(f"{approved_path} lists no cell")

    design_path = Path(args.design)
    if not design_path.exists():
        fail(f"missing {design_path}")
    design = json.loads(design_path.read_text())
    macros = set(design.get("macros") or [])
    top = args.top or design.get("top")

    netlist = Path(args.netlist)
    if not netlist.exists():
        fail(f"missing {netlist}")
    modules = read_modules(tokens(netlist.read_text()))
    if top not in modules:
        fail(f"{netlist} has no module {top}")
    cells, examples = leaf_cells(modules, top)
    if not cells:
        fail(f"{top} in {netlist} has no instance")

    off_list = {}
    logic = collections.Counter()
    physical = collections.Counter()
    macro_count = 0
    for cell, count in sorted(cells.items()):
        if any(fnmatch.fnmatchcase(cell, p) for p in MACRO_PATTERNS):
            if cell not in macros:
                off_list[cell] = count
            macro_count += count
            continue
        if cell not in approved:
            off_list[cell] = count
        if any(fnmatch.fnmatchcase(cell, p) for p in PHYSICAL_ONLY):
            physical[cell] += count
        elif KIT_CELL.search(cell):
            logic[cell] += count
        else:
            off_list[cell] = count

    total = sum(logic.values())
    slvt = sum(n for cell, n in logic.items() if cell.endswith("_SL"))
    share = 100.0 * slvt / total if total else 0.0

    print(f"Netlist: {netlist}, top {top}")
    print(f"Instances: {sum(cells.values())} ({total} standard cells with logic, "
          f"{sum(physical.values())} fill, tap and decap, {macro_count} macros)")
    print(f"SLVT share: {slvt} of {total} standard-cell instances, {share:.2f}% "
          f"(limit {MAX_SLVT_PCT:.0f}%; fill, tap and decap cells not counted)")
    by_flavour = collections.Counter(KIT_CELL.search(c).group(1) for c in logic.elements())
    print("By flavour: " + ", ".join(f"{f} {by_flavour[f]}" for f in ("R", "L", "SL", "SRAM")))

    failed = False
    if off_list:
        failed = True
        print(f"FAIL: {sum(off_list.values())} instances of {len(off_list)} cells off the approved list:")
        for cell, count in sorted(off_list.items()):
            print(f"  {cell} x{count}: {' '.join(examples[cell])}")
    if total == 0:
        failed = True
        print("FAIL: no standard-cell instance to measure the SLVT share on")
    elif share > MAX_SLVT_PCT:
        failed = True
        print(f"FAIL: SLVT share {share:.2f}% is over {MAX_SLVT_PCT:.0f}%")
    print("CELLS FAIL" if failed else "CELLS PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
