#!/usr/bin/env python3
"""Check that a stepping's layout drops into the chip in the place of an
earlier one.

Compares two DEF files of one level: the die area, every pin (name, net,
direction, use, layers, shapes and place), every macro and hardened block
(name, master, place and orientation) and the special nets, which carry the
power grid. With --sources, also a level's bump sources against a committed
file. Prints a line for each difference and exits 1 on any, or on an input
that is missing or holds none of a section.
"""

import argparse
import fnmatch
import re
import sys


def sections(path):
    """DIEAREA, the PINS statements, the COMPONENTS statements and the
    SPECIALNETS statements of a DEF."""
    text = open(path).read()
    found = {}
    die = re.search(r"^DIEAREA [^;]*;", text, re.M)
    found["die"] = die.group(0) if die else None
    for name in ("PINS", "COMPONENTS", "SPECIALNETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            found[name] = None
            continue
        statements = [" ".join(item.split()) for item in match.group(1).split(";") if item.strip()]
        found[name] = statements
    return found


def by_name(statements):
    items = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        items[words[1]] = statement
    return items


def macros(statements, patterns):
    items = {}
    for name, statement in by_name(statements).items():
        master = statement.split()[2]
        if any(fnmatch.fnmatch(master, pattern) for pattern in patterns):
            items[name] = statement
    return items


def compare(kind, start, final, faults):
    for name in sorted(set(start) | set(final)):
        if name not in final:
            faults.append("%s %s is missing" % (kind, name))
        elif name not in start:
            faults.append("%s %s is new" % (kind, name))
        elif start[name] != final[name]:
            faults.append("%s %s differs: %s, where the start has %s" % (kind, name, final[name][:160], start[name][:160]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the earlier layout's DEF")
    parser.add_argument("--final", required=True, help="the stepping's DEF")
    parser.add_argument("--macro", action="append", default=[], help="master pattern of a macro or block")
    parser.add_argument("--sources", nargs=2, metavar=("BUILT", "COMMITTED"), help="bump sources, built and committed")
    args = parser.parse_args()

    faults = []
    try:
        start = sections(args.start)
        final = sections(args.final)
    except OSError as error:
        print("drop-in: FAIL, %s" % error)
        return 1
    for name, found in (("start", start), ("final", final)):
        for section, value in found.items():
            if not value:
                print("drop-in: FAIL, the %s DEF has no %s" % (name, section))
                return 1

    if start["die"] != final["die"]:
        faults.append("die area %s, where the start has %s" % (final["die"], start["die"]))
    compare("pin", by_name(start["PINS"]), by_name(final["PINS"]), faults)
    start_macros = macros(start["COMPONENTS"], args.macro)
    final_macros = macros(final["COMPONENTS"], args.macro)
    if not start_macros:
        print("drop-in: FAIL, the start DEF has no macro of %s" % " ".join(args.macro))
        return 1
    compare("macro", start_macros, final_macros, faults)
    compare("special net", by_name(start["SPECIALNETS"]), by_name(final["SPECIALNETS"]), faults)

    if args.sources:
        built, committed = args.sources
        try:
            built_lines = [line for line in open(built).read().splitlines() if line.strip() and not line.startswith("#")]
            committed_lines = [line for line in open(committed).read().splitlines() if line.strip() and not line.startswith("#")]
        except OSError as error:
            print("drop-in: FAIL, %s" % error)
            return 1
        if not built_lines:
            faults.append("bump sources: %s holds none" % built)
        elif built_lines != committed_lines:
            faults.append("bump sources of %s differ from %s" % (built, committed))

    print("drop-in: %s against %s: %d pins, %d macros, %d special nets compared%s" % (
        args.final, args.start, len(by_name(start["PINS"])), len(start_macros),
        len(by_name(start["SPECIALNETS"])), ", and the bump sources" if args.sources else ""))
    for fault in faults[:40]:
        print("drop-in: %s" % fault)
    if faults:
        print("drop-in: FAIL, %d differences" % len(faults))
        return 1
    print("drop-in: PASS, outline, pins, macros and grid as the start")
    return 0


if __name__ == "__main__":
    sys.exit(main())
