#!/usr/bin/env python3
"""Runs one check of this folder and judges its log.

A good run exits 0, ends on 'TAG: 0 failed', has no FAIL line and prints
every --expect line. A run on a bad input (--fails) must exit 1 and print
every --fails line. Either way a line that none of the known forms matches
fails the run, so that a warning or a changed report is never passed over.
"""

import argparse
import re
import subprocess
import sys

KNOWN = [
    r"^\[INFO [A-Z]+-\d+\] ",
    r"^(PASS|FAIL) ",
    r"^  over ",
    r"^stage ",
    r"^control ",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--tag", required=True, help="the prefix of the check's own lines")
    parser.add_argument("--expect", action="append", default=[], help="a line a good run prints")
    parser.add_argument("--fails", action="append", default=[], help="a line a bad input must give")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    with open(args.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = []
        for line in process.stdout:
            log.write(line)
            sys.stdout.write(line)
            lines.append(line.rstrip("\n"))
        status = process.wait()

    known = [re.compile(pattern) for pattern in KNOWN + [rf"^{re.escape(args.tag)}: "]]
    problems = [f"unparsed line {number}: {line}" for number, line in enumerate(lines, 1)
                if line and not any(pattern.search(line) for pattern in known)]
    summary = [line for line in lines if re.match(rf"^{re.escape(args.tag)}: \d+ failed$", line)]

    if args.fails:
        if status != 1:
            problems.append(f"exit status {status} on a bad input, expected 1")
        for pattern in args.fails:
            if not any(re.search(pattern, line) for line in lines):
                problems.append(f"no line matches {pattern}")
    else:
        if status != 0:
            problems.append(f"exit status {status}")
        if len(summary) != 1:
            problems.append("no summary line")
        problems += [f"line {number}: {line}" for number, line in enumerate(lines, 1) if line.startswith("FAIL ")]
        for pattern in args.expect:
            if not any(re.search(pattern, line) for line in lines):
                problems.append(f"no line matches {pattern}")

    verdict = "self-test" if args.fails else "check"
    for problem in problems[:20]:
        print(f"run_check: {args.tag} {verdict}: {problem}")
    if len(problems) > 20:
        print(f"run_check: {args.tag} {verdict}: {len(problems) - 20} more problems")
    print(f"run_check: {args.tag} {verdict} {'failed' if problems else 'passed'} ({args.log})")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
