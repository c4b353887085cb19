#!/usr/bin/env python3
# Top floorplan check

import argparse
import re
import sys

MAX_CHANNEL_UM = 10.0
SPINE_RANGE_UM = (50.0, 75.0)
SCAN_CHAINS = 8
TILE_CHAIN_ORDER = [0, 6, 1, 7, 2, 4, 3, 5]
TILE_PHASES = {0: "scan_ph0", 6: "scan_ph0", 1: "scan_ph1", 7: "scan_ph1",
               2: "scan_ph2", 4: "scan_ph2", 3: "scan_ph3", 5: "scan_ph3"}
NON_SCAN = ("u_test_clock.count", "u_test_clock.scan_en_q")
SIGNAL_TOP_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
EDGE_TOLERANCE_UM = 1.0
TILE_ROWS = 4

SOUTH_PREFIXES = ("req_valid", "req_dest", "req_class", "req_ready", "beat_", "gnt_valid", "reg_", "scan_")
SOUTH_NAMES = {"clk", "rst_n"}
OUTER_BUSES = {"egr_valid": 1, "egr_last": 1, "egr_data": 32, "crd_return": 1}

failures = []


def fail(message):
    failures.append(message)
    print(f"check: FAIL {message}")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def read_tile_size(lef_path, master):
    text = open(lef_path).read()
    match = re.search(rf"MACRO\s+{re.escape(master)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise SystemExit(f"check: no SIZE for {master} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path, master):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise SystemExit(f"check: no UNITS or DIEAREA in {path}")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    components = section(text, "COMPONENTS")
    pins = section(text, "PINS")
    if components is None or pins is None:
        raise SystemExit(f"check: no COMPONENTS or PINS in {path}")
    tiles = {}
    pattern = rf"-\s+(\S+)\s+{re.escape(master)}\s+\+\s+(?:FIXED|PLACED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, x, y, orient in re.findall(pattern, components):
        tiles[name] = (int(x) / scale, int(y) / scale, orient)
    if re.search(rf"-\s+\S+\s+{re.escape(master)}\s+;", components) or \
            re.search(rf"-\s+\S+\s+{re.escape(master)}\s+\+\s+UNPLACED", components):
        fail("a tile is not placed")

    pin_records = {}
    for entry in pins.split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not layers or not placed:
            fail(f"pin {name} has no layer or place")
            continue
        pin_records[name] = {
            "layers": layers,
            "x": int(placed.group(1)) / scale,
            "y": int(placed.group(2)) / scale,
            "use": use.group(1) if use else "SIGNAL",
        }

    special_layers = {}
    specialnets = section(text, "SPECIALNETS") or ""
    for entry in specialnets.split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        special_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        special_layers[name].add(f"USE:{use.group(1) if use else 'SIGNAL'}")

    signal_layers = {}
    nets = section(text, "NETS") or ""
    for entry in nets.split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        signal_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
    return die, tiles, pin_records, special_layers, signal_layers


def tile_number(name):
    match = re.search(r"u_tile(\d+)$", name)
    return int(match.group(1)) if match else None


def check_tiles(die, tiles, width, height):
    print(f"check: {len(tiles)} tiles of {width:.3f} x {height:.3f} um")
    numbered = {}
    for name, place in tiles.items():
        number = tile_number(name)
        if number is None:
            fail(f"tile {name} has no number")
            continue
        numbered[number] = place
    if sorted(numbered) != list(range(2 * TILE_ROWS)):
        fail(f"tiles found {sorted(numbered)}, expected 0 to {2 * TILE_ROWS - 1}")
        return numbered
    center_x = (die[0] + die[2]) / 2
    for number, (x, y, orient) in sorted(numbered.items()):
        west = number < TILE_ROWS
        want = "N" if west else "FN"
        side = "west" if x + width / 2 < center_x else "east"
        if side != ("west" if west else "east"):
            fail(f"tile {number} is in the {side} column")
        if orient != want:
            fail(f"tile {number} is {orient}, expected {want} ({'as drawn' if west else 'mirrored about the y axis'})")
    for column, first in (("west", 0), ("east", TILE_ROWS)):
        places = [numbered[first + row] for row in range(TILE_ROWS)]
        if len({round(place[0], 3) for place in places}) != 1:
            fail(f"{column} column tiles do not share one x")
        for row in range(TILE_ROWS - 1):
            gap = places[row + 1][1] - (places[row][1] + height)
            print(f"check: {column} channel {row}-{row + 1} is {gap:.3f} um")
            if gap < 0:
                fail(f"{column} tiles {first + row} and {first + row + 1} overlap by {-gap:.3f} um")
            elif gap > MAX_CHANNEL_UM:
                fail(f"{column} channel between tiles {first + row} and {first + row + 1} is {gap:.3f} um, over {MAX_CHANNEL_UM}")
    spine = numbered[TILE_ROWS][0] - (numbered[0][0] + width)
    print(f"check: spine is {spine:.3f} um wide")
    if not SPINE_RANGE_UM[0] <= spine <= SPINE_RANGE_UM[1]:
        fail(f"the spine is {spine:.3f} um wide, outside {SPINE_RANGE_UM[0]} to {SPINE_RANGE_UM[1]} um")
    return numbered


def pin_edge(die, record):
    distances = {
        "west": record["x"] - die[0],
        "east": die[2] - record["x"],
        "south": record["y"] - die[1],
        "north": die[3] - record["y"],
    }
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_TOLERANCE_UM else "inside"


