#!/usr/bin/env python3
"""Four-state reset check of a gate-level netlist in Icarus."""

import argparse
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import cell_models  # noqa: E402

ROOT = os.path.dirname(HERE)
# the signed-off layout is the last ECO round of the flow; CHECK_VARIANT names another
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/queich_usbl", os.environ.get("CHECK_VARIANT", "eco3"))

# the final netlist when there is one, else synthesis' own
CANDIDATES = ["6_final.v", "1_synth.v", "1_2_yosys.v"]


def fail(message):
    print(f"reset_xcheck: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="gate-level netlist (default: the final, else the synthesized one)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/reset_xcheck"))
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--which", action="store_true", help="print the netlist that would be read, and stop")
    parser.add_argument("plusargs", nargs="*", help="passed to the testbench, e.g. +chip_reset_ns=300")
    args = parser.parse_args()

    started = time.time()
    if args.netlist:
        path = os.path.abspath(args.netlist)
    else:
        found = [os.path.join(RESULTS, name) for name in CANDIDATES if os.path.exists(os.path.join(RESULTS, name))]
        if not found:
            fail(f"no netlist ({', '.join(CANDIDATES)}) in {RESULTS}")
        path = found[0]
    if not os.path.exists(path):
        fail(f"no netlist {path}")
    if args.which:
        print(path)
        return
    print(f"reset_xcheck: netlist {path}")
    os.makedirs(args.out, exist_ok=True)

    models = os.path.join(args.out, "cells.v")
    try:
        extra = cell_models.write_models(models, cell_models.netlist_masters([path]))
    except cell_models.ModelError as error:
        fail(str(error))
    binary = os.path.join(args.out, "reset_xcheck.vvp")
    compile_command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-s", "reset_xcheck_tb", "-o", binary,
                       os.path.join(HERE, "reset_xcheck_tb.v"), models] + extra + [path]
    print("reset_xcheck: " + " ".join(compile_command))
    try:
        result = subprocess.run(compile_command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail("iverilog timed out")
    if result.returncode != 0:
        fail(f"iverilog failed:\n{(result.stdout + result.stderr)[-3000:]}")

    run_command = ["vvp", "-n", binary] + args.plusargs
    print("reset_xcheck: " + " ".join(run_command))
    try:
        result = subprocess.run(run_command, capture_output=True, text=True,
                                timeout=max(60, args.timeout - (time.time() - started)))
    except subprocess.TimeoutExpired:
        fail(f"vvp timed out after {args.timeout} s")
    log = result.stdout + result.stderr
    with open(os.path.join(args.out, "vvp.log"), "w") as handle:
        handle.write(log)
    for line in result.stdout.splitlines():
        if line.startswith("reset_xcheck_tb:") and "RESULT" not in line:
            print(line.replace("reset_xcheck_tb:", "reset_xcheck:"))
    verdicts = [line for line in result.stdout.splitlines() if "RESULT" in line]
    elapsed = time.time() - started
    if result.returncode != 0 or len(verdicts) != 1:
        fail(f"the simulation ended without a result ({elapsed:.0f} s):\n{log[-2000:]}")
    if not verdicts[0].endswith("RESULT PASS"):
        fail(f"{verdicts[0].split()[-1]} unknown or wrong values after reset in {os.path.basename(path)} "
             f"({elapsed:.0f} s)")
    print(f"reset_xcheck: PASS no control output or register read is unknown after reset in "
          f"{os.path.basename(path)} ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
