#!/usr/bin/env python3
"""Netlist copies for the equivalence check"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    print(f"netlist_edit: {message}", file=sys.stderr)
    sys.exit(1)


def remove_outputs(text, ports):
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, count = re.subn(rf"\n\s*{re.escape(port)},", "", header)
        if count == 0:
            header, count = re.subn(rf",\n\s*{re.escape(port)}$", "", header)
        if count != 1:
            fail(f"port {port} is not in the module header")

        # Keep the net, so that its driver stays connected
        body, count = re.subn(rf"^ output (\[\d+:\d+\] )?{re.escape(port)};",
                              lambda match: f" wire {match.group(1) or ''}{port};",
                              body, flags=re.M)
        if count != 1:
            fail(f"port {port} has no output declaration")
    return header + body


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        instances.append((match, master, name, connections))
    return instances


def swap_gate(text, cell, replacement, near, depth):
    instances = read_instances(text)

    # Index the loads of every net
    loads = {}
    for _, master, name, connections in instances:
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((master, name, pin, connections))

    # Take the first gate of the cell whose output reaches the data pin of a
    # register matching near through at most depth further gates
    target = re.compile(near)
    for match, master, name, connections in instances:
        if not master.startswith(cell + "_"):
            continue
        nets = [connections["Y"]]
        for level in range(depth + 1):
            following = []
            for net in nets:
                for load_master, load_name, pin, load_connections in loads.get(net, []):
                    if pin == "D" and target.search(load_name):
                        new_master = replacement + master[len(cell):]
                        start, end = match.span(1)
                        print(f"swap: {name} {master} -> {new_master}, "
                              f"{level} gates before {load_name}")
                        return text[:start] + new_master + text[end:]
                    if "Y" in load_connections:
                        following.append(load_connections["Y"])
            nets = following
    fail(f"no {cell} gate reaches a register matching {near}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    remove = commands.add_parser("remove-outputs", help="turn output ports into inner nets")
    remove.add_argument("--port", action="append", required=True)

    swap = commands.add_parser("swap-gate", help="give one gate another function")
    swap.add_argument("--cell", required=True, help="cell name before its drive and flavour, such as AND2x2")
    swap.add_argument("--to", required=True, help="the cell that replaces it, with the same pins")
    swap.add_argument("--near", required=True, help="pattern of the registers that it must reach")
    swap.add_argument("--depth", type=int, default=2)

    for command in (remove, swap):
        command.add_argument("input")
        command.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.input) as source:
        text = source.read()
    if arguments.command == "remove-outputs":
        text = remove_outputs(text, arguments.port)
        print(f"netlist: {', '.join(arguments.port)} left out of the ports")
    else:
        text = swap_gate(text, arguments.cell, arguments.to, arguments.near, arguments.depth)
    with open(arguments.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
