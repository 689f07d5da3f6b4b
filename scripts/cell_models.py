#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells in each flavor that a netlist uses"""

import argparse
import pathlib
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--flavor", action="append", required=True, help="cell name suffix, such as L or SL")
    parser.add_argument("--clock-to-q", default="0.01", help="delay of every flop and latch output, in ns")
    parser.add_argument("--out", required=True, help="folder for the models")
    arguments = parser.parse_args()

    kit = pathlib.Path(arguments.kit)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for name in KIT_FILES:
        source = kit / name
        if not source.is_file():
            sys.exit(f"cells: {source} is missing")
        text = source.read_text()

        # Give the flops and latches a clock-to-output delay. With every
        # delay at zero, a flop behind a clock gate or a tree buffer could
        # take the new value of a flop on the ungated clock in the same time
        # step, and whether it does would rest on the simulator's order of
        # events.
        if "_SEQ_" in name:
            text, count = FLOP_OUTPUT.subn(rf"\1buf #({arguments.clock_to_q}) (\2, \3);", text)
            if count == 0:
                sys.exit(f"cells: no flop output found in {source}")

        for flavor in arguments.flavor:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            target = out / f"{flavor}_{name}"
            target.write_text(renamed)
            written.append(str(target.resolve()))

    (out / "cells.f").write_text("".join(f"{path}\n" for path in written))
    print(f"cells: {len(written)} model files for flavors {' '.join(arguments.flavor)} in {out}")


if __name__ == "__main__":
    main()
