#!/usr/bin/env python3
"""Check from a bench run's VCD that the line FIFO SRAMs of the given links are never enabled in a window."""

import argparse
import re
import sys

ENABLES = ("A_MEN", "B_MEN", "A_BIST_MEN", "B_BIST_MEN")
UNITS = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}


def fail(message):
    print(f"SRAM ENABLE CHECK ERROR: {message}")
    sys.exit(2)


def read_header(source):
    """Return the time unit in ns and, for each scope path, its variables as {name: code}."""
    scopes = {}
    path = []
    text = []
    for line in source:
        text.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
            scopes.setdefault("/".join(path), {})
        elif words[0] == "$upscope":
            if not path:
                fail("unbalanced $upscope in the header")
            path.pop()
        elif words[0] == "$var":
            if len(words) < 6 or not path:
                fail(f"cannot read '{line.strip()}'")
            scopes["/".join(path)][words[4]] = words[3]
        elif words[0] == "$enddefinitions":
            break
    else:
        fail("no $enddefinitions, so this is not a complete VCD header")
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", "".join(text))
    if not match:
        fail("no $timescale in the header")
    return int(match.group(1)) * UNITS[match.group(2)] / 1e6, scopes


def find_macros(scopes):
    """Outermost scopes that carry all four enables: the macros, not their behavioral cores."""
    carriers = sorted(path for path, names in scopes.items() if all(name in names for name in ENABLES))
    macros = []
    for path in carriers:
        if not any(path.startswith(outer + "/") for outer in macros):
            macros.append(path)
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--links", type=int, nargs="+", required=True)
    parser.add_argument("--from-ns", type=float, help="default: the start of the dump")
    parser.add_argument("--to-ns", type=float, help="default: the end of the dump")
    parser.add_argument("--macros", type=int, default=8, help="macros the chip must have")
    parser.add_argument("--run", default="", help="run name for the messages")
    args = parser.parse_args()

    try:
        source = open(args.vcd)
    except OSError as error:
        fail(f"cannot read {args.vcd}: {error.strerror}")
    unit_ns, scopes = read_header(source)

    macros = find_macros(scopes)
    if len(macros) != args.macros:
        fail(f"{len(macros)} SRAM macros in {args.vcd}, expected {args.macros}")
    watched = {}
    checked = []
    for path in macros:
        match = re.search(r"g_link\[(\d+)\]", path)
        if not match:
            fail(f"cannot tell the link of the macro {path}")
        if int(match.group(1)) in args.links:
            checked.append(path)
            for name in ENABLES:
                watched.setdefault(scopes[path][name], []).append((path, name))
    if not checked:
        fail(f"no macro of links {args.links} in {args.vcd}")

    # Follow the watched codes: a value other than 0 anywhere in the window counts
    value = {code: "x" for code in watched}
    bad = {}
    first = None
    time = None
    window_start = None if args.from_ns is None else args.from_ns / unit_ns
    window_end = None if args.to_ns is None else args.to_ns / unit_ns

    def note(code, at):
        if value[code] != "0":
            for pin in watched[code]:
                bad.setdefault(pin, (at, value[code]))

    for line in source:
        if line.startswith("#"):
            new_time = int(line[1:])
            if first is None:
                first = new_time
                if window_start is not None and first > window_start:
                    fail(f"the dump starts at {first * unit_ns:g} ns, after the window")
            elif window_start is not None and time < window_start <= new_time:
                for code in watched:
                    note(code, window_start)
            time = new_time
            if window_end is not None and time > window_end:
                break
            continue
        if not line.strip() or line.startswith("$"):
            continue
        if line[0] in "bB":
            parts = line.split()
            if len(parts) != 2:
                fail(f"cannot read '{line.strip()}'")
            level, code = parts[0][1:].lstrip("0") or "0", parts[1]
        else:
            level, code = line[0].lower(), line[1:].strip()
        if code in value:
            value[code] = level
            if time is not None and (window_start is None or time >= window_start):
                note(code, time)
    else:
        if time is None:
            fail(f"{args.vcd} holds no value changes")
        if window_end is not None and time < window_end:
            fail(f"the dump ends at {time * unit_ns:g} ns, before the window's end")

    for code, level in value.items():
        if level == "x":
            for pin in watched[code]:
                bad.setdefault(pin, (time, "x"))

    shown_from = first * unit_ns if args.from_ns is None else args.from_ns
    shown_to = time * unit_ns if args.to_ns is None else args.to_ns
    print(f"{args.run or args.vcd}: links {' '.join(map(str, args.links))}, {len(checked)} macros, "
          f"{shown_from / 1000:.1f} to {shown_to / 1000:.1f} us")
    for path, name in sorted(bad):
        at, level = bad[(path, name)]
        print(f"FAIL: {path}/{name} is {level} at {at * unit_ns / 1000:.3f} us")
    print(f"SRAM ENABLE CHECK {'FAIL' if bad else 'PASS'}")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
