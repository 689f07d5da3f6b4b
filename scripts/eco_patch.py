#!/usr/bin/env python3
"""Functional patch of a routed netlist"""

import argparse
import json
import math
import sys
from collections import Counter, defaultdict

from eco_netlist import MASK, Netlist, Prover, endpoints, read_def, read_liberty, simulate


def fail(message):
    print(f"eco-patch: {message}", file=sys.stderr)
    sys.exit(1)


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


class Patch:
    def __init__(self, old, new, old_values, new_values, places, spelled, tag, twins):
        self.old, self.new = old, new
        self.old_values, self.new_values = old_values, new_values
        self.places, self.spelled = places, spelled
        self.tag, self.twins = tag, twins
        self.cells = {}       # new cell: [master, {pin: net}]
        self.flops = {}       # new register: its new-netlist name
        self.made = {}        # new-netlist net: net of the patched layout
        self.rewired = []     # (instance, pin, net)
        self.anchor = {}      # new cell: the place it was made for
        self.count = 0
        self.prover = Prover()
        self.proved = {}
        self.refuted = 0
        self.by_value = defaultdict(list)
        for net, driver in old.driver.items():
            name, pin = driver
            if name != "port":
                kind = old.kind(old.instances[name])
                if kind == "clock_gate" or pin == "GCLK":
                    continue
                if kind == "gate" and net in self.clock_nets():
                    continue
            self.by_value[old_values[net]].append(net)

    def clock_nets(self):
        if not hasattr(self, "_clock"):
            self._clock = set()
            todo = [net for net, loads in self.old.loads.items() if any(pin == "CLK" for _, pin in loads)]
            while todo:
                net = todo.pop()
                if net in self._clock:
                    continue
                self._clock.add(net)
                name, pin = self.old.driver.get(net, ("port", None))
                if name != "port" and self.old.kind(self.old.instances[name]) == "gate":
                    todo += [other for input_pin, other in self.old.instances[name].pins.items() if input_pin != pin]
        return self._clock

    def place_of(self, name):
        if name in self.places:
            return self.places[name][1:3]
        return None

    def name(self, kind):
        self.count += 1
        return f"{self.tag}_{kind}{self.count}"

    def pick(self, net, nets, anchor, inverted=False):
        """The old net nearest the anchor, away from ports and hold buffers,
        that the solver proves equal to net of the new netlist. The random
        values alone can miss a difference in a rare input pattern."""
        def cost(other):
            name, _ = self.old.driver[other]
            if name == "port":
                return 1e6
            place = self.place_of(name) or anchor
            penalty = 50 if name.startswith("hold") else 0
            return distance(place, anchor) + penalty
        for other in sorted(nets, key=cost):
            key = (net, other, inverted)
            if key not in self.proved:
                self.proved[key] = self.prover.equal(self.new, net, self.old, other, inverted)
                if not self.proved[key]:
                    self.refuted += 1
            if self.proved[key]:
                return other
        return None

    def ensure(self, net, anchor):
        """A net of the patched layout that carries what net carries in the new netlist."""
        if net in self.made:
            return self.made[net]
        value = self.new_values[net]
        found = self.pick(net, self.by_value.get(value, []), anchor)
        if found is not None:
            self.made[net] = found
            return found
        name, pin = self.new.driver.get(net, ("port", net))
        if name == "port":
            fail(f"input {net} of the new netlist is not in the layout")
        instance = self.new.instances[name]
        kind = self.new.kind(instance)
        if kind == "flop":
            if name in self.old.instances:
                fail(f"register {name} differs in polarity or output pin")
            master = self.twins.get(instance.master)
            if master is None:
                fail(f"register {name} is a {instance.master}, which has no scan twin")
            output = self.name("net")
            self.made[net] = output
            self.cells[name] = [master, {pin: output}]
            self.flops[name] = name
            self.anchor[name] = anchor
            self.cells[name][1]["D"] = self.ensure(instance.pins["D"], anchor)
            return output
        if kind != "gate":
            fail(f"{net} is driven by {name} ({kind}), which the patch cannot copy")

        # Take an inverter of an old net where that is cheaper than a copy
        inverted = ~value & MASK
        source = None
        if self.new.cells[instance.master].evaluate[pin].pins != ["A"]:
            source = self.pick(net, self.by_value.get(inverted, []), anchor, inverted=True)
        if source is not None:
            output = self.name("net")
            cell = self.name("inv")
            self.cells[cell] = ["INVx1_ASAP7_75t_L", {"A": source, "Y": output}]
            self.anchor[cell] = anchor
            self.made[net] = output
            return output

        output = self.name("net")
        self.made[net] = output
        cell = self.name("cell")
        pins = {pin: output}
        self.cells[cell] = [instance.master, pins]
        self.anchor[cell] = anchor
        for input_pin, input_net in instance.pins.items():
            if input_pin != pin:
                pins[input_pin] = self.ensure(input_net, anchor)
        return output


