#!/usr/bin/env python3
# Scan chain definitions from a final netlist

import argparse
import hashlib
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"INV")
SCAN_FLOP = re.compile(r"SDF")
LATCH = re.compile(r"DLL")
CLOCK_GATE = re.compile(r"ICG")
AND_GATE = re.compile(r"AND\d")
MUX_GATE = re.compile(r"AO22")
GENERATED_CLOCK = re.compile(r"create_generated_clock\s+-name\s+(\S+).*\[get_pins\s+\{?([^\]\}\s]+)\}?\]")
PORT_CLOCK = re.compile(r"create_clock\s+-name\s+(\S+).*\[get_ports\s+\{?([^\]\}\s]+)\}?\]")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|\d*'[bhd][0-9a-fA-FxXzZ_]+|[{}(),.]")
BIT = re.compile(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]")


def log(message):
    print(f"chains: {message}", flush=True)


def fail(message):
    print(f"chains: FAIL {message}", flush=True)
    sys.exit(1)


class Netlist:
    def __init__(self, path, module):
        if not path.is_file():
            fail(f"no netlist {path}")
        text = path.read_text()
        start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
        if not start:
            fail(f"{path}: no module {module}")
        end = re.search(r"^endmodule", text[start.end():], re.M)
        if not end:
            fail(f"{path}: module {module} has no end")
        body = text[text.index(";", start.end()) + 1:start.end() + end.start()]
        self.path = path
        self.module = module
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.parent = {}
        self.pin_net = {}
        self.loads = {}
        self.driver = {}
        self.children = {}
        self.digest = hashlib.sha256(text.encode()).hexdigest()
        for statement in body.split(";"):
            self.read_statement(statement.strip())

    def read_statement(self, statement):
        if not statement:
            return
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout", "wire"):
            match = re.fullmatch(r"(\w+)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)", statement)
            if not match:
                fail(f"{self.path}: unparsed declaration: {statement[:80]}")
            name = match.group(4).lstrip("\\")
            msb, lsb = (int(match.group(2)), int(match.group(3))) if match.group(2) else (None, None)
            self.widths[name] = (msb, lsb)
            if word != "wire":
                self.ports[name] = word
            return
        if word == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if not match:
                fail(f"{self.path}: unparsed assign: {statement[:80]}")
            left, right = self.expand(match.group(1)), self.expand(match.group(2))
            if len(left) != len(right):
                fail(f"{self.path}: widths differ in {statement[:80]}")
            for a, b in zip(left, right):
                self.join(a, b)
            return
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[2] != "(":
            fail(f"{self.path}: unparsed statement: {statement[:80]}")
        master, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == "." and tokens[index + 2] == "(":
                pin = tokens[index + 1]
                index += 3
                depth = 0
                expression = []
                while tokens[index] != ")" or depth:
                    depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                    expression.append(tokens[index])
                    index += 1
                pins[pin] = expression
            index += 1
        self.instances[name] = (master, pins)

    def expand(self, expression):
        # Bits of an expression, most significant first
        tokens = expression if isinstance(expression, list) else TOKEN.findall(expression)
        bits = []
        for token in tokens:
            if token in "{},":
                continue
            if "'" in token:
                match = re.fullmatch(r"(\d*)'([bhd])([0-9a-fA-FxXzZ_]+)", token)
                width = int(match.group(1) or 1)
                bits += [f"const:{token}"] * width
                continue
            if token.startswith("\\"):
                bits.append(token[1:])
                continue
            match = BIT.fullmatch(token)
            if match:
                name, high = match.group(1), int(match.group(2))
                low = int(match.group(3)) if match.group(3) else high
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                continue
            msb, lsb = self.widths.get(token, (None, None))
            if msb is None:
                bits.append(token)
            else:
                step = -1 if msb >= lsb else 1
                bits += [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
        return bits

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net in self.parent and self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def port_bits(self, name):
        msb, lsb = self.widths[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def connect(self, children):
        # Resolve pins to nets once every module is read: children maps a master to its netlist
        self.children = children
        for name, (master, pins) in self.instances.items():
            child = children.get(master)
            for pin, expression in pins.items():
                nets = self.expand(expression)
                if child is not None:
                    if pin not in child.ports:
                        fail(f"{self.path}: {name} connects {pin}, which {master} lacks")
                    pin_bits = child.port_bits(pin)
                    if len(pin_bits) != len(nets):
                        fail(f"{self.path}: {name}.{pin} has {len(nets)} bits, {master} {len(pin_bits)}")
                    output = child.ports[pin] == "output"
                else:
                    if len(nets) != 1:
                        fail(f"{self.path}: {name}.{pin} of {master} has {len(nets)} bits")
                    pin_bits = [pin]
                    output = pin in OUTPUT_PINS
                for pin_bit, net in zip(pin_bits, nets):
                    net = self.find(net)
                    self.pin_net[(name, pin_bit)] = net
                    if output:
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        for name, direction in self.ports.items():
            for bit in self.port_bits(name):
                net = self.find(bit)
                if direction == "input":
                    self.driver[net] = ("", bit)
                else:
                    self.loads.setdefault(net, []).append(("", bit))

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        net = self.pin_net.get((name, pin))
        if net is None:
            fail(f"{self.path}: {name} has no pin {pin} connected")
        return net

    def source(self, net, stops=()):
        # Step back through buffers and inverters to the driving port or cell, counting inversions
        # A pin in stops, where a clock is defined, ends the walk.
        inversions = 0
        while True:
            name, pin = self.driver.get(net, (None, None))
            if name is None:
                fail(f"{self.path}: net {net} has no driver")
            if f"{name}/{pin}" in stops:
                return name, pin, inversions
            if name and BUFFER.match(self.master(name)):
                net = self.net(name, "A")
            elif name and INVERTER.match(self.master(name)):
                net = self.net(name, "A")
                inversions += 1
            else:
                return name, pin, inversions


class Tracer:
    def __init__(self, netlist, clocks):
        self.netlist = netlist
        self.clocks = clocks
        self.tile_chains = {}

    def clock_of(self, netlist, name, pin, scope):
        # Trace a clock pin back through the tree and its clock gates to a port or clock multiplexer
        net = netlist.net(name, pin)
        inversions = 0
        while True:
            driver, driver_pin, flips = netlist.source(net)
            inversions += flips
            if driver and CLOCK_GATE.match(netlist.master(driver)):
                net = netlist.net(driver, "CLK")
                continue
            break
        if inversions % 2:
            fail(f"{netlist.path}: {name} sees its clock inverted")
        if not driver:
            if scope:
                # A port of a tile: continue at the parent from the tile's pin
                return self.clock_of(self.netlist, scope, driver_pin, "")
            clock = self.clocks.get(driver_pin, driver_pin)
            return clock, clock
        if MUX_GATE.match(netlist.master(driver)):
            port_cell, port, flips = netlist.source(netlist.net(driver, "A1"))
            if port_cell or flips % 2:
                fail(f"{netlist.path}: functional input of clock multiplexer {driver} is no port")
            phase_cell, phase_pin, flips = netlist.source(netlist.net(driver, "B1"), self.clocks)
            phase = self.clocks.get(f"{phase_cell}/{phase_pin}")
            if phase is None or flips % 2:
                fail(f"{netlist.path}: test input of clock multiplexer {driver} carries no generated clock")
            return self.clocks.get(port, port), phase
        fail(f"{netlist.path}: clock of {name} comes from {driver} ({netlist.master(driver)})")

    def follow(self, netlist, net, inversions, scope, visited):
        # Every scan endpoint that a net reaches through buffers, inverters and the scan_out gate
        found = []
        for name, pin in netlist.loads.get(net, []):
            if not name:
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions, []))
                continue
            master = netlist.master(name)
            if master in netlist.children:
                if pin.startswith("scan_in["):
                    found.append(("tile", (name, pin), inversions, []))
                continue
            if SCAN_FLOP.match(master):
                if pin == "SI":
                    found.append(("flop", name, inversions, []))
                continue
            if LATCH.match(master):
                if pin == "D":
                    found.append(("lockup", name, inversions, []))
                continue
            if name in visited:
                continue
            if BUFFER.match(master) or INVERTER.match(master):
                visited.add(name)
                flip = 1 if INVERTER.match(master) else 0
                for kind, target, count, through in self.follow(netlist, netlist.net(name, "Y"), inversions + flip,
                                                                scope, visited):
                    found.append((kind, target, count, ([("inverter", name, inversions)] if flip else []) + through))
                continue
            if AND_GATE.match(master) and master.startswith("AND2"):
                other = netlist.net(name, "B" if pin == "A" else "A")
                enable, enable_pin, flips = netlist.source(other)
                if not enable and enable_pin == "scan_mode" and flips % 2 == 0:
                    visited.add(name)
                    for kind, target, count, through in self.follow(netlist, netlist.net(name, "Y"), inversions,
                                                                    scope, visited):
                        found.append((kind, target, count, [("gate", name, inversions)] + through))
        return found

    def next_element(self, netlist, net, inversions, scope, label):
        found = self.follow(netlist, net, inversions, scope, set())
        if len(found) != 1:
            names = ", ".join(str(target) for _, target, _, _ in found[:4]) or "nothing"
            fail(f"{netlist.path}: {label} leads to {len(found)} scan inputs ({names})")
        return found[0]

    def trace(self, netlist, start_port, scope):
        # Walk one chain from a scan_in port bit to a scan_out port bit
        cells = []
        net = netlist.find(start_port)
        inversions = 0
        label = start_port
        seen = set()
        while True:
            kind, target, inversions, through = self.next_element(netlist, net, inversions, scope, label)
            for through_kind, name, count in through:
                cells.append({"kind": through_kind, "name": name, "scope": scope, "clock": ("-", "-"),
                              "polarity": count % 2})
            if kind == "port":
                return cells, target, inversions
            if kind == "tile":
                tile, pin = target
                tile_cells, tile_out, tile_inversions = self.tile_chain(netlist.master(tile), pin)
                for cell in tile_cells:
                    entry = dict(cell)
                    entry["scope"] = tile
                    entry["polarity"] = (cell["polarity"] + inversions) % 2
                    if entry["kind"] in ("flop", "lockup"):
                        child = netlist.children[netlist.master(tile)]
                        functional, shift = self.clock_of(child, cell["name"], "CLK", tile)
                        entry["clock"] = (functional, shift)
                    cells.append(entry)
                inversions = (inversions + tile_inversions) % 2
                net = netlist.net(tile, tile_out)
                label = f"{tile}.{tile_out}"
                continue
            if target in seen:
                fail(f"{netlist.path}: chain from {start_port} loops at {target}")
            seen.add(target)
            functional, shift = self.clock_of(netlist, target, "CLK", "")
            cells.append({"kind": kind, "name": target, "scope": scope, "clock": (functional, shift),
                          "polarity": inversions % 2})
            if kind == "flop":
                net = netlist.net(target, "QN")
                inversions += 1
            else:
                net = netlist.net(target, "Q")
            label = target

    def tile_chain(self, master, pin):
        key = (master, pin)
        if key not in self.tile_chains:
            child = self.netlist.children[master]
            self.tile_chains[key] = self.trace(child, pin, "")
        return self.tile_chains[key]


