#!/usr/bin/env python3
"""Cuts one time window out of a VCD file: the header, the values at the window's start and the
changes inside it.

Identifier codes that begin with '#' are renamed: OpenSTA's read_vcd takes such a code for a time
stamp and stops (stoll), as it did on run r08's dump, where the bench's dump_from had the code
'#^('."""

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


VAR = re.compile(r"^(\s*\$var\s+\S+\s+\d+\s+)(\S+)(\s.*)$")
CODE_CHARS = [chr(c) for c in range(33, 127) if chr(c) not in "#$"]


def rename_codes(header):
    """Header with every code that begins with '#' renamed, and the renaming."""
    used = set()
    for line in header.splitlines():
        match = VAR.match(line)
        if match:
            used.add(match.group(2))
    renamed = {}
    serial = 0
    lines = []
    for line in header.splitlines(keepends=True):
        match = VAR.match(line)
        if match and match.group(2).startswith("#"):
            code = match.group(2)
            if code not in renamed:
                while True:
                    serial += 1
                    digits = []
                    number = serial
                    while number:
                        number, digit = divmod(number, len(CODE_CHARS))
                        digits.append(CODE_CHARS[digit])
                    candidate = "".join(digits)
                    if candidate not in used:
                        break
                used.add(candidate)
                renamed[code] = candidate
            line = match.group(1) + renamed[code] + match.group(3) + "\n"
        lines.append(line)
    return "".join(lines), renamed


def rename_line(line, renamed):
    """One value line with its code renamed."""
    first = line[0]
    if first in "01xzXZ":
        code = line[1:].rstrip()
        if code in renamed:
            return first + renamed[code] + "\n"
    elif first in "bBrR":
        parts = line.split()
        if len(parts) == 2 and parts[1] in renamed:
            return parts[0] + " " + renamed[parts[1]] + "\n"
    return line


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
        header, renamed = rename_codes(header)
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
            output.write(rename_line(values[code], renamed))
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
                kept = text if stop is None else text[:stop]
                if renamed:
                    kept = "".join(rename_line(line, renamed) for line in kept.splitlines(keepends=True))
                output.write(kept)
                changes += kept.count("\n")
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
          f" {len(values)} values at the start, {changes} lines of changes,"
          f" {len(renamed)} codes renamed")


if __name__ == "__main__":
    main()
