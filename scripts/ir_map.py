#!/usr/bin/env python3
# Static IR drop maps

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

GROUND = re.compile(r"^(VSS|GND)", re.I)
MAP_BINS = 120
MAP_PIXELS = 480
BAR_WIDTH = 24
MARGIN = 8
BACKGROUND = (40, 40, 40)
# Dark blue through green and yellow to red, for no drop up to the worst drop of the map
COLORS = np.array([(20, 30, 140), (0, 150, 210), (40, 190, 80), (250, 220, 40), (220, 30, 20)], dtype=float)

# Glyphs of five by seven pixels, one row a string
FONT = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    " ": ["00000"] * 7,
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "N": ["10001", "11001", "10101", "10011", "10001", "10001", "10001"],
}


class InputError(Exception):
    pass


def read_nodes(path):
    """Return x, y and voltage of the cell pins, or of every node where the file names no instance."""
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with stream:
        reader = csv.DictReader(stream)
        columns = {"X location", "Y location", "Voltage"}
        if not reader.fieldnames or not columns <= set(reader.fieldnames):
            raise InputError(f"{path}: the header lacks {sorted(columns - set(reader.fieldnames or []))}")
        pins, nodes = [], []
        for row in reader:
            try:
                point = (float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
            except (TypeError, ValueError):
                raise InputError(f"{path}:{reader.line_num}: unparsed row {row}")
            (pins if (row.get("Instance") or "").strip() else nodes).append(point)
    points = pins or nodes
    if not points:
        raise InputError(f"{path}: no node")
    return np.array(points), len(pins) > 0


def colorize(values):
    """Map values from 0 to 1 onto the color scale."""
    position = np.clip(values, 0, 1) * (len(COLORS) - 1)
    low = np.minimum(position.astype(int), len(COLORS) - 2)
    fraction = (position - low)[..., None]
    return (COLORS[low] * (1 - fraction) + COLORS[low + 1] * fraction).astype(np.uint8)


def draw_text(image, text, left, top, scale=2):
    for index, character in enumerate(text):
        for row, bits in enumerate(FONT[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x = left + (index * 6 + column) * scale
                    y = top + row * scale
                    image[y:y + scale, x:x + scale] = 255


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(net, points, supply, path):
    """Write the map of one net and return the worst drop and its place."""
    x, y, volts = points[:, 0], points[:, 1], points[:, 2]
    drop = volts if GROUND.match(net) else supply - volts
    if drop.min() < -1e-3:
        raise InputError(f"{net}: a node lies {-1e3 * drop.min():.1f} mV beyond the supply of {supply} V; check --supply")
    drop = np.maximum(drop, 0)

    # Bin the nodes, keeping the worst drop of each bin
    span = max(x.max() - x.min(), y.max() - y.min(), 1e-6)
    pitch = span / MAP_BINS
    columns = int((x.max() - x.min()) / pitch) + 1
    rows = int((y.max() - y.min()) / pitch) + 1
    column = ((x - x.min()) / pitch).astype(int)
    row = rows - 1 - ((y - y.min()) / pitch).astype(int)
    worst = np.full((rows, columns), -1.0)
    np.maximum.at(worst, (row, column), drop)

    # Paint the map, the scale bar and its labels
    zoom = max(1, MAP_PIXELS // max(rows, columns))
    worst = worst.repeat(zoom, axis=0).repeat(zoom, axis=1)
    rows, columns = worst.shape
    scale = max(drop.max(), 1e-9)
    label_top = f"{1e3 * drop.max():.2f} mV"
    label_net = net.upper()
    text_width = max(len(label_top), len(label_net)) * 12
    image = np.zeros((rows + 2 * MARGIN, columns + BAR_WIDTH + text_width + 4 * MARGIN, 3), dtype=np.uint8)
    image[:] = BACKGROUND
    painted = colorize(worst / scale)
    painted[worst < 0] = BACKGROUND
    image[MARGIN:MARGIN + rows, MARGIN:MARGIN + columns] = painted
    bar_left = columns + 2 * MARGIN
    ramp = np.linspace(1, 0, rows)[:, None].repeat(BAR_WIDTH, axis=1)
    image[MARGIN:MARGIN + rows, bar_left:bar_left + BAR_WIDTH] = colorize(ramp)
    label_left = bar_left + BAR_WIDTH + MARGIN
    draw_text(image, label_top, label_left, MARGIN)
    draw_text(image, label_net, label_left, MARGIN + rows // 2 - 7)
    draw_text(image, "0.00 mV", label_left, MARGIN + rows - 14)
    write_png(path, image)
    at = int(np.argmax(drop))
    return drop.max(), x[at], y[at]


def main():
    parser = argparse.ArgumentParser(description="PNG maps of the static drop from the sign-off runs' voltage files")
    parser.add_argument("runs", nargs="+", help="sign-off run folders, each with ir/NET.voltage.csv")
    parser.add_argument("--supply", type=float, default=0.63, help="supply at the corner of the power analysis, in V")
    parser.add_argument("--out", default="build/checks/ir", help="folder for the maps")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    failed = False
    for run in map(Path, arguments.runs):
        files = sorted((run / "ir").glob("*.voltage.csv"))
        if not files:
            print(f"FAIL ir_map {run.name}: no voltage file in {run / 'ir'}")
            failed = True
            continue
        for file in files:
            net = file.name[:-len(".voltage.csv")]
            print(f"ir_map: reading {file}", flush=True)
            points, on_pins = read_nodes(file)
            target = out / f"{run.name}_{net}.png"
            worst, x, y = draw_map(net, points, arguments.supply, target)
            kind = "cell pins" if on_pins else "grid nodes"
            print(f"ir_map: {run.name} {net}: {len(points)} {kind}, worst drop {1e3 * worst:.2f} mV "
                  f"({100 * worst / arguments.supply:.2f}% of {arguments.supply} V) at ({x:g}, {y:g}) um", flush=True)
            print(f"PASS ir_map {run.name}/{net}: {target}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"FAIL ir_map: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL ir_map: crashed: {type(error).__name__}: {error}")
        sys.exit(2)