def read_clocks(paths):
    # Clock names by the pin or port that the constraints define them on
    clocks = {}
    for path in paths:
        if not path.is_file():
            fail(f"no constraints {path}")
        for line in path.read_text().splitlines():
            generated = GENERATED_CLOCK.search(line)
            port = PORT_CLOCK.search(line)
            if generated:
                clocks[generated.group(2)] = generated.group(1)
            elif port:
                clocks[port.group(2)] = port.group(1)
    return clocks


PROTOCOL = {
    "xbr_tile": """\
# A tile is shifted on its clk pin, which the top drives from its phase (scan_ph0 to scan_ph3) while
# scan_mode is 1. Hold scan_en high for shift rounds and low for a capture. A rising clk edge moves
# every chain by one flop, and scan_out changes after that edge. The tile's own sequence is not used
# on the chip: the top's protocol applies.""",
    "hornby_xbr": """\
# Entering shift
#   1. Stop clk, reg_clk and scan_clk low. The clock multiplexers are static AND-OR gates and switch
#      without a glitch only while both of their clocks are stopped.
#   2. Raise scan_mode. Keep scan_clk low for at least 5 ns before and after the change.
#   3. Run scan_clk at 1.25 ns. The shift counter is held clear while scan_mode is 0, so the first
#      rising scan_clk edge after entry raises scan_ph0.
# Rounds
#   Four scan_clk rising edges make one 5 ns round: E1 raises scan_ph0 (the top's registers and
#   tiles 0 and 6), E2 scan_ph1 (tiles 1 and 7), E3 scan_ph2 (tiles 2 and 4) and E4 scan_ph3
#   (tiles 3 and 5 and the scan_en flop). Each chain moves by one flop per round.
#   scan_en is sampled at E4 and applies to all four edges of the next round. The scan_en flop is
#   cleared on entry, so the first round captures and the first shift comes in round 2.
#   The ports' windows follow the scan_clk edges at the pins by the mean arrival of scan_ph0 (A0) or
#   scan_ph3 (A3) at the registers, which the integration notes give for each corner.
#   Change scan_in[k] between A0 and A0 + 2.0 ns after an E1 and hold it until A0 after the next E1,
#   which captures it. Change scan_en in the same window after an E4, shifted by A3.
#   scan_out[k] leaves a lockup latch on tile 5's clock and is sampled at E2. The bit that E4 of
#   round r moves into a chain's last flop is seen at E2 of round r+2.
# Leaving shift
#   Stop scan_clk low after an E4, then lower scan_mode, with scan_clk low for 5 ns on each side,
#   and apply rst_n and reg_rst_n at their minimum lengths before functional traffic.""",
}


