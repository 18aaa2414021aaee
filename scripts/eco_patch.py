#!/usr/bin/env python3
"""Functional patch from a released layout's netlist to a new synthesis of changed RTL.

Nets of the new synthesis that keep an RTL name and differ from the layout's net of that name
are re-driven first, earliest first, with cells copied from the new synthesis; the layout's own
logic behind them stays. Endpoints that still differ take the new synthesis's cone. A net of the
new synthesis is taken from the layout wherever one there has the same value on every pattern.
"""

import argparse
import json
import re
import sys
from collections import Counter

import numpy as np

from eco_netlist import Cells, Netlist, Prover, Simulation

# Pins that are not compared: clocks, and the scan pins that the layout adds
UNCOMPARED = {"CLK", "SI", "SE", "clk"}
ANONYMOUS = re.compile(r"^_(\d+)_$")
CONSTANTS = {"port/scan_en": 0}


def endpoints(netlist, cells):
    """Input pins of flops, clock gates and macros, and output ports, by shared name."""
    result = {}
    for name, (master, pins) in netlist.instances.items():
        if cells.combinational(master) or master not in cells.inputs:
            continue
        inputs = set(cells.inputs[master])
        for pin, net in pins.items():
            if pin.split("[")[0] in inputs and pin not in UNCOMPARED:
                result[f"{name}/{pin}"] = net
    for net in netlist.outputs:
        if not net.startswith("scan_out"):
            result[f"port/{net}"] = net
    return result


def flop_names(netlist, cells):
    return {name for name, (master, _) in netlist.instances.items()
            if master in cells.sequential and not master.startswith(("ICG", "fake"))}


def copy_netlist(netlist):
    copy = Netlist.__new__(Netlist)
    copy.inputs, copy.outputs, copy.widths = netlist.inputs, netlist.outputs, netlist.widths
    copy.instances = {name: (master, dict(pins)) for name, (master, pins) in netlist.instances.items()}
    return copy


def popcount(value):
    return int(np.unpackbits(value.view(np.uint8)).sum())


