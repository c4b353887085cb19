#!/usr/bin/env python3
"""Set the flow's routed timing of the top beside sign-off's, end by end, in each mode and corner.

Reads the path ends that 'make -f flow/top.mk flow-top-mode-timing' writes (6_timing_MODE_CORNER_ends.tsv)
and the slack of each path end in sign-off's timing report of the same layout (timing/MODE/CORNER/sta.tsv
of one whole sign-off run, which times both modes), and prints for each mode, corner and side each timer's
worst end, the other timer's slack on it, and how far the two timers part over the ends that both time.

Usage: top_timing_compare.py FLOW_RESULTS_DIR SIGNOFF_RUN_DIR

Fails when a file or a mode, corner or side is missing, when a line can't be read, or when fewer than 95%
of sign-off's ends are found in the flow's list.
"""

import math
import os
import sys

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
MODES = ("func", "shift")
SIDES = (("max", "setup"), ("min", "hold"))


def fail(message):
    print(f"timing-compare: {message}", file=sys.stderr)
    sys.exit(1)


def read_flow(path):
    """Worst slack in ps and startpoint of each end, by side."""
    if not os.path.isfile(path):
        fail(f"no file {path}")
    ends = {"max": {}, "min": {}}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["side", "slack_ps", "end", "start"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in ends:
                fail(f"{path}:{number}: unreadable line")
            side, slack, end, start = fields
            slack = float(slack)
            if end not in ends[side] or slack < ends[side][end][0]:
                ends[side][end] = (slack, start)
    return ends


def read_signoff(path):
    """Worst slack in ps and startpoint of each end, by side, from the slack lines of sign-off's table."""
    if not os.path.isfile(path):
        fail(f"no file {path}")
    ends = {"max": {}, "min": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ends:
                fail(f"{path}:{number}: unreadable slack line")
            side, slack, end, start = fields[1], float(fields[4]) * 1000.0, fields[5], fields[6]
            if end not in ends[side] or slack < ends[side][end][0]:
                ends[side][end] = (slack, start)
    return ends


def worst(ends):
    end = min(ends, key=lambda name: (ends[name][0], name))
    return end, ends[end][0], ends[end][1]


def main():
    if len(sys.argv) != 3:
        fail("usage: top_timing_compare.py FLOW_RESULTS_DIR SIGNOFF_RUN_DIR")
    results, run = sys.argv[1:]
    rows = []
    for mode in MODES:
        for corner, short in CORNERS:
            flow = read_flow(os.path.join(results, f"6_timing_{mode}_{corner}_ends.tsv"))
            signoff = read_signoff(os.path.join(run, "timing", mode, short, "sta.tsv"))
            for side, name in SIDES:
                if not flow[side] or not signoff[side]:
                    fail(f"{mode} {short} {name}: no ends in one of the timers")
                common = sorted(set(flow[side]) & set(signoff[side]))
                found = len(common) / len(signoff[side])
                if found < 0.95:
                    fail(f"{mode} {short} {name}: only {found:.1%} of sign-off's ends are in the flow's list")
                # Differences over the ends that either timer reads within 100 ps of its worst
                flow_end, flow_slack, _ = worst(flow[side])
                signoff_end, signoff_slack, _ = worst(signoff[side])
                near = [end for end in common
                        if flow[side][end][0] < flow_slack + 100 or signoff[side][end][0] < signoff_slack + 100]
                differences = sorted(abs(flow[side][end][0] - signoff[side][end][0]) for end in near)
                largest = max(near, key=lambda end: abs(flow[side][end][0] - signoff[side][end][0]))
                rows.append({
                    "mode": mode, "corner": short, "check": name,
                    "flow": flow_slack, "flow_end": flow_end,
                    "signoff": signoff_slack, "signoff_end": signoff_end,
                    "flow_on_signoff_end": flow[side].get(signoff_end, (math.nan,))[0],
                    "signoff_on_flow_end": signoff[side].get(flow_end, (math.nan,))[0],
                    "common": len(common), "signoff_ends": len(signoff[side]), "near": len(near),
                    "median": differences[len(differences) // 2], "largest": abs(
                        flow[side][largest][0] - signoff[side][largest][0]), "largest_end": largest,
                    "over_5": sum(1 for value in differences if value > 5.0),
                })
    for row in rows:
        same = "same end" if row["flow_end"] == row["signoff_end"] else "other ends"
        print(f"{row['mode']:5} {row['corner']} {row['check']:5}  flow {row['flow']:+8.1f} ps  "
              f"sign-off {row['signoff']:+8.1f} ps  ({same})")
        print(f"      flow's worst end {row['flow_end']}: sign-off {row['signoff_on_flow_end']:+.1f} ps")
        print(f"      sign-off's worst end {row['signoff_end']}: flow {row['flow_on_signoff_end']:+.1f} ps")
        print(f"      {row['common']} of sign-off's {row['signoff_ends']} ends in both; over the {row['near']} "
              f"within 100 ps of either worst: median difference {row['median']:.1f} ps, "
              f"{row['over_5']} differ by more than 5 ps, largest {row['largest']:.1f} ps at {row['largest_end']}")


if __name__ == "__main__":
    main()
