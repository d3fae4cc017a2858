#!/usr/bin/env python3
"""Hold a placed level to the floorplan and scan targets of the specification."""

import argparse
import glob
import os
import re
import sys

# TARGETS
PARTITION_UTILIZATION_MAX = 58.0
CHANNEL_WIDTH_MAX_UM = 12.0
ASPECT_TARGET = 2.3
ASPECT_TOLERANCE = 0.15
EDGE_TOLERANCE_UM = 1.0
MACRO_ORIENTATIONS = {"N", "FN"}

LEVELS = {
    "etc_channel": {
        "top_layer": "M5",
        "chains": 3,
        "south": [r"rx_clk", r"rx_rst_n", r"rx_data\[", r"rx_valid", r"tx_cmd\[", r"tx_wdata\["],
        "north": [r"core_clk", r"core_rst", r"iss_", r"wrq_", r"ret_", r"done_", r"cfg_", r"sts_",
                  r"scan_"],
        "west": [],
        "east": [],
    },
    "kinross_etc": {
        "top_layer": "M7",
        "chains": 4,
        "south": [r"rx_clk\d", r"rx_rst_n\d", r"rx_data\d", r"rx_valid\d", r"tx_cmd\d", r"tx_wdata\d",
                  r"core_clk"],
        "north": [r"cmp_", r"axi_", r"csr_clk_out", r"scan_"],
        "west": [r"wbc_in_"],
        "east": [r"wbc_out_"],
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, count_x * count_y, step_x / units))

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append({"name": name, "master": master, "x": int(x) / units, "y": int(y) / units,
                               "orient": orient, "status": status})
        elif entry.strip().startswith("-"):
            unplaced = entry.split()[1]
            components.append({"name": unplaced, "master": entry.split()[2], "x": None, "y": None,
                               "orient": None, "status": "UNPLACED"})

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        name_match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name_match:
            continue
        layer_match = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place_match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        pins.append({"name": name_match.group(1).replace("\\", ""),
                     "layer": layer_match.group(1) if layer_match else None,
                     "x": int(place_match.group(1)) / units if place_match else None,
                     "y": int(place_match.group(2)) / units if place_match else None,
                     "special": special})
    return {"die": die, "rows": rows, "components": components, "pins": pins}


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_TOLERANCE_UM else None


def check_pins(level, layout, failures):
    rules = LEVELS[level]
    top_index = LAYER_ORDER.index(rules["top_layer"])
    for pin in layout["pins"]:
        if pin["special"]:
            continue
        if pin["x"] is None:
            failures.append(f"pin {pin['name']} is not placed")
            continue
        wanted = [side for side in ("south", "north", "west", "east")
                  if any(re.match(pattern, pin["name"]) for pattern in rules[side])]
        if not wanted:
            failures.append(f"pin {pin['name']} has no side in the floorplan rules")
            continue
        side = edge_of(pin, layout["die"])
        if side != wanted[0]:
            failures.append(f"pin {pin['name']} is on the {side} edge, wanted {wanted[0]}")
        if pin["layer"] not in LAYER_ORDER or LAYER_ORDER.index(pin["layer"]) > top_index:
            failures.append(f"pin {pin['name']} on layer {pin['layer']}, above {rules['top_layer']}")


def core_area(layout):
    return sum(count * step * 0.27 for _, _, count, step in layout["rows"])


def check_partition(layout, sizes, failures, report):
    cell_area = 0.0
    unknown = set()
    for component in layout["components"]:
        if component["status"] == "UNPLACED":
            failures.append(f"cell {component['name']} is not placed")
            continue
        master = component["master"]
        if master not in sizes:
            unknown.add(master)
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        cell_area += width * height
    if unknown:
        failures.append(f"no LEF size for {sorted(unknown)[:5]}")
    utilization = 100.0 * cell_area / core_area(layout)
    report.append(f"utilization_pct {utilization:.1f}")
    if utilization > PARTITION_UTILIZATION_MAX:
        failures.append(f"partition utilization {utilization:.1f}% above {PARTITION_UTILIZATION_MAX}%")


