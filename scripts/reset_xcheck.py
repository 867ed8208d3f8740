#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py    Four-state reset check of a gate-level netlist
# ============================================================================

import argparse
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import CLOCK_TO_OUTPUT, ROOT, CheckError, Netlist, build_models, load_cells, netlist_file, simulate


def main():
    parser = argparse.ArgumentParser(description="Reset an rsm netlist from all-unknown flops and look for X")
    parser.add_argument("netlist", nargs="?", default="build/flow/results/asap7/rsm/base/6_final.v",
                        help="Verilog netlist, or an OpenROAD database to write one from")
    parser.add_argument("--work", default="build/gatesim/reset_xcheck")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    started = time.time()

    try:
        path = netlist_file(arguments.netlist, Path(arguments.work), arguments.timeout)
        netlist = Netlist(path)
        cells = load_cells(netlist.types)
        netlist.connect(cells)
        # Flop outputs switch after every clock buffer has, as in the flush, so that the depth of the tree
        # cannot make a register sample its neighbour's new value
        sources = build_models(netlist.types, cells, Path(arguments.work) / "cells", output_delay=CLOCK_TO_OUTPUT)
        sources += [path, ROOT / "tb" / "scan" / "reset_xcheck_tb.sv"]
        lines = simulate(sources, "reset_xcheck_tb", [], Path(arguments.work), "xcheck.log",
                         arguments.timeout)
    except CheckError as error:
        print(f"FAIL: {error}")
        print("RESET XCHECK FAIL")
        return 1

    # Report
    failures = None
    finished = False
    for line in lines:
        if not line.startswith("XCHECK"):
            continue
        print(line)
        match = re.match(r"XCHECK samples core (\d+) ring (\d+) failures (\d+)$", line)
        if match:
            core_samples, ring_samples, failures = (int(value) for value in match.groups())
        if line == "XCHECK done":
            finished = True

    passed = True
    if not finished or failures is None:
        print("FAIL: the bench ended without its summary")
        passed = False
    elif core_samples == 0 or ring_samples == 0:
        print("FAIL: no output was sampled")
        passed = False
    elif failures:
        print(f"FAIL: {failures} samples unknown or not low in reset")
        passed = False
    print(f"netlist {arguments.netlist}, {time.time() - started:.0f} s")
    print("RESET XCHECK PASS" if passed else "RESET XCHECK FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
