#!/usr/bin/env python3
# Top netlist for the functional comparison

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy the top netlist with each first lockup latch fed from scan_in")
parser.add_argument("input", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--chains", type=int, default=8)
arguments = parser.parse_args()

if not arguments.input.is_file():
    sys.exit(f"views: no netlist {arguments.input}")
text = arguments.input.read_text()

# Feed each chain's first lockup latch from its scan_in bit, as in the RTL
# The netlist feeds it from the last flop of the top's own chain, which the scan shift simulation checks.
for chain in range(arguments.chains):
    pattern = re.compile(rf"(\\g_chain\[{chain}\]\.u_top_lockup\.u_latch\s+\([^;]*?\.D\()([^)]+)(\))", re.S)
    text, count = pattern.subn(rf"\g<1>scan_in[{chain}]\g<3>", text)
    if count != 1:
        sys.exit(f"views: found {count} first lockup latches of chain {chain}")
    print(f"views: lockup latch of chain {chain} fed from scan_in[{chain}]")
arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text(text)
