#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

STAGES = ["place", "cts", "route", "final"]
LEVELS = ["etc_channel", "kinross_etc"]
TOP = "kinross_etc"

# The DEF that each stage writes beside its database. Stages that write none are given as DEFs
# written from their database (read_db, write_def) in a folder of their own, LEVEL/STAGE.def.
STAGE_DEFS = {"floorplan": "floorplan.def", "place": "placed.def", "final": "final.def"}

# CLASSES
# In the order of the tables. A cell that no rule takes is an error.
CLASSES = [
    ("logic", "logic from synthesis"),
    ("macros", "SRAMs and partitions"),
    ("scan", "scan enable tree and scan-out drivers"),
    ("taps", "taps and end caps"),
    ("port", "port buffers"),
    ("weight", "weight-bus repeaters"),
    ("repair", "timing and design-rule repair"),
    ("hold", "hold buffers"),
    ("clock", "clock trees"),
    ("fillers", "fillers"),
    ("decaps", "decaps"),
]

# Cells that the layout flow adds, by name. Tree buffers end in the name of their root net.
NAME_RULES = [
    (r"input\d+", "port", "input"),
    (r"output\d+", "port", "output"),
    (r"weight_repeater\d*", "weight", "repeater"),
    (r"scan_en_root", "scan", "enable root"),
    (r"scan_en_branch_\d+", "scan", "enable branch"),
    (r"scan_en_leaf_\d+", "scan", "enable leaf"),
    (r"scan_out_\d+_driver", "scan", "scan-out driver"),
    (r"hold\d+", "hold", "hold"),
    (r"sram_hold_\d+", "hold", "delay at an SRAM input"),
    (r"rebuffer\d+", "repair", "rebuffer"),
    (r"split\d+", "repair", "split"),
    (r"clone\d+", "repair", "clone"),
    (r"wire\d+", "repair", "wire"),
    (r"max_length\d+", "repair", "max_length"),
    (r"max_cap\d+", "repair", "max_cap"),
    (r"load_slew\d+", "repair", "load_slew"),
    (r"fanout\d+", "repair", "fanout"),
    (r"remap\d+", "repair", "remap (rebuilt logic)"),
    (r"clkbuf_(?:leaf_\d+|\d+(?:_\d+)*(?:__f)?)_(?P<tree>.+)", "clock", "tree {tree}"),
    (r"clkload\d+", "clock", "dummy load"),
    (r"csr_clock_branch_\d+", "clock", "csr branch repeater"),
    (r"csr_clock_shift_delay\d*", "clock", "balance delay"),
    (r"csr_clock_delay\d*", "clock", "balance delay"),
    (r"core_clock_delay\d*", "clock", "balance delay"),
    # A buffer that keeps the divider's data loads off its clock output
    (r"csr_divider_loads\d*", "clock", "csr divider's data loads"),
]
NAME_RULES = [(re.compile(pattern + "$"), group, kind) for pattern, group, kind in NAME_RULES]

# Totals, each without the classes named. The stage reports count cells as the last one does.
SUMMARIES = [
    ("all cells", []),
    ("without fillers and decaps", ["fillers", "decaps"]),
    ("without macros, taps, fillers and decaps", ["macros", "taps", "fillers", "decaps"]),
]


