#!/usr/bin/env python3
"""Tie-cell field of a routed netlist"""

import argparse
import fnmatch
import json
import math
import re
import subprocess
import sys
from collections import defaultdict

from eco_netlist import MASK, WIDTH, Instance, Netlist, Prover, endpoints, read_def, read_liberty, simulate

SELECT = {2: "AND2x2_ASAP7_75t_L", 3: "AND3x1_ASAP7_75t_L", 4: "AND4x1_ASAP7_75t_L", 5: "AND5x1_ASAP7_75t_L"}
SET_GATE = "AO21x1_ASAP7_75t_L"      # Y = A1 & A2 | B
CLEAR_GATE = "OA21x2_ASAP7_75t_L"    # Y = (A1 | A2) & B
INVERTER = "INVx1_ASAP7_75t_L"
SELECT_ATTEMPTS = 16


def fail(message):
    print(f"eco-field: {message}", file=sys.stderr)
    sys.exit(1)


def own_inputs(netlist, net):
    """The nets of cells of their own that the gate cone of net reads."""
    found, seen, todo = set(), set(), [net]
    while todo:
        here = todo.pop()
        if here in seen:
            continue
        seen.add(here)
        name, pin = netlist.driver.get(here, ("port", None))
        if name == "port":
            continue
        if name in netlist.own:
            found.add(here)
            continue
        instance = netlist.instances[name]
        if netlist.kind(instance) == "gate":
            todo += [other for input_pin, other in instance.pins.items() if input_pin != pin]
    return found


def smt_free(name):
    """The simulation's source of a free input that the solver names."""
    kind, _, rest = name.strip("|").partition(" ")
    return (kind, *rest.split(" "))


def select_cube(netlist, net, tie):
    """The inputs, with their values, under which the tie cell on net tie
    reaches net, when they form a cube; else the script stops."""
    name, pin = netlist.driver[tie]
    tie_term = f"|macro {name} {pin}|"
    texts = []
    free = set()
    for value, prefix in (("true", "s1"), ("false", "s0")):
        lines = []
        term, more = Prover._cone(netlist, net, prefix, lines, set())
        texts.append((term, [line.replace(tie_term, value) for line in lines]))
        free |= more
    free.discard(tie_term)
    inputs = sorted(free)
    select = f"(xor {texts[0][0]} {texts[1][0]})"
    head = [f"(declare-const {name} Bool)" for name in inputs] + texts[0][1] + texts[1][1]
    queries = ["(push 1)", f"(assert {select})", "(check-sat)"]
    for name in inputs:
        queries += ["(push 1)", f"(assert {name})", "(check-sat)", "(pop 1)",
                    "(push 1)", f"(assert (not {name}))", "(check-sat)", "(pop 1)"]
    queries.append("(pop 1)")
    result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(head + queries) + "\n",
                            capture_output=True, text=True, timeout=600)
    answers = result.stdout.split()
    if len(answers) != 1 + 2 * len(inputs) or set(answers) - {"sat", "unsat"}:
        fail(f"the solver gave {result.stdout[:200]!r} {result.stderr[:200]}")
    if answers[0] != "sat":
        fail(f"the tie cell on {tie} never reaches {net}")
    cube = {}
    for index, name in enumerate(inputs):
        can_be_true, can_be_false = answers[1 + 2 * index] == "sat", answers[2 + 2 * index] == "sat"
        if not can_be_true:
            cube[name] = False
        elif not can_be_false:
            cube[name] = True
    literals = " ".join(name if value else f"(not {name})" for name, value in cube.items())
    check = head + [f"(assert (distinct {select} (and true {literals})))", "(check-sat)"]
    result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(check) + "\n",
                            capture_output=True, text=True, timeout=600)
    if result.stdout.strip() != "unsat":
        fail(f"the select of the tie cell on {tie} is not a cube of its inputs ({result.stdout.strip()!r})")
    return {smt_free(name): value for name, value in cube.items()}


