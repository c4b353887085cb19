#!/usr/bin/env python3
# Shift-window static drop

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description="Bound the static drop of the busiest stagger window of shift")
parser.add_argument("report", nargs="?", help="report.json of the shift power case, judged over one whole shift cycle")
parser.add_argument("--limit-pct", type=float, required=True, help="the level's drop limit in percent of the supply")
parser.add_argument("--windows", type=int, default=4, help="stagger windows in one shift cycle")
parser.add_argument("--bound-json", help="write the cycle's power times the windows here, for a level above")
parser.add_argument("--estimate", nargs="+", help="drop estimate logs of a level solved with bounded power")
args = parser.parse_args()

# Judge a level solved with bounded power
# A top's sign-off shift runs count each tile only with its Liberty power, so the top is solved by the
# flow's estimate with each tile at its bound and the top's cells at their functional power.
if args.estimate:
    worst = {}
    for path in args.estimate:
        print(f"shift-ir: reading {path}")
        try:
            with open(path) as handle:
                for line in handle:
                    found = re.match(r"Top IR: (\w+) worst drop ([\d.]+) mV, ([\d.]+)% of", line)
                    if found:
                        worst[found.group(1)] = float(found.group(3))
        except OSError as error:
            print(f"FAIL shift_window_ir: {error}")
            sys.exit(1)
    if set(worst) != {"VDD", "VSS"}:
        print(f"FAIL shift_window_ir: no drop of both supplies in {' '.join(args.estimate)}")
        sys.exit(1)
    failed = [net for net, pct in worst.items() if pct > args.limit_pct]
    summary = ", ".join(f"{net} {pct:.2f}%" for net, pct in sorted(worst.items()))
    if failed:
        print(f"FAIL shift_window_ir: {summary}, limit {args.limit_pct}%")
        sys.exit(1)
    print(f"PASS shift_window_ir: {summary}, limit {args.limit_pct}%")
    sys.exit(0)

# Read the cycle's figures
if not args.report:
    print("FAIL shift_window_ir: no report and no estimate given")
    sys.exit(1)
print(f"shift-ir: reading {args.report}")
try:
    with open(args.report) as handle:
        figures = json.load(handle)["figures"]
    cycle_pct = float(figures["ir_drop_pct"])
    cycle_mw = float(figures["power_mw"])
except (OSError, KeyError, ValueError, TypeError) as error:
    print(f"FAIL shift_window_ir: no drop figure in {args.report} ({error})")
    sys.exit(1)

# Put the whole cycle's energy into one window
# Static drop is linear in current, so this bounds the busiest window from above.
window_pct = cycle_pct * args.windows
print(f"shift-ir: cycle {cycle_mw:.3f} mW, {cycle_pct:.4f}%; window bound {window_pct:.4f}% of the supply")
if args.bound_json:
    with open(args.bound_json, "w") as handle:
        json.dump({"figures": {"power_mw": cycle_mw * args.windows}}, handle)
    print(f"shift-ir: window power bound {cycle_mw * args.windows:.3f} mW written to {args.bound_json}")
if window_pct > args.limit_pct:
    print(f"FAIL shift_window_ir: {window_pct:.4f}%, limit {args.limit_pct}%")
    sys.exit(1)
print(f"PASS shift_window_ir: {window_pct:.4f}%, limit {args.limit_pct}%")
