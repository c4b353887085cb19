#!/usr/bin/env python3
# Abstract against layout

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

METAL = re.compile(r"M(\d+)")
failures = []


def report(item, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {item} {detail}", flush=True)
    if not passed:
        failures.append(item)


def stop(message):
    print(f"FAIL read {message}", flush=True)
    print("LEF FAIL", flush=True)
    sys.exit(1)


def read_lef(path, design):
    # Outline, pins as {name: {layer: [rects]}} with their use, and obstructions as {layer: [rects]}
    if not path.is_file():
        stop(f"no abstract {path}")
    text = re.sub(r"#.*", "", path.read_text())
    macro = re.search(rf"^\s*MACRO\s+{re.escape(design)}\s*$(.*?)^\s*END\s+{re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        stop(f"{path}: no macro {design}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    origin = re.search(r"ORIGIN\s+([-\d.]+)\s+([-\d.]+)", body)
    if not size:
        stop(f"{path}: {design} has no SIZE")
    if origin and (float(origin.group(1)) or float(origin.group(2))):
        stop(f"{path}: {design} has an origin away from 0 0")
    pins = {}
    uses = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = match.group(1), match.group(2)
        use = re.search(r"USE\s+(\w+)", pin_body)
        uses[name] = use.group(1) if use else "SIGNAL"
        pins[name] = shapes_by_layer(pin_body)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = shapes_by_layer(obstruction.group(1)) if obstruction else {}
    return (float(size.group(1)), float(size.group(2))), pins, uses, obstructions


def shapes_by_layer(body):
    shapes = {}
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if "LAYER" in words:
            layer = words[words.index("LAYER") + 1]
        elif "RECT" in words and layer:
            values = [float(value) for value in words[words.index("RECT") + 1:][-4:]]
            shapes.setdefault(layer, []).append(tuple(values))
    return shapes


def read_layer_map(path):
    # Layer names to GDS layer and datatype, from the kit's KLayout technology
    if not path.is_file():
        stop(f"no layer map {path}")
    found = re.search(r"<layer-map>layer_map\(([^)]+)\)", path.read_text())
    if not found:
        stop(f"{path}: no layer map")
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", found.group(1)):
        layers[name] = (int(layer), int(datatype))
    return layers


def main():
    parser = argparse.ArgumentParser(description="Hold an abstract to the layout it was written from")
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--layer-map", type=Path, required=True, help="the kit's KLayout technology file")
    parser.add_argument("--top-layer", required=True, help="highest metal that the level may use")
    parser.add_argument("--supply-layers", nargs="*", default=[], help="metals that carry only supply")
    parser.add_argument("--keepout", type=float, help="side of the square keep-out, in um")
    parser.add_argument("--keepout-corner", choices=["north-east", "north-west"], default="north-east")
    arguments = parser.parse_args()

    (width, height), pins, uses, obstructions = read_lef(arguments.lef, arguments.design)
    layers = read_layer_map(arguments.layer_map)
    if not arguments.gds.is_file():
        stop(f"no layout {arguments.gds}")
    layout = db.Layout()
    layout.read(str(arguments.gds))
    cell = layout.cell(arguments.design)
    if cell is None:
        stop(f"{arguments.gds}: no cell {arguments.design}")
    unit = layout.dbu
    print(f"lef: {arguments.design}, {len(pins)} pins and {len(obstructions)} obstructed layers in {arguments.lef}, "
          f"layout {arguments.gds}", flush=True)

    def index(name):
        if name not in layers:
            stop(f"layer {name} is not in the layer map")
        return layout.find_layer(*layers[name])

    def box(rect):
        return db.Box(*[int(round(value / unit)) for value in rect])

    # Outline from the layout's die area, else its bounding box
    die_index = index("DIEAREA")
    outline = cell.bbox_per_layer(die_index) if die_index is not None else db.Box()
    if outline.empty():
        outline = cell.bbox()
    expected = db.Box(0, 0, int(round(width / unit)), int(round(height / unit)))
    report("outline", outline == expected,
           f"abstract {width:g} x {height:g} um, layout {outline.width() * unit:g} x {outline.height() * unit:g} um "
           f"at ({outline.left * unit:g}, {outline.bottom * unit:g})")
    if not cell.bbox().inside(expected):
        report("outline", False, f"layout extends to {cell.bbox().to_dtype(unit)}, beyond the outline")

    # Metal layers that the layout uses, down through every cell
    metals = sorted((name for name in layers if METAL.fullmatch(name)), key=lambda name: int(name[1:]))
    used = [name for name in metals if index(name) is not None and not cell.bbox_per_layer(index(name)).empty()]
    described = sorted({layer for shapes in pins.values() for layer in shapes} | set(obstructions),
                       key=lambda name: int(name[1:]) if METAL.fullmatch(name) else -1)
    described_metals = [name for name in described if METAL.fullmatch(name)]
    top = int(arguments.top_layer[1:])
    report("layers", used == described_metals and all(int(name[1:]) <= top for name in used),
           f"layout {' '.join(used)}, abstract {' '.join(described_metals)}, highest allowed {arguments.top_layer}")
    signal_on_supply = sorted({layer for name, shapes in pins.items() if uses[name] == "SIGNAL" for layer in shapes
                               if layer in arguments.supply_layers} | (set(obstructions) & set(arguments.supply_layers)))
    if arguments.supply_layers:
        report("layers", not signal_on_supply,
               f"supply layers {' '.join(arguments.supply_layers)} hold "
               f"{'only supply pins' if not signal_on_supply else 'signals or obstructions on ' + ' '.join(signal_on_supply)}")

    # Pins by name and layer: every abstract pin shape is a pin shape of the layout with its label,
    # and every label of the layout is a pin of the abstract
    labels = {}
    for name in metals:
        label_index = index(f"{name}.LABEL")
        if label_index is None:
            continue
        for shape in cell.shapes(label_index).each(db.Shapes.STexts):
            labels.setdefault((shape.text.string, name), []).append(shape.text.trans.disp)
    problems = []
    checked = 0
    layout_pins = {}
    drawn = {}
    for pin, shapes in sorted(pins.items()):
        for layer, rects in shapes.items():
            if layer not in layout_pins:
                pin_index = index(f"{layer}.PIN")
                layout_pins[layer] = set()
                if pin_index is not None:
                    for shape in cell.shapes(pin_index).each():
                        layout_pins[layer].add(shape.bbox())
            if uses[pin] != "SIGNAL" and layer not in drawn:
                drawn[layer] = db.Region(cell.begin_shapes_rec(index(layer)))
            points = labels.get((pin, layer), [])
            checked += len(rects)
            if uses[pin] == "SIGNAL":
                for rect in rects:
                    if box(rect) not in layout_pins[layer]:
                        problems.append(f"{pin} on {layer} at {rect} has no pin shape in the layout")
            else:
                supply = db.Region()
                for rect in rects:
                    supply.insert(box(rect))
                missing = supply - drawn[layer]
                if not missing.is_empty():
                    problems.append(f"{pin} on {layer} is not drawn in the layout at {missing.bbox().to_dtype(unit)}")
            if not any(any(box(rect).enlarged(1, 1).contains(point) for rect in rects) for point in points):
                problems.append(f"{pin} on {layer} has no label inside its shapes")
    for (name, layer) in sorted(labels):
        if name not in pins or layer not in pins[name]:
            problems.append(f"label {name} on {layer} is no pin of the abstract")
    signals = sum(1 for name in pins if uses[name] == "SIGNAL")
    report("pins", not problems, f"{signals} signal and {len(pins) - signals} supply pins, {checked} shapes, "
           f"{len(labels)} labels, {len(problems)} differences")
    for problem in problems[:10]:
        print(f"  {problem}")

    # Every metal shape of the layout lies under an obstruction or a pin of its layer, which holds the
    # keep-out clear in both views
    for name in used:
        covered = db.Region()
        for rect in obstructions.get(name, []):
            covered.insert(box(rect))
        for shapes in pins.values():
            for rect in shapes.get(name, []):
                covered.insert(box(rect))
        covered.merge()
        if (db.Region(expected) - covered).is_empty():
            outside = db.Region(cell.bbox_per_layer(index(name))) - db.Region(expected)
        else:
            outside = db.Region(cell.begin_shapes_rec(index(name))) - covered
        open_area = (db.Region(expected) - covered).area() * unit * unit
        report("coverage", outside.is_empty(),
               f"{name}: {open_area:g} um2 left open by the abstract, "
               f"{outside.count()} layout shapes outside it" +
               (f", first at {outside.bbox().to_dtype(unit)}" if not outside.is_empty() else ""))

    # The keep-out stays open in the abstract and empty in the layout on every metal
    if arguments.keepout:
        side = int(round(arguments.keepout / unit))
        left = outline.right - side if arguments.keepout_corner == "north-east" else outline.left
        keepout = db.Box(left, outline.top - side, left + side, outline.top)
        closed = []
        for name in metals:
            described_here = db.Region()
            for rect in obstructions.get(name, []):
                described_here.insert(box(rect))
            for shapes in pins.values():
                for rect in shapes.get(name, []):
                    described_here.insert(box(rect))
            drawn_here = db.Region(cell.begin_shapes_rec_touching(index(name), keepout)) & db.Region(keepout) \
                if index(name) is not None else db.Region()
            if not (described_here & db.Region(keepout)).is_empty() or not drawn_here.is_empty():
                closed.append(name)
        report("keepout", not closed, f"{arguments.keepout:g} um square at the {arguments.keepout_corner} corner, "
               f"{keepout.to_dtype(unit)}, " + (f"covered on {' '.join(closed)}" if closed else "open on every metal"))

    # Every cell that the layout places holds shapes, so the hardened blocks are merged in
    empty = sorted({instance.cell.name for instance in cell.each_inst() if instance.cell.bbox().empty()})
    blocks = sorted({instance.cell.name for instance in cell.each_inst() if instance.cell.child_cells() > 0})
    report("cells", not empty, f"{len(blocks)} placed blocks with cells of their own ({' '.join(blocks) or 'none'}), "
           f"{len(empty)} empty cells{': ' + ' '.join(empty[:5]) if empty else ''}")

    print("LEF FAIL" if failures else "LEF PASS", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
