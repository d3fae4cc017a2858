#!/usr/bin/env python3
"""Hold a placed level to the floorplan and scan targets of the specification."""

import argparse
import glob
import os
import re
import sys

# TARGETS
# The partition is sized to the stated utilization after placement with its scan flops, before
# the clock tree, within half a point either way: row pairs step it by 0.35 points.
PARTITION_UTILIZATION = 58.0
PARTITION_UTILIZATION_TOLERANCE = 0.5
CHANNEL_WIDTH_MAX_UM = 12.0
ASPECT_TARGET = 2.3
ASPECT_TOLERANCE = 0.15
EDGE_TOLERANCE_UM = 1.0
# The TSV port buffers stand in a strip of rows below each partition, right under its pins.
PORT_STRIP_MAX_UM = 2.0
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
                  r"core_clk", r"core_rst_n"],
        "north": [r"cmp_", r"axi_", r"csr_clk_out", r"csr_rst_n", r"scan_"],
        "west": [r"wbc_in_"],
        "east": [r"wbc_out_"],
    },
}

# The TSV pins of lane N lie over partition N.
TSV_PIN = re.compile(r"(?:rx_clk|rx_rst_n|rx_data|rx_valid|tx_cmd|tx_wdata)(\d)")

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": None, "pins": {}, "signal_x": []}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macros[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "RECT" and pin is not None and macros[name]["pins"][pin]["use"] == "SIGNAL":
                    macros[name]["signal_x"].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path, with_nets):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, count_x * count_y, step_x / units))

    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append({"name": name.replace("\\", ""), "master": master, "x": int(x) / units,
                               "y": int(y) / units, "orient": orient, "status": status})
        elif entry.strip().startswith("-"):
            words = entry.split()
            components.append({"name": words[1].replace("\\", ""), "master": words[2], "x": None, "y": None,
                               "orient": None, "status": "UNPLACED"})

    pins = []
    for entry in section(text, "PINS").split(";\n"):
        name_match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name_match:
            continue
        layer_match = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place_match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        direction_match = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        pins.append({"name": name_match.group(1).replace("\\", ""),
                     "layer": layer_match.group(1) if layer_match else None,
                     "x": int(place_match.group(1)) / units if place_match else None,
                     "y": int(place_match.group(2)) / units if place_match else None,
                     "direction": direction_match.group(1) if direction_match else None,
                     "special": special})

    blockages = []
    for match in re.finditer(r"-\s+PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section(text, "BLOCKAGES")):
        blockages.append([int(v) / units for v in match.groups()])

    # Connections only, without the wiring that follows the first '+'
    nets = {}
    if with_nets:
        for entry in section(text, "NETS").split(";"):
            entry = entry.split("\n+", 1)[0].split(" + ", 1)[0]
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if match:
                nets[match.group(1).replace("\\", "")] = [
                    (inst.replace("\\", ""), pin.replace("\\", ""))
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "nets": nets}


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


def check_partition(layout, macros, failures, report):
    cell_area = 0.0
    unknown = set()
    for component in layout["components"]:
        if component["status"] == "UNPLACED":
            failures.append(f"cell {component['name']} is not placed")
            continue
        master = component["master"]
        if master not in macros:
            unknown.add(master)
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = macros[master]["size"]
        cell_area += width * height
    if unknown:
        failures.append(f"no LEF size for {sorted(unknown)[:5]}")
    utilization = 100.0 * cell_area / core_area(layout)
    report.append(f"utilization_pct {utilization:.2f}")
    miss = ""
    if abs(utilization - PARTITION_UTILIZATION) > PARTITION_UTILIZATION_TOLERANCE:
        miss = (f"partition utilization {utilization:.2f}% outside {PARTITION_UTILIZATION}% "
                f"+/- {PARTITION_UTILIZATION_TOLERANCE} points")
    # A miss listed in signoff/pending stays open and is printed; a listed key under which
    # nothing misses fails.
    listed = pending_keys()
    if "partition-utilization" not in listed:
        if miss:
            failures.append(miss)
    elif miss:
        print(f"open: {miss} (signoff/pending, partition-utilization)")
    else:
        failures.append("signoff/pending lists partition-utilization, but nothing misses under it")


def pending_keys(path="signoff/pending"):
    keys = set()
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    keys.add(words[0])
    return keys


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_edge(macro, view):
    # West or east edge of the signal pins as placed, for the flips that MACRO_ORIENTATIONS allows
    width = view["size"][0]
    west = sum(view["signal_x"]) / max(len(view["signal_x"]), 1) < width / 2
    if macro["orient"] in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def check_top(layout, macros, failures, report):
    x0, y0, x1, y1 = layout["die"]
    aspect = (x1 - x0) / (y1 - y0)
    report.append(f"aspect {aspect:.2f}")
    if abs(aspect - ASPECT_TARGET) > ASPECT_TOLERANCE:
        failures.append(f"outline aspect {aspect:.2f}, target about {ASPECT_TARGET}")

    if "etc_channel" not in macros:
        failures.append("no LEF view of etc_channel (give it with --lef)")
        return
    blocks = [c for c in layout["components"] if c["master"] in macros
              and macros[c["master"]]["class"] == "BLOCK"]
    for block in blocks:
        width, height = macros[block["master"]]["size"]
        if block["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        block["box"] = (block["x"], block["y"], block["x"] + width, block["y"] + height)
    partitions = sorted((c for c in blocks if c["master"] == "etc_channel"), key=lambda c: c["x"])
    if len(partitions) != 4:
        failures.append(f"{len(partitions)} partitions placed, wanted 4")
        return
    names = [c["name"] for c in partitions]
    if names != [f"u_channel{i}" for i in range(4)]:
        failures.append(f"partitions west to east are {names}")
    for left, right in zip(partitions, partitions[1:]):
        channel = right["box"][0] - left["box"][2]
        report.append(f"channel {left['name']}-{right['name']} {channel:.2f} um")
        if channel > CHANNEL_WIDTH_MAX_UM:
            failures.append(f"channel between {left['name']} and {right['name']} is {channel:.2f} um")
    for partition in partitions:
        report.append(f"{partition['name']} {partition['y'] - y0:.3f} um above the south edge")
        if partition["y"] - y0 > PORT_STRIP_MAX_UM:
            failures.append(f"{partition['name']} stands {partition['y'] - y0:.3f} um above the south edge, "
                            f"over the {PORT_STRIP_MAX_UM} um port strip")

    for pin in layout["pins"]:
        match = TSV_PIN.match(pin["name"])
        if match and pin["x"] is not None:
            lane = int(match.group(1))
            box = partitions[lane]["box"] if lane < len(partitions) else None
            if box is None or not box[0] <= pin["x"] <= box[2]:
                failures.append(f"pin {pin['name']} does not lie over u_channel{lane}")

    for index, block in enumerate(blocks):
        if block["orient"] not in MACRO_ORIENTATIONS:
            failures.append(f"macro {block['name']} has orientation {block['orient']}")
        box = block["box"]
        if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
            failures.append(f"macro {block['name']} lies outside the die")
        for other in blocks[index + 1:]:
            if overlap(box, other["box"]):
                failures.append(f"macros {block['name']} and {other['name']} overlap")

    # SRAMs of a channel stand over that channel's partition, give or take a channel's width.
    srams = [block for block in blocks if block["master"] != "etc_channel"]
    for sram in srams:
        match = re.search(r"channel\[(\d+)\]", sram["name"]) or re.search(r"slice\[(\d+)\]", sram["name"])
        if not match:
            continue
        index = int(match.group(1))
        channel = index if match.group(0).startswith("channel") else index // 2
        if channel >= len(partitions):
            failures.append(f"{sram['name']} names channel {channel}, which has no partition")
            continue
        span = partitions[channel]["box"]
        if sram["box"][0] < span[0] - CHANNEL_WIDTH_MAX_UM or sram["box"][2] > span[2] + CHANNEL_WIDTH_MAX_UM:
            failures.append(f"{sram['name']} lies outside the span of {partitions[channel]['name']}")
    by_channel = [sram for sram in srams if re.search(r"(channel|slice)\[", sram["name"])]
    report.append(f"srams {len(srams)}, {len(by_channel)} of them by channel")

    # KEEP-OUTS
    # Each SRAM faces the scheduler in the middle of the block with its pin edge, and a placement
    # blockage along that edge keeps room for its hold buffers.
    for sram in srams:
        edge = pin_edge(sram, macros[sram["master"]])
        box = sram["box"]
        facing = "east" if (box[0] + box[2]) / 2 < (x0 + x1) / 2 else "west"
        if edge != facing:
            failures.append(f"{sram['name']} has its pins on the {edge} edge, away from the middle")
        beside = [b for b in layout["blockages"]
                  if b[1] < box[3] and box[1] < b[3]
                  and abs((b[2] if edge == "west" else b[0]) - (box[0] if edge == "west" else box[2])) < 0.01]
        if not beside:
            failures.append(f"{sram['name']} has no keep-out along its {edge} pin edge")
    report.append(f"placement blockages {len(layout['blockages'])}")


def read_chains(path):
    headers = []
    members = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                fields = dict(zip(words[2::2], words[3::2]))
                headers.append({"name": words[1], "clock": fields.get("clock"), "in": fields.get("in"),
                                "out": fields.get("out"), "length": int(fields.get("length", -1))})
            else:
                members.setdefault(words[0], []).append((int(words[1]), words[2]))
    return headers, members


def connections(layout, macros):
    pin_net = {}
    drivers = {}
    port_direction = {pin["name"]: pin["direction"] for pin in layout["pins"]}
    masters = {c["name"]: c["master"] for c in layout["components"]}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if port_direction.get(pin) == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif macros.get(masters.get(inst), {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (inst, pin)
    return pin_net, drivers, masters


def source_of(net, drivers, pin_net, masters, macros):
    # Back through buffers and inverters to a register, a port or other logic
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None or driver[0] == "PIN":
            return driver
        master = masters.get(driver[0], "")
        if not master.startswith(("BUF", "INV")):
            return driver
        inputs = [pin for pin, view in macros[master]["pins"].items()
                  if view["direction"] == "INPUT" and (driver[0], pin) in pin_net]
        if len(inputs) != 1:
            return driver
        net = pin_net[(driver[0], inputs[0])]
    return None


# In the shift mode scan_mode sets this mux to core_clk, so the csr_clk flops shift on it.
SHIFT_CLOCK_MUXES = ("u_clocking.u_csr_clock_mux",)


def clock_reaches(net, port, drivers, pin_net, masters, macros, depth=0):
    source = source_of(net, drivers, pin_net, masters, macros)
    if source == ("PIN", port):
        return True
    if source is None or source[0] == "PIN" or depth > 4:
        return False
    # A clock gate passes its clock in the shift mode, where scan_en opens it.
    if masters.get(source[0], "").startswith("ICG"):
        gate_clock = pin_net.get((source[0], "CLK"))
        return gate_clock is not None and clock_reaches(gate_clock, port, drivers, pin_net, masters, macros,
                                                        depth + 1)
    if not source[0].startswith(SHIFT_CLOCK_MUXES):
        return False
    master = masters.get(source[0], "")
    inputs = [pin for pin, view in macros[master]["pins"].items()
              if view["direction"] == "INPUT" and (source[0], pin) in pin_net]
    return any(clock_reaches(pin_net[(source[0], pin)], port, drivers, pin_net, masters, macros, depth + 1)
               for pin in inputs)


def check_chains(level, chains_path, layout, macros, failures, report):
    if not os.path.exists(chains_path):
        failures.append(f"scan chain file {chains_path} is missing")
        return
    headers, members = read_chains(chains_path)
    report.append(f"scan_chains {len(headers)}")
    if len(headers) != LEVELS[level]["chains"]:
        failures.append(f"{len(headers)} scan chains, wanted {LEVELS[level]['chains']}")

    pin_net, drivers, masters = connections(layout, macros)
    scan_flops = {c["name"] for c in layout["components"] if c["master"].startswith("SDF")}
    chained = {}
    for header in headers:
        name = header["name"]
        entries = sorted(members.get(name, []))
        order = [inst for _, inst in entries]
        if not order:
            failures.append(f"scan chain {name} is empty")
            continue
        report.append(f"chain {name} on {header['clock']}: {len(order)} flops")
        if [position for position, _ in entries] != list(range(len(entries))) or len(order) != header["length"]:
            failures.append(f"scan chain {name} lists {len(order)} flops out of order or against its "
                            f"length {header['length']}")
        if re.search(r"stage1", order[-1]):
            failures.append(f"scan chain {name} ends on a synchronizer's first stage, {order[-1]}")
        twice = [inst for inst in order if inst in chained]
        absent = [inst for inst in order if inst not in masters]
        if twice:
            failures.append(f"scan chain {name} has {len(twice)} flops of other chains, such as {twice[0]}")
        if absent:
            failures.append(f"scan chain {name} names {len(absent)} flops that the layout lacks, such as {absent[0]}")
        for inst in order:
            chained.setdefault(inst, name)

        # Scan input, flop to flop, scan output, and the clock of every flop
        broken = []
        previous = ("PIN", header["in"])
        for inst in order:
            net = pin_net.get((inst, "SI"))
            source = source_of(net, drivers, pin_net, masters, macros) if net else None
            if previous[0] == "PIN":
                good = source == previous
            else:
                good = source is not None and source[0] == previous[0] and source[1] in ("QN", "Q")
            if not good:
                broken.append(f"{inst}/SI from {source}, wanted {previous[0]}")
            clock = pin_net.get((inst, "CLK"))
            clock_source = source_of(clock, drivers, pin_net, masters, macros) if clock else None
            if not clock or not clock_reaches(clock, header["clock"], drivers, pin_net, masters, macros):
                broken.append(f"{inst}/CLK from {clock_source}, wanted port {header['clock']}")
            previous = (inst, "QN")
        out_net = pin_net.get(("PIN", header["out"]))
        source = source_of(out_net, drivers, pin_net, masters, macros) if out_net else None
        if source is None or source[0] != order[-1]:
            broken.append(f"{header['out']} from {source}, wanted {order[-1]}")
        for line in broken[:5]:
            failures.append(f"scan chain {name}: {line}")
        if len(broken) > 5:
            failures.append(f"scan chain {name}: {len(broken) - 5} more breaks")

    missing = sorted(scan_flops - set(chained))
    if missing:
        failures.append(f"{len(missing)} scan flops in no chain, such as {missing[:3]}")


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
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chains")
    arguments = parser.parse_args()

    lef_paths = glob.glob(os.path.join(arguments.platform, "lef", "*.lef")) + arguments.lef
    macros = read_lef(lef_paths)
    layout = read_def(arguments.def_file, arguments.chains is not None)
    failures = []
    report = []
    if not macros:
        failures.append(f"no LEF read from {arguments.platform}")

    check_pins(arguments.level, layout, failures)
    check_layer_setting(arguments.level, failures)
    if arguments.level == "etc_channel":
        check_partition(layout, macros, failures, report)
    else:
        check_top(layout, macros, failures, report)
    if arguments.chains is not None:
        check_chains(arguments.level, arguments.chains, layout, macros, failures, report)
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
