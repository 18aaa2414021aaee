#!/usr/bin/env python3
import argparse
import random
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, run_logged  # noqa: E402

HERE = Path(__file__).resolve().parent
CHAINS = 10
CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+(\w+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$")
MIN_OVERLAP = 256   # compared cycles after a chain has filled
TIMEOUT = 3600


def fail(message):
    print(f"scan-flush: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    if not path.is_file():
        fail(f"no chain report {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            fail(f"unparsed line {number} of {path}: {line}")
        index, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
        if index in chains:
            fail(f"chain {index} appears twice in {path}")
        chains[index] = (clock, length)
    return chains


def run(command, log, timeout):
    run_logged(command, log, timeout, fail)


def simulate(args, work, cycles):
    models = work / "cells.v"
    run([sys.executable, str(HERE / "cell_models.py"), str(args.netlist), "--out", str(models)],
        work / "cell_models.log", 600)
    sources = models.with_suffix(".files").read_text().split()
    testbench = HERE / "scan_flush_tb.sv"
    trace = work / "trace.txt"
    trace.unlink(missing_ok=True)
    plusargs = [f"+pattern={work / 'pattern.txt'}", f"+trace={trace}", f"+cycles={cycles}"]

    if args.simulator == "icarus":
        image = work / "scan_flush.vvp"
        run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_flush_tb", str(testbench),
             str(args.netlist)] + sources, work / "compile.log", 1800)
        run(["vvp", "-n", str(image)] + plusargs, work / "simulate.log", TIMEOUT)
    else:
        # Two threads at most, for the compiler and the model alike.
        objects = work / "verilator"
        run(["verilator", "--binary", "--timing", "-j", "2", "--threads", "1",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "--top-module", "scan_flush_tb", "-Mdir", str(objects), "-o", "scan_flush",
             str(testbench), str(args.netlist)] + sources, work / "compile.log", 3600)
        run([str(objects / "scan_flush")] + plusargs, work / "simulate.log", TIMEOUT)
    if not trace.is_file():
        fail(f"the testbench wrote no trace, see {work / 'simulate.log'}")
    return trace


def read_trace(path, cycles):
    inputs, outputs = [], []
    for number, line in enumerate(path.read_text().splitlines()):
        words = line.split()
        if len(words) != 3 or words[0] != str(number) or len(words[1]) != CHAINS or len(words[2]) != CHAINS:
            fail(f"unparsed trace line {number + 1}: {line}")
        # Bit i of a vector is character CHAINS-1-i.
        inputs.append(words[1][::-1])
        outputs.append(words[2][::-1].lower())
    if len(inputs) != cycles:
        fail(f"the trace holds {len(inputs)} cycles, expected {cycles}")
    return inputs, outputs


def measure(inputs, outputs, chain):
    """Shortest length L at which every output from cycle L on is the input L cycles earlier,
    inverted when L is odd (every scan flop has only QN)."""
    cycles = len(inputs)
    flip = {"0": "1", "1": "0"}
    for length in range(1, cycles - MIN_OVERLAP + 1):
        odd = length % 2 == 1
        for cycle in range(length, cycles):
            expected = inputs[cycle - length][chain]
            if odd:
                expected = flip[expected]
            if outputs[cycle][chain] != expected:
                break
        else:
            return length
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True, help="chain report of the flow")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    started = time.monotonic()

    chains = read_chains(args.chains)
    netlist = Netlist(args.netlist, "scan-flush")
    for port in ("scan_in", "scan_out"):
        if netlist.ports.get(port, (None, 0))[1] != CHAINS:
            fail(f"{args.netlist} has no {CHAINS}-bit port {port}")

    # PATTERN
    # A random pattern, independent on every chain, runs through the longest chain twice over.
    longest = max((length for _, length in chains.values()), default=0)
    cycles = 2 * longest + MIN_OVERLAP
    if cycles > 16384:
        fail(f"the longest chain ({longest}) needs more cycles than the testbench holds")
    generator = random.Random(args.seed)
    args.work.mkdir(parents=True, exist_ok=True)
    pattern = ["".join(generator.choice("01") for _ in range(CHAINS)) for _ in range(cycles)]
    (args.work / "pattern.txt").write_text("".join(f"{word}\n" for word in pattern))

    trace = simulate(args, args.work, cycles)
    inputs, outputs = read_trace(trace, cycles)

    # CHAINS
    passed = 0
    print(f"{'chain':>5} {'clock':<9} {'expected':>8} {'measured':>8}  result")
    for index in range(CHAINS):
        clock, expected = chains.get(index, ("-", None))
        measured = measure(inputs, outputs, index)
        good = expected is not None and measured == expected
        passed += good
        shown_expected = "missing" if expected is None else str(expected)
        shown_measured = "none" if measured is None else str(measured)
        print(f"{index:>5} {clock:<9} {shown_expected:>8} {shown_measured:>8}  {'PASS' if good else 'FAIL'}")
    extra = sorted(set(chains) - set(range(CHAINS)))
    if extra:
        print(f"scan-flush: chains {extra} of the report have no scan port")
    failures = CHAINS - passed + len(extra)

    elapsed = time.monotonic() - started
    verdict = "FAIL" if failures else "PASS"
    print(f"scan-flush: {verdict} {passed} of {CHAINS} chains, {cycles} shift cycles, {args.simulator}, "
          f"{elapsed:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
