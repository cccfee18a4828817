#!/usr/bin/env python3
"""Cuts one time window out of a VCD file: the header, the values at the window's start and the
changes inside it."""

import argparse
import re
import sys

UNITS = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}
KEYWORDS = ("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff", "$comment")
STAMP = re.compile(r"^#(\d+)$", re.MULTILINE)
CHUNK = 1 << 26


def read_header(handle):
    """Header text up to $enddefinitions and the time unit in fs."""
    lines = []
    for line in handle:
        lines.append(line)
        if "$enddefinitions" in line:
            break
    else:
        raise ValueError("no $enddefinitions in the VCD")
    text = "".join(lines)
    match = re.search(r"\$timescale\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
    if not match:
        raise ValueError("no readable $timescale in the VCD")
    return text, int(match.group(1)) * UNITS[match.group(2)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--start-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.end_ns <= args.start_ns:
        sys.exit(f"cut_vcd: window ends at {args.end_ns} ns, before it starts at {args.start_ns} ns")

    with open(args.vcd) as source, open(args.output, "w") as output:
        header, unit = read_header(source)
        start = round(args.start_ns * 1e6 / unit)
        end = round(args.end_ns * 1e6 / unit)

        # values up to the start, line by line
        values = {}
        time = None
        pending = None
        changes = 0
        for line in source:
            first = line[0]
            if first == "#":
                stamp = int(line[1:])
                if time is not None and stamp < time:
                    sys.exit(f"cut_vcd: time goes back from {time} to {stamp}")
                if stamp > start:
                    pending = stamp
                    break
                time = stamp
            elif first in "01xzXZ":
                values[line[1:].rstrip()] = line
            elif first in "bBrR":
                values[line.split()[1]] = line
            elif line.split() and line.split()[0] in KEYWORDS or not line.strip():
                continue
            else:
                sys.exit(f"cut_vcd: unparsed line: {line.rstrip()}")
        if time is None:
            sys.exit(f"cut_vcd: the dump starts after the window's start at {args.start_ns} ns")

        output.write(header)
        output.write(f"#{start}\n$dumpvars\n")
        for code in sorted(values):
            output.write(values[code])
        output.write("$end\n")

        # changes inside, copied in blocks up to the first time stamp after the end
        last = start
        if pending is not None and pending <= end:
            output.write(f"#{pending}\n")
            last = pending
            carry = ""
            while True:
                block = source.read(CHUNK)
                if not block:
                    text = carry
                else:
                    cut = block.rfind("\n") + 1
                    text = carry + block[:cut]
                    carry = block[cut:]
                stop = None
                for match in STAMP.finditer(text):
                    stamp = int(match.group(1))
                    if stamp < last:
                        sys.exit(f"cut_vcd: time goes back from {last} to {stamp}")
                    if stamp > end:
                        stop = match.start()
                        break
                    last = stamp
                output.write(text if stop is None else text[:stop])
                changes += (text if stop is None else text[:stop]).count("\n")
                if stop is not None or not block:
                    break
            if stop is None:
                # the bench prints whole nanoseconds and may finish within one of the end
                if (end - last) * unit > 1e6:
                    sys.exit(f"cut_vcd: the dump ends at {last * unit / 1e6:.3f} ns,"
                             f" before the window's end at {args.end_ns} ns")
                end = last
        elif pending is None:
            if (end - time) * unit > 1e6:
                sys.exit(f"cut_vcd: the dump ends at {time * unit / 1e6:.3f} ns,"
                         f" before the window's end at {args.end_ns} ns")
            end = max(time, start + 1)
        if last != end:
            output.write(f"#{end}\n")

    print(f"cut_vcd: {args.output}: {start * unit / 1e6:.3f} to {end * unit / 1e6:.3f} ns,"
          f" {len(values)} values at the start, {changes} lines of changes")


if __name__ == "__main__":
    main()
