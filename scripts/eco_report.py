#!/usr/bin/env python3
"""Changes between the start and final layouts of an ECO"""

import argparse
import fnmatch
import re
import sys


def read_layout(path, physical):
    """Cells with master and place, and each net's routing, from a DEF."""
    cells, wiring = {}, {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if re.match(r"^(COMPONENTS|NETS) \d+ ;", stripped):
                section = stripped.split()[0]
                continue
            if stripped in ("END COMPONENTS", "END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if not text.startswith("- "):
                continue
            fields = text.split()
            name = fields[1].replace("\\", "")
            if section == "COMPONENTS":
                master = fields[2]
                if any(fnmatch.fnmatch(master, pattern) for pattern in physical):
                    continue
                match = re.search(r"\+ (PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                place = " ".join(match.groups()[1:]) if match else "unplaced"
                cells[name] = (master, place)
            else:
                routed = text.find("+ ROUTED")
                wiring[name] = text[routed:] if routed >= 0 else ""
    return cells, wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the final layout")
    parser.add_argument("--physical", action="append", default=[], help="masters that are not counted")
    parser.add_argument("--macro", action="append", default=[], help="masters that must not move")
    parser.add_argument("--max-added", type=int, required=True)
    parser.add_argument("--max-moved-pct", type=float, required=True)
    parser.add_argument("--max-removed", type=int)
    parser.add_argument("--max-resized", type=int)
    options = parser.parse_args()

    print(f"eco-report: {options.start} -> {options.final}")
    old_cells, old_wiring = read_layout(options.start, options.physical)
    new_cells, new_wiring = read_layout(options.final, options.physical)
    if not old_cells or not new_cells:
        print("eco-report: FAIL, a layout has no cells")
        sys.exit(1)

    added = sorted(new_cells.keys() - old_cells.keys())
    removed = sorted(old_cells.keys() - new_cells.keys())
    kept = sorted(old_cells.keys() & new_cells.keys())
    resized = [name for name in kept if old_cells[name][0] != new_cells[name][0]]
    moved = [name for name in kept if old_cells[name][1] != new_cells[name][1]]
    rerouted = sorted(name for name in old_wiring.keys() | new_wiring.keys()
                      if old_wiring.get(name) != new_wiring.get(name))
    macros = [name for name in kept + removed
              if any(fnmatch.fnmatch(old_cells[name][0], pattern) for pattern in options.macro)]
    macros_changed = [name for name in macros if name not in new_cells or new_cells[name] != old_cells[name]]
    moved_limit = options.max_moved_pct / 100 * len(old_cells)

    print("| Figure | Count |")
    print("|---|---|")
    print(f"| cells in the start | {len(old_cells)} |")
    print(f"| cells added | {len(added)} |")
    print(f"| cells removed | {len(removed)} |")
    print(f"| cells resized | {len(resized)} |")
    print(f"| cells moved | {len(moved)} |")
    print(f"| nets rerouted | {len(rerouted)} |")
    print(f"| macros moved or changed | {len(macros_changed)} |")
    for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names:
            before = old_cells.get(name, ("", ""))
            after = new_cells.get(name, ("", ""))
            print(f"{title}: {name} {before[0]} {before[1]} -> {after[0]} {after[1]}".rstrip())

    failures = []
    if macros_changed:
        failures.append(f"macros moved or changed: {' '.join(macros_changed)}")
    if len(added) > options.max_added:
        failures.append(f"{len(added)} cells added, over the limit of {options.max_added}")
    if options.max_removed is not None and len(removed) > options.max_removed:
        failures.append(f"{len(removed)} cells removed, over the limit of {options.max_removed}")
    if options.max_resized is not None and len(resized) > options.max_resized:
        failures.append(f"{len(resized)} cells resized, over the limit of {options.max_resized}")
    if len(moved) > moved_limit:
        failures.append(f"{len(moved)} cells moved, over {options.max_moved_pct}% of {len(old_cells)} ({moved_limit:.0f})")
    for failure in failures:
        print(f"eco-report: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print(f"eco-report: PASS, {len(added)} added (limit {options.max_added}), "
          f"{len(moved)} moved (limit {moved_limit:.0f}), no macro moved")


if __name__ == "__main__":
    main()
