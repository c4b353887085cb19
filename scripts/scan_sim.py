#!/usr/bin/env python3
# Scan shift simulation

import argparse
import hashlib
import os
import random
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

TILE_ORDER = [0, 6, 1, 7, 2, 4, 3, 5]
TILE_PHASE = [0, 1, 2, 3, 2, 3, 0, 1]
ROUND_NS = 5.0
PHASE_NS = 1.25
INPUT_DELAY_NS = 2.0
FIRST_EDGE_NS = 20.0
FLUSH_PATTERN = [0, 0, 1, 1]

MODEL_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
]

CHAIN_LINE = re.compile(r"chain (\d+) (\S+) (\S+) (\d+) (true|inverting)(?: (\S+))?")
CELL_LINE = re.compile(r"  (flop|lockup|latch) (\S+) ([01])")
SEGMENT_LINE = re.compile(r"  segment (\S+) (\d+) (true|inverting) (scan_ph[0-3])")
LOCKUP_LINE = re.compile(r"  lockup (\S+) (scan_ph[0-3])")
SEGMENT = re.compile(r"(.+):(\d+)")
DEFINITION_CHAIN = re.compile(r"chain (\d+) (\S+) (\S+) flops (\d+) lockups (\d+) polarity ([+-])")
DEFINITION_CELL = re.compile(r"  (\d+|-) (flop|lockup|inverter|gate) (\S+) (\S+) ([+-]) (\S+)")
PHASE_NAME = re.compile(r"scan_ph([0-3])")
TILE_SEGMENT = re.compile(r"u_tile(\d+)\.chain(\d+)")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;", re.M)
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}

# Level timing: scan_en drive time after the first edge of the previous round, rounds from a shift to
# its scan_out sample, and how far ahead of an edge the samples are taken
LEVELS = {
    "tile": {"enable_offset": INPUT_DELAY_NS, "output_lag": 1, "sample_lead": 0.5},
    "top": {"enable_offset": 3 * PHASE_NS + INPUT_DELAY_NS - ROUND_NS, "output_lag": 2, "sample_lead": PHASE_NS / 2},
}


def log(message):
    print(f"scan: {message}", flush=True)


def fail(message):
    print(f"scan: FAIL {message}", flush=True)
    print("SCAN FAIL", flush=True)
    sys.exit(1)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    # A tile definition lists its segments in the header; the top's lists segments and lockups in shift order
    if not path.is_file():
        fail(f"no chain definition {path}")
    chains = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.rstrip()
        if not line.strip() or line.startswith("#"):
            continue
        head = CHAIN_LINE.fullmatch(line)
        segment = SEGMENT_LINE.fullmatch(line)
        lockup = LOCKUP_LINE.fullmatch(line)
        cell = CELL_LINE.fullmatch(line)
        if head:
            current = {
                "number": int(head.group(1)),
                "length": int(head.group(4)),
                "inversion": head.group(5),
                "segments": [],
                "order": [],
                "cells": [],
                "line": number,
            }
            for part in (head.group(6) or "").split(",") if head.group(6) else []:
                match = SEGMENT.fullmatch(part)
                if not match:
                    fail(f"{path}:{number}: unparsed segment {part}")
                current["segments"].append((match.group(1), int(match.group(2)), None, None))
            chains.append(current)
        elif current is not None and segment:
            entry = (segment.group(1), int(segment.group(2)), segment.group(3), int(segment.group(4)[-1]))
            current["segments"].append(entry)
            current["order"].append(("segment", entry))
        elif current is not None and lockup:
            current["order"].append(("lockup", unescape(lockup.group(1)), int(lockup.group(2)[-1])))
        elif current is not None and cell:
            current["cells"].append((cell.group(1), unescape(cell.group(2)), int(cell.group(3)), number))
        else:
            fail(f"{path}:{number}: unparsed line: {line.strip()[:100]}")

    # Check each chain against its own header
    if not chains or [chain["number"] for chain in chains] != list(range(len(chains))):
        fail(f"{path}: chains are not numbered 0 to {len(chains) - 1} in order")
    for chain in chains:
        flops = 0
        for kind, name, flag, number in chain["cells"]:
            if kind == "flop":
                flops += 1
            if flag != flops % 2:
                fail(f"{path}:{number}: {name} is marked {flag} after {flops} flops")
        if sum(length for _, length, _, _ in chain["segments"]) != chain["length"]:
            fail(f"{path}:{chain['line']}: segments of chain {chain['number']} do not add up to {chain['length']}")
        if chain["inversion"] != ("inverting" if chain["length"] % 2 else "true"):
            fail(f"{path}:{chain['line']}: chain {chain['number']} of {chain['length']} flops is marked {chain['inversion']}")
        if not chain["order"] and flops != chain["length"]:
            fail(f"{path}:{chain['line']}: chain {chain['number']} lists {flops} flops, its header {chain['length']}")
    return chains


