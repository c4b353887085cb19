#!/usr/bin/env python3
# Broken scan inputs

import argparse
import re
import sys
from pathlib import Path


def chain_cells(lines, chain):
    # Return the line numbers of the flops of one chain
    inside = False
    flops = []
    for index, line in enumerate(lines):
        if line.startswith("chain "):
            inside = line.split()[1] == str(chain)
        elif inside and line.startswith("  flop "):
            flops.append(index)
    return flops


def swap_segments(arguments):
    lines = Path(arguments.input).read_text().splitlines()
    flops = chain_cells(lines, arguments.chain)
    first, second, size = arguments.first, arguments.second, arguments.size
    if (second - first) % 2 or second < first + size or second + size > len(flops):
        sys.exit(f"bad case: runs {first} and {second} of {size} flops do not fit chain {arguments.chain}")

    # Swap the names of two runs and keep each line's own inversion mark, so the file stays consistent
    names = [lines[index].split()[1] for index in flops]
    names[first:first + size], names[second:second + size] = names[second:second + size], names[first:first + size]
    for index, name in zip(flops, names):
        fields = lines[index].split()
        lines[index] = f"  flop {name} {fields[2]}"
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"bad case: chain {arguments.chain}, flops {first + 1} to {first + size} swapped with "
          f"{second + 1} to {second + size}, in {arguments.output}")


def cut_link(arguments):
    lines = Path(arguments.chains).read_text().splitlines()
    flops = chain_cells(lines, arguments.chain)
    name = re.sub(r"\\(.)", r"\1", lines[flops[arguments.position - 1]].split()[1])
    text = Path(arguments.input).read_text()

    # Tie the scan input of one flop low
    start = text.find("\\" + name + " ")
    if start < 0:
        plain = re.search(rf"\s{re.escape(name)}\s*\(", text)
        start = plain.start() if plain else -1
    end = text.find(");", start)
    link = re.compile(r"\.SI\(([^()]+)\)")
    match = link.search(text, start, end) if start >= 0 else None
    if not match:
        sys.exit(f"bad case: no scan input of {name} in {arguments.input}")
    text = text[:match.start()] + ".SI(1'b0)" + text[match.end():]
    Path(arguments.output).write_text(text)
    print(f"bad case: chain {arguments.chain}, scan input of flop {arguments.position} ({name}) cut from "
          f"{match.group(1)}, in {arguments.output}")


def expect_failure(arguments):
    # Accept only a run that finished and failed on exactly the broken chain
    lines = Path(arguments.log).read_text().splitlines()
    rows = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 7 and fields[0].isdigit() and fields[6] in ("PASS", "FAIL"):
            rows[int(fields[0])] = fields[6]
    failing = sorted(chain for chain, result in rows.items() if result == "FAIL")
    if arguments.status == 0 or not lines or lines[-1] != "SCAN FAIL" or failing != [arguments.chain]:
        sys.exit(f"bad case: FAIL expected chain {arguments.chain} alone to fail, got exit {arguments.status} "
                 f"and failing chains {failing}")
    print(f"bad case: chain {arguments.chain} failed as it should")


parser = argparse.ArgumentParser(description="Write a broken chain definition or netlist")
commands = parser.add_subparsers(dest="command", required=True)

swap = commands.add_parser("swap", help="swap two runs of flops in a chain definition")
swap.add_argument("input")
swap.add_argument("output")
swap.add_argument("--chain", type=int, default=3)
swap.add_argument("--first", type=int, default=100)
swap.add_argument("--second", type=int, default=300)
swap.add_argument("--size", type=int, default=64)
swap.set_defaults(handler=swap_segments)

cut = commands.add_parser("cut", help="tie one scan link of a netlist low")
cut.add_argument("input")
cut.add_argument("output")
cut.add_argument("--chains", required=True)
cut.add_argument("--chain", type=int, default=5)
cut.add_argument("--position", type=int, default=200)
cut.set_defaults(handler=cut_link)

expect = commands.add_parser("expect", help="check that a run failed on the broken chain alone")
expect.add_argument("log")
expect.add_argument("status", type=int)
expect.add_argument("chain", type=int)
expect.set_defaults(handler=expect_failure)

arguments = parser.parse_args()
arguments.handler(arguments)