def select_counterexample(old, terms, cube):
    """None when the AND of the layout nets terms equals the cube, else the
    values of the free inputs under which they differ, and the cube's value."""
    lines, seen, free = [], set(), set()
    parts = []
    for net in terms:
        term, more = Prover._cone(old, net, "o", lines, seen)
        parts.append(term)
        free |= more
    literals = []
    for source, value in cube.items():
        name = "|" + " ".join(source) + "|"
        free.add(name)
        literals.append(name if value else f"(not {name})")
    names = sorted(free)
    text = [f"(declare-const {name} Bool)" for name in names] + lines
    text += [f"(define-fun select () Bool (and true {' '.join(parts)}))",
             f"(define-fun cube () Bool (and true {' '.join(literals)}))",
             "(assert (distinct select cube))", "(check-sat)"]
    result = subprocess.run(["z3", "-in", "-smt2", "model.completion=true"], input="\n".join(text) + "\n",
                            capture_output=True, text=True, timeout=600)
    answer = result.stdout.split("\n", 1)[0].strip()
    if answer == "unsat":
        return None
    if answer != "sat":
        fail(f"the solver gave {result.stdout[:200]!r} {result.stderr[:200]}")
    query = text + [f"(get-value ({' '.join(names)} cube))"]
    result = subprocess.run(["z3", "-in", "-smt2", "model.completion=true"], input="\n".join(query) + "\n",
                            capture_output=True, text=True, timeout=600)
    values = dict(re.findall(r"\((\|[^|]*\||cube) (true|false)\)", result.stdout))
    if "cube" not in values or len(values) != len(names) + 1:
        fail(f"the solver's counterexample could not be read ({result.stdout[:200]!r})")
    inputs = {smt_free(name): values[name] == "true" for name in names}
    return inputs, values["cube"] == "true"


def near_misses(cube):
    """Sources for lanes that meet the cube and lanes that miss it by one
    input each, with every other input random, and the lanes that meet it."""
    literals = sorted(cube)
    group = WIDTH // (len(literals) + 1)
    hits = MASK
    sources = {}
    for index, literal in enumerate(literals):
        miss = ((1 << group) - 1) << (group * (index + 1))
        hits &= ~miss
        sources[literal] = MASK & ~miss if cube[literal] else miss
    return sources, hits


def parent(name):
    return name.rsplit(".", 1)[0]


