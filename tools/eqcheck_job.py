#!/usr/bin/env python3
"""eqcheck job file"""

import argparse
import json
import os
import sys


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the design file, for its top and clocks")
    parser.add_argument("--folder", required=True, help="the working folder of eqcheck")
    parser.add_argument("--golden", required=True, help="the reference, inside the folder")
    parser.add_argument("--candidate", required=True, help="the netlist, inside the folder")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=0 or NAME=1")
    parser.add_argument("--hints", help="the stages of synthesis, inside the folder")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True, help="wall budget in seconds")
    parser.add_argument("--name", required=True, help="name of the job, its report and its log")
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)
    clocks = [clock["port"] for clock in design["clocks"]]

    # Refuse what eqcheck would refuse later, with the reason
    folder = arguments.folder
    if os.path.realpath(folder) != os.path.abspath(folder):
        sys.exit(f"eqcheck_job: {folder} passes through a symbolic link")
    for name in (arguments.golden, arguments.golden + ".boxes", arguments.candidate):
        if os.path.isabs(name) or os.sep not in name:
            sys.exit(f"eqcheck_job: {name} must lie in a folder below {folder}")
        if not os.path.isfile(os.path.join(folder, name)):
            sys.exit(f"eqcheck_job: {name} is missing in {folder}")
    if arguments.hints and not os.path.isdir(os.path.join(folder, arguments.hints)):
        sys.exit(f"eqcheck_job: no folder {arguments.hints} in {folder}")
    libraries = [os.path.realpath(lib) for lib in arguments.lib]
    for lib in libraries:
        if not os.path.isfile(lib):
            sys.exit(f"eqcheck_job: no library {lib}")

    constants = []
    for constant in arguments.constant:
        name, value = constant.split("=")
        if value not in ("0", "1"):
            sys.exit(f"eqcheck_job: constant {constant} is not 0 or 1")
        constants.append(f"{name}: {value}")

    boxes = arguments.golden + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([arguments.golden, boxes])}",
        f"  - {quoted([arguments.candidate, boxes])}",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]
    # Glitches and crossings between clocks are left to the sign-off checks
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(constants) + "}")
    if arguments.hints:
        lines.append(f"hints: {quoted([arguments.hints])}")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        f"report_json: 'out/{arguments.name}.json'",
        f"log_file: 'out/{arguments.name}.log'",
    ]

    os.makedirs(os.path.join(folder, "out"), exist_ok=True)
    job = os.path.join(folder, f"{arguments.name}.yaml")
    with open(job, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"equiv: job {job}, clocks {', '.join(clocks)}, constants {', '.join(constants) or 'none'}")


if __name__ == "__main__":
    main()
