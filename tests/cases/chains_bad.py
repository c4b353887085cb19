#!/usr/bin/env python3
# Broken chain definitions

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"  (\d+) flop (\S+) (\S+) ([+-]) (\S+)")


def chain_lines(lines, number):
    # Line indices of the flops of one chain
    inside = False
    found = []
    for index, line in enumerate(lines):
        if line.startswith(f"chain {number} "):
            inside = True
        elif line == "end":
            inside = False
        elif inside and CELL.fullmatch(line):
            found.append(index)
    if not found:
        sys.exit(f"bad case: no chain {number}")
    return found


def swap_names(lines, arguments):
    # Exchange the instances at two positions and keep everything else, as a misread netlist would
    flops = chain_lines(lines, arguments.chain)
    first, second = flops[arguments.first - 1], flops[arguments.second - 1]
    a, b = CELL.fullmatch(lines[first]), CELL.fullmatch(lines[second])
    lines[first] = lines[first][:a.start(5)] + b.group(5)
    lines[second] = lines[second][:b.start(5)] + a.group(5)
    print(f"bad case: chain {arguments.chain}, flops {arguments.first} and {arguments.second} exchanged")


def flip_polarity(lines, arguments):
    # Invert the polarity of one flop and of every flop after it, as a missed inverter would
    flops = chain_lines(lines, arguments.chain)
    for index in flops[arguments.first - 1:]:
        match = CELL.fullmatch(lines[index])
        sign = "+" if match.group(4) == "-" else "-"
        lines[index] = lines[index][:match.start(4)] + sign + lines[index][match.end(4):]
    for index, line in enumerate(lines):
        if line.startswith(f"chain {arguments.chain} "):
            sign = "+" if line.endswith("-") else "-"
            lines[index] = line[:-1] + sign
    print(f"bad case: chain {arguments.chain}, polarity inverted from flop {arguments.first}")


parser = argparse.ArgumentParser(description="Write a broken copy of a chain definition")
parser.add_argument("kind", choices=["swap", "flip"])
parser.add_argument("input", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--chain", type=int, default=2)
parser.add_argument("--first", type=int, default=40)
parser.add_argument("--second", type=int, default=41)
arguments = parser.parse_args()

if not arguments.input.is_file():
    sys.exit(f"bad case: no definition {arguments.input}")
text = arguments.input.read_text().splitlines()
{"swap": swap_names, "flip": flip_polarity}[arguments.kind](text, arguments)
arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text("\n".join(text) + "\n")
