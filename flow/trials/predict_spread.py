#!/usr/bin/env python3
"""Predicted sign-off stage spread from a tree-stage stage table.

Trial, not part of the flow. The rule is the specification's (Stage budget,
Clock schedule for release 1.4): the top is the highest of m+1, m+4, m+5 and
m+7 less 35 ps, or m+3 plus 10 ps where that is higher; n+10 loses 10 ps;
the swap stage's floor lies 110 ps under the top; m+6, n+1 and n+2 reach the
floor if it lies within 90 ps of their tree-stage figure. The predicted
spread is the top less the lowest stage after that. Reads the 'stage ...'
lines of flow/checks/stage_slack.tcl and fails on a table without all nine.
"""

import re
import sys

STAGES = ["m+1", "m+3", "m+4", "m+5", "m+6", "m+7", "n+1", "n+2", "n+10"]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: predict_spread.py STAGES_LOG")
    worst = {}
    for line in open(sys.argv[1]):
        match = re.match(r"^stage (\S+) .*: worst (-?[0-9.]+) ps", line)
        if match:
            worst[match.group(1)] = float(match.group(2))
    missing = [stage for stage in STAGES if stage not in worst]
    if missing:
        print(f"predict: FAIL no figure for {', '.join(missing)}")
        return 1
    top = max(max(worst[s] for s in ("m+1", "m+4", "m+5", "m+7")) - 35.0, worst["m+3"] + 10.0)
    floor = top - 110.0
    after = {"n+10": worst["n+10"] - 10.0}
    raises = {}
    for stage in ("m+6", "n+1", "n+2"):
        need = floor - worst[stage]
        if need <= 0:
            after[stage] = worst[stage]
        elif need <= 90.0:
            after[stage] = floor
            raises[stage] = need
        else:
            after[stage] = worst[stage]
    low_stage = min(after, key=after.get)
    low = min(after[low_stage], floor)
    spread = top - low
    text = ", ".join(f"{s} {v:.1f}" for s, v in sorted(raises.items()))
    print(f"predict: top {top:.1f} ps, floor {floor:.1f} ps, n+10 {after['n+10']:.1f} ps, "
          f"raises {text or 'none'}, predicted spread {spread:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
