#!/usr/bin/env python3
"""Read an abstract LEF back against the GDS of the same block in KLayout."""

import argparse
import re
import sys

import klayout.db as db

SUPPLY_USES = {"POWER", "GROUND"}


def read_layer_map(technology):
    # The technology's LEF/DEF layer map names each metal's drawing, pin and label layer.
    with open(technology) as handle:
        text = handle.read()
    entries = re.findall(r"'([A-Za-z0-9_]+)(\.PIN|\.LABEL)? : (\d+)/(\d+)'", text)
    if not entries:
        raise SystemExit(f"no LEF/DEF layer map in {technology}")
    layers = {}
    for name, purpose, number, datatype in entries:
        layers.setdefault(name, {})[purpose.lstrip(".") or "DRAWING"] = (int(number), int(datatype))
    return layers


def read_lef(path):
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    obstructions = {}
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise SystemExit(f"{path} holds more than one macro")
                macro = words[1]
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and pin is None:
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "rects": []}
            elif words[0] == "USE" and pin is not None:
                pins[pin]["use"] = words[1]
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(float(value) for value in words[-4:])
                if pin is not None:
                    pins[pin]["rects"].append((layer, rect))
                elif in_obstruction:
                    obstructions.setdefault(layer, []).append(rect)
            elif words[0] in ("POLYGON", "PATH"):
                raise SystemExit(f"{path}: {words[0]} shapes are not read")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
            elif words[0] == "END" and in_obstruction:
                in_obstruction = False
    if macro is None or size is None:
        raise SystemExit(f"no macro with a size in {path}")
    return macro, size, origin, pins, obstructions


def box(rect, dbu):
    return db.Box(*(round(value / dbu) for value in rect))