def read_netlist(path, module):
    if not path.is_file():
        fail(f"no netlist {path}")
    text = path.read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        fail(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"{path}: module {module} has no end")
    body = text[start.end():end]
    ports = []
    for direction, msb, lsb, name in PORT_LINE.findall(body):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, name, width))
    instances = {}
    for master, name in INSTANCE_LINE.findall(body):
        if master not in KEYWORDS:
            instances[name.lstrip("\\")] = master
    if not ports:
        fail(f"{path}: module {module} has no ports")
    return {"path": path, "ports": ports, "instances": instances}


def check_cell(netlist, label, kind, name):
    master = netlist["instances"].get(name)
    if master is None:
        fail(f"{label}: {name} is not in {netlist['path']}")
    if kind == "flop" and not master.startswith("SDF"):
        fail(f"{label}: {name} is a {master}, not a scan flop")
    if kind != "flop" and not master.startswith("DLL"):
        fail(f"{label}: lockup {name} is a {master}")


def build_paths(level, chains, netlist, tile_chains, tile_netlist):
    # Each path lists (scope, name, phase) for its flops from scan_in to scan_out
    paths = []
    for chain in chains:
        label = f"{level} chain {chain['number']}"
        for kind, name, _, _ in chain["cells"]:
            check_cell(netlist, label, kind, name)
        own_flops = [name for kind, name, _, _ in chain["cells"] if kind == "flop"]
        if level == "tile":
            paths.append([("", name, 0) for name in own_flops])
            continue

        # Walk the top's segments and lockups in shift order
        path = []
        tiles = []
        for element in chain["order"]:
            if element[0] == "lockup":
                check_cell(netlist, label, "lockup", element[1])
                continue
            name, length, _, phase = element[1]
            tile_segment = TILE_SEGMENT.fullmatch(name)
            if not tile_segment:
                if tiles:
                    fail(f"{label}: top segment {name} follows a tile")
                if len(path) + length > len(own_flops):
                    fail(f"{label}: segment {name} runs past the {len(own_flops)} flops listed")
                path += [("", flop, phase) for flop in own_flops[len(path):len(path) + length]]
                continue
            tile, number = int(tile_segment.group(1)), int(tile_segment.group(2))
            if number != chain["number"] or tile >= len(TILE_PHASE) or phase != TILE_PHASE[tile]:
                fail(f"{label}: segment {name} on scan_ph{phase} does not belong here")
            tile_flops = [flop for kind, flop, _, _ in tile_chains[number]["cells"] if kind == "flop"]
            if length != len(tile_flops):
                fail(f"{label}: segment {name} has {length} flops, the tile's chain {len(tile_flops)}")
            tiles.append(tile)
            path += [(f"u_tile{tile}", flop, phase) for flop in tile_flops]
        top_count = sum(1 for scope, _, _ in path if not scope)
        if top_count != len(own_flops):
            fail(f"{label}: {len(own_flops)} flops listed, {top_count} in its segments")
        if tiles != TILE_ORDER:
            fail(f"{label}: tiles in the order {tiles}, not {TILE_ORDER}")
        if len(path) != chain["length"]:
            fail(f"{label}: {len(path)} flops in its segments, {chain['length']} in its header")
        paths.append(path)

    if level == "top":
        for chain in tile_chains:
            for kind, name, _, _ in chain["cells"]:
                check_cell(tile_netlist, f"tile chain {chain['number']}", kind, name)
    return paths


def is_definition(path):
    # Definitions traced from the final netlist start their chains with a flop count
    if not path.is_file():
        fail(f"no chain definition {path}")
    for line in path.read_text().splitlines():
        if line.startswith("chain "):
            return bool(DEFINITION_CHAIN.fullmatch(line.rstrip()))
    fail(f"{path}: no chain")


