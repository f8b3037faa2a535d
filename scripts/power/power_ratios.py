#!/usr/bin/env python3
"""Idle and partial-load standard-cell power against full load, from OpenSTA's JSON power reports."""

import argparse
import json
import sys

CELL_GROUPS = ("Sequential", "Combinational", "Clock")
OTHER_GROUPS = ("Macro", "Pad")
IDLE_LIMIT = 0.18
PARTIAL_LIMIT = 0.60


def fail(message):
    print(f"POWER CHECK ERROR: {message}")
    sys.exit(2)


def read_report(path):
    try:
        with open(path) as report:
            groups = json.load(report)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"cannot parse {path}: {error}")
    power = {}
    for group in CELL_GROUPS + OTHER_GROUPS + ("Total",):
        try:
            power[group] = float(groups[group]["total"])
        except (KeyError, TypeError, ValueError):
            fail(f"{path} has no total for the {group} group")
        if power[group] < 0.0 or power[group] != power[group]:
            fail(f"{path} gives {group} power as {power[group]}")
    parts = sum(power[group] for group in CELL_GROUPS + OTHER_GROUPS)
    if abs(parts - power["Total"]) > 0.01 * power["Total"] + 1e-9:
        fail(f"{path}: the groups add up to {parts:.3e} W, the total says {power['Total']:.3e} W")
    power["cells"] = sum(power[group] for group in CELL_GROUPS)
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", required=True)
    parser.add_argument("--partial", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--summary", help="also write the table here")
    args = parser.parse_args()

    runs = {"full_load": read_report(args.full), "partial_load": read_report(args.partial),
            "idle": read_report(args.idle)}
    full = runs["full_load"]["cells"]
    if full <= 0.0:
        fail("full-load standard-cell power is zero")

    lines = [f"{'run':<14}{'cells mW':>10}{'of full':>9}{'seq mW':>9}{'comb mW':>9}{'clock mW':>10}"
             f"{'macro mW':>10}{'pad mW':>9}"]
    for name, power in runs.items():
        lines.append(f"{name:<14}{1e3 * power['cells']:>10.3f}{100 * power['cells'] / full:>8.1f}%"
                     f"{1e3 * power['Sequential']:>9.3f}{1e3 * power['Combinational']:>9.3f}"
                     f"{1e3 * power['Clock']:>10.3f}{1e3 * power['Macro']:>10.3f}{1e3 * power['Pad']:>9.3f}")

    failures = []
    idle_ratio = runs["idle"]["cells"] / full
    partial_ratio = runs["partial_load"]["cells"] / full
    if idle_ratio > IDLE_LIMIT:
        failures.append(f"idle is {100 * idle_ratio:.1f}% of full load, limit {100 * IDLE_LIMIT:.0f}%")
    if partial_ratio > PARTIAL_LIMIT:
        failures.append(f"partial load is {100 * partial_ratio:.1f}% of full load, limit {100 * PARTIAL_LIMIT:.0f}%")
    lines.append(f"idle/full {100 * idle_ratio:.1f}% (limit {100 * IDLE_LIMIT:.0f}%), "
                 f"partial/full {100 * partial_ratio:.1f}% (limit {100 * PARTIAL_LIMIT:.0f}%)")
    lines.extend(f"FAIL: {failure}" for failure in failures)
    lines.append("POWER CHECK FAIL" if failures else "POWER CHECK PASS")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        with open(args.summary, "w") as summary:
            summary.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
