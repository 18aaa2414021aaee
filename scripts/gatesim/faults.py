#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist  # noqa: E402

OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "GCLK", "CON", "SN"}
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
RESET_FLOP = re.compile(r"u_reset_\w+\.sync_n\[\d+\]")


def fail(message):
    print(f"faults: {message}", file=sys.stderr)
    sys.exit(2)


def output_net(instance):
    nets = [net for pin, net in instance.pins.items() if pin in OUTPUT_PINS and net]
    return nets[0] if len(nets) == 1 else None


# BROKEN CHAIN
# The second flop of the chain takes its scan input from the net that feeds the first, so the
# chain skips one flop and comes out one shorter.
def break_chain(netlist, chain):
    loads = {}
    for instance in netlist.instances.values():
        for pin, net in instance.pins.items():
            if pin not in OUTPUT_PINS and net:
                loads.setdefault(net, []).append((instance, pin))

    def next_flop(net):
        """First scan flop whose SI the net reaches, through buffers only."""
        for _ in range(16):
            flops = [i for i, pin in loads.get(net, []) if pin == "SI" and SCAN_FLOP.match(i.cell)]
            if len(flops) == 1:
                return flops[0], net
            buffers = [i for i, pin in loads.get(net, []) if BUFFER.match(i.cell)]
            if flops or len(buffers) != 1:
                fail(f"cannot follow chain {chain} through net {net}")
            net = output_net(buffers[0])
        fail(f"cannot follow chain {chain} past net {net}")

    first, first_net = next_flop(f"scan_in[{chain}]")
    second, second_net = next_flop(first.pins["QN"])
    text = netlist.with_pin(second.name, "SI", first_net)
    return text, f"chain {chain}: SI of {second.name} moved from {second_net} to {first_net}, skipping {first.name}"


# CUT RESET
# The reset pin nearest to the D input of the flop behind a control output is left open.
def cut_reset(netlist, port):
    drivers = {}
    for instance in netlist.instances.values():
        net = output_net(instance)
        if net:
            drivers[net] = instance

    net = port
    for _ in range(16):
        instance = drivers.get(net)
        if instance is None:
            fail(f"{port} does not trace back to a flop")
        if SCAN_FLOP.match(instance.cell):
            break
        if not (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
            fail(f"{port} is driven by {instance.cell} {instance.name}, not a buffered flop")
        net = instance.pins["A"]
    flop = instance

    reset_nets = set()
    queue = deque(output_net(i) for i in netlist.instances.values()
                  if SCAN_FLOP.match(i.cell) and RESET_FLOP.search(i.name))
    loads = {}
    for instance in netlist.instances.values():
        for pin, net in instance.pins.items():
            if pin == "A":
                loads.setdefault(net, []).append(instance)
    while queue:
        net = queue.popleft()
        if net in reset_nets:
            continue
        reset_nets.add(net)
        for instance in loads.get(net, []):
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                queue.append(output_net(instance))
    if not reset_nets:
        fail("no reset synchronizer flop found")

    seen = set()
    queue = deque([flop.pins["D"]])
    while queue:
        net = queue.popleft()
        instance = drivers.get(net)
        if net in seen or instance is None or SCAN_FLOP.match(instance.cell):
            continue
        seen.add(net)
        for pin, source in instance.pins.items():
            if pin in OUTPUT_PINS:
                continue
            if source in reset_nets:
                text = netlist.with_pin(instance.name, pin, "")
                return text, (f"{port}: reset pin {pin} of {instance.cell} {instance.name} left open, "
                              f"in the D cone of {flop.name}")
            queue.append(source)
    fail(f"no reset in the D cone of {flop.name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["chain", "reset"])
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--port", default="lookup_ready")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, "faults")
    if args.kind == "chain":
        text, change = break_chain(netlist, args.chain)
    else:
        text, change = cut_reset(netlist, args.port)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"faults: {change}")


if __name__ == "__main__":
    main()
