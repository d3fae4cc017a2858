#!/usr/bin/env python3
import argparse
import re

import common


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": None, "size": None}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and macros[name]["size"] is None:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:] == [name]:
                    name = None
    return macros


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (design and units and die and section):
        raise common.CheckError(f"{path}: no design, units, die area or components")
    scale = int(units.group(1))
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise common.CheckError(f"{path}: cannot read component '{entry.strip()[:80]}'")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components.append({"name": words[1].replace("\\", ""), "master": words[2],
                           "x": int(place.group(1)) / scale if place else None,
                           "y": int(place.group(2)) / scale if place else None,
                           "orient": place.group(3) if place else None})
    if len(components) != int(section.group(1)):
        raise common.CheckError(f"{path}: {len(components)} components read of {section.group(1)}")
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, across, step_x = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, across * step_x / scale))
    return {"design": design.group(1), "die": [int(value) / scale for value in die.groups()],
            "components": components, "rows": rows}


def classify(layout, macros, path):
    counts = {"cells": 0, "slvt": 0, "cell_area": 0.0, "tap_area": 0.0, "block_area": 0.0, "blocks": []}
    unknown = set()
    for component in layout["components"]:
        view = macros.get(component["master"])
        if view is None:
            unknown.add(component["master"])
            continue
        width, height = view["size"]
        kind = view["class"]
        if kind.startswith("BLOCK"):
            counts["block_area"] += width * height
            counts["blocks"].append(component)
        elif kind == "CORE WELLTAP":
            counts["tap_area"] += width * height
        elif kind != "CORE SPACER":
            counts["cells"] += 1
            counts["cell_area"] += width * height
            if component["master"].endswith("_SL"):
                counts["slvt"] += 1
    if unknown:
        raise common.CheckError(f"{path}: no LEF view of {', '.join(sorted(unknown)[:5])}")
    if counts["cells"] == 0:
        raise common.CheckError(f"{path}: no standard cells")
    return counts


# The rows' outline, as the layout flow takes the core
def core_area(layout, path):
    heights = sorted({row[1] for row in layout["rows"]})
    if len(heights) < 2:
        raise common.CheckError(f"{path}: too few rows")
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    x_min = min(row[0] for row in layout["rows"])
    x_max = max(row[0] + row[2] for row in layout["rows"])
    return (x_max - x_min) * (heights[-1] + row_height - heights[0])


def main():
    parser = argparse.ArgumentParser(description="Judge the SLVT share, the partition's utilization, the channels "
                                                 "between partitions and the outline")
    parser.add_argument("--top", required=True, help="the top's final DEF")
    parser.add_argument("--partition", required=True, help="the partition's final DEF")
    parser.add_argument("--placed", required=True, help="the partition's DEF after placement")
    parser.add_argument("--name", required=True, help="the partition's module")
    parser.add_argument("--lef", action="append", required=True, help="every LEF that the DEFs use")
    options = parser.parse_args()
    limits = common.load_limits()["floorplan"]
    macros = read_lefs(options.lef)

    for path in (options.top, options.partition, options.placed):
        print(common.build_of(path))
    print()

    top = read_def(options.top)
    partition = read_def(options.partition)
    placed = read_def(options.placed)
    top_counts = classify(top, macros, options.top)
    partition_counts = classify(partition, macros, options.partition)
    placed_counts = classify(placed, macros, options.placed)
    instances = sorted((block for block in top_counts["blocks"] if block["master"] == options.name),
                       key=lambda block: block["x"])
    if not instances:
        raise common.CheckError(f"{options.top}: no instance of {options.name}")

    misses = []
    rows = []

    # SLVT SHARE
    levels = [(options.name, partition_counts["slvt"], partition_counts["cells"]),
              (f"{top['design']} (own cells)", top_counts["slvt"], top_counts["cells"]),
              (f"whole (top and {len(instances)} partitions)",
               top_counts["slvt"] + len(instances) * partition_counts["slvt"],
               top_counts["cells"] + len(instances) * partition_counts["cells"])]
    for level, slvt, cells in levels:
        share = 100.0 * slvt / cells
        ok = share <= limits["slvt_share_max_pct"]
        rows.append(["SLVT share", level, f"{share:.1f}% ({slvt} of {cells})",
                     f"at most {limits['slvt_share_max_pct']}%", "yes" if ok else "NO"])
        if not ok:
            misses.append(f"SLVT share of {level} is {share:.1f}%")

    # PARTITION UTILIZATION
    # Standard cells and taps over the core less any block, as the layout flow counts it. The
    # partition is judged after placement with its scan flops, before the clock tree; the final
    # figure is shown.
    target = limits["partition_utilization_pct"]
    tolerance = limits["partition_utilization_tolerance_pct"]
    for stage, layout, counts in (("after placement", placed, placed_counts), ("final", partition, partition_counts)):
        area = core_area(layout, options.placed)
        utilization = 100.0 * (counts["cell_area"] + counts["tap_area"]) / (area - counts["block_area"])
        judged = stage == "after placement"
        ok = abs(utilization - target) <= tolerance
        rows.append(["utilization", f"{options.name} {stage}", f"{utilization:.2f}% of {area:.1f} um2",
                     f"{target}% +/- {tolerance}" if judged else "",
                     ("yes" if ok else "NO") if judged else "shown"])
        if judged:
            miss = "" if ok else f"partition utilization after placement is {utilization:.2f}%"
            common.settle_pending("partition-utilization", miss, misses, common.pending_keys())

    # CHANNELS BETWEEN PARTITIONS
    boxes = []
    for block in instances:
        width, height = macros[block["master"]]["size"]
        if block["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((block["name"], block["x"], block["y"], block["x"] + width, block["y"] + height))
    for left, right in zip(boxes, boxes[1:]):
        if left[2] >= right[4] or right[2] >= left[4]:
            raise common.CheckError(f"{left[0]} and {right[0]} do not stand side by side")
        width = right[1] - left[3]
        ok = 0 <= width <= limits["channel_width_max_um"]
        rows.append(["channel", f"{left[0]} to {right[0]}", f"{width:.2f} um",
                     f"at most {limits['channel_width_max_um']} um", "yes" if ok else "NO"])
        if not ok:
            misses.append(f"channel between {left[0]} and {right[0]} is {width:.2f} um")

    # OUTLINE
    x0, y0, x1, y1 = top["die"]
    aspect = (x1 - x0) / (y1 - y0)
    low = limits["outline_aspect"] - limits["outline_aspect_tolerance"]
    high = limits["outline_aspect"] + limits["outline_aspect_tolerance"]
    ok = low <= aspect <= high
    rows.append(["outline", top["design"], f"{x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.3f} to 1",
                 f"{low:.1f} to {high:.1f}", "yes" if ok else "NO"])
    if not ok:
        misses.append(f"outline is {aspect:.3f} to 1")

    print(common.table(["target", "where", "figure", "limit", "pass"], rows))
    print()
    common.verdict("floorplan", misses)


if __name__ == "__main__":
    common.run("floorplan", main)
