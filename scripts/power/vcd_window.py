#!/usr/bin/env python3
"""Cut a window out of a VCD file, starting it with every signal's value at the window's start.

The window is given in ns, or taken from the lines 'MARK power_start T' and 'MARK power_end T' that the bench
prints into the run's log.
"""

import argparse
import re
import sys

UNITS = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}
MARKERS = ("power_start", "power_end")


def fail(message):
    print(f"vcd_window: {message}", file=sys.stderr)
    sys.exit(1)


def read_markers(path):
    """(start, end) in ns from the run's log; each mark must be there exactly once."""
    times = {name: [] for name in MARKERS}
    try:
        with open(path) as log:
            for line in log:
                words = line.split()
                if len(words) >= 2 and words[0] == "MARK" and words[1] in MARKERS:
                    if len(words) != 3:
                        fail(f"{path}: cannot read '{line.strip()}'")
                    try:
                        times[words[1]].append(float(words[2]))
                    except ValueError:
                        fail(f"{path}: cannot read '{line.strip()}'")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for name, found in times.items():
        if not found:
            fail(f"no MARK {name} line in {path}")
        if len(found) > 1:
            fail(f"{len(found)} MARK {name} lines in {path}")
    start, end = (times[name][0] for name in MARKERS)
    if end <= start:
        fail(f"{path}: power_end at {end:g} ns is not after power_start at {start:g} ns")
    return start, end


def read_header(source):
    lines = []
    for line in source:
        lines.append(line)
        if "$enddefinitions" in line:
            break
    else:
        fail("no $enddefinitions, so this is not a complete VCD header")
    text = "".join(lines)
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
    if not match:
        fail("no $timescale in the header")
    femtoseconds = int(match.group(1)) * UNITS[match.group(2)]
    return lines, femtoseconds


def renamed_codes(header):
    """New names for identifier codes that start with '#', which OpenSTA's read_vcd takes for a time stamp."""
    codes = set()
    for line in header:
        parts = line.split()
        if len(parts) >= 5 and parts[0] == "$var":
            codes.add(parts[3])
    renames = {}
    for code in sorted(codes):
        if code.startswith("#"):
            fresh = "{" + code[1:]
            while fresh in codes or fresh in renames.values():
                fresh = "{" + fresh
            renames[code] = fresh
    return renames


def rename_header(header, renames):
    lines = []
    for line in header:
        parts = line.split()
        if len(parts) >= 5 and parts[0] == "$var" and parts[3] in renames:
            parts[3] = renames[parts[3]]
            line = " ".join(parts) + "\n"
        lines.append(line)
    return lines


def split_change(line, renames):
    """Return (code, line) for a value change, or None for a keyword line."""
    if line[0] in "01xXzZ":
        code = line[1:].strip()
        if code in renames:
            code = renames[code]
            line = f"{line[0]}{code}\n"
        return code, line
    if line[0] in "bBrR":
        parts = line.split()
        if len(parts) != 2:
            fail(f"cannot read value change '{line.strip()}'")
        code = renames.get(parts[1], parts[1])
        return code, f"{parts[0]} {code}\n"
    if line.startswith("$"):
        return None
    fail(f"cannot read line '{line.strip()}'")


def cut(source, target, start, stop, renames):
    state = {}
    started = False
    time = None
    changes = []

    def write_state():
        target.write(f"#{start}\n")
        target.writelines(state.values())

    def finish_step():
        nonlocal started
        if time is None or time < start:
            for code, line in changes:
                state[code] = line
            return
        if not started:
            if time == start:
                for code, line in changes:
                    state[code] = line
                write_state()
                started = True
                return
            write_state()
            started = True
        target.write(f"#{time}\n")
        target.writelines(line for code, line in changes)

    for line in source:
        if not line.strip():
            continue
        if line.startswith("#"):
            finish_step()
            if time is None and int(line[1:]) > start:
                fail(f"the dump starts at time {line[1:].strip()}, after the window's start at {start}")
            time = int(line[1:])
            changes = []
            if time > stop:
                if not started:
                    write_state()
                target.write(f"#{stop}\n")
                return
            continue
        change = split_change(line, renames)
        if change:
            changes.append(change)
    finish_step()
    if time != stop:
        fail(f"the dump ends at time {time}, before the window's end at {stop}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("source", nargs="?")
    parser.add_argument("target", nargs="?")
    parser.add_argument("--from-ns", type=float)
    parser.add_argument("--to-ns", type=float)
    parser.add_argument("--markers", metavar="LOG", help="take the window from the run's log")
    parser.add_argument("--print-window", metavar="LOG", help="only print the window of the run's log, in ns")
    args = parser.parse_args()
    if args.print_window:
        start, end = read_markers(args.print_window)
        print(f"{start:.0f} {end:.0f}")
        return
    if not args.source or not args.target:
        parser.error("a source and a target VCD are needed")
    if args.markers:
        if args.from_ns is not None or args.to_ns is not None:
            parser.error("--markers replaces --from-ns and --to-ns")
        args.from_ns, args.to_ns = read_markers(args.markers)
    elif args.from_ns is None or args.to_ns is None:
        parser.error("give the window with --from-ns and --to-ns, or with --markers")
    if args.to_ns <= args.from_ns:
        fail("the window must end after it starts")
    try:
        with open(args.source) as source, open(args.target, "w") as target:
            header, femtoseconds = read_header(source)
            renames = renamed_codes(header)
            target.writelines(rename_header(header, renames))
            start = round(args.from_ns * 1e6 / femtoseconds)
            stop = round(args.to_ns * 1e6 / femtoseconds)
            cut(source, target, start, stop, renames)
    except OSError as error:
        fail(str(error))
    print(f"vcd_window: {args.target} holds {args.from_ns:g} to {args.to_ns:g} ns")


if __name__ == "__main__":
    main()