# LEF AND DEF
def read_lefs(paths):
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
                    macros[name] = {"class": "", "size": (0.0, 0.0), "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    macros[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def read_def(path, with_nets=False):
    layout = {"components": {}, "declared": None, "regions": {}, "nets": {}, "ports": {}}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
                elif words[0] in ("COMPONENTS", "REGIONS", "PINS") or (words[0] == "NETS" and with_nets):
                    section = words[0]
                    if section == "COMPONENTS":
                        layout["declared"] = int(words[1])
                continue
            if section == "COMPONENTS" and words[0] == "-":
                name = words[1].replace("\\", "")
                place = None
                for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                    if status in words:
                        at = words.index(status)
                        place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
                layout["components"][name] = (words[2], place)
            elif section == "REGIONS" and words[0] == "-":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                layout["regions"][words[1]] = [numbers[i:i + 4] for i in range(0, len(numbers) - 3, 4)]
            elif section == "PINS" and words[0] == "-":
                layout["ports"][words[1].replace("\\", "")] = words[4].replace("\\", "")
            elif section == "NETS":
                # Connections only: the wiring starts at the first '+'.
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    layout["nets"][net] = []
                    words = words[2:]
                if net is None:
                    continue
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        net = None
                        break
                    if word == "(" and index + 2 < len(words):
                        layout["nets"][net].append((words[index + 1].replace("\\", ""),
                                                    words[index + 2].replace("\\", "")))
    return layout


def synthesized_names(path):
    names = set()
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", line)
            if match and match.group(1) not in keywords:
                names.add(match.group(2).lstrip("\\"))
    return names


# CLASSIFICATION
def sram_clock_leaf(name):
    return re.sub(r"[.\[\]]", "_", name) + "_clock"


def classify(layout, macros, synthesized, path):
    components = layout["components"]
    leaves = {}
    for name, (master, place) in components.items():
        if macros.get(master, {}).get("class", "").startswith("BLOCK") and master.startswith("fake"):
            leaves[sram_clock_leaf(name)] = name
    classes = {}
    unknown = []
    for name, (master, place) in components.items():
        if master not in macros:
            sys.exit(f"{path}: {name} is a {master}, which no LEF given defines")
        lef_class = macros[master]["class"]
        if lef_class.startswith("BLOCK"):
            entry = ("macros", "partition" if not master.startswith("fake") else "SRAM")
        elif lef_class == "CORE WELLTAP":
            entry = ("taps", "end cap" if name.startswith("PHY_EDGE_ROW") else "tap")
        elif lef_class == "CORE SPACER":
            entry = ("decaps", "decap") if master.startswith("DECAP") else ("fillers", "filler")
        elif name in synthesized:
            entry = ("logic", "logic")
        elif name in leaves:
            entry = ("clock", "SRAM leaf")
        else:
            entry = None
            for pattern, group, kind in NAME_RULES:
                match = pattern.match(name)
                if match:
                    entry = (group, kind.format(**match.groupdict()))
                    break
            # Repair gives each load of a crowded tie cell a copy of its own, named after the load.
            tie = re.match(r"(.+)_\d+$", name)
            if entry is None and master.startswith("TIE") and tie and tie.group(1) in components:
                entry = ("repair", "tie copy")
        if entry is None:
            unknown.append(f"{name} ({master})")
        else:
            classes[name] = entry
    if unknown:
        sys.exit(f"{path}: {len(unknown)} cells in no class, such as " + ", ".join(unknown[:5]))
    return classes


# TABLES
def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for index, row in enumerate([header] + rows):
        cells = [str(cell).ljust(widths[0]) if column == 0 else str(cell).rjust(widths[column])
                 for column, cell in enumerate(row)]
        print("  ".join(cells).rstrip())
        if index == 0:
            print("  ".join("-" * width for width in widths))
    print()


def counts_of(classes):
    groups = collections.Counter(group for group, kind in classes.values())
    kinds = collections.Counter(classes.values())
    return groups, kinds


def level_table(level, stages, results, synthesized):
    header = ["class"] + stages
    rows = []
    kinds_seen = collections.OrderedDict()
    for stage in stages:
        for key in sorted(results[stage]["kinds"]):
            kinds_seen[key] = 1
    for group, title in CLASSES:
        rows.append([title] + [results[stage]["groups"].get(group, 0) for stage in stages])
        for key in kinds_seen:
            if key[0] == group and key[1] not in ("logic", "filler", "decap"):
                rows.append(["  " + key[1]] + [results[stage]["kinds"].get(key, 0) for stage in stages])
    for title, left_out in SUMMARIES:
        rows.append([title] + [results[stage]["total"] - sum(results[stage]["groups"].get(group, 0) for group in left_out)
                               for stage in stages])
    rows.append(["synthesized cells gone"] + [len(synthesized - set(results[stage]["classes"])) for stage in stages])
    print(f"{level}: {len(synthesized)} cells in the synthesized netlist")
    print_table(header, rows)


def changes_table(level, stages, results):
    header = ["class"]
    for earlier, later in zip(stages, stages[1:]):
        header += [f"{later} +", f"{later} -"]
    rows = []
    for group, title in CLASSES:
        row = [title]
        for earlier, later in zip(stages, stages[1:]):
            before = {name for name, entry in results[earlier]["classes"].items() if entry[0] == group}
            after = {name for name, entry in results[later]["classes"].items() if entry[0] == group}
            row += [len(after - before), len(before - after)]
        if any(row[1:]):
            rows.append(row)
    print(f"{level}: cells added (+) and removed (-) from one stage to the next")
    print_table(header, rows)


# REGIONS
# The top is mapped by its floorplan: the port strip under the partitions, the strips at either
# end of the partition row, the channels between partitions, and the band above them in columns
# that start at each partition's west edge, with the control end west of the first SRAM that
# is not the schedule table. A level with fenced regions is mapped by them.
def region_of_top(layout, macros, partition_master):
    units = layout["units"]
    partitions = sorted((place[0], place[1], place[0] + round(macros[master]["size"][0] * units),
                         place[1] + round(macros[master]["size"][1] * units))
                        for name, (master, place) in layout["components"].items() if master == partition_master)
    srams = [place[0] for name, (master, place) in layout["components"].items()
             if master.startswith("fake") and not master.startswith("fakeram")]
    control_end = min(srams) if srams else partitions[0][0]
    row_bottom = partitions[0][1]
    row_top = partitions[0][3]

    def region(x, y):
        if y < row_bottom:
            return "port strip"
        if y < row_top:
            if x < partitions[0][0]:
                return "west strip"
            if x >= partitions[-1][2]:
                return "east strip"
            for index, box in enumerate(partitions):
                if box[0] <= x < box[2]:
                    return f"over partition {index}"
                if index + 1 < len(partitions) and box[2] <= x < partitions[index + 1][0]:
                    return f"channel {index}|{index + 1}"
        if x < control_end:
            return "band, control end"
        column = max(index for index, box in enumerate(partitions) if box[0] <= x or index == 0)
        return f"band, column {column}"
    return region


def region_of_fences(layout):
    def region(x, y):
        for name, boxes in layout["regions"].items():
            for x0, y0, x1, y1 in boxes:
                if x0 <= x < x1 and y0 <= y < y1:
                    return name
        return "outside fences"
    return region


def region_table(level, stage, layout, classes, macros, partition_master):
    if any(master == partition_master for master, place in layout["components"].values()):
        region = region_of_top(layout, macros, partition_master)
    else:
        region = region_of_fences(layout)
    counts = collections.Counter()
    names = []
    for name, (group, kind) in classes.items():
        if group in ("fillers", "decaps", "macros", "logic", "taps"):
            continue
        place = layout["components"][name][1]
        where = region(place[0], place[1]) if place else "unplaced"
        counts[(where, group)] += 1
        if where not in names:
            names.append(where)
    groups = [group for group, title in CLASSES if any(key[1] == group for key in counts)]
    rows = [[where] + [counts[(where, group)] for group in groups] for where in sorted(names)]
    print(f"{level} {stage}: added cells by region")
    print_table(["region"] + groups, rows)


# SETS OF A STAGE
def def_path(build, defs, level, stage):
    database = os.path.join(build, level, stage, f"{stage}.odb")
    if stage in STAGE_DEFS:
        path = os.path.join(build, level, stage, STAGE_DEFS[stage])
        if os.path.exists(path):
            return path
    if defs:
        path = os.path.join(defs, level, f"{stage}.def")
        if os.path.exists(path):
            if os.path.exists(database) and os.path.getmtime(database) > os.path.getmtime(path):
                sys.exit(f"{path} is older than {database}: write it again")
            return path
    sys.exit(f"no DEF of {level} at {stage}: give --defs with {level}/{stage}.def written from {database}")


def main():
    parser = argparse.ArgumentParser(
        description="Count each level's cells by class at each layout stage, and over all levels.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--defs", help="folder of LEVEL/STAGE.def for stages that write no DEF")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--lef", action="append", default=[], help="further LEF, besides the kit's")
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--stages", nargs="+", default=STAGES)
    parser.add_argument("--regions", action="store_true", help="also map the added cells by region")
    arguments = parser.parse_args()

    lefs = [os.path.join(arguments.platform, "lef", name) for name in sorted(os.listdir(
        os.path.join(arguments.platform, "lef"))) if name.endswith(".lef")]
    for level in arguments.levels:
        view = os.path.join(arguments.build, level, "views", f"{level}.lef")
        if level != arguments.top and os.path.exists(view):
            lefs.append(view)
    macros = read_lefs(lefs + arguments.lef)

    totals = {stage: collections.Counter() for stage in arguments.stages}
    instances = {level: 1 for level in arguments.levels}
    failures = []
    for level in arguments.levels:
        synthesized = synthesized_names(os.path.join(arguments.build, level, "synth", "netlist.v"))
        results = {}
        for stage in arguments.stages:
            path = def_path(arguments.build, arguments.defs, level, stage)
            layout = read_def(path)
            classes = classify(layout, macros, synthesized, path)
            groups, kinds = counts_of(classes)
            total = sum(groups.values())
            if total != layout["declared"] or total != len(layout["components"]):
                failures.append(f"{path}: classes add up to {total}, the DEF declares {layout['declared']}")
            results[stage] = {"classes": classes, "groups": groups, "kinds": kinds, "total": total}
            if level == arguments.top:
                for other in arguments.levels:
                    if other != level:
                        instances[other] = sum(1 for master, place in layout["components"].values()
                                               if master == other)
            print(f"{level} {stage}: {path}, {total} cells")
            if arguments.regions:
                partition = next((other for other in arguments.levels if other != arguments.top), None)
                region_table(level, stage, layout, classes, macros, partition)
        print()
        level_table(level, arguments.stages, results, synthesized)
        if len(arguments.stages) > 1:
            changes_table(level, arguments.stages, results)
        for stage in arguments.stages:
            totals[stage][level] = results[stage]["groups"]

    # ALL LEVELS
    # Each partition counts once for every instance of it in the top. Its instances are left out
    # of the top's macros, since their cells are counted.
    if len(arguments.levels) > 1:
        multiples = ", ".join(f"{level} x {count}" for level, count in instances.items())
        print(f"all levels ({multiples})")
        partitions = sum(count for level, count in instances.items() if level != arguments.top)
        merged = {}
        for stage in arguments.stages:
            merged[stage] = collections.Counter()
            for level in arguments.levels:
                for group, count in totals[stage][level].items():
                    merged[stage][group] += instances[level] * count
            merged[stage]["macros"] -= partitions
        rows = [[title] + [merged[stage].get(group, 0) for stage in arguments.stages] for group, title in CLASSES]
        for title, left_out in SUMMARIES:
            rows.append([title] + [sum(merged[stage].values()) - sum(merged[stage].get(group, 0) for group in left_out)
                                   for stage in arguments.stages])
        print_table(["class"] + arguments.stages, rows)

    if failures:
        print("\n".join(failures))
        sys.exit(1)


if __name__ == "__main__":
    main()
