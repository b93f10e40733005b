#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_design.py   Design file of a patched source copy or grade
# ----------------------------------------------------------------------

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--core-period-ns", type=float)
    parser.add_argument("--func-sdc")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # RTL and bench files that the copy holds move into it.  Test data and
    # macro models stay where they are.
    def moved(path):
        copy = os.path.join(args.root, path)
        if path.startswith(("rtl/", "tb/")) and not path.startswith("rtl/macros/"):
            if not os.path.exists(copy):
                sys.exit(f"eco_design: {copy} is missing from the copy")
            return copy
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

    # A speed grade sets core_clk's period and target, which the bench
    # takes as its own period too.
    if args.core_period_ns is not None:
        clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
        if len(clocks) != 1:
            sys.exit("eco_design: the design file has no single core_clk entry")
        clocks[0]["period_ns"] = args.core_period_ns
        clocks[0]["target_ns"] = args.core_period_ns

    # and names its own functional constraints in place of the 900 MHz ones
    if args.func_sdc is not None:
        sdc = design["flow"]["sdc"]
        if "constraints/func.sdc" not in sdc:
            sys.exit("eco_design: the design file's flow names no constraints/func.sdc")
        design["flow"]["sdc"] = [args.func_sdc if path == "constraints/func.sdc" else path for path in sdc]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
