#!/usr/bin/env python3
"""Static IR drop per core rail and workload against the limit, from the results of scripts/ir/ir_drop.tcl."""

import argparse
import math
import sys

RAILS = ("VDD", "VSS")


def fail(message):
    print(f"IR CHECK ERROR: {message}")
    print("IR CHECK FAIL")
    sys.exit(2)


def read_result(path):
    try:
        with open(path) as result:
            lines = [line.split() for line in result if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    rails = {}
    for fields in lines:
        if len(fields) != 9:
            fail(f"cannot parse {path}: '{' '.join(fields)}'")
        workload, scale, rail = fields[0:3]
        try:
            numbers = [float(value) for value in fields[1:2] + fields[3:7]]
        except ValueError:
            fail(f"cannot parse {path}: '{' '.join(fields)}'")
        if any(math.isnan(value) or value < 0.0 for value in numbers):
            fail(f"{path} gives a negative or undefined figure for {rail}")
        if rail in rails:
            fail(f"{path} holds {rail} twice")
        rails[rail] = {"workload": workload, "scale": numbers[0], "power": numbers[1], "worst": numbers[2],
                       "average": numbers[3], "instance_drop": numbers[4], "instance": fields[7],
                       "place": fields[8]}
    for rail in RAILS:
        if rail not in rails:
            fail(f"{path} has no result for {rail}")
        if rails[rail]["power"] <= 0.0:
            fail(f"{path} puts no power on {rail}")
    return rails


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", nargs="+")
    parser.add_argument("--supply", type=float, required=True, help="core supply (V)")
    parser.add_argument("--limit", type=float, required=True, help="largest drop (% of the supply)")
    parser.add_argument("--summary", help="also write the table here")
    args = parser.parse_args()

    rows = [(f"{result['workload']} x{result['scale']:g}", rail, result)
            for path in args.results for rail, result in read_result(path).items()]
    # The first column fits the longest workload name, with two spaces before the rail
    width = max(len(name) for name in ["workload"] + [row[0] for row in rows]) + 2
    lines = [f"{'workload':<{width}}{'rail':<6}{'power mW':>10}{'worst mV':>10}{'of supply':>11}{'average mV':>12}"
             f"  worst instance, drop in mV at x,y in um"]
    failures = []
    for name, rail, result in rows:
        worst = max(result["worst"], result["instance_drop"])
        percent = 100.0 * worst / args.supply
        lines.append(f"{name:<{width}}{rail:<6}{1e3 * result['power']:>10.3f}{1e3 * worst:>10.2f}{percent:>10.2f}%"
                     f"{1e3 * result['average']:>12.2f}  {result['instance']}, "
                     f"{1e3 * result['instance_drop']:.2f} at {result['place']}")
        if percent > args.limit:
            failures.append(f"FAIL: {rail} {name} worst drop {1e3 * worst:.1f} mV is {percent:.2f}% of "
                            f"{args.supply:g} V, above {args.limit:g}%")
    table = "\n".join(lines)
    print(table)
    if args.summary:
        with open(args.summary, "w") as summary:
            summary.write(table + "\n")
    for failure in failures:
        print(failure)
    print("IR CHECK FAIL" if failures else "IR CHECK PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
