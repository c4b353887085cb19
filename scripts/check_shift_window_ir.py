#!/usr/bin/env python3
# Shift-window static drop

import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Bound the static drop of the busiest stagger window from a shift-cycle run")
parser.add_argument("report", help="report.json of the shift power case, judged over one whole shift cycle")
parser.add_argument("--limit-pct", type=float, required=True, help="the level's drop limit in percent of the supply")
parser.add_argument("--windows", type=int, default=4, help="stagger windows in one shift cycle")
args = parser.parse_args()

# Read the cycle's figures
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
if window_pct > args.limit_pct:
    print(f"FAIL shift_window_ir: {window_pct:.4f}%, limit {args.limit_pct}%")
    sys.exit(1)
print(f"PASS shift_window_ir: {window_pct:.4f}%, limit {args.limit_pct}%")
