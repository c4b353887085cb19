#!/usr/bin/env python3
# Broken hand-off views

import argparse
import re
import sys
from pathlib import Path


def broken_lef(text):
    # Move the first signal pin one layer up, close the keep-out on M1 and shorten the outline
    pin = re.search(r"^  PIN (\S+)\n    DIRECTION \w+ ;\n    USE SIGNAL ;\n    PORT\n      LAYER M(\d+) ;", text, re.M)
    if not pin:
        sys.exit("bad case: no signal pin in the abstract")
    start, end = pin.span(2)
    text = text[:start] + str(int(pin.group(2)) + 1) + text[end:]
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    width, height = size.group(1), size.group(2)
    text = text.replace(size.group(0), f"SIZE {width} BY {float(height) - 0.27:g} ;", 1)
    obstruction = re.search(r"^    LAYER M1 ;\n((?:     RECT .*\n)+)", text, re.M)
    if not obstruction:
        sys.exit("bad case: no M1 obstruction in the abstract")
    start, end = obstruction.span(1)
    text = text[:start] + f"     RECT  0 0 {width} {height} ;\n" + text[end:]
    print(f"bad case: {pin.group(1)} moved to M{int(pin.group(2)) + 1}, keep-out closed on M1, outline 0.27 um short")
    return text


def broken_lib(text):
    # Promise 40 ps more setup slack at the first input arc than the layout has
    arc = re.search(r"timing_type : setup_rising;\n(.*?)\n      }\n", text, re.S)
    if not arc:
        sys.exit("bad case: no setup arc in the view")
    owner = re.findall(r"^    pin\(\"?([^\")]+)\"?\)", text[:arc.start()], re.M)
    number = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
    body = re.sub(r"values\(([^;]*)\);", lambda table: number.sub(
        lambda value: f"{float(value.group(0)) - 40:g}", table.group(0)), arc.group(1))
    text = text[:arc.start(1)] + body + text[arc.end(1):]
    # and state a minimum period at clk of 1000 ps, above the core period
    period = re.search(r'related_pin : "clk";\s+timing_type : minimum_period;\s+rise_constraint\(scalar\) \{\s+'
                       r'values\("([-0-9.e]+)"\)', text)
    if not period:
        sys.exit("bad case: no minimum period of clk in the view")
    text = text[:period.start(1)] + "1000" + text[period.end(1):]
    print(f"bad case: setup arcs of {owner[-1] if owner else 'the first pin'} 40 ps short, "
          f"minimum period of clk {period.group(1)} ps raised to 1000 ps")
    return text


def broken_netlist(text):
    # Turn the first two-input AND of the netlist into an OR
    gate = re.search(r"^ AND2x2_ASAP7_75t_R (\S+)", text, re.M)
    if not gate:
        sys.exit("bad case: no AND2x2 in the netlist")
    text = text[:gate.start()] + " OR2x2_ASAP7_75t_R" + text[gate.start() + len(" AND2x2_ASAP7_75t_R"):]
    print(f"bad case: {gate.group(1)} is an OR2x2 instead of an AND2x2")
    return text


def broken_sdc(text, netlist):
    # Count the budgets from the clock tree's root, and leave the credit inputs without a budget
    clock = re.search(r"^create_clock .*\[get_ports \{?(\w+)\}?\]", text, re.M)
    reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", text)
    if not clock or not reference:
        sys.exit("bad case: no clock or no reference pin in the constraints")
    root = re.search(rf"^\s*\w+\s+(\S+)\s*\(\.(\w+)\({clock.group(1)}\)", netlist, re.M)
    if not root:
        sys.exit(f"bad case: no cell on {clock.group(1)} in the netlist")
    instance = root.group(1).lstrip("\\")
    pin = f"{instance}/{root.group(2)}"
    text = text[:reference.start(1)] + pin + text[reference.end(1):]
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not (line.startswith("set_input_delay") and "crd_return" in line)]
    if len(kept) == len(lines):
        sys.exit("bad case: no input delay on crd_return in the constraints")
    print(f"bad case: budgets count from {pin} instead of {reference.group(1)}, "
          f"{len(lines) - len(kept)} input delays of crd_return taken out")
    return "".join(kept)


parser = argparse.ArgumentParser(description="Write a broken copy of a hand-off view")
parser.add_argument("kind", choices=["lef", "lib", "netlist", "sdc"])
parser.add_argument("input", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--netlist", type=Path, help="the level's netlist, for the constraints")
arguments = parser.parse_args()

if not arguments.input.is_file():
    sys.exit(f"bad case: no view {arguments.input}")
source = arguments.input.read_text()
if arguments.kind == "sdc":
    if not arguments.netlist or not arguments.netlist.is_file():
        sys.exit("bad case: the constraints need the level's netlist")
    result = broken_sdc(source, arguments.netlist.read_text())
else:
    result = {"lef": broken_lef, "lib": broken_lib, "netlist": broken_netlist}[arguments.kind](source)
arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text(result)