def check_top(layout, sizes, failures, report):
    x0, y0, x1, y1 = layout["die"]
    aspect = (x1 - x0) / (y1 - y0)
    report.append(f"aspect {aspect:.2f}")
    if abs(aspect - ASPECT_TARGET) > ASPECT_TOLERANCE:
        failures.append(f"outline aspect {aspect:.2f}, target about {ASPECT_TARGET}")

    macros = [c for c in layout["components"] if c["master"] in sizes
              and c["master"].startswith(("fake", "etc_channel"))]
    partitions = sorted((c for c in macros if c["master"] == "etc_channel"), key=lambda c: c["x"])
    if len(partitions) != 4:
        failures.append(f"{len(partitions)} partitions placed, wanted 4")
        return
    names = [c["name"] for c in partitions]
    if names != [f"u_channel{i}" for i in range(4)]:
        failures.append(f"partitions west to east are {names}")
    width = sizes["etc_channel"][0]
    for left, right in zip(partitions, partitions[1:]):
        channel = right["x"] - (left["x"] + width)
        report.append(f"channel {left['name']}-{right['name']} {channel:.2f} um")
        if channel > CHANNEL_WIDTH_MAX_UM:
            failures.append(f"channel between {left['name']} and {right['name']} is {channel:.2f} um")
    for partition in partitions:
        if partition["y"] - y0 > EDGE_TOLERANCE_UM:
            failures.append(f"{partition['name']} is not flush with the south edge")

    for macro in macros:
        if macro["orient"] not in MACRO_ORIENTATIONS:
            failures.append(f"macro {macro['name']} has orientation {macro['orient']}")
        for other in macros:
            if other is macro:
                continue
            ax, ay = sizes[macro["master"]]
            bx, by = sizes[other["master"]]
            if (macro["x"] < other["x"] + bx and other["x"] < macro["x"] + ax and
                    macro["y"] < other["y"] + by and other["y"] < macro["y"] + ay):
                failures.append(f"macros {macro['name']} and {other['name']} overlap")

    for macro in macros:
        match = re.search(r"channel_?(\d)", macro["name"]) or re.search(r"slice_?(\d)", macro["name"])
        if not match or macro["master"] == "etc_channel":
            continue
        index = int(match.group(1))
        channel = index if "channel" in match.group(0) else index // 2
        span_x0 = partitions[channel]["x"]
        span_x1 = span_x0 + width
        macro_x1 = macro["x"] + sizes[macro["master"]][0]
        if macro["x"] < span_x0 - CHANNEL_WIDTH_MAX_UM or macro_x1 > span_x1 + CHANNEL_WIDTH_MAX_UM:
            failures.append(f"{macro['name']} lies outside the span of {partitions[channel]['name']}")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                chains.append(words)
    return chains


def check_chains(level, chains_path, failures, report):
    if not os.path.exists(chains_path):
        failures.append(f"scan chain file {chains_path} is missing")
        return
    chains = read_chains(chains_path)
    report.append(f"scan_chains {len(chains)}")
    if len(chains) != LEVELS[level]["chains"]:
        failures.append(f"{len(chains)} scan chains, wanted {LEVELS[level]['chains']}")
    for chain in chains:
        if len(chain) < 2:
            failures.append(f"empty scan chain {chain}")
            continue
        if re.search(r"stage1", chain[-1]):
            failures.append(f"chain ending at {chain[-1]} ends on a synchronizer's first stage")


def check_layer_setting(level, failures):
    wanted = LEVELS[level]["top_layer"]
    settings = " ".join(open(path).read() for path in glob.glob(f"flow/{level}/*.tcl"))
    found = re.findall(r"set_routing_layers[^\n]*-signal\s+\S+-(M\d)", settings)
    if not found:
        failures.append(f"no set_routing_layers -signal in flow/{level}")
    elif any(layer != wanted for layer in found):
        failures.append(f"flow/{level} routes signals up to {found}, wanted {wanted}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chains")
    arguments = parser.parse_args()

    lef_paths = arguments.lef or glob.glob(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/*.lef"))
    sizes = read_lef_sizes(lef_paths)
    layout = read_def(arguments.def_file)
    failures = []
    report = []

    check_pins(arguments.level, layout, failures)
    check_layer_setting(arguments.level, failures)
    if arguments.level == "etc_channel":
        check_partition(layout, sizes, failures, report)
    else:
        check_top(layout, sizes, failures, report)
    if arguments.chains is not None:
        check_chains(arguments.level, arguments.chains, failures, report)
    else:
        failures.append("no scan chain file given")

    for line in report:
        print(f"{arguments.level}: {line}")
    for line in failures:
        print(f"{arguments.level}: FAIL {line}")
    print(f"{arguments.level}: floorplan check {'failed' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
