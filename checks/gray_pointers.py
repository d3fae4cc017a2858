#!/usr/bin/env python3
import argparse
import os
import re

import common

DIRECTIONS = {"write": "write pointer, {strobe} to core_clk", "read": "read pointer, core_clk to {strobe}"}


def pointer_width(package):
    with open(package) as handle:
        match = re.search(r"localparam\s+int\s+EBUF_PTR_W\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise common.CheckError(f"{package}: no EBUF_PTR_W")
    return int(match.group(1))


def read_buses(path):
    figures = common.read_figures(path)
    buses = {}
    for name, words in figures.items():
        if name.startswith("bus_"):
            buses[name[len("bus_"):]] = {"sources": int(words[0]), "targets": int(words[1]), "bits": []}
    for name, words in figures.items():
        if not name.startswith("bit_"):
            continue
        if len(words) != 5:
            raise common.CheckError(f"{path}: cannot read {name} {' '.join(words)}")
        direction, partition, late, early, launch = words
        bus = buses.get(f"{partition}/{direction}")
        if bus is None:
            raise common.CheckError(f"{path}: {name} belongs to no bus")
        if "none" in (late, early):
            raise common.CheckError(f"{path}: no timed path into {name[len('bit_'):]}")
        bus["bits"].append((float(late), float(early), launch, name[len("bit_"):]))
    return buses


def read_flags(path):
    flags = {}
    for name, words in common.read_figures(path).items():
        if not name.startswith("flag_"):
            continue
        if len(words) != 3:
            raise common.CheckError(f"{path}: cannot read {name} {' '.join(words)}")
        late, early, count = words
        if count != "1" or "none" in (late, early):
            raise common.CheckError(f"{path}: no single timed path from the stop flag of {name[len('flag_'):]}")
        flags[name[len("flag_"):]] = (float(late), float(early))
    return flags


# The strobe of each partition, as the clock session found it
def read_strobes(path):
    strobes = {}
    for name, words in common.read_figures(path).items():
        if name.endswith("_partitions"):
            for partition in words[0].split(","):
                strobes[partition] = name[:-len("_partitions")]
    return strobes


def main():
    parser = argparse.ArgumentParser(description="Judge the eight Gray pointer buses: data path delay and the "
                                                 "spread between their bits")
    parser.add_argument("--dir", required=True, help="folder of the timing sessions' results")
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--partition", required=True, help="the partition's final netlist")
    parser.add_argument("--spef", required=True, help="the partition's extracted parasitics")
    parser.add_argument("--package", required=True, help="the package that sizes the pointers")
    parser.add_argument("--report", required=True, help="the table as reStructuredText")
    options = parser.parse_args()
    limits = common.load_limits()["gray_pointers"]
    width = pointer_width(options.package)

    misses = []
    rows = []
    flag_rows = []
    for corner in ("SS", "FF"):
        path = os.path.join(options.dir, f"gray_{corner}.txt")
        buses = read_buses(path)
        flags = read_flags(path)
        if len(flags) != limits["stop_flags"]:
            misses.append(f"{corner}: {len(flags)} stop flags found, {limits['stop_flags']} expected")
        for partition in sorted(flags):
            late, early = flags[partition]
            ok = late <= limits["delay_max_ps"]
            flag_rows.append([f"{partition} stop flag, strobe to core_clk", corner, 1, f"{late:.1f}", f"{early:.1f}",
                              "", f"{limits['delay_max_ps']}", "yes" if ok else "NO"])
            if not ok:
                misses.append(f"{corner} {partition} stop flag: delay {late:.1f} ps over {limits['delay_max_ps']} ps")
        strobes = read_strobes(os.path.join(options.dir, f"clocks_{corner}.txt"))
        if len(buses) != limits["buses"]:
            misses.append(f"{corner}: {len(buses)} Gray pointer buses found, {limits['buses']} expected")
        for key in sorted(buses):
            partition, direction = key.split("/")
            bus = buses[key]
            count = len(bus["bits"])
            if not bus["sources"] == bus["targets"] == count == width:
                misses.append(f"{corner} {key}: {bus['sources']} pointer flops, {bus['targets']} first stages and "
                              f"{count} paths, for {width} bits")
            if count == 0:
                continue
            longest = max(bit[0] for bit in bus["bits"])
            shortest = min(bit[1] for bit in bus["bits"])
            spread = longest - shortest
            ok = longest <= limits["delay_max_ps"] and spread <= limits["spread_max_ps"]
            name = f"{partition} {DIRECTIONS[direction].format(strobe=strobes.get(partition, 'rx_clk'))}"
            rows.append([name, corner, count, f"{longest:.1f}", f"{shortest:.1f}", f"{spread:.1f}",
                         f"{limits['delay_max_ps']} / {limits['spread_max_ps']}", "yes" if ok else "NO"])
            if longest > limits["delay_max_ps"]:
                misses.append(f"{corner} {key}: delay {longest:.1f} ps over {limits['delay_max_ps']} ps")
            if spread > limits["spread_max_ps"]:
                misses.append(f"{corner} {key}: spread {spread:.1f} ps over {limits['spread_max_ps']} ps")

    header = ["bus", "corner", "bits", "max delay ps", "min delay ps", "spread ps", "limits ps", "pass"]
    sources = [common.build_of(options.top), common.build_of(options.partition), common.build_of(options.spef)]
    print("\n".join(sources))
    print("Each bit runs from the pointer flop's clock pin to the first synchronizer stage, at SS and FF with "
          "5% derates: late for the max delay, early for the min. The spread is the longest late delay less "
          "the shortest early one.\n")
    print(common.table(header, rows))
    print("\nThe write side's stop flag of each elastic buffer crosses as a level under the same delay bound.\n")
    print(common.table(header, flag_rows))

    with open(options.report, "w") as handle:
        handle.write("Gray pointer crossings\n======================\n\n")
        handle.write("The eight Gray-coded pointer buses of the elastic buffers, from the routed partition's "
                     "extracted parasitics, timed flat at the slow corner (SS, 0.63 V, 100 C) and the fast one "
                     "(FF) with 5% derates. A bit's delay runs from the pointer flop's clock pin to the first stage of its "
                     "synchronizer, late for the max delay and early for the min delay. The spread is the "
                     "longest late delay less the shortest early one.\n\n")
        handle.write("Built from:\n\n" + "".join(f"- ``{source}``\n" for source in sources) + "\n")
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        for row in [header] + rows:
            handle.write(f"   * - {row[0]}\n" + "".join(f"     - {value}\n" for value in row[1:]))
        handle.write("\nThe write side's stop flag of each elastic buffer, which takes the lane down after a lost "
                     "beat, crosses into core_clk as a level through a two-stage synchronizer under the same delay "
                     "bound.\n\n")
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        for row in [header] + flag_rows:
            handle.write(f"   * - {row[0]}\n" + "".join(f"     - {value}\n" for value in row[1:]))
    print(f"\nreport: {options.report}\n")
    common.verdict("Gray pointers", misses)


if __name__ == "__main__":
    common.run("Gray pointers", main)