def read_definitions(path, level, netlist, tile_netlist):
    # Paths of (scope, name, phase), each flop's polarity and each chain's output polarity
    paths, polarities, outputs = [], [], []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.rstrip()
        if not line or line.startswith("#"):
            continue
        head = DEFINITION_CHAIN.fullmatch(line)
        cell = DEFINITION_CELL.fullmatch(line)
        if head:
            if current is not None:
                fail(f"{path}:{number}: chain {head.group(1)} starts before the previous one ends")
            current = {"number": int(head.group(1)), "flops": int(head.group(4)), "lockups": int(head.group(5)),
                       "polarity": int(head.group(6) == "-"), "path": [], "signs": [], "seen_lockups": 0,
                       "line": number, "last": 0}
            if current["number"] != len(paths) or head.group(2) != f"scan_in[{len(paths)}]" \
                    or head.group(3) != f"scan_out[{len(paths)}]":
                fail(f"{path}:{number}: chain {head.group(1)} is out of order or on other ports")
        elif cell and current is not None:
            place, kind, _, shift, sign, name = cell.groups()
            scope, _, leaf = name.rpartition("/")
            owner = netlist if not scope else tile_netlist
            if scope and (level != "top" or netlist["instances"].get(scope) != "xbr_tile"):
                fail(f"{path}:{number}: {scope} is no tile instance of the {level}")
            if kind in ("flop", "lockup"):
                check_cell(owner, f"{level} chain {current['number']}", kind, leaf)
            if kind == "lockup":
                current["seen_lockups"] += 1
            if kind != "flop":
                continue
            if int(place) != current["last"] + 1:
                fail(f"{path}:{number}: flop {place} follows flop {current['last']}")
            current["last"] = int(place)
            phase = PHASE_NAME.fullmatch(shift)
            if level == "top" and not phase:
                fail(f"{path}:{number}: {name} shifts on {shift}, not on a phase")
            current["path"].append((scope, leaf, int(phase.group(1)) if phase else 0))
            current["signs"].append(int(sign == "-"))
        elif line == "end" and current is not None:
            if len(current["path"]) != current["flops"] or current["seen_lockups"] != current["lockups"]:
                fail(f"{path}:{current['line']}: chain {current['number']} lists {len(current['path'])} flops and "
                     f"{current['seen_lockups']} lockups, its header {current['flops']} and {current['lockups']}")
            paths.append(current["path"])
            polarities.append(current["signs"])
            outputs.append(current["polarity"])
            current = None
        else:
            fail(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
    if current is not None:
        fail(f"{path}: chain {current['number']} has no end")
    if not paths:
        fail(f"{path}: no chain")
    return paths, polarities, outputs


def make_stimulus(paths, margin, seed):
    longest = max(len(path) for path in paths)
    span = longest + margin
    flush_end = span
    random_end = flush_end + span
    capture_round = random_end + 1
    last_round = capture_round + span
    generator = random.Random(seed)
    chain_count = len(paths)
    inputs = [[0] * chain_count]
    enables = [0]
    for round_index in range(1, last_round + 1):
        if round_index <= flush_end:
            bits = [FLUSH_PATTERN[(round_index - 1) % len(FLUSH_PATTERN)]] * chain_count
        else:
            bits = [generator.getrandbits(1) for _ in range(chain_count)]
        inputs.append(bits)
        enables.append(0 if round_index == capture_round else 1)
    return {
        "inputs": inputs,
        "enables": enables,
        "checkpoints": [flush_end, random_end, last_round],
        "random_rounds": (flush_end + 1, random_end),
        "last_round": last_round,
        "capture_round": capture_round,
    }


def expected_values(paths, stimulus, polarities, output_polarities):
    # Replay the shifts: the definition gives each flop's polarity, and lockup latches add no round
    chain_count = len(paths)
    outputs = {}
    states = {}
    shifted = [[] for _ in range(chain_count)]
    checkpoints = set(stimulus["checkpoints"])
    for round_index in range(stimulus["last_round"] + 1):
        for chain in range(chain_count):
            if stimulus["enables"][round_index]:
                shifted[chain].append(stimulus["inputs"][round_index][chain])
            else:
                shifted[chain] = []
        for chain in range(chain_count):
            length = len(paths[chain])
            if len(shifted[chain]) >= length:
                outputs[(round_index, chain)] = shifted[chain][-length] ^ output_polarities[chain]
        if round_index in checkpoints:
            for chain in range(chain_count):
                bits = shifted[chain]
                for position, (scope, name, _) in enumerate(paths[chain], 1):
                    if len(bits) >= position:
                        # The bench records QN, the complement of the bit that the flop holds
                        states[(round_index, scope, name)] = bits[-position] ^ polarities[chain][position - 1] ^ 1
    return outputs, states


def busiest_window(level, paths, stimulus):
    # Count flop toggles at each phase edge of the random rounds, from the input sequence alone
    first, last = stimulus["random_rounds"]
    groups = 4 if level == "top" else 1
    sequences = []
    for chain in range(len(paths)):
        bits = [stimulus["inputs"][index][chain] for index in range(1, last + 1)]
        changes = [0] + [int(bits[index] != bits[index - 1]) for index in range(1, len(bits))]
        prefix = [0]
        for change in changes:
            prefix.append(prefix[-1] + change)
        ranges = []
        for position, (_, _, group) in enumerate(paths[chain], 1):
            if ranges and ranges[-1][0] == group and ranges[-1][2] == position - 1:
                ranges[-1][2] = position
            else:
                ranges.append([group, position, position])
        sequences.append((prefix, ranges))
    best = (-1, 0, 0)
    for round_index in range(first, last + 1):
        shifts = round_index
        counts = [0] * groups
        for prefix, ranges in sequences:
            for group, low, high in ranges:
                # Flop i toggles when shift s-i+1 differs from shift s-i
                upper = max(0, min(shifts - low + 1, len(prefix) - 1))
                lower = max(0, min(shifts - high, len(prefix) - 1))
                counts[group] += prefix[upper] - prefix[lower]
        for group in range(groups):
            if counts[group] > best[0]:
                best = (counts[group], round_index, group)
    toggles, round_index, group = best
    start = FIRST_EDGE_NS + ROUND_NS * round_index + PHASE_NS * group - PHASE_NS / 10
    return {"toggles": toggles, "round": round_index, "phase": group, "start": start, "end": start + PHASE_NS}


def cell_models(cell_dir, masters, work):
    own_path = Path(__file__).resolve().parent.parent / "tb" / "scan_cells.v"
    if not own_path.is_file():
        fail(f"no cell models {own_path}")
    own_text = own_path.read_text()
    own = set(re.findall(r"^module\s+(\w+)", own_text, re.M))
    texts = {}
    for name in MODEL_FILES:
        source = cell_dir / name
        if not source.is_file():
            fail(f"no cell model {source}")
        texts[source.name] = source.read_text()

    # Copy the kit's models without the cells modelled here, and rename them for the other threshold voltages
    cell_work = work / "cells"
    cell_work.mkdir(parents=True, exist_ok=True)
    flavours = sorted({match.group(1) for master in masters for match in [re.search(r"_ASAP7_75t_(L|SL)$", master)] if match})
    models = []
    known = set()
    for flavour in ["R"] + flavours:
        for name, text in list(texts.items()) + [("scan_cells.v", own_text)]:
            if name != "scan_cells.v":
                for module in own:
                    text = re.sub(rf"^module\s+{module}\b.*?^endmodule\b", "", text, flags=re.M | re.S)
            if flavour != "R":
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.M | re.S)
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            target = cell_work / name.replace("RVT", f"{flavour}VT").replace(".v", f"_{flavour}.v")
            target.write_text(text)
            known.update(re.findall(r"^module\s+(\w+)", text, re.M))
            models.append(target)

    missing = sorted(set(masters) - known)
    if missing:
        fail(f"no cell model for {', '.join(missing[:8])}")
    return models


