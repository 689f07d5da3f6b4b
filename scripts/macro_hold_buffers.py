#!/usr/bin/env python3
"""Count the hold buffers on the inputs of each SRAM in a final DEF, for the
specification's figures; a report with no verdict.

A hold buffer is a buffer that the layout's hold repair inserted, which the
flow names hold*. Each SRAM input is traced back through the buffers that
drive it, and every hold buffer met on the way counts once for that SRAM.
Exits 1 on a DEF without SRAMs or nets.
"""

import argparse
import fnmatch
import re
import sys


def section(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--macro", action="append", default=[], help="master pattern of an SRAM")
    parser.add_argument("--clock-pin", default="clk")
    args = parser.parse_args()

    text = open(args.def_file).read()
    components = section(text, "COMPONENTS")
    nets = section(text, "NETS")
    if not components or not nets:
        print("macro-hold: FAIL, %s has no COMPONENTS or NETS" % args.def_file)
        return 1
    master = {}
    for statement in components.split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            master[words[1]] = words[2]
    srams = sorted(name for name, cell in master.items() if any(fnmatch.fnmatch(cell, p) for p in args.macro))
    if not srams:
        print("macro-hold: FAIL, %s has no SRAM of %s" % (args.def_file, " ".join(args.macro)))
        return 1

    # The net on each instance pin, and each net's driver among buffers
    pin_net = {}
    net_pins = {}
    for statement in nets.split(";"):
        head = statement.split("+", 1)[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        net_pins[name] = pins
        for inst, pin in pins:
            pin_net[(inst, pin)] = name

    def driver(net):
        for inst, pin in net_pins.get(net, []):
            if inst != "PIN" and master.get(inst, "").startswith("BUF") and pin == "Y":
                return inst
        return None

    total = 0
    for sram in srams:
        seen = set()
        for (inst, pin), net in pin_net.items():
            if inst != sram or pin == args.clock_pin:
                continue
            buffer = driver(net)
            while buffer and buffer not in seen:
                seen.add(buffer)
                buffer = driver(pin_net.get((buffer, "A"), ""))
        count = sum(1 for name in seen if name.startswith("hold"))
        total += count
        print("macro-hold: %s %s has %d hold buffers on its inputs" % (sram, master[sram], count))
    print("macro-hold: %d hold buffers on the inputs of %d SRAMs in %s" % (total, len(srams), args.def_file))
    return 0


if __name__ == "__main__":
    sys.exit(main())