def trace_chains(old, scan_in):
    """Scan chains of the old netlist, each a list of flops from its scan input."""
    chains = {}
    for port in old.inputs:
        if not port.startswith(scan_in + "["):
            continue
        chain = []
        net = port
        for _ in range(100000):
            following = None
            todo = [net]
            seen = set()
            while todo and following is None:
                here = todo.pop()
                if here in seen:
                    continue
                seen.add(here)
                for name, pin in old.loads.get(here, []):
                    if name == "port":
                        continue
                    instance = old.instances[name]
                    if pin == "SI":
                        following = name
                        break
                    cell = old.cells.get(instance.master)
                    if old.kind(instance) == "gate" and len(cell.inputs) == 1:
                        todo += [other for output, other in instance.pins.items() if output in cell.outputs]
            if following is None:
                break
            chain.append(following)
            net = old.instances[following].pins["QN"]
        chains[int(port.split("[")[1].rstrip("]"))] = chain
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the start layout")
    parser.add_argument("--old-def", required=True, help="DEF of the start layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--tag", required=True)
    parser.add_argument("--twin", action="append", default=[], help="PLAIN=SCAN flop masters")
    parser.add_argument("--skip", action="append", default=[], help="output ports that the scan chains drive")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    print("eco-patch: reading the libraries and netlists")
    cells = read_liberty(options.lib)
    old, new = Netlist(options.old), Netlist(options.new)
    old.connect(cells)
    new.connect(cells)
    twins = dict(pair.split("=") for pair in options.twin)
    places, spelled = read_def(options.old_def)

    print("eco-patch: simulating both netlists")
    old_values, new_values = simulate(old), simulate(new)
    old_ends, new_ends = endpoints(old, old_values), endpoints(new, new_values)

    # Endpoints that take another function now
    changed, added, gone = [], [], []
    for key, value in sorted(new_ends.items()):
        name, pin = key
        if name == "port" and any(pin.startswith(prefix + "[") or pin == prefix for prefix in options.skip):
            continue
        if key not in old_ends:
            (added if name in new.instances and name not in old.instances else gone).append(key)
        elif old_ends[key] != value:
            changed.append(key)
    gone += [key for key in old_ends if key not in new_ends and key[0] != "port" and key[0] in new.instances]

    # Prove the endpoints that the random values found equal, since a change
    # behind a wide decode can escape them
    def end_net(netlist, key):
        name, pin = key
        return netlist.net(pin) if name == "port" else netlist.instances[name].pins[pin]

    same = [key for key in sorted(new_ends) if key in old_ends and key not in changed
            and not (key[0] == "port" and any(key[1].startswith(prefix + "[") or key[1] == prefix for prefix in options.skip))]
    print(f"eco-patch: proving {len(same)} unchanged endpoints with the solver")
    proofs = Prover().equal_many(new, old, [(end_net(new, key), end_net(old, key)) for key in same])
    changed += [key for key, proved in zip(same, proofs) if not proved]
    if gone:
        fail(f"endpoints on one side only: {gone[:5]}")
    for name, pin in changed:
        if name == "port" or new.kind(new.instances[name]) != "flop":
            fail(f"{name}/{pin} changes, and only registers may change")
    print(f"eco-patch: {len(changed)} register inputs change, {len({name for name, _ in added})} registers are new")

    # Copy the changed cones
    patch = Patch(old, new, old_values, new_values, places, spelled, options.tag, twins)
    for name, pin in changed:
        anchor = patch.place_of(name)
        net = patch.ensure(new.instances[name].pins[pin], anchor)
        patch.rewired.append((name, pin, net))
    for name in sorted({name for name, _ in added}):
        if name not in patch.cells:
            fail(f"new register {name} feeds nothing that changed")

    # Sweep the gates that drive nothing now
    loads = {net: list(pins) for net, pins in old.loads.items()}
    for name, pin, _ in patch.rewired:
        net = old.instances[name].pins[pin]
        loads[net].remove((name, pin))
    used = {net for _, pins in patch.cells.values() for net in pins.values()} | {net for _, _, net in patch.rewired}
    dead = []
    todo = [old.instances[name].pins[pin] for name, pin, _ in patch.rewired]
    while todo:
        net = todo.pop()
        if loads.get(net) or net in used:
            continue
        name, pin = old.driver.get(net, ("port", None))
        if name == "port" or old.kind(old.instances[name]) != "gate" or name in dead:
            continue
        dead.append(name)
        for input_pin, input_net in old.instances[name].pins.items():
            if input_pin != pin:
                loads[input_net].remove((name, input_pin))
                todo.append(input_net)

    # Place each new cell at the mean of the cells it connects
    where = {name: patch.anchor[name] for name in patch.cells}
    net_cells = defaultdict(set)
    for name, (_, pins) in patch.cells.items():
        for net in pins.values():
            net_cells[net].add(name)
    for name, pin, net in patch.rewired:
        net_cells[net].add(name)
    for _ in range(40):
        moved = {}
        for name, (_, pins) in patch.cells.items():
            points = []
            for net in pins.values():
                others = set(net_cells[net]) - {name}
                driver = old.driver.get(net)
                if driver and driver[0] != "port":
                    others.add(driver[0])
                for load, _ in loads.get(net, []):
                    if load != "port":
                        others.add(load)
                for other in others:
                    point = where.get(other) or patch.place_of(other)
                    if point:
                        points.append(point)
            if points:
                moved[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        where.update(moved)

    # Hang each new register on the clock leaf and scan chain of its nearest
    # old register with the same clock, just ahead of it in the chain
    chains = trace_chains(old, options.scan_in)
    position = {flop: (index, place) for index, chain in chains.items() for place, flop in enumerate(chain)}
    hooks = []
    for name in patch.flops:
        clock = new.instances[name].pins["CLK"]
        peers = [other for other, instance in new.instances.items()
                 if other in old.instances and other not in patch.cells and new.kind(instance) == "flop"
                 and instance.pins.get("CLK") == clock and other in position]
        if not peers:
            fail(f"no register on the clock of {name} to share a leaf with")
        peer = min(peers, key=lambda other: distance(patch.place_of(other), where[name]))
        peer_pins = old.instances[peer].pins
        master, pins = patch.cells[name]
        pins["CLK"] = peer_pins["CLK"]
        pins["SE"] = peer_pins["SE"]
        pins["SI"] = peer_pins["SI"]
        output = pins["QN"]
        patch.rewired.append((peer, "SI", output))
        chain, place = position[peer]
        hooks.append({"register": name, "leaf": peer_pins["CLK"], "chain": chain, "before": peer,
                      "place": place, "length": len(chains[chain]) + 1})
        print(f"eco-patch: {name} on clock leaf {peer_pins['CLK']}, chain {chain} at place {place} ahead of {peer}")

    # Write the patch for the layout tool
    def spell(net):
        return patch.spelled.get(net, net)

    new_nets = sorted({net for _, pins in patch.cells.values() for net in pins.values() if net not in old.driver and net not in old.loads})
    with open(options.tcl, "w") as out:
        out.write(f"# Patch {options.tag}: {len(patch.cells)} cells added, {len(dead)} removed\n")
        for net in new_nets:
            out.write(f"eco_net {{{net}}}\n")
        for name, (master, pins) in sorted(patch.cells.items()):
            x, y = where[name]
            connections = " ".join(f"{pin} {{{spell(net)}}}" for pin, net in sorted(pins.items()))
            out.write(f"eco_cell {{{spell(name)}}} {master} {x:.3f} {y:.3f} {{{connections}}}\n")
        for name, pin, net in patch.rewired:
            out.write(f"eco_pin {{{spell(name)}}} {pin} {{{spell(net)}}}\n")
        for name in dead:
            out.write(f"eco_remove {{{spell(name)}}}\n")

    summary = {
        "tag": options.tag,
        "changed": [f"{name}/{pin}" for name, pin in changed],
        "registers_added": sorted(patch.flops),
        "cells_added": len(patch.cells),
        "cells_removed": len(dead),
        "removed": sorted(dead),
        "added": sorted(patch.cells),
        "masters": dict(sorted(Counter(master for master, _ in patch.cells.values()).items())),
        "scan": hooks,
        "chains": {str(index): len(chain) for index, chain in sorted(chains.items())},
    }
    with open(options.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"eco-patch: {patch.prover.calls} reused nets checked by the solver, {patch.refuted} refuted")
    print(f"eco-patch: {len(patch.cells)} cells added, {len(dead)} removed, {len(patch.rewired)} pins rewired")
    print(f"eco-patch: wrote {options.tcl}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
