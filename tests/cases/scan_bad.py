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


def pin_match(text, name, pin):
    # Find a pin connection of a named instance
    start = text.find("\\" + name + " ")
    if start < 0:
        plain = re.search(rf"\s{re.escape(name)}\s*\(", text)
        start = plain.start() if plain else -1
    end = text.find(");", start)
    match = re.compile(rf"\.{pin}\(([^()]+)\)").search(text, start, end) if start >= 0 else None
    if not match:
        sys.exit(f"bad case: no pin {pin} of {name}")
    return match


def flop_name(arguments, position):
    if not arguments.chains:
        sys.exit("bad case: a flop position needs --chains")
    lines = Path(arguments.chains).read_text().splitlines()
    flops = chain_cells(lines, arguments.chain)
    return re.sub(r"\\(.)", r"\1", lines[flops[position - 1]].split()[1])


def cut_link(arguments):
    name = arguments.instance or flop_name(arguments, arguments.position)
    text = Path(arguments.input).read_text()

    # Tie the pin low
    match = pin_match(text, name, arguments.pin)
    text = text[:match.start()] + f".{arguments.pin}(1'b0)" + text[match.end():]
    Path(arguments.output).write_text(text)
    print(f"bad case: chain {arguments.chain}, pin {arguments.pin} of {name} cut from {match.group(1)}, "
          f"in {arguments.output}")


def skip_flop(arguments):
    skipped = flop_name(arguments, arguments.position)
    name = flop_name(arguments, arguments.position + 1)
    text = Path(arguments.input).read_text()

    # Feed the next flop from the skipped flop's own scan input, so the chain is one flop short
    source = pin_match(text, skipped, "SI").group(1)
    match = pin_match(text, name, "SI")
    text = text[:match.start()] + f".SI({source})" + text[match.end():]
    Path(arguments.output).write_text(text)
    print(f"bad case: chain {arguments.chain}, flop {arguments.position} ({skipped}) left out of the chain, "
          f"in {arguments.output}")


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
cut.add_argument("--chains")
cut.add_argument("--chain", type=int, default=5)
cut.add_argument("--position", type=int, default=200)
cut.add_argument("--instance", help="cell to cut instead of a flop of the chain definition")
cut.add_argument("--pin", default="SI")
cut.set_defaults(handler=cut_link)

skip = commands.add_parser("skip", help="leave one flop out of a chain of a netlist")
skip.add_argument("input")
skip.add_argument("output")
skip.add_argument("--chains", required=True)
skip.add_argument("--chain", type=int, default=1)
skip.add_argument("--position", type=int, default=300)
skip.set_defaults(handler=skip_flop)

expect = commands.add_parser("expect", help="check that a run failed on the broken chain alone")
expect.add_argument("log")
expect.add_argument("status", type=int)
expect.add_argument("chain", type=int)
expect.set_defaults(handler=expect_failure)

arguments = parser.parse_args()
arguments.handler(arguments)
