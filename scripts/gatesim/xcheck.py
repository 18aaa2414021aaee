#!/usr/bin/env python3
import argparse
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, run_logged  # noqa: E402

HERE = Path(__file__).resolve().parent

# OUTPUTS
# The handshake outputs of every interface of the specification are control.
CONTROL = [
    "lookup_ready", "victim_valid", "dma_ready", "fill_ready", "timer_ready",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
]
SCAN_OUT_WIDTH = 10

# Payload, read only in a cycle where its valid is high, so an X there is not a control hazard.
# The AXI responses belong here too, since a master samples them only with bvalid or rvalid.
PAYLOAD = ["victim_data", "s_axi_rdata", "s_axi_bresp", "s_axi_rresp"]

# With scan_en at 0 each scan_out shows the last flop of its chain, and a chain may end on a data
# flop that has no reset value. The specification defines scan_out only in the shift mode (the
# RTL ties it low), so it is watched and printed but not counted unless asked for.
SCAN_OUT_COUNTED = ("scan_out included: with scan_en at 0 it must be known as well, "
                    "because it leaves the block")
SCAN_OUT_REPORTED = ("scan_out watched, not included: the specification defines it only in the shift "
                     "mode, and with scan_en at 0 it shows the last flop of its chain, which may be a data "
                     "flop without a reset value")
TIMEOUT = 3600


def fail(message):
    print(f"xcheck: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    run_logged(command, log, timeout, fail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--cycles", type=int, default=1000, help="core cycles after the last reset release")
    parser.add_argument("--count-scan-out", action="store_true", help="fail on an X on scan_out too")
    args = parser.parse_args()
    started = time.monotonic()

    # Every output port of the netlist must be classified.
    netlist = Netlist(args.netlist, "xcheck")
    outputs = {name for name, (direction, _) in netlist.ports.items() if direction == "output"}
    classified = set(CONTROL) | set(PAYLOAD) | {"scan_out"}
    if outputs - classified:
        fail(f"unclassified outputs {', '.join(sorted(outputs - classified))}")
    if classified - outputs:
        fail(f"the netlist lacks the outputs {', '.join(sorted(classified - outputs))}")
    if netlist.ports["scan_out"][1] != SCAN_OUT_WIDTH:
        fail(f"scan_out is {netlist.ports['scan_out'][1]} bits wide, expected {SCAN_OUT_WIDTH}")

    # SIMULATION
    args.work.mkdir(parents=True, exist_ok=True)
    models = args.work / "cells.v"
    run([sys.executable, str(HERE / "cell_models.py"), str(args.netlist), "--out", str(models)],
        args.work / "cell_models.log", 600)
    sources = models.with_suffix(".files").read_text().split()
    image = args.work / "xcheck.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", "xcheck_tb", str(HERE / "xcheck_tb.sv"),
         str(args.netlist)] + sources, args.work / "compile.log", 1800)
    log = args.work / "simulate.log"
    run(["vvp", "-n", str(image), f"+cycles={args.cycles}"], log, TIMEOUT)

    # RESULTS
    watched = {}
    released = None
    for line in log.read_text().splitlines():
        words = line.split()
        if line.startswith("xcheck_tb: last reset released at"):
            released = words[-2]
        if words[:1] != ["watch"]:
            continue
        if len(words) != 7:
            fail(f"unparsed line in {log}: {line}")
        name, cycles, unknown, first, last, final = words[1], *map(int, words[2:6]), words[6]
        if cycles != args.cycles:
            fail(f"{name} was sampled {cycles} times, expected {args.cycles}")
        watched[name] = (unknown, first, last, final)
    expected = CONTROL + [f"scan_out[{index}]" for index in range(SCAN_OUT_WIDTH)]
    if sorted(watched) != sorted(expected):
        fail(f"the testbench reported {len(watched)} outputs, expected {len(expected)}, see {log}")

    if released is None:
        fail(f"the testbench did not release every reset, see {log}")
    print(f"xcheck: {args.cycles} core cycles checked from the release of the last reset at {released} ns, "
          f"scan_en 0")
    print(f"xcheck: {SCAN_OUT_COUNTED if args.count_scan_out else SCAN_OUT_REPORTED}")
    print(f"xcheck: not checked, payload qualified by its valid: {', '.join(PAYLOAD)}")
    failures = 0
    counted = 0
    for name in expected:
        unknown, first, last, final = watched[name]
        included = args.count_scan_out or not name.startswith("scan_out")
        counted += included
        if not unknown:
            result = "PASS" if included else "known"
            print(f"{name:<14} known in every cycle, final {final}  {result}")
            continue
        failures += included
        result = "FAIL" if included else "not included"
        print(f"{name:<14} X or Z in {unknown} of {args.cycles} cycles, cycles {first} to {last}, "
              f"final {final}  {result}")

    elapsed = time.monotonic() - started
    verdict = "FAIL" if failures else "PASS"
    print(f"xcheck: {verdict} {counted - failures} of {counted} checked outputs known, {elapsed:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
