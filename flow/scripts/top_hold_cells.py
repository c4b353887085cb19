#!/usr/bin/env python3
"""Count the routed top's hold cells that its timing could do without, in every mode and corner at once.

Reads the hold-cell tables that 'make -f flow/top.mk flow-top-mode-timing' writes, one for each mode and
corner (6_timing_MODE_CORNER_hold_cells.tsv: each hold cell, its smallest delay, and the worst hold slack
through its output in that session, counted as sign-off counts port budgets). Hold cells that drive one
another form a group, and every path through any cell of a group has at least the group's least slack.
Cells come out of a group, smallest delay first, while the delays taken out stay below that least slack
less the margin in every mode and corner; a session in which no path through the group is timed for hold
sets no bound. This is an estimate from one layout's timing: taking a cell out also changes the wire and
the load of its driver, which the margin stands for, and nothing is taken out or timed again here.

Usage: top_hold_cells.py FLOW_RESULTS_DIR [MARGIN_PS ...]

Fails on a missing table, an unreadable line, or tables that list different cells.
"""

import math
import os
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
HEADER = ["cell", "master", "delay_ps", "hold_slack_ps", "setup_slack_ps", "driver", "loads"]


def fail(message):
    print(f"hold-cells: {message}", file=sys.stderr)
    sys.exit(1)


def number(text, where):
    if text in ("INF", "inf", "1e+30", "1.0e+30"):
        return math.inf
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: unreadable number {text!r}")
    return math.inf if value > 1e20 else value


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    cells = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: unexpected header {header}")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path}:{line_number}: unreadable line")
            where = f"{path}:{line_number}"
            cells[fields[0]] = {
                "master": fields[1],
                "delay": number(fields[2], where),
                "hold": number(fields[3], where),
                "driver": fields[5],
                "loads": [load for load in fields[6].split(",") if load],
            }
    return cells


def main():
    if len(sys.argv) < 2:
        fail("usage: top_hold_cells.py FLOW_RESULTS_DIR [MARGIN_PS ...]")
    results = sys.argv[1]
    margins = [float(value) for value in sys.argv[2:]] or [5.0]
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            sessions[(mode, corner)] = read_table(os.path.join(results, f"6_timing_{mode}_{corner}_hold_cells.tsv"))
    names = set(next(iter(sessions.values())))
    for key, cells in sessions.items():
        if set(cells) != names:
            fail(f"{key[0]} {key[1]} lists other hold cells than the first table")
    first = next(iter(sessions.values()))

    # Group the hold cells that drive one another
    parent = {name: name for name in names}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name in names:
        for other in [first[name]["driver"], *first[name]["loads"]]:
            if other in names:
                parent[root(name)] = root(other)
    groups = {}
    for name in names:
        groups.setdefault(root(name), []).append(name)

    # What each group ends on
    def kind(name):
        ends = [load for member in groups[root(name)] for load in first[member]["loads"] if load not in names]
        if any(load.startswith("port:") for load in ends):
            return "output ports"
        if any(load.startswith("u_tile") for load in ends):
            return "tile inputs"
        return "top registers"

    untimed = sum(1 for name in names if all(math.isinf(cells[name]["hold"]) for cells in sessions.values()))
    alone = sum(1 for name in names if all(cells[name]["hold"] - cells[name]["delay"] > 0 for cells in sessions.values()))
    print(f"{len(names)} hold cells in {len(groups)} groups; {untimed} lie on no path timed for hold in any mode "
          f"or corner; {alone} have more hold slack than their own delay in every mode and corner")
    for margin in margins:
        spare = {}
        for members in groups.values():
            budget = {key: min(cells[name]["hold"] for name in members) - margin for key, cells in sessions.items()}
            taken = {key: 0.0 for key in sessions}
            for name in sorted(members, key=lambda member: (max(cells[member]["delay"] for cells in sessions.values()), member)):
                if all(taken[key] + cells[name]["delay"] <= budget[key] for key, cells in sessions.items()):
                    for key, cells in sessions.items():
                        taken[key] += cells[name]["delay"]
                    spare.setdefault(kind(name), []).append(name)
        total = sum(len(cells) for cells in spare.values())
        by_kind = ", ".join(f"{len(cells)} before {where}" for where, cells in sorted(spare.items()))
        by_master = {}
        for cells in spare.values():
            for name in cells:
                by_master[first[name]["master"]] = by_master.get(first[name]["master"], 0) + 1
        masters = ", ".join(f"{count} {master}" for master, count in sorted(by_master.items()))
        print(f"margin {margin:.1f} ps: {total} of {len(names)} hold cells could come out ({by_kind}; {masters})")


if __name__ == "__main__":
    main()