class Patched:
    """The layout's netlist with the patch's cells and pins, for the proofs."""

    def __init__(self, old, own):
        self.old = old
        self.cells = old.cells
        self.own = own
        self.instances = dict(old.instances)
        self.driver = dict(old.driver)

    def kind(self, instance):
        if instance.name in self.own:
            return "macro"
        return self.old.kind(instance)

    def add(self, name, master, pins):
        instance = Instance(name, master, dict(pins))
        self.instances[name] = instance
        for pin, net in pins.items():
            if self.cells[master].direction(pin) == "output":
                self.driver[net] = (name, pin)

    def rewire(self, name, pin, net):
        instance = self.instances[name]
        pins = dict(instance.pins)
        pins[pin] = net
        self.instances[name] = Instance(name, instance.master, pins)
        if self.cells[instance.master].direction(pin) == "output":
            self.driver[net] = (name, pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the start layout")
    parser.add_argument("--old-def", required=True, help="DEF of the start layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--tag", required=True)
    parser.add_argument("--own", action="append", required=True, help="the field's tie cells, by name")
    parser.add_argument("--skip", action="append", default=[], help="output ports that the scan chains drive")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    print("eco-field: reading the libraries and netlists")
    cells = read_liberty(options.lib)
    old, new = Netlist(options.old), Netlist(options.new)
    old.connect(cells)
    new.connect(cells)
    places, spelled = read_def(options.old_def)

    # The field's tie cells are free inputs to simulation and proofs, so
    # that each bit's cell is told from any other net of its value
    def own(netlist):
        return {name for name in netlist.instances if any(fnmatch.fnmatchcase(name, pattern) for pattern in options.own)}

    new.own, old.own = own(new), own(old)
    if not new.own:
        fail(f"no cell of the new netlist matches {options.own}")
    metal_only = bool(old.own)
    if metal_only and old.own != new.own:
        fail(f"the layout holds {len(old.own)} of the field's cells and the new netlist {len(new.own)}")
    print(f"eco-field: {len(new.own)} tie cells in the new netlist, {len(old.own)} in the layout")

    print("eco-field: simulating both netlists")
    old_values, new_values = simulate(old), simulate(new)
    old_ends, new_ends = endpoints(old, old_values), endpoints(new, new_values)

    def skipped(key):
        return key[0] == "port" and any(key[1] == prefix or key[1].startswith(prefix + "[") for prefix in options.skip)

    def end_net(netlist, key):
        name, pin = key
        return netlist.net(pin) if name == "port" else netlist.instances[name].pins[pin]

    missing = [key for key in new_ends if key not in old_ends and not skipped(key)]
    missing += [key for key in old_ends if key not in new_ends and not skipped(key)]
    if missing:
        fail(f"endpoints on one side only: {missing[:5]}")
    changed = [key for key in sorted(new_ends) if not skipped(key) and old_ends[key] != new_ends[key]]
    same = [key for key in sorted(new_ends) if not skipped(key) and key not in changed]
    print(f"eco-field: proving {len(same)} unchanged endpoints with the solver")
    proofs = Prover().equal_many(new, old, [(end_net(new, key), end_net(old, key)) for key in same])
    changed += [key for key, proved in zip(same, proofs) if not proved]
    for name, pin in changed:
        if name == "port" or new.kind(new.instances[name]) != "flop":
            fail(f"{name}/{pin} changes, and only register inputs may change")
    print(f"eco-field: {len(changed)} register inputs change")
    if not changed:
        fail("no register input changes")

    def place(name):
        return places[name][1:3] if name in places else None

    patched = Patched(old, old.own | new.own)
    cells_added = {}
    rewired = []
    new_nets = []
    bits = []
    count = 0

    def fresh(kind):
        nonlocal count
        count += 1
        return f"{options.tag}_{kind}{count}"

    def add(name, master, pins, where):
        cells_added[name] = [master, pins, where]
        patched.add(name, master, pins)
        for net in pins.values():
            if net not in old.driver and net not in old.loads and net not in new_nets:
                new_nets.append(net)

    if not metal_only:
        # Each changed input reads one tie cell. The bit's select, the inputs
        # under which the tie cell reaches the register, is a cube of free
        # inputs that the solver finds; random values seldom meet it.
        field_nets = {net for name in new.own for net in new.instances[name].pins.values() if net}
        groups = defaultdict(list)
        for key in changed:
            ties = own_inputs(new, end_net(new, key))
            if len(ties) != 1:
                fail(f"{key[0]}/{key[1]} reads {len(ties)} of the field's cells, not one")
            tie = ties.pop()
            cube = select_cube(new, end_net(new, key), tie)
            print(f"eco-field: {key[0]}/{key[1]} takes its tie cell under a cube of {len(cube)} inputs")

            # Simulate lanes that meet the cube, and lanes that miss it by one input
            sources, hits = near_misses(cube)
            start = simulate(old, sources=sources)[end_net(old, key)]
            low = simulate(new, {net: 0 for net in field_nets}, sources)[end_net(new, key)]
            high = simulate(new, {net: MASK for net in field_nets}, sources)[end_net(new, key)]
            if start == low:
                value = 0
            elif start == high:
                value = 1
            else:
                fail(f"{key[0]}/{key[1]} differs from the start for either value of its bit")
            if low ^ high != hits:
                fail(f"{key[0]}/{key[1]} takes its bit outside its select")
            if (value == 0 and start & hits) or (value == 1 and start & hits != hits):
                fail(f"{key[0]}/{key[1]} holds the other value under its select")
            groups[tuple(sorted(cube.items()))].append((key, tie, value))
            bits.append({"register": key[0], "pin": key[1], "tie": new.driver[tie][0], "start_value": value})

        # Build each select from layout nets that it implies, ANDed
        clock = {net for net, loads in old.loads.items() if any(pin == "CLK" for _, pin in loads)}
        candidates = [net for net, (name, _) in old.driver.items()
                      if net not in clock and (name == "port" or old.kind(old.instances[name]) in ("gate", "flop"))
                      and not name.startswith(("hold", "clkbuf", "clkload"))]
        for cube, members in groups.items():
            anchors = [place(key[0]) for key, _, _ in members if place(key[0])]
            centre = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
            sources, select = near_misses(dict(cube))
            values = simulate(old, sources=sources)

            def cost(net):
                name = old.driver[net][0]
                where = place(name) or (0, 0)
                return math.hypot(where[0] - centre[0], where[1] - centre[1])

            # Add the net that clears the most lanes outside the select, among
            # the near misses, the plain random lanes and the solver's
            # counterexamples, where it is seldom met. The solver then proves
            # the select equal to the cube, and each counterexample that it
            # finds joins the lanes for the next try.
            found_values, found_select = {net: 0 for net in candidates}, 0
            for attempt in range(SELECT_ATTEMPTS):
                covering = [net for net in candidates if values[net] & select == select and values[net] != MASK
                            and found_values[net] & found_select == found_select]
                covering.sort(key=cost)
                terms, current, current_random, current_found = [], MASK, MASK, (1 << attempt) - 1
                while current != select or current_random or current_found & ~found_select:
                    def left(net):
                        return ((current & values[net] & ~select).bit_count() + (current_random & old_values[net]).bit_count()
                                + (current_found & found_values[net] & ~found_select).bit_count())
                    best = min(covering, key=left, default=None)
                    if best is None or left(best) == ((current & ~select).bit_count() + current_random.bit_count()
                                                      + (current_found & ~found_select).bit_count()):
                        fail("the select of the field cannot be made from the layout's nets")
                    terms.append(best)
                    current &= values[best]
                    current_random &= old_values[best]
                    current_found &= found_values[best]
                    if len(terms) > max(SELECT):
                        fail(f"the select of the field needs more than {max(SELECT)} terms")
                counterexample = select_counterexample(old, terms, dict(cube))
                if counterexample is None:
                    break
                inputs, inside = counterexample
                print(f"eco-field: the solver refuted the select from {' '.join(terms)}; "
                      f"its counterexample joins the lanes")
                lane = simulate(old, sources={source: MASK if value else 0 for source, value in inputs.items()})
                for net in candidates:
                    found_values[net] |= (lane[net] & 1) << attempt
                found_select |= int(inside) << attempt
            else:
                fail(f"the solver refuted the select {SELECT_ATTEMPTS} times")
            print(f"eco-field: select of {len(members)} bits from {len(terms)} layout nets: {' '.join(terms)}, "
                  f"proved equal to its cube by the solver")
            if len(terms) == 1:
                select_net = terms[0]
            else:
                select_net = fresh("net")
                pins = {f"{chr(ord('A') + index)}": term for index, term in enumerate(terms)}
                pins["Y"] = select_net
                add(fresh("select"), SELECT[len(terms)], pins, centre)
            inverse_net = None
            if any(value == 1 for _, _, value in members):
                inverse_net = fresh("net")
                add(fresh("select_n"), INVERTER, {"A": select_net, "Y": inverse_net}, centre)

            # One gate a bit between the start's next state and the register,
            # fed by the bit's own tie cell, with its spare beside it. The
            # spare drives a net of its own with no load, so that it counts
            # as a cell of the netlist and a later change only rewires.
            for key, tie, value in members:
                name = key[0]
                where = place(name) or centre
                tie_cell = new.driver[tie][0]
                tie_net = fresh("net")
                tie_master = new.instances[tie_cell].master
                tie_pin = new.driver[tie][1]
                add(tie_cell, tie_master, {tie_pin: tie_net}, where)
                spares = [other for other in new.own if parent(other) == parent(tie_cell) and other != tie_cell]
                if len(spares) != 1:
                    fail(f"{tie_cell} has {len(spares)} spares beside it, not one")
                spare_master = new.instances[spares[0]].master
                add(spares[0], spare_master, {next(iter(cells[spare_master].outputs)): fresh("net")}, where)
                start_net = end_net(old, key)
                output = fresh("net")
                if value == 0:
                    add(fresh("set"), SET_GATE, {"A1": tie_net, "A2": select_net, "B": start_net, "Y": output}, where)
                else:
                    add(fresh("clear"), CLEAR_GATE, {"A1": tie_net, "A2": inverse_net, "B": start_net, "Y": output}, where)
                rewired.append((name, key[1], output))
    else:
        # Metal only: move each changed bit's load to the tie cell that the
        # new netlist names, which stands in the layout as a spare on a net
        # of its own, and leave the old cell on its net as the next spare
        for key in changed:
            old_ties = own_inputs(old, end_net(old, key))
            new_ties = own_inputs(new, end_net(new, key))
            if len(old_ties) != 1 or len(new_ties) != 1:
                fail(f"{key[0]}/{key[1]} reads {len(old_ties)} and {len(new_ties)} of the field's cells, not one each")
            old_tie, new_tie = old.driver[old_ties.pop()][0], new.driver[new_ties.pop()][0]
            if old_tie == new_tie or parent(old_tie) != parent(new_tie):
                fail(f"{key[0]}/{key[1]} moves from {old_tie} to {new_tie}, which is not its spare")
            old_pin = [pin for pin in old.instances[old_tie].pins if cells[old.instances[old_tie].master].direction(pin) == "output"]
            new_pin = [pin for pin in cells[new.instances[new_tie].master].outputs]
            old_net = old.instances[old_tie].pins[old_pin[0]]
            net = old.instances[new_tie].pins.get(new_pin[0])
            if not net or old.loads.get(net):
                fail(f"the spare {new_tie} has no net of its own, or drives loads already")
            for load, pin in old.loads[old_net]:
                if load == "port":
                    fail(f"{old_tie} drives a port")
                rewired.append((load, pin, net))
                patched.rewire(load, pin, net)
            bits.append({"register": key[0], "pin": key[1], "from": old_tie, "to": new_tie})
            print(f"eco-field: {key[0]}/{key[1]} moves from {old_tie} to its spare {new_tie}")

    # Prove every changed input of the patched layout equal to the new netlist's
    pairs = []
    for name, pin in changed:
        patched_net = end_net(patched, (name, pin))
        for load, load_pin, net in rewired:
            if load == name and load_pin == pin:
                patched_net = net
        pairs.append((end_net(new, (name, pin)), patched_net))
    patched.net = old.net
    proofs = Prover().equal_many(new, patched, pairs)
    if not all(proofs):
        fail(f"{proofs.count(False)} patched register inputs differ from the new netlist")
    print(f"eco-field: {len(pairs)} patched register inputs proved equal to the new netlist")

    # Spell a new name as the layout spells those that came from the
    # netlist, with its brackets escaped, so that the timer and the
    # extracted parasitics name the cell alike
    def spell(name):
        return spelled.get(name, name.replace("[", "\\[").replace("]", "\\]"))

    with open(options.tcl, "w") as out:
        out.write(f"# Field patch {options.tag}: {len(cells_added)} cells added, {len(rewired)} pins rewired\n")
        for net in new_nets:
            out.write(f"eco_net {{{net}}}\n")
        for name, (master, pins, (x, y)) in cells_added.items():
            connections = " ".join(f"{pin} {{{spell(net)}}}" for pin, net in sorted(pins.items()))
            out.write(f"eco_cell {{{spell(name)}}} {master} {x:.3f} {y:.3f} {{{connections}}}\n")
        for name, pin, net in rewired:
            out.write(f"eco_pin {{{spell(name)}}} {pin} {{{spell(net)}}}\n")

    summary = {
        "tag": options.tag,
        "metal_only": metal_only,
        "changed": [f"{name}/{pin}" for name, pin in changed],
        "bits": bits,
        "cells_added": len(cells_added),
        "cells_removed": 0,
        "added": {name: master for name, (master, _, _) in cells_added.items()},
        "pins_rewired": len(rewired),
    }
    with open(options.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"eco-field: {len(cells_added)} cells added, 0 removed, {len(rewired)} pins rewired")
    print(f"eco-field: wrote {options.tcl}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
