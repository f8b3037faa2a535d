#!/usr/bin/env python3
"""Four-state reset simulation of a chip netlist in Icarus Verilog, with the kit's cell, pad and SRAM models."""

import argparse
import os
import re
import subprocess
import sys

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_x_tb.sv")


def fail(message):
    print(f"RESET X CHECK ERROR: {message}")
    sys.exit(2)


def run(command, log_path):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail(f"cannot run {command[0]}: {error.strerror}")
    with open(log_path, "w") as log:
        log.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log_path}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell, pad and SRAM models")
    parser.add_argument("--work", required=True, help="folder for the simulator and its logs")
    args = parser.parse_args()

    for path in [args.netlist, BENCH] + args.models:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    os.makedirs(args.work, exist_ok=True)
    simulator = os.path.join(args.work, "reset_x.vvp")

    # The SRAM model needs FUNCTIONAL, which leaves out its timing checks
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", simulator, BENCH, args.netlist]
        + args.models, os.path.join(args.work, "compile.log"))
    output = run(["vvp", "-n", simulator], os.path.join(args.work, "run.log"))

    for line in output.splitlines():
        if line.startswith("X at") or "unknown samples" in line or line.startswith("CHIP_ID"):
            print(line)
    verdicts = re.findall(r"^RESET X CHECK (PASS|FAIL)$", output, re.MULTILINE)
    if len(verdicts) != 1:
        fail(f"the simulation ended without a verdict, see {os.path.join(args.work, 'run.log')}")
    print(f"RESET X CHECK {verdicts[0]} ({args.netlist})")
    sys.exit(0 if verdicts[0] == "PASS" else 1)


if __name__ == "__main__":
    main()