def write_definitions(path, netlist, chains, script, sources, round_ns):
    design = netlist.module
    lines = [
        f"# Scan chains of {design}",
        f"# Generated by {script} from {' and '.join(sources)}. Do not edit.",
        "#",
    ]
    lines += PROTOCOL[design].splitlines()
    longest = max(sum(1 for cell in chain["cells"] if cell["kind"] == "flop") for chain in chains)
    lines += [
        "#",
        f"# The longest chain holds {longest} flops. A full load or unload takes {longest} shift rounds",
        f"# of {round_ns:g} ns, {longest * round_ns / 1000:.2f} us, and a load overlaps the unload of the previous pattern.",
        "#",
        "# Each chain line gives the chain number, its scan input and output, the number of flops and of",
        "# lockup latches, and the polarity at scan_out: + when scan_out shows the bit that entered at",
        "# scan_in, - when it shows its complement.",
        "# Each cell line gives its position in shift order (flops count from 1 at scan_in, other cells",
        "# take -), its kind, its clock in functional mode and in shift, the polarity of the bit at its",
        "# scan input against scan_in, and its instance. A flop holds the scan_in bit XOR its polarity and",
        "# passes it on from QN, inverted: every flop is an inverting link. A lockup latch is",
        "# transparent while its shift clock is low and does not invert. An inverter cell in a link is",
        "# listed as kind inverter, and the AND gate that holds scan_out low outside shift as kind gate.",
        "# Instance names are the netlist's without Verilog escapes, and / separates a tile instance",
        "# from its own cells.",
        "",
    ]
    for chain in chains:
        flops = sum(1 for cell in chain["cells"] if cell["kind"] == "flop")
        lockups = sum(1 for cell in chain["cells"] if cell["kind"] == "lockup")
        polarity = "-" if chain["inversions"] % 2 else "+"
        lines.append(f"chain {chain['number']} {chain['scan_in']} {chain['scan_out']} flops {flops} "
                     f"lockups {lockups} polarity {polarity}")
        position = 0
        for cell in chain["cells"]:
            if cell["kind"] == "flop":
                position += 1
                place = str(position)
            else:
                place = "-"
            name = f"{cell['scope']}/{cell['name']}" if cell["scope"] else cell["name"]
            functional, shift = cell["clock"]
            sign = "-" if cell["polarity"] % 2 else "+"
            lines.append(f"  {place} {cell['kind']} {functional} {shift} {sign} {name}")
        lines.append("end")
        lines.append("")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