def touching(cell, index, shape):
    region = db.Region()
    for found in cell.shapes(index).each_touching(shape):
        if not found.is_text():
            region.insert(found.polygon)
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--report", required=True)
    parser.add_argument("--overhang", type=float, default=0.05, help="um that shapes may reach past the outline")
    parser.add_argument("--shown", type=int, default=20, help="mismatches printed of each kind")
    options = parser.parse_args()

    layers = read_layer_map(options.technology)
    macro, size, origin, pins, obstructions = read_lef(options.lef)
    layout = db.Layout()
    layout.read(options.gds)
    dbu = layout.dbu
    top = layout.cell(macro)
    if top is None:
        raise SystemExit(f"{options.gds} has no cell {macro}")
    if [cell.name for cell in layout.top_cells()] != [macro]:
        raise SystemExit(f"{options.gds}: top cells {[cell.name for cell in layout.top_cells()]}, expected {macro}")

    def layer_index(name, purpose):
        if name not in layers or purpose not in layers[name]:
            return None
        index = layout.find_layer(*layers[name][purpose])
        return layout.layer(*layers[name][purpose]) if index is None else index

    misses = {}

    def miss(kind, text):
        misses.setdefault(kind, []).append(text)

    # OUTLINE
    # The boundary that the DEF's die area leaves in the GDS must be the abstract's outline, and
    # no shape may reach past it.
    outline = box((-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1]), dbu)
    boundary = db.Region()
    for name in ("DIEAREA", "BOUNDARY"):
        index = layer_index(name, "DRAWING")
        if index is not None:
            boundary += db.Region(top.shapes(index))
    if boundary.is_empty():
        miss("outline", "the GDS has no boundary shape in its top cell")
    elif boundary.bbox() != outline:
        miss("outline", f"GDS boundary {boundary.bbox().to_dtype(dbu)} against LEF {outline.to_dtype(dbu)}")
    # The cells of a row on the die's edge reach past it by half a rail and their wells, as in
    # every placed block. More than that counts.
    reach = max(outline.left - top.bbox().left, outline.bottom - top.bbox().bottom,
                top.bbox().right - outline.right, top.bbox().top - outline.top, 0)
    if reach * dbu > options.overhang:
        miss("outline", f"GDS shapes reach {top.bbox().to_dtype(dbu)}, {reach * dbu:.3f} um past the outline "
                        f"{outline.to_dtype(dbu)}")

    # PINS
    # Each rectangle of a signal pin must lie within the GDS pin shapes of its layer, and one of
    # those shapes must carry the pin's name. A supply pin's rectangles may lie on the drawn
    # straps as well, and its name must stand on one of its layers.
    labels = {}
    for name, purposes in layers.items():
        for purpose in ("LABEL", "PIN"):
            index = layer_index(name, purpose)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append((name, shape.text_pos))

    checked_rects = 0
    for pin, data in sorted(pins.items()):
        supply = data["use"] in SUPPLY_USES
        if not data["rects"]:
            miss("pin", f"{pin}: no shape in the LEF")
            continue
        named_layers = {name for name, _ in labels.get(pin, [])}
        if supply and not named_layers & {name for name, _ in data["rects"]}:
            miss("pin", f"{pin}: no label of that name on its layers in the GDS")
        for name, rect in data["rects"]:
            checked_rects += 1
            pin_index = layer_index(name, "PIN")
            if pin_index is None:
                miss("pin", f"{pin}: layer {name} has no pin layer in the map")
                continue
            shape = box(rect, dbu)
            found = touching(top, pin_index, shape)
            if supply:
                drawn = layer_index(name, "DRAWING")
                if drawn is not None:
                    found += touching(top, drawn, shape)
            uncovered = db.Region(shape) - found
            if not uncovered.is_empty():
                other = [other for other in layers if other != name and layer_index(other, "PIN") is not None
                         and not touching(top, layer_index(other, "PIN"), shape).is_empty()]
                where = f", pin shapes there on {','.join(other)}" if other else ""
                miss("pin", f"{pin}: {name} {rect} not covered in the GDS{where}")
                continue
            if supply:
                continue
            named = db.Region()
            for label_layer, point in labels.get(pin, []):
                if label_layer == name:
                    named.insert(db.Box(point, point).enlarged(1))
            if (found.merged().interacting(db.Region(shape)) & named).is_empty():
                miss("pin", f"{pin}: {name} {rect} has no label {pin} on its shape in the GDS")

    # Every pin that the GDS names in its top cell must be a pin of the abstract on that layer.
    for text, places in sorted(labels.items()):
        for name, point in places:
            rects = [rect for layer, rect in pins.get(text, {"rects": []})["rects"] if layer == name]
            if text not in pins:
                miss("extra", f"{text}: label on {name} at {point.to_dtype(dbu)} is no pin of the LEF")
            elif not any(box(rect, dbu).contains(point) for rect in rects) and pins[text]["use"] not in SUPPLY_USES:
                miss("extra", f"{text}: label on {name} at {point.to_dtype(dbu)} lies outside the LEF pin")

    # OBSTRUCTIONS
    # Every metal that the GDS draws must be blocked or a pin in the abstract over its drawn extent.
    obstructed = 0
    for name in layers:
        if not re.fullmatch(r"M\d+", name):
            continue
        index = layer_index(name, "DRAWING")
        if index is None:
            continue
        extent = top.bbox(index)
        if extent.empty():
            continue
        cover = db.Region()
        for rect in obstructions.get(name, []):
            cover.insert(box(rect, dbu))
        for data in pins.values():
            for layer, rect in data["rects"]:
                if layer == name:
                    cover.insert(box(rect, dbu))
        if not (db.Region(extent) - cover).is_empty():
            miss("obstruction", f"{name}: drawn over {extent.to_dtype(dbu)} but not blocked there in the LEF")
        obstructed += 1

    rows = [("outline", f"{size[0]:g} x {size[1]:g} um, shapes {reach * dbu:.3f} um past it",
             len(misses.get("outline", []))),
            ("pins", f"{len(pins)} pins, {checked_rects} rectangles", len(misses.get("pin", []))),
            ("GDS labels", f"{sum(len(places) for places in labels.values())} in the top cell",
             len(misses.get("extra", []))),
            ("obstructions", f"{obstructed} drawn metals", len(misses.get("obstruction", [])))]
    lines = [f"LEF {options.lef}", f"GDS {options.gds}", "", f"{'check':<14} {'what':<36} mismatches"]
    lines += [f"{check:<14} {what:<36} {count}" for check, what, count in rows]
    for kind, texts in misses.items():
        lines.append("")
        lines.append(f"{kind}: {len(texts)} mismatches")
        lines += [f"  {text}" for text in texts[:options.shown]]
    total = sum(len(texts) for texts in misses.values())
    lines.append("")
    lines.append(f"abstract read-back of {macro}: {'PASS' if total == 0 else 'FAIL'}, {total} mismatches")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