def write_bench(path, level, top, ports, chain_count, flops, settings):
    driven = {"tile": {"clk", "scan_en", "scan_in"}, "top": {"scan_clk", "scan_mode", "scan_en", "scan_in"}}[level]
    lines = ["// Scan shift bench", "", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines += [
        f"  localparam int      CHAINS       = {chain_count};",
        f"  localparam realtime FIRST_EDGE   = {FIRST_EDGE_NS};",
        f"  localparam realtime ROUND        = {ROUND_NS};",
        f"  localparam realtime PHASE        = {PHASE_NS};",
        f"  localparam realtime INPUT_DELAY  = {INPUT_DELAY_NS};",
        f"  localparam realtime ENABLE_DELAY = {settings['enable_offset']};",
        f"  localparam int      OUTPUT_LAG   = {settings['output_lag']};",
        f"  localparam realtime SAMPLE_LEAD  = {settings['sample_lead']};",
        "",
    ]

    # Ports of the netlist
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = "1'b1" if name.endswith("rst_n") else "'0"
            if name in driven:
                value = "'0"
            lines.append(f"  logic {vector}{name} = {value};")
        else:
            lines.append(f"  wire  {vector}{name};")
        connections.append(f"    .{name} ({name})")
    lines += ["", f"  {top} dut (", ",\n".join(connections), "  );", ""]

    lines += [
        "  int                rounds;",
        "  logic [CHAINS-1:0] in_bits [];",
        "  bit                enable_bits [];",
        "  bit                checkpoint [];",
        "  int                record;",
        "",
        "  function automatic realtime edge_time(int round_index);",
        "    return FIRST_EDGE + ROUND * round_index;",
        "  endfunction",
        "",
        "  task automatic wait_until(realtime moment);",
        "    if (moment > $realtime) #(moment - $realtime);",
        "  endtask",
        "",
        "  // Record every chain flop in a fixed order",
        "  task automatic record_flops(int round_index);",
        "    $fwrite(record, \"flops %0d \", round_index);",
    ]
    for scope, name in flops:
        reference = "dut." + (scope + "." if scope else "") + verilog_name(name) + ".QN"
        lines.append(f"    $fwrite(record, \"%b\", {reference});")
    lines += ["    $fwrite(record, \"\\n\");", "  endtask", ""]

    lines += [
        "  // Read the stimulus",
        "  initial begin",
        "    string stimulus_path, record_path;",
        "    int stimulus, index, enable, check, status;",
        "    logic [CHAINS-1:0] bits;",
        "    if (!$value$plusargs(\"stimulus=%s\", stimulus_path) || !$value$plusargs(\"record=%s\", record_path)) begin",
        "      $display(\"scan: bench needs +stimulus= and +record=\");",
        "      $fatal(1);",
        "    end",
        "    stimulus = $fopen(stimulus_path, \"r\");",
        "    record = $fopen(record_path, \"w\");",
        "    if (stimulus == 0 || record == 0) begin",
        "      $display(\"scan: cannot open %s or %s\", stimulus_path, record_path);",
        "      $fatal(1);",
        "    end",
        "    status = $fscanf(stimulus, \"rounds %d\\n\", rounds);",
        "    in_bits = new[rounds + 1];",
        "    enable_bits = new[rounds + 1];",
        "    checkpoint = new[rounds + 1];",
        "    for (int line = 0; line <= rounds; line++) begin",
        "      status = $fscanf(stimulus, \"%d %h %d %d\\n\", index, bits, enable, check);",
        "      if (status != 4 || index != line) begin",
        "        $display(\"scan: stimulus line %0d unreadable\", line);",
        "        $fatal(1);",
        "      end",
        "      in_bits[line] = bits;",
        "      enable_bits[line] = enable[0];",
        "      checkpoint[line] = check[0];",
        "    end",
        "    $fclose(stimulus);",
        "    $display(\"scan: %0d rounds loaded\", rounds);",
        "  end",
        "",
    ]

    if level == "tile":
        lines += [
            "  // Run the tile's shift clock",
            "  initial begin",
            "    scan_en = 1'b0;",
            "    wait_until(FIRST_EDGE);",
            "    forever begin",
            "      clk = 1'b1;",
            "      #(ROUND / 2);",
            "      clk = 1'b0;",
            "      #(ROUND / 2);",
            "    end",
            "  end",
            "",
        ]
    else:
        lines += [
            "  // Enter shift with scan_clk low, then run scan_clk",
            "  // scan_mode is pulsed first so that the counter and the scan_en flop see their clear.",
            "  initial begin",
            "    scan_mode = 1'b1;",
            "    #2 scan_mode = 1'b0;",
            "    #8 scan_mode = 1'b1;",
            "    wait_until(FIRST_EDGE);",
            "    forever begin",
            "      scan_clk = 1'b1;",
            "      #(PHASE / 2);",
            "      scan_clk = 1'b0;",
            "      #(PHASE / 2);",
            "    end",
            "  end",
            "",
        ]

    lines += [
        "  // Drive scan_in 2.0 ns after the edge ahead of its capture",
        "  initial begin",
        "    #1;",
        "    for (int round_index = 1; round_index <= rounds; round_index++) begin",
        "      wait_until(edge_time(round_index - 1) + INPUT_DELAY);",
        "      scan_in = in_bits[round_index];",
        "    end",
        "  end",
        "",
        "  // Drive scan_en 2.0 ns after the edge that samples the previous value",
        "  initial begin",
        "    #1;",
        "    for (int round_index = 1; round_index <= rounds; round_index++) begin",
        "      wait_until(edge_time(round_index - 1) + ENABLE_DELAY);",
        "      if (round_index > 1 && enable_bits[round_index] != enable_bits[round_index - 1]) begin",
        "        $display(\"scan: scan_en to %0d at %0.3f ns for round %0d\", enable_bits[round_index], $realtime, round_index);",
        "      end",
        "      scan_en = enable_bits[round_index];",
        "    end",
        "  end",
        "",
        "  // Sample scan_out and the flops before the edges",
        "  initial begin",
        "    #1;",
        "    for (int round_index = 0; round_index <= rounds; round_index++) begin",
        "      wait_until(edge_time(round_index + 1) - SAMPLE_LEAD);",
        "      if (checkpoint[round_index]) begin",
        "        record_flops(round_index);",
        "        $display(\"scan: flops recorded after round %0d\", round_index);",
        "      end",
        "    end",
        "  end",
        "",
        "  initial begin",
        "    #1;",
        "    for (int round_index = 0; round_index <= rounds; round_index++) begin",
        "      wait_until(edge_time(round_index + OUTPUT_LAG) - SAMPLE_LEAD);",
        "      $fwrite(record, \"out %0d %b\\n\", round_index, scan_out);",
        "      if (round_index % 1000 == 0) $display(\"scan: round %0d of %0d\", round_index, rounds);",
        "    end",
        "    $fwrite(record, \"end\\n\");",
        "    $fclose(record);",
        "    $display(\"scan: record complete\");",
        "    $finish;",
        "  end",
        "",
    ]

    lines += ["endmodule", ""]
    path.write_text("\n".join(lines))


def build(bench, sources, obj, verilator, threads):
    digest = hashlib.sha256()
    # Compile the model without optimization, since a netlist's C++ builds three times faster at -O0
    # and the shift run stays short
    command = [verilator, "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "scan_shift_tb", "--Mdir", str(obj), "-o", "bench",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += [str(source) for source in sources] + [str(bench)]
    digest.update(" ".join(command).encode())
    for source in sources + [bench]:
        digest.update(Path(source).read_bytes())
    stamp = obj / "inputs.sha256"
    binary = obj / "bench"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        log(f"bench in {obj} is up to date")
        return binary
    log(f"building the bench in {obj}")
    obj.mkdir(parents=True, exist_ok=True)
    with open(obj / "build.log", "w") as build_log:
        result = subprocess.run(command, stdout=build_log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.is_file():
        tail = (obj / "build.log").read_text().splitlines()[-30:]
        print("\n".join(tail))
        fail(f"bench build failed, see {obj / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    return binary


def run_bench(command, log_path, timeout):
    # Return the seconds to the bench's first message and to its end
    start = time.monotonic()
    first_message = None
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    with open(log_path, "w") as run_log:
        for line in process.stdout:
            run_log.write(line)
            if line.startswith("scan:"):
                if first_message is None:
                    first_message = time.monotonic() - start
                print(line.rstrip(), flush=True)
    process.wait()
    timed_out = not timer.is_alive()
    timer.cancel()
    total = time.monotonic() - start
    if timed_out:
        fail(f"bench timed out after {timeout} s")
    if process.returncode != 0:
        print("\n".join(Path(log_path).read_text().splitlines()[-20:]))
        fail(f"bench exited with {process.returncode}, see {log_path}")
    return (first_message if first_message is not None else total), total


def read_record(path, chain_count, flop_count):
    # Keep each bit as its character, so an unknown or floating bit fails where it is checked
    outputs = {}
    states = {}
    complete = False
    if not path.is_file():
        fail(f"no record {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields == ["end"]:
            complete = True
        elif len(fields) == 3 and fields[0] == "out" and len(fields[2]) == chain_count:
            for chain in range(chain_count):
                outputs[(int(fields[1]), chain)] = fields[2][chain_count - 1 - chain].lower()
        elif len(fields) == 3 and fields[0] == "flops" and len(fields[2]) == flop_count:
            states[int(fields[1])] = fields[2].lower()
        else:
            fail(f"{path}:{number}: unparsed record line")
    if not complete:
        fail(f"{path}: record ends early")
    return outputs, states


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", required=True,
                        help="chain definition of the level, traced from its netlist or the flow's chain file")
    parser.add_argument("--tile-netlist", type=Path)
    parser.add_argument("--tile-chains", type=Path)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--obj", type=Path, help="folder of the compiled bench, shared by runs of one netlist")
    parser.add_argument("--cells", type=Path, help="kit cell models, by default those of the flow's asap7 platform")
    parser.add_argument("--verilator", default="verilator", help="Verilator, which builds the bench before it runs")
    parser.add_argument("--run-command", default="",
                        help="simulator command that compiles and runs at once, given a file list after -f")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=16)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--prepare", action="store_true", help="write the bench and the stimulus, then stop")
    arguments = parser.parse_args()

    level = arguments.level
    if arguments.cells is None:
        if "FLOW_HOME" not in os.environ:
            fail("FLOW_HOME is not set, so the kit's cell models cannot be found")
        arguments.cells = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    top = "xbr_tile" if level == "tile" else "hornby_xbr"

    # Read the chain definitions and the netlists
    log(f"{level}: netlist {arguments.netlist}")
    netlist = read_netlist(arguments.netlist, top)
    masters = set(netlist["instances"].values())
    sources = [arguments.netlist.resolve()]
    tile_chains = None
    tile_netlist = None
    chains_path = Path(arguments.chains)
    definitions = is_definition(chains_path)
    if level == "top":
        if not arguments.tile_netlist or not (arguments.tile_chains or definitions):
            fail("the top needs --tile-netlist, and --tile-chains unless its definition lists the tiles' cells")
        tile_netlist = read_netlist(arguments.tile_netlist, "xbr_tile")
        if not definitions:
            tile_chains = read_chains(arguments.tile_chains)
            log(f"tile: {len(tile_chains)} chains from {arguments.tile_chains}")
        for tile in range(len(TILE_PHASE)):
            if netlist["instances"].get(f"u_tile{tile}") != "xbr_tile":
                fail(f"{arguments.netlist}: no xbr_tile instance u_tile{tile}")
        masters = (masters - {"xbr_tile"}) | set(tile_netlist["instances"].values())
        sources.append(arguments.tile_netlist.resolve())

    # Take the chains from the definition traced through the final netlist, or from the flow's chain file
    if definitions:
        paths, polarities, output_polarities = read_definitions(chains_path, level, netlist, tile_netlist)
        chain_count = len(paths)
    else:
        chains = read_chains(chains_path)
        chain_count = len(chains)
        if tile_chains is not None and len(tile_chains) != chain_count:
            fail(f"the top has {chain_count} chains and the tile {len(tile_chains)}")
        paths = build_paths(level, chains, netlist, tile_chains, tile_netlist)
        polarities = [[(position - 1) & 1 for position in range(1, len(path) + 1)] for path in paths]
        output_polarities = [len(path) & 1 for path in paths]
    log(f"{level}: {chain_count} chains from {arguments.chains}")
    port_widths = {name: width for _, name, width in netlist["ports"]}
    for name in ("scan_in", "scan_out"):
        if port_widths.get(name) != chain_count:
            fail(f"{arguments.netlist}: {name} is {port_widths.get(name)} bits wide for {chain_count} chains")

    flops = sorted({(scope, name) for path in paths for scope, name, _ in path})
    if len(flops) != sum(len(path) for path in paths):
        fail("a flop is listed twice in the chains")
    for chain, path in enumerate(paths):
        log(f"{level}: chain {chain}, {len(path)} flops, {'inverting' if output_polarities[chain] else 'true'}")

    # Make the stimulus and the expected values
    stimulus = make_stimulus(paths, arguments.margin, arguments.seed)
    expected_outputs, expected_states = expected_values(paths, stimulus, polarities, output_polarities)
    stimulus_path = work / "stimulus.txt"
    with open(stimulus_path, "w") as handle:
        handle.write(f"rounds {stimulus['last_round']}\n")
        for round_index in range(stimulus["last_round"] + 1):
            value = sum(bit << chain for chain, bit in enumerate(stimulus["inputs"][round_index]))
            check = int(round_index in stimulus["checkpoints"])
            handle.write(f"{round_index} {value:x} {stimulus['enables'][round_index]} {check}\n")
    log(f"{level}: {stimulus['last_round']} rounds, flush to {stimulus['checkpoints'][0]}, random to "
        f"{stimulus['checkpoints'][1]}, capture in {stimulus['capture_round']}, seed {arguments.seed}")

    # Build and run the bench, which depends only on the netlists and the set of chain flops
    obj = (arguments.obj or work / "obj").resolve()
    obj.mkdir(parents=True, exist_ok=True)
    bench = obj / "scan_shift_tb.sv"
    models = cell_models(arguments.cells, masters, obj)
    write_bench(bench, level, top, netlist["ports"], chain_count, flops, LEVELS[level])
    if arguments.prepare:
        log(f"bench {bench} and stimulus {stimulus_path} written")
        return
    record_path = work / "record.txt"
    plusargs = [f"+stimulus={stimulus_path}", f"+record={record_path}"]
    if arguments.run_command:
        file_list = obj / "sources.f"
        file_list.write_text("\n".join(str(source) for source in models + sources + [bench]) + "\n")
        log(f"compiling and running the bench from {file_list}")
        command = shlex.split(arguments.run_command) + ["-f", str(file_list)] + plusargs
        build_seconds, run_seconds = run_bench(command, work / "run.log", arguments.timeout)
        run_seconds -= build_seconds
    else:
        start = time.monotonic()
        binary = build(bench, models + sources, obj, arguments.verilator, arguments.threads)
        build_seconds = time.monotonic() - start
        command = [str(binary), "+verilator+quiet", "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
        _, run_seconds = run_bench(command + plusargs, work / "run.log", arguments.timeout)

    # Compare every recorded bit with its expected value
    outputs, states = read_record(record_path, chain_count, len(flops))
    flop_index = {flop: index for index, flop in enumerate(flops)}
    failed = False
    checked = [0, 0]
    print(f"{'chain':>5} {'flops':>6} {'inversion':>9} {'outputs':>8} {'states':>7} {'mismatches':>10}  result")
    for chain in range(chain_count):
        output_checks = 0
        state_checks = 0
        mismatches = []
        for round_index in range(stimulus["last_round"] + 1):
            want = expected_outputs.get((round_index, chain))
            if want is None:
                continue
            output_checks += 1
            got = outputs.get((round_index, chain))
            if got != str(want):
                mismatches.append(f"scan_out[{chain}] after round {round_index} is {got}, expected {want}")
        for checkpoint in stimulus["checkpoints"]:
            recorded = states.get(checkpoint)
            if recorded is None:
                fail(f"no flop states after round {checkpoint}")
            for position, (scope, name, _) in enumerate(paths[chain], 1):
                want = expected_states.get((checkpoint, scope, name))
                if want is None:
                    continue
                state_checks += 1
                got = recorded[flop_index[(scope, name)]]
                if got != str(want):
                    where = f"{scope}/{name}" if scope else name
                    mismatches.append(f"flop {position} ({where}) after round {checkpoint} is {got}, expected {want}")
        length = len(paths[chain])
        checked[0] += output_checks
        checked[1] += state_checks
        result = "FAIL" if mismatches else "PASS"
        failed |= bool(mismatches)
        print(f"{chain:>5} {length:>6} {'inverting' if output_polarities[chain] else 'true':>9} {output_checks:>8} "
              f"{state_checks:>7} {len(mismatches):>10}  {result}", flush=True)
        for message in mismatches[:5]:
            print(f"      {message}")
        if not output_checks or not state_checks:
            print(f"      chain {chain} had nothing to check")
            failed = True

    # Name the busiest stagger window of the random rounds for the shift IR case
    window = busiest_window(level, paths, stimulus)
    log(f"busiest stagger window: scan_ph{window['phase']} edge of round {window['round']}, "
        f"{window['toggles']} of {len(flops)} chain flops toggle, {window['start']:.3f} to {window['end']:.3f} ns")

    lengths = sorted({len(path) for path in paths})
    log(f"{level}: {chain_count} chains of {' or '.join(map(str, lengths))} flops, {checked[0]} scan_out bits and "
        f"{checked[1]} flop states checked, build {build_seconds:.1f} s, run {run_seconds:.1f} s")
    print("SCAN FAIL" if failed else "SCAN PASS", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