class Patcher:
    def __init__(self, old, new, cells, args):
        self.old = old
        self.new = new
        self.cells = cells
        self.args = args
        self.patched = copy_netlist(old)
        self.total = args.words * 64
        self.copies = {}          # new-synthesis net -> its copy in the patched netlist
        self.matches = {}
        self.copy_of = {}
        self.redriven = set()
        self.proofs = Counter()
        self.released_dead = self.dead_cells(old)

    def add_flops(self):
        """New registers go in first, so that their outputs carry values from the first round.
        Their inputs are endpoints that the rounds then build."""
        for name in sorted(flop_names(self.new, self.cells) - set(self.patched.instances)):
            master, pins = self.new.instances[name]
            connections = {}
            for pin, net in pins.items():
                if pin in self.cells.outputs[master]:
                    connections[pin] = self.args.prefix + net
                elif pin not in UNCOMPARED:
                    connections[pin] = f"{self.args.prefix}open_{len(self.patched.instances)}_{pin}"
            self.patched.instances[name] = (master, connections)

    def fanout_of(self, netlist, nets):
        loads = {}
        for name, (master, pins) in netlist.instances.items():
            if not self.cells.combinational(master):
                continue
            for pin, net in pins.items():
                if pin in self.cells.inputs[master]:
                    loads.setdefault(net, []).append(name)
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name in loads.get(net, []):
                master, pins = netlist.instances[name]
                stack.extend(pins[pin] for pin in self.cells.outputs[master] if pin in pins)
        return seen

    def simulate(self, seed, words):
        shared = {}
        patched_sim = Simulation(self.patched, self.cells, words, seed, CONSTANTS)
        new_sim = Simulation(self.new, self.cells, words, seed, CONSTANTS)
        return patched_sim, patched_sim.run(shared), new_sim, new_sim.run(shared)

    def differing(self, patched_values, new_values):
        patched_ends = endpoints(self.patched, self.cells)
        new_ends = endpoints(self.new, self.cells)
        return sorted(key for key in new_ends if key in patched_ends
                      and (patched_ends[key] not in patched_values
                           or not (new_values[new_ends[key]] == patched_values[patched_ends[key]]).all()))

    def round(self, iteration):
        sim, values, new_sim, new_values = self.simulate(self.args.seed + iteration, self.args.words)
        differing = self.differing(values, new_values)
        prover = Prover(self.cells)

        # Endpoints near the change may differ on patterns that random words seldom draw, so each
        # one behind a new flop or a patched cell that simulates equal is proved equal.
        new_ends = endpoints(self.new, self.cells)
        patched_ends = endpoints(self.patched, self.cells)
        new_flop_nets = [net for name in flop_names(self.new, self.cells) if name not in self.old.instances
                         for pin, net in self.new.instances[name][1].items() if pin in self.cells.outputs[self.new.instances[name][0]]]
        near_new = self.fanout_of(self.new, new_flop_nets)
        patch_nets = [net for name, (master, pins) in self.patched.instances.items()
                      if name not in self.old.instances
                      for pin, net in pins.items() if pin in self.cells.outputs.get(master, [])]
        near_patched = self.fanout_of(self.patched, patch_nets + sorted(self.redriven))
        unproved = 0
        suspects = [key for key in new_ends if key in patched_ends and key not in set(differing)
                    and (new_ends[key] in near_new or patched_ends[key] in near_patched)]
        for key in suspects:
            result = prover.equal(prover.literal("new", new_sim, new_ends[key]),
                                  prover.literal("patched", sim, patched_ends[key]))
            if result is not True:
                differing.append(key)
                unproved += 1
        differing.sort()
        print(f"  {len(suspects)} endpoints near the change proved, {unproved} of them not equal")
        print(f"round {iteration}: {len(differing)} endpoints differ; matches so far proved "
              f"{self.proofs[True]}, refuted {self.proofs[False]}, undecided {self.proofs[None]}")
        if not differing:
            return False

        # NAMED POINTS
        # Nets of the new synthesis with an RTL name that also names a layout net, whose values
        # differ, and with no such net in their own fan-in: re-driven this round.
        named = {net for net in new_sim.driver
                 if not ANONYMOUS.match(net) and net in values and net not in sim.free
                 and net not in self.old.outputs and net not in self.redriven
                 and not (values[net] == new_values[net]).all()}
        frontier = []
        for net in named:
            seen = set()
            stack = [net]
            clean = True
            while stack and clean:
                current = stack.pop()
                if current in seen or current not in new_sim.driver:
                    continue
                seen.add(current)
                instance, _ = new_sim.driver[current]
                master, pins = self.new.instances[instance]
                if not self.cells.combinational(master):
                    continue
                for pin, pin_net in pins.items():
                    if pin in self.cells.inputs[master]:
                        if pin_net in named:
                            clean = False
                            break
                        stack.append(pin_net)
            if clean:
                frontier.append(net)

        # Nets behind this round's re-driven ones and behind copied cells change or are close to
        # the change, so none of them is matched by value. Only copies stand for nets there.
        patch_nets = [net for name, (master, pins) in self.patched.instances.items()
                      if name not in self.old.instances
                      for pin, net in pins.items() if pin in self.cells.outputs.get(master, [])]
        unstable = self.fanout_of(self.patched, frontier + patch_nets)

        # matching index on the patched netlist's values
        by_value = {}
        for net, value in values.items():
            if net.startswith("1'b") or (net not in sim.driver and net not in sim.free) or net in unstable:
                continue
            ones = popcount(value)
            if self.args.rare <= ones <= self.total - self.args.rare:
                by_value.setdefault(value.tobytes(), net)
        free_nets = {name: net for net, name in sim.free.items()}
        built = {}
        prefix = self.args.prefix

        def proved(net, candidate):
            result = prover.equal(prover.literal("new", new_sim, net), prover.literal("patched", sim, candidate))
            self.proofs[result] += 1
            return result is True

        def existing(net):
            if net.startswith("1'b"):
                return net
            if net in new_sim.free:
                return free_nets.get(new_sim.free[net])
            candidates = []
            copy = self.copies.get(net)
            if copy in values:
                candidates.append(copy)
            if not ANONYMOUS.match(net) and net in values and net not in unstable:
                candidates.append(net)
            found = by_value.get(new_values[net].tobytes())
            if found is not None:
                candidates.append(found)
            for candidate in candidates:
                if (values[candidate] == new_values[net]).all() and proved(net, candidate):
                    self.matches[net] = candidate
                    return candidate
            return None

        def build(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in built:
                    stack.pop()
                    continue
                found = existing(current)
                if found is not None:
                    built[current] = found
                    stack.pop()
                    continue
                if current in new_sim.free:
                    built[current] = prefix + current
                    stack.pop()
                    continue
                instance, _ = new_sim.driver[current]
                master, pins = self.new.instances[instance]
                waiting = [pin_net for pin, pin_net in pins.items()
                           if pin in self.cells.inputs[master] and pin_net not in built]
                if waiting:
                    stack.extend(waiting)
                    continue
                name = prefix + instance
                while name in self.patched.instances:
                    name += "_"
                connections = {}
                for pin, pin_net in pins.items():
                    if pin in self.cells.inputs[master]:
                        connections[pin] = built[pin_net]
                    else:
                        output = prefix + pin_net
                        while output in values:
                            output += "_"
                        connections[pin] = output
                        built[pin_net] = output
                        self.copies[pin_net] = output
                self.patched.instances[name] = (master, connections)
                self.copy_of[name] = instance
                stack.pop()
            return built[net]

        # STALE COPIES
        # A copied cell's input that no longer carries its counterpart's value (a net behind a
        # point re-driven since) is built again.
        stale = 0
        for name, instance in list(self.copy_of.items()):
            if name not in self.patched.instances:
                continue
            master, pins = self.patched.instances[name]
            new_pins = self.new.instances[instance][1]
            for pin in self.cells.inputs[master]:
                if pin in pins and pins[pin] in values and new_pins[pin] in new_values \
                        and not (values[pins[pin]] == new_values[new_pins[pin]]).all():
                    pins[pin] = build(new_pins[pin])
                    stale += 1
        if stale:
            print(f"  rebuilt {stale} stale inputs of copied cells")

        loads = {}
        for name, (master, pins) in self.patched.instances.items():
            inputs = self.cells.inputs.get(master, [])
            for pin, pin_net in pins.items():
                if pin.split("[")[0] in inputs:
                    loads.setdefault(pin_net, []).append((name, pin))

        def move_loads(old_net, new_net):
            moved = 0
            for name, pin in loads.get(old_net, []):
                if name in self.patched.instances and name in self.old.instances:
                    self.patched.instances[name][1][pin] = new_net
                    moved += 1
            return moved

        if frontier:
            redriven = 0
            for net in sorted(frontier):
                self.redriven.add(net)
                replacement = build(net)
                if replacement != net:
                    redriven += move_loads(net, replacement)
            print(f"  re-drove {len(frontier)} named nets ({redriven} pins moved)")
        else:
            new_ends = endpoints(self.new, self.cells)
            patched_ends = endpoints(self.patched, self.cells)
            for key in differing:
                instance, pin = key.split("/", 1)
                if instance == "port":
                    raise ValueError(f"output port {pin} would change")
                self.patched.instances[instance][1][pin] = build(new_ends[key])
            print(f"  rebuilt {len(differing)} endpoints")
        self.sweep()
        self.last_built = built
        return True

    def dead_cells(self, netlist, kept=frozenset()):
        """Combinational cells of a netlist that drive nothing, directly or through such cells,
        leaving out the kept ones (which count as loads)."""
        loads = Counter()
        for name, (master, pins) in netlist.instances.items():
            inputs = self.cells.inputs.get(master, [])
            for pin, net in pins.items():
                if pin.split("[")[0] in inputs:
                    loads[net] += 1
        outputs = set(netlist.outputs)
        dead = set()
        removed = True
        while removed:
            removed = False
            for name, (master, pins) in netlist.instances.items():
                if name in dead or name in kept or not self.cells.combinational(master):
                    continue
                driven = [pins[pin] for pin in self.cells.outputs[master] if pin in pins]
                if any(loads[net] > 0 or net in outputs for net in driven):
                    continue
                dead.add(name)
                for pin, net in pins.items():
                    if pin in self.cells.inputs[master]:
                        loads[net] -= 1
                removed = True
        return dead

    def sweep(self):
        """Removes combinational cells of the patched netlist that the patch left driving nothing.
        Cells that drive nothing in the released layout stay: the clock tree's dummy loads
        (clkload*) and the buffers in front of them. The first patch swept them too (332 dummy
        loads, 41 clock buffers), which moved clock arrivals outside the change's cone."""
        for name in self.dead_cells(self.patched, self.released_dead):
            del self.patched.instances[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--liberty", required=True, help="file listing the Liberty files")
    parser.add_argument("--out", required=True, help="patch (JSON)")
    parser.add_argument("--words", type=int, default=256, help="64-bit words of random patterns")
    parser.add_argument("--rare", type=int, default=64, help="fewest ones or zeros of a matched net")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-seed", type=int, default=1000)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--rounds", type=int, default=8)
    args = parser.parse_args()

    with open(args.liberty) as channel:
        cells = Cells([line.strip() for line in channel if line.strip()])
    old = Netlist(args.old)
    new = Netlist(args.new)
    print(f"old: {len(old.instances)} instances, new: {len(new.instances)} instances")

    # REGISTER NAMES
    # Registers without an RTL name are numbered in synthesis order, so a change elsewhere shifts
    # their numbers. Where both netlists have the same count of unmatched ones, they pair in order;
    # equal next-state functions then confirm each pair.
    old_flops = flop_names(old, cells)
    new_flops = flop_names(new, cells)
    key = lambda name: int(ANONYMOUS.match(name).group(1))
    old_only = sorted((name for name in old_flops - new_flops if ANONYMOUS.match(name)), key=key)
    new_only = sorted((name for name in new_flops - old_flops if ANONYMOUS.match(name)), key=key)
    renamed = {}
    if len(old_only) == len(new_only):
        original = dict(new.instances)
        pairs = dict(zip(new_only, old_only))
        for attempt in range(6):
            taken = set(pairs.values())
            new.instances = {pairs.get(name, name + "_synth" if name in taken else name): entry
                             for name, entry in original.items()}
            shared = {}
            old_values = Simulation(old, cells, 16, args.seed, CONSTANTS).run(shared)
            new_values = Simulation(new, cells, 16, args.seed, CONSTANTS).run(shared)
            old_ends, new_ends = endpoints(old, cells), endpoints(new, cells)
            better = {}
            for new_name in new_only:
                value = new_values[new_ends[pairs[new_name] + "/D"]]
                equal = [name for name in old_only if (old_values[old_ends[name + "/D"]] == value).all()]
                if len(equal) == 1:
                    better[new_name] = equal[0]
            if better == pairs:
                renamed = pairs
                break
            if len(better) == len(new_only) and len(set(better.values())) == len(new_only):
                pairs = better
            else:
                new.instances = original
                break
    print(f"registers: {len(renamed)} unnamed ones paired by their next state")
    named_old_only = sorted(name for name in old_flops - new_flops if not ANONYMOUS.match(name)
                            and name not in renamed.values())
    if named_old_only:
        print(f"error: registers only in the layout: {named_old_only[:5]}", file=sys.stderr)
        return 1

    patcher = Patcher(old, new, cells, args)
    print(f"released cells that drive nothing, kept: {len(patcher.released_dead)}")
    patcher.add_flops()
    for iteration in range(args.rounds):
        if not patcher.round(iteration):
            break
    else:
        print("error: the patch did not converge", file=sys.stderr)
        return 1

    # CHECK
    # Another draw of patterns on the patched layout netlist must give the new synthesis's value
    # at every endpoint.
    _, values, _, new_values = patcher.simulate(args.check_seed, 64)
    misses = patcher.differing(values, new_values)
    print(f"check: {len(misses)} endpoints differ from the new synthesis on another draw")

    # PATCH
    patched = patcher.patched
    removed = sorted(name for name in old.instances if name not in patched.instances)
    added_flops = flop_names(patched, cells) - set(old.instances)
    added = {name: {"master": master, "pins": pins} for name, (master, pins) in patched.instances.items()
             if name not in old.instances and name not in added_flops}
    flops = [{"name": name, "master": patched.instances[name][0], "pins": patched.instances[name][1]}
             for name in sorted(added_flops)]
    reconnect = []
    for name, (master, pins) in patched.instances.items():
        if name in old.instances:
            old_pins = old.instances[name][1]
            for pin, net in pins.items():
                if old_pins.get(pin) != net:
                    reconnect.append({"instance": name, "pin": pin, "net": net, "old_net": old_pins.get(pin)})
    masters = Counter(cell["master"] for cell in added.values())
    print(f"patch: {len(reconnect)} pins reconnected, {len(flops)} flops and {len(added)} gates added, "
          f"{len(removed)} cells removed")
    with open(args.out, "w") as channel:
        json.dump({"reconnect": reconnect, "flops": flops, "cells": added, "removed": removed,
                   "renamed": renamed, "masters": dict(masters), "misses": misses}, channel, indent=1)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