def expected_edge(name):
    base = name.split("[")[0]
    if base in OUTER_BUSES:
        bit = int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else 0
        output = bit // OUTER_BUSES[base]
        return ("west" if output < 16 else "east"), output
    if name in SOUTH_NAMES or name.startswith(SOUTH_PREFIXES):
        return "south", None
    return None, None


def check_pins(die, pins, numbered, height):
    counts = {}
    for name, record in sorted(pins.items()):
        if record["use"] in ("POWER", "GROUND"):
            continue
        edge = pin_edge(die, record)
        want, output = expected_edge(name)
        if want is None:
            fail(f"pin {name} has no planned edge")
            continue
        counts[edge] = counts.get(edge, 0) + 1
        if edge != want:
            fail(f"pin {name} is on the {edge} edge, expected {want}")
        for layer in record["layers"]:
            number = layer_number(layer)
            if number is None or number > SIGNAL_TOP_LAYER:
                fail(f"pin {name} is on {layer}, above M{SIGNAL_TOP_LAYER}")
        if output is not None and numbered:
            tile = output // 4
            if tile in numbered:
                tile_y = numbered[tile][1]
                if not tile_y <= record["y"] <= tile_y + height:
                    fail(f"pin {name} at y {record['y']:.3f} is not beside tile {tile}")
    print("check: pins by edge " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))


def check_layers(config_path, special_layers, signal_layers):
    if config_path:
        text = open(config_path).read()
        match = re.search(r"^export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", text, re.M)
        if not match:
            fail(f"no MAX_ROUTING_LAYER in {config_path}")
        else:
            number = layer_number(match.group(1))
            print(f"check: MAX_ROUTING_LAYER is {match.group(1)}")
            if number is None or number > SIGNAL_TOP_LAYER:
                fail(f"MAX_ROUTING_LAYER {match.group(1)} is above M{SIGNAL_TOP_LAYER}")
    supply_seen = set()
    for name, layers in special_layers.items():
        use = next((item for item in layers if item.startswith("USE:")), "USE:SIGNAL")
        metal = {layer for layer in layers if not layer.startswith("USE:")}
        if use in ("USE:POWER", "USE:GROUND"):
            supply_seen |= metal & SUPPLY_LAYERS
        elif metal & SUPPLY_LAYERS:
            fail(f"special net {name} is a signal on {sorted(metal & SUPPLY_LAYERS)}")
    for name, layers in signal_layers.items():
        high = [layer for layer in layers if (layer_number(layer) or 0) > SIGNAL_TOP_LAYER]
        if high:
            fail(f"net {name} is routed on {sorted(high)}")
    print(f"check: supply on {', '.join(sorted(supply_seen)) or 'neither M8 nor M9'}")
    if supply_seen != SUPPLY_LAYERS:
        fail("the supply grid does not reach M8 and M9")


def check_chains(path):
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = {"name": words[1], "segments": [], "lockups": [], "cells": []}
            chains[int(words[1])] = current
        elif current is None:
            fail(f"chain file line before any chain: {line.strip()}")
        elif words[0] == "segment":
            current["segments"].append((words[1], int(words[2]), words[4]))
        elif words[0] == "lockup":
            current["lockups"].append((words[1], words[2]))
        elif words[0] in ("flop", "latch"):
            current["cells"].append(words[1].replace("\\", ""))
    if sorted(chains) != list(range(SCAN_CHAINS)):
        fail(f"chains found {sorted(chains)}, expected 0 to {SCAN_CHAINS - 1}")
        return
    top_lengths = []
    for number, chain in sorted(chains.items()):
        top = [segment for segment in chain["segments"] if segment[0].startswith("top.")]
        tiles = [segment for segment in chain["segments"] if not segment[0].startswith("top.")]
        top_lengths.append(sum(segment[1] for segment in top))
        order = [int(re.search(r"u_tile(\d+)", segment[0]).group(1)) for segment in tiles]
        if order != TILE_CHAIN_ORDER:
            fail(f"chain {number} visits tiles {order}, expected {TILE_CHAIN_ORDER}")
        for segment in tiles:
            tile = int(re.search(r"u_tile(\d+)", segment[0]).group(1))
            if segment[2] != TILE_PHASES[tile]:
                fail(f"chain {number} runs tile {tile} on {segment[2]}, expected {TILE_PHASES[tile]}")
        if len(chain["lockups"]) != len(tiles) + 1:
            fail(f"chain {number} has {len(chain['lockups'])} lockups between levels, expected {len(tiles) + 1}")
        for cell in chain["cells"]:
            if cell.startswith(NON_SCAN):
                fail(f"chain {number} holds the non-scan flop {cell}")
    print(f"check: {len(chains)} chains, top segments of {min(top_lengths)} to {max(top_lengths)} flops")
    if max(top_lengths) - min(top_lengths) > 1:
        fail(f"the top's chains differ by {max(top_lengths) - min(top_lengths)} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--config")
    parser.add_argument("--master", default="xbr_tile")
    parser.add_argument("--chains")
    args = parser.parse_args()

    width, height = read_tile_size(args.lef, args.master)
    print(f"check: reading {args.def_path}")
    die, tiles, pins, special_layers, signal_layers = read_def(args.def_path, args.master)
    print(f"check: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(pins)} pins")
    numbered = check_tiles(die, tiles, width, height)
    check_pins(die, pins, numbered, height)
    check_layers(args.config, special_layers, signal_layers)
    if args.chains:
        check_chains(args.chains)

    if failures:
        print(f"check: top floorplan FAIL ({len(failures)} faults)")
        sys.exit(1)
    print("check: top floorplan PASS")


if __name__ == "__main__":
    main()
