#!/usr/bin/env python3
# ============================================================================
# xprop.py    Four-state reset simulation of the control outputs
# ============================================================================

import argparse
import glob
import os
import re
import sys

import simulator

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
TESTBENCH = os.path.join(ROOT, "tb", "xprop", "xprop_tb.sv")
TOP = "xprop_tb"


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Reset talca_ve from an unknown state and check that no control output stays unknown.")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL sources")
    parser.add_argument("--netlist", help="simulate this netlist instead of the RTL")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "talca_ve", "xprop"),
                        help="folder for the generated files and the log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args(argv)

    view = "netlist %s" % args.netlist if args.netlist else "RTL in %s" % args.rtl
    try:
        if args.netlist:
            design = [args.netlist]
        else:
            design = sorted(glob.glob(os.path.join(args.rtl, "*.sv")))
            if not design:
                raise simulator.SimulationError("no RTL sources in %s" % args.rtl)

        os.makedirs(args.out, exist_ok=True)
        file_list = os.path.join(args.out, "xprop.f")
        simulator.write_file_list(file_list,
                                  simulator.CELL_MODELS + simulator.SRAM_MODELS + design + [TESTBENCH],
                                  defines=["FUNCTIONAL"])
        log_path = os.path.join(args.out, "xprop.log")
        code, output = simulator.run(file_list, TOP, log_path, seed=args.seed,
                                     threads=args.threads, timeout=args.timeout)
    except (simulator.SimulationError, OSError) as error:
        print("FAIL xprop: %s" % error)
        return 1

    for line in output.splitlines():
        if re.search(r"clk:|APB|checked|at the end|XPROP", line):
            print(line.strip())
    passed = code == 0 and re.search(r"^\s*XPROP PASS\s*$", output, re.MULTILINE)
    if not passed or "XPROP FAIL" in output:
        print("FAIL xprop: %s, simulation exit %d, log %s" % (view, code, log_path))
        return 1
    print("PASS xprop: %s" % view)
    return 0


if __name__ == "__main__":
    sys.exit(main())
