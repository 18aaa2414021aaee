#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist  # noqa: E402

LIBERTY_NAME = re.compile(r"^asap7sc7p5t_\w+?_(RVT|LVT|SLVT)_TT_nldm_\w+\.lib(\.gz)?$")
CELL_START = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
MODULE_START = re.compile(r"^\s*module\s+(\w+)", re.M)


def fail(message):
    print(f"cell_models: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def own_models(folders):
    """{module: file} for the project's own cell and macro models."""
    found = {}
    for folder in folders:
        for path in sorted(Path(folder).glob("*.sv")) + sorted(Path(folder).glob("*.v")):
            for name in MODULE_START.findall(path.read_text()):
                found[name] = path
    return found


def liberty_index(lib_dir):
    """{cell: Liberty file} over the typical-corner files of the kit."""
    files = sorted(p for p in lib_dir.iterdir() if LIBERTY_NAME.match(p.name))
    if not files:
        fail(f"no typical-corner Liberty file in {lib_dir}")
    index = {}
    for path in files:
        for name in CELL_START.findall(read_text(path)):
            index.setdefault(name, path)
    return index


def split_modules(text):
    """{module: text} of a Verilog file written by Yosys."""
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\(.*?^endmodule\s*$", text, re.M | re.S):
        modules[match.group(1)] = match.group(0)
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="Verilog file of the cell models")
    root = Path(__file__).resolve().parents[2]
    parser.add_argument("--own", nargs="*", default=[root / "sim" / "cells", root / "sim" / "macros"])
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--lib-dir", default=f"{flow_home}/platforms/asap7/lib/NLDM")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, "cell_models")
    used = netlist.cells()
    own = own_models(args.own)
    library = liberty_index(Path(args.lib_dir))

    # Physical-only cells (taps, fill, decap) have no Liberty view and no signal pins.
    empty = sorted(cell for cell in used - own.keys() - library.keys())
    for cell in empty:
        connected = [i.name for i in netlist.instances.values() if i.cell == cell and i.pins]
        if connected:
            fail(f"no model for {cell}, which {connected[0]} connects")

    # LIBERTY CELLS
    # Yosys writes behavioural modules from the function and ff groups. The integrated clock gate
    # has no function there, so it is skipped and the project's own model stands in.
    wanted = sorted(used - own.keys() - set(empty))
    files = sorted({library[cell] for cell in wanted})
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    raw = out.with_suffix(".yosys.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in files)
    script += f"write_verilog -noattr {raw}\n"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys failed: {result.stderr.strip() or result.stdout.strip()}")
    modules = split_modules(raw.read_text())
    missing = [cell for cell in wanted if cell not in modules]
    if missing:
        fail(f"Yosys wrote no model for {', '.join(missing)}")

    with out.open("w") as stream:
        for cell in wanted:
            stream.write(modules[cell] + "\n\n")
        for cell in empty:
            stream.write(f"module {cell};\nendmodule\n\n")
    own_files = sorted({str(own[cell]) for cell in used & own.keys()})
    out.with_suffix(".files").write_text("".join(f"{path}\n" for path in own_files + [str(out)]))
    print(f"cell_models: {len(wanted)} Liberty cells, {len(empty)} physical-only cells, "
          f"{len(own_files)} own models for {len(netlist.instances)} instances")


if __name__ == "__main__":
    main()