def compare_flow(path, design, chains):
    # Hold the definitions to the flow's own chain file, flop for flop, where the flow wrote one
    if not path.is_file():
        fail(f"no flow chain file {path}")
    flow = {}
    current = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if line.startswith("chain "):
            current = int(fields[1])
            flow[current] = []
        elif current is not None and len(fields) == 3 and fields[0] == "flop":
            flow[current].append(re.sub(r"\\(.)", r"\1", fields[1]))
    for chain in chains:
        own = [cell["name"] for cell in chain["cells"] if cell["kind"] == "flop" and not cell["scope"]]
        if own != flow.get(chain["number"]):
            fail(f"chain {chain['number']}: the netlist's own flops differ from {path}")
    log(f"{design}: own flops of every chain agree with {path}")


def main():
    parser = argparse.ArgumentParser(description="Write scan chain definitions traced through a final netlist")
    parser.add_argument("--design", choices=["xbr_tile", "hornby_xbr"], required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--tile-netlist", type=Path, help="final netlist of xbr_tile, for the top")
    parser.add_argument("--sdc", type=Path, nargs="+", required=True, help="constraints that name the clocks")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--round-ns", type=float, default=5.0)
    parser.add_argument("--flow-chains", type=Path, help="the flow's chain file to compare against")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    log(f"{arguments.design}: reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, arguments.design)
    children = {}
    sources = [f"{arguments.netlist.name} (sha256 {netlist.digest[:16]})"]
    if arguments.design == "hornby_xbr":
        if not arguments.tile_netlist:
            fail("the top needs --tile-netlist")
        log(f"xbr_tile: reading {arguments.tile_netlist}")
        tile = Netlist(arguments.tile_netlist, "xbr_tile")
        tile.connect({})
        children["xbr_tile"] = tile
        sources.append(f"{arguments.tile_netlist.name} (sha256 {tile.digest[:16]})")
    netlist.connect(children)
    tracer = Tracer(netlist, read_clocks(arguments.sdc))

    # Trace every chain from its scan input
    chains = []
    for number in range(arguments.chains):
        start = f"scan_in[{number}]"
        cells, end, inversions = tracer.trace(netlist, start, "")
        if end != f"scan_out[{number}]":
            fail(f"chain {number} runs from {start} to {end}")
        flops = sum(1 for cell in cells if cell["kind"] == "flop")
        lockups = sum(1 for cell in cells if cell["kind"] == "lockup")
        log(f"{arguments.design}: chain {number}, {flops} flops, {lockups} lockup latches, "
            f"{'inverting' if inversions % 2 else 'true'}")
        chains.append({"number": number, "scan_in": start, "scan_out": end, "cells": cells,
                       "inversions": inversions})

    # Every scan flop of the netlist must stand in exactly one chain
    listed = [(cell["scope"], cell["name"]) for chain in chains for cell in chain["cells"] if cell["kind"] == "flop"]
    if len(listed) != len(set(listed)):
        fail("a flop stands in two chains")
    expected = {("", name) for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    for name, (master, _) in netlist.instances.items():
        if master in children:
            expected |= {(name, cell) for cell, (inner, _) in children[master].instances.items()
                         if SCAN_FLOP.match(inner)}
    missing = expected - set(listed)
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, for example {sorted(missing)[0]}")

    if arguments.flow_chains:
        compare_flow(arguments.flow_chains, arguments.design, chains)
    script = "scripts/chains_write.py"
    write_definitions(arguments.out, netlist, chains, script, sources, arguments.round_ns)
    log(f"{arguments.design}: {len(chains)} chains, {len(listed)} flops, written to {arguments.out}")


if __name__ == "__main__":
    main()
